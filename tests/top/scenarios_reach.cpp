// Input errors on the rows where the launch-slot rule meets the frame edges.
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "scenario_util.h"

namespace top_bench {

namespace {

// SLOT RULE
// After an error detected in slot k, rows m with m + DL >= k + 1 leave invalid.
int first_invalid_row(const mansard::Config& config, int error_slot) {
  return std::max(0, error_slot + 1 - config.launch_lines);
}

// Apart from the model comparison, every row from the first invalid one on
// must leave as all-zero words and the row before it with valid words, so
// that the row where invalidity starts is seen in the output itself.
void check_invalid_from(Bench& b, size_t index, int first_invalid) {
  const FramePlan& plan = b.frame(index);
  for (int row = std::max(0, first_invalid - 1); row < plan.config.height; ++row) {
    const OutputPacket* packet = b.find_packet(plan.number, row);
    char text[160];
    if (!packet || !packet->complete) {
      std::snprintf(text, sizeof text, "frame %u row %d did not arrive whole", plan.number, row);
      b.fail(text);
      continue;
    }
    int valid = 0;
    for (size_t word = 2; word + 1 < packet->words.size(); ++word) valid += (packet->words[word] >> 25) & 1;
    if (row >= first_invalid && valid > 0) {
      std::snprintf(text, sizeof text, "frame %u row %d left with %d valid words, rows %d and later must be invalid",
                    plan.number, row, valid, first_invalid);
      b.fail(text);
    }
    if (row < first_invalid && valid == 0) {
      std::snprintf(text, sizeof text, "frame %u row %d left with no valid word, it is launched before the error",
                    plan.number, row);
      b.fail(text);
    }
  }
  char text[120];
  std::snprintf(text, sizeof text, "frame %u: rows %d to %d left invalid (DL %d)", plan.number, first_invalid,
                plan.config.height - 1, plan.config.launch_lines);
  b.note(text);
}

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

// max(DL - 1, R + 2 + ceil((Ls + A) / P)) line times, with A = 600 core
// cycles for the apply.
int minimum_blanking(const mansard::Config& config, int line_period) {
  const int apply_lines = (config.width + 84 + 600 + line_period - 1) / line_period;
  return std::max(config.launch_lines - 1, config.reach + 2 + apply_lines);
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
