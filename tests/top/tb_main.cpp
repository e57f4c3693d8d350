#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "scenarios.h"
#include "verilated.h"

namespace {

void usage() {
  std::printf(
      "usage: Vmansard_top --cases DIR [--seed N] [--coverage-dir DIR] [--random-init] [--no-probes]\n"
      "                    [--verbose] [--plant word|stats|offset|rate|prbs|commit] [--list] [--short] [--full] [scenario ...]\n");
}

}  // namespace

int main(int argc, char** argv) {
  using namespace top_bench;
  Settings settings;
  std::vector<std::string> names;
  bool list = false;

  for (int index = 1; index < argc; ++index) {
    const std::string argument = argv[index];
    if (argument == "--cases" && index + 1 < argc) {
      settings.cases = argv[++index];
    } else if (argument == "--coverage-dir" && index + 1 < argc) {
      settings.coverage_dir = argv[++index];
    } else if (argument == "--seed" && index + 1 < argc) {
      settings.seed = std::strtoull(argv[++index], nullptr, 0);
    } else if (argument == "--plant" && index + 1 < argc) {
      settings.plant = argv[++index];
      if (settings.plant != "word" && settings.plant != "stats" && settings.plant != "offset" &&
          settings.plant != "rate" && settings.plant != "prbs" &&
          settings.plant != "commit") {
        usage();
        return 2;
      }
    } else if (argument == "--no-probes") {
      settings.probes = false;
    } else if (argument == "--verbose") {
      settings.verbose = true;
    } else if (argument == "--random-init") {
      settings.random_init = true;
    } else if (argument == "--list") {
      list = true;
    } else if (argument == "--short") {
      for (const Scenario& scenario : scenarios())
        if (scenario.short_run) names.push_back(scenario.name);
    } else if (argument == "--full") {
      names.push_back("top_full");
    } else if (!argument.empty() && argument[0] != '-') {
      names.push_back(argument);
    } else {
      usage();
      return 2;
    }
  }

  if (list) {
    for (const Scenario& scenario : scenarios())
      std::printf("%s%s\n", scenario.name, scenario.short_run ? "" : " (full size)");
    return 0;
  }
  if (settings.cases.empty() || names.empty()) {
    usage();
    return 2;
  }

  int failed = 0;
  for (const std::string& name : names) {
    const Scenario* found = nullptr;
    for (const Scenario& scenario : scenarios())
      if (name == scenario.name) found = &scenario;
    if (!found) {
      std::printf("FAIL %s: no such scenario\n", name.c_str());
      ++failed;
      continue;
    }
    if (!run_scenario(*found, settings)) ++failed;
  }
  return failed == 0 ? 0 : 1;
}
