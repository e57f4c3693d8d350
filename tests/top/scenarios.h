#ifndef TOP_SCENARIOS_H
#define TOP_SCENARIOS_H

#include <string>
#include <vector>

#include "bench.h"

namespace top_bench {

struct Settings {
  std::string cases;     // folder of the scene files
  uint64_t seed = 1;
  bool random_init = false;
  bool verbose = false;
  std::string plant;
  std::string coverage_dir;
  bool probes = true;
};

struct Scenario {
  const char* name;
  bool short_run;        // part of the default list
  void (*run)(const Settings&, Options&, Bench*&);
};

const std::vector<Scenario>& scenarios();

// Scenario groups kept in files of their own.
void add_link_test_tx_scenarios(std::vector<Scenario>& list);
void add_apply_scenarios(std::vector<Scenario>& list);
void add_apply_race_scenarios(std::vector<Scenario>& list);
void add_event_scenarios(std::vector<Scenario>& list);
void add_soak_scenarios(std::vector<Scenario>& list);
void add_edge_scenarios(std::vector<Scenario>& list);
void add_full_size_scenarios(std::vector<Scenario>& list);
void add_limits_scenarios(std::vector<Scenario>& list);
void add_settings_scenarios(std::vector<Scenario>& list);
void add_reach_scenarios(std::vector<Scenario>& list);
void add_integrity_scenarios(std::vector<Scenario>& list);
void add_startup_scenarios(std::vector<Scenario>& list);
void add_queue_scenarios(std::vector<Scenario>& list);
void add_link_test_rx_scenarios(std::vector<Scenario>& list);

// Runs one scenario and prints its PASS or FAIL line.
bool run_scenario(const Scenario& scenario, const Settings& settings);

}  // namespace top_bench

#endif
