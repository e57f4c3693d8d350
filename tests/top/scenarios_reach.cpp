// Input errors on the rows where the launch-slot rule meets the frame edges.
#include <algorithm>
#include <cmath>
#include <string>
#include <vector>

#include "scenario_util.h"

namespace top_bench {

namespace {

void expect_crc_errors(Bench& b, uint32_t count) {
  const uint32_t errors = b.read_ok(kCounters + kCrcErrors);
  if (errors != count)
    b.fail("CRC error counter reads " + std::to_string(errors) + ", expected " + std::to_string(count));
}

// NARROW TALL FRAMES
// The smallest line period of the short-frame conditions for width W, in core
// cycles: the packet fits with room for training (1.2 (W + 4) + 64), a step
// fits in a line (P > W + 84), and the row is ready before its launch
// (2 P >= Tr + Ls = 2.2 W + 88).
int smallest_line_period(int width) {
  const int packet = int(std::ceil(1.2 * (width + 4) + 64));
  const int step = width + 84 + 1;
  const int ready = int(std::ceil((2.2 * width + 88) / 2));
  return std::max({packet, step, ready});
}

// SCENARIOS

// At reach 9 row 0 is launched at the start of slot 14, after a detection in
// slot 13, so the whole output frame leaves invalid. The bad CRC is put in
// exactly as top_crc_error does.
void top_crc_row13_whole_frame(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 1500 * kUs;
  const int bad_row = 13;
  Bench* bench = faulted_frames(settings, options, bench_out, {{bad_row, RowFault::kCrc}}, bad_row);
  run_faulted(*bench);
  check_invalid_from(*bench, 1, first_invalid_row(bench->frame(1).config, bad_row));
  expect_crc_errors(*bench, 1);
}

// A bad CRC in the last row of a 720-row frame. Rows 706 to 719 are launched
// after the detection in slot 719 and leave invalid, row 705 and before as
// computed. The frame is 16 pixels wide at the smallest line period for that
// width, to keep the simulated time short, and a good frame follows.
void top_crc_row719_tall_frame(const Settings& settings, Options& options, Bench*& bench_out) {
  mansard::Scene scene = load(settings, "occluded_region_full.scene");
  scene.width = 16;
  const mansard::Config config = frame_config(scene);
  const int line_period = smallest_line_period(config.width);
  const int blank_lines = minimum_blanking(config, line_period);
  options.time_limit = 2500 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  bring_up(b, config, line_period);
  b.note("frames of " + std::to_string(config.width) + " x " + std::to_string(config.height) + ", line period " +
         std::to_string(line_period) + " core cycles, " + std::to_string(blank_lines) + " blank lines");

  const int bad_row = config.height - 1;
  b.queue_frame(1, config, mansard::render_frame(scene, 0), blank_lines, {{bad_row, RowFault::kCrc}});
  b.frame(0).errors.first_error_slot = bad_row;
  b.queue_frame(2, config, mansard::render_frame(scene, 1), blank_lines);
  finish_frame(b, 0);
  finish_frame(b, 1);
  drain(b);
  check_invalid_from(b, 0, first_invalid_row(config, bad_row));
  expect_crc_errors(b, 1);
}

}  // namespace

void add_reach_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_crc_row13_whole_frame", true, top_crc_row13_whole_frame});
  list.push_back({"top_crc_row719_tall_frame", true, top_crc_row719_tall_frame});
}

}  // namespace top_bench
