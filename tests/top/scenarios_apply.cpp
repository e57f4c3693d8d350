#include "scenario_util.h"

namespace top_bench {

void add_apply_scenarios(std::vector<Scenario>& list) { (void)list; }

}  // namespace top_bench
