#include "scenario_util.h"

namespace top_bench {

void add_full_size_scenarios(std::vector<Scenario>& list) { (void)list; }

}  // namespace top_bench
