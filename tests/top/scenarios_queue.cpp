// Rows pushed into the launch queue around the launch of an earlier row.
#include "scenario_util.h"

#include <cstdint>
#include <cstdlib>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "scene.h"

namespace top_bench {

namespace {

// PUSHES AGAINST LAUNCHES
// The launch of row m and the push of row m + DL fall in about the same core
// cycle, because both follow the line grid. Rows DL and later of the middle
// two frames are sent -6 to +6 SoC words (0.6 core cycles a word) off their
// line start, so the core takes each of their headers in the cycles around
// the one in which row m leaves the queue. A header taken in core cycle t is
// pushed in t + 1, and a launch request that rises in cycle t left the queue
// in t - 1. Every row must still be launched a fixed DL P + 1 cycles after
// its header's arrival stamp.
constexpr int kShiftWords[] = {-6, 2, -3, 5, 0, -5, 3, -1, 6, -2, 4, -4, 1};
constexpr int kShifts = sizeof kShiftWords / sizeof kShiftWords[0];

void top_queue_push_at_launch(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 2000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kShortLinePeriod);
  const int lines = config.launch_lines;

  queue_placement_frames(b, scene, config, 2, kShortBlankLines);
  for (size_t index = 1; index <= 2; ++index)
    for (int row = lines; row < config.height; ++row)
      b.set_row_shift(index, row, kShiftWords[(row + 5 * index) % kShifts]);
  const auto log = trace_core(b);
  for (size_t index = 0; index < b.frame_count(); ++index) finish_frame(b, index);
  drain(b);

  const int64_t delay = measured_launch_delay(b, *log, kShortLinePeriod);
  std::map<int64_t, std::string> offsets;   // each offset with the first row that took it
  std::set<int64_t> distances;
  for (size_t index = 0; index < b.frame_count(); ++index) {
    const FramePlan& plan = b.frame(index);
    for (int row = 0; row < plan.config.height; ++row) {
      const CoreEvent* header = log->header(plan.number, row);
      const CoreEvent* launch = log->launch(plan.number, row);
      if (!header || !launch) {
        b.fail(say("frame ", plan.number, ": row ", row, header ? " not launched" : " header not seen"));
        continue;
      }
      offsets.emplace(launch->cycle - header->arrival, say("frame ", plan.number, " row ", row));
      const CoreEvent* earlier = row >= lines ? log->launch(plan.number, row - lines) : nullptr;
      if (earlier) distances.insert(header->cycle + 2 - earlier->cycle);
    }
  }
  for (const auto& offset : offsets)
    if (offset.first != delay)
      b.fail(say(offset.second, " launched ", offset.first, " cycles after its arrival stamp, expected DL P + 1 = ",
                 delay, " (", offsets.size(), " offsets among the rows)"));

  std::string seen;
  for (int64_t distance : distances) seen += " " + std::to_string(distance);
  b.note("cycles from a launch to the push of the row DL after it:" + seen);
  for (int64_t distance = -1; distance <= 1; ++distance)
    if (!distances.count(distance))
      b.fail(say("no row pushed ", distance, " cycles from the launch of the row DL before it"));
}

}  // namespace

void add_queue_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_queue_push_at_launch", true, top_queue_push_at_launch});
}

}  // namespace top_bench
