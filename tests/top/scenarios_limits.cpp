#include "scenario_util.h"

#include <vector>

namespace top_bench {

namespace {

// FLOW LIMITS
// Every frame of the limits scene holds flows at and just past the reach, with
// landings exactly R rows away and outside the frame near the top and bottom
// edges. The bench logs how many pixels of each kind a frame holds, and fails
// if a kind that the scene expects is missing.
void run_limits(const Settings& settings, Bench& bench, const char* scene_name, int line_period, int blank_lines,
                int frames) {
  const mansard::Scene scene = load(settings, scene_name);
  const mansard::Config config = frame_config(scene);
  bring_up(bench, config, line_period);
  for (int index = 0; index < frames; ++index)
    bench.queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), blank_lines);
  for (int index = 0; index < frames; ++index) check_scene_coverage(bench, scene, bench.frame(size_t(index)));
  for (int index = 0; index < frames; ++index) finish_frame(bench, size_t(index));
  drain(bench);
  const uint32_t count = uint32_t(frames);
  bench.check_counters({{kInputFrames, count}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0},
                        {kOutputFrames, count}, {kOutputRows, count * uint32_t(config.height)}});
}

void top_flow_limits(const Settings& settings, Options& options, Bench*& bench) {
  options.time_limit = 1500 * kUs;
  bench = new Bench(options);
  run_limits(settings, *bench, "flow_limits_short.scene", kShortLinePeriod, kShortBlankLines, 3);
}

void top_flow_limits_full(const Settings& settings, Options& options, Bench*& bench) {
  options.time_limit = 40000 * kUs;
  bench = new Bench(options);
  run_limits(settings, *bench, "flow_limits_full.scene", kFullLinePeriod, kFullBlankLines, 2);
}

}  // namespace

void add_limits_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_flow_limits", true, top_flow_limits});
  list.push_back({"top_flow_limits_full", false, top_flow_limits_full});
}

}  // namespace top_bench
