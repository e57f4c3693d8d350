#include "scenario_util.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

namespace top_bench {

namespace {

// THREE FRAMES WITH A COMMIT IN THE FIRST
// Three consecutive frames at the given line period. During the first frame
// the host stages a new threshold, position weights and range entries and
// commits them, so the core applies them at the end of the first frame and the
// second and third frames run on them. Every word and the statistics of every
// frame are checked against the model by the bench. The scenario adds the
// output offset of every row (minimum and maximum, against the 16-line limit)
// and the rates of both links measured over each frame period.

constexpr double kCoreHz = 90e6;                 // core_clk, the unit of the line period
constexpr uint16_t kCommittedWeights = 0x0140;   // committed copies, interface.rst
constexpr uint16_t kCommittedRange = 0x1200;

struct FramesSetup {
  const char* scene;
  int line_period;
  int blank_lines;
  int64_t time_limit;
  bool whole_tables;   // rewrite all 49 position weights and all 512 range entries
  bool stated;         // compare the rates with the stated figures of 1280x720 at 60 frame/s
};

// The new setting: a stricter round trip (T = 100 squared eighths, 1.25
// pixels), position weights falling by 40 a ring from the centre, and a range
// table twice as steep as the default, max(0, 255 - d).
int changed_weight(int index) {
  const int ring = std::max(std::abs(index / 7 - 3), std::abs(index % 7 - 3));
  return 255 - 40 * ring;
}
int changed_range(int distance) { return std::max(0, 255 - distance); }

// Entries that a short frame's time allows: eight writes in all with the
// threshold and the commit fit before the core frame end at W = 96, P = 400.
const std::vector<int> kFewWeights = {0, 10, 48};
const std::vector<int> kFewRanges = {4, 16, 64, 200};

struct Change {
  mansard::Config config;
  std::vector<int> weights;   // position weight indices written, 7r + j
  std::vector<int> ranges;    // range table distances written
};

Change make_change(const mansard::Config& original, bool whole_tables) {
  Change change;
  change.config = original;
  change.config.threshold = 100;
  if (whole_tables) {
    for (int index = 0; index < 49; ++index) change.weights.push_back(index);
    for (int distance = 0; distance < 512; ++distance) change.ranges.push_back(distance);
  } else {
    change.weights = kFewWeights;
    change.ranges = kFewRanges;
  }
  for (int index : change.weights) change.config.ws[index / 7][index % 7] = uint8_t(changed_weight(index));
  for (int distance : change.ranges) change.config.wr[distance] = uint8_t(changed_range(distance));
  return change;
}

// Each part of the change alone must show in the output, so that a commit
// that lost the threshold, the weights or the range table would be seen.
void require_each_part_seen(Bench& bench, const FramePlan& plan, const mansard::Config& original) {
  mansard::Config without = plan.config;
  without.threshold = original.threshold;
  require_difference(bench, plan, without);
  without = plan.config;
  std::copy(&original.ws[0][0], &original.ws[0][0] + 49, &without.ws[0][0]);
  require_difference(bench, plan, without);
  without = plan.config;
  std::copy(original.wr, original.wr + 512, without.wr);
  require_difference(bench, plan, without);
}

}  // namespace

// OUTPUT OFFSET
// From the first sync bit of an input row on the receive wire to the first
// sync bit of the output row of the same row and frame on the transmit wire,
// for every row of every frame from `first_frame` on. The limit is the
// specification's 16 line times at P = 2000 (355.6 us); at other periods it is
// 16 nominal line times.
OffsetRange report_offsets(Bench& b, int line_period, size_t first_frame) {
  const double line = double(b.line_time_ps());
  const double limit = 16.0 * line_period / kCoreHz * 1e12;
  double low = 1e300, high = -1e300;
  size_t rows = 0, expected = 0;
  for (size_t index = first_frame; index < b.frame_count(); ++index) {
    const FramePlan& plan = b.frame(index);
    double frame_low = 1e300, frame_high = -1e300;
    size_t frame_rows = 0;
    expected += size_t(plan.config.height);
    for (int row = 0; row < plan.config.height; ++row) {
      const OutputPacket* packet = b.find_packet(plan.number, row);
      if (!packet) continue;
      const double offset = double(packet->start - b.line_time(plan.first_line + row));
      frame_low = std::min(frame_low, offset);
      frame_high = std::max(frame_high, offset);
      ++frame_rows;
    }
    if (frame_rows == 0) continue;
    std::printf("  frame %u output offset: min %.3f us (%.3f line times), max %.3f us (%.3f line times) over %zu rows\n",
                plan.number, frame_low / 1e6, frame_low / line, frame_high / 1e6, frame_high / line, frame_rows);
    low = std::min(low, frame_low);
    high = std::max(high, frame_high);
    rows += frame_rows;
  }
  if (rows == 0) {
    b.fail("no output rows to report the offset on");
    return {0, 0};
  }
  std::printf("  output offset over %zu rows of %zu frames: min %.3f us (%.3f line times), max %.3f us (%.3f line "
              "times), spread %.1f ns, limit %.1f us (16 line times)\n",
              rows, b.frame_count() - first_frame, low / 1e6, low / line, high / 1e6, high / line,
              (high - low) / 1e3, limit / 1e6);
  if (rows != expected) b.fail("output offset measured on " + std::to_string(rows) + " of " +
                               std::to_string(expected) + " rows");
  if (high >= limit) b.fail("output offset reaches the 16-line limit");
  return {low, high};
}

namespace {

// LINK AND PIXEL RATES
// Per frame, from the bench's tallies of the words on both wires:
//   input link  = payload bits of the frame's receive packets / frame period,
//                 payload only (no sync, header or CRC), 64 bits a pixel
//   output link = payload bits of the frame's transmit packets / frame period,
//                 payload only, 32 bits a pixel
//   pixel rate  = pixels of the frame's whole receive packets / frame period
//                 (the output pixels of whole packets with a good CRC are
//                 shown beside it)
// The frame period is measured on the SoC's line grid, from the start of the
// frame's row 0 to the start of the next frame's row 0 (H + blank lines, 750
// line times or 16.667 ms at full size). Each figure is therefore an average
// over one frame period, blanking included, which is how the stated figures
// are meant: 1280 x 720 x 60 = 55.3 Mpix/s, x 64 = 3.54 Gb/s, x 32 = 1.77 Gb/s.
struct Rate {
  const char* name;
  const char* unit;
  double measured;
  double expected;
  double tolerance;
};

void check_rate(Bench& b, const Rate& rate, const char* over, bool stated) {
  std::printf("  %s: %.4f %s average over %s (%s %.*f)\n", rate.name, rate.measured, rate.unit, over,
              stated ? "stated" : "nominal", stated ? (rate.tolerance < 0.01 ? 2 : 1) : 4, rate.expected);
  if (std::fabs(rate.measured - rate.expected) > rate.tolerance) {
    char text[200];
    std::snprintf(text, sizeof text, "%s %.4f %s over %s, expected %.4f +- %.4f", rate.name, rate.measured,
                  rate.unit, over, rate.expected, rate.tolerance);
    b.fail(text);
  }
}

void report_rates(Bench& b, const FramesSetup& setup, const std::string& plant) {
  const mansard::Config& config = b.frame(0).config;
  const int lines = config.height + setup.blank_lines;
  const double nominal_period = double(lines) * setup.line_period / kCoreHz;
  const double pixels = double(config.width) * config.height;

  // Stated figures at full size, with half a unit of their last digit as
  // tolerance; otherwise the nominal figures of the geometry within 0.1%.
  double in_gbps = pixels * 64 / nominal_period / 1e9;
  double out_gbps = pixels * 32 / nominal_period / 1e9;
  double mpix = pixels / nominal_period / 1e6;
  double in_tolerance = in_gbps * 1e-3, out_tolerance = out_gbps * 1e-3, pix_tolerance = mpix * 1e-3;
  if (setup.stated) {
    in_gbps = 3.54;
    out_gbps = 1.77;
    mpix = 55.3;
    in_tolerance = out_tolerance = 0.005;
    pix_tolerance = 0.05;
  }
  if (plant == "rate") {
    in_gbps *= 1.1;
    out_gbps *= 1.1;
    mpix *= 1.1;
  }
  std::printf("  nominal frame period %.3f us (%d lines of %d core cycles): input %.4f Gb/s, output %.4f Gb/s, "
              "%.3f Mpix/s\n",
              nominal_period * 1e6, lines, setup.line_period, pixels * 64 / nominal_period / 1e9,
              pixels * 32 / nominal_period / 1e9, pixels / nominal_period / 1e6);

  const Bench::LinkTally none{};
  double total_period = 0, total_in = 0, total_out = 0, total_pixels = 0;
  for (size_t index = 0; index < b.frame_count(); ++index) {
    const FramePlan& plan = b.frame(index);
    const auto rx_found = b.rx_tally().find(plan.number);
    const auto tx_found = b.tx_tally().find(plan.number);
    const Bench::LinkTally& rx = rx_found == b.rx_tally().end() ? none : rx_found->second;
    const Bench::LinkTally& tx = tx_found == b.tx_tally().end() ? none : tx_found->second;
    const int64_t start = b.line_time(plan.first_line);
    const int64_t end = b.line_time(plan.first_line + plan.config.height + plan.blank_lines);
    const double period = double(end - start) * 1e-12;
    const double in_bits = 32.0 * double(rx.payload_words);
    const double out_bits = 32.0 * double(tx.payload_words);
    std::printf("  frame %u period %.3f us (row 0 to the next row 0 on the SoC line grid)\n", plan.number,
                period * 1e6);
    std::printf("  input link frame %u: %" PRId64 " packets, %" PRId64 " words, %" PRId64
                " payload words = %.0f payload bits, %" PRId64 " pixels\n",
                plan.number, rx.packets, rx.words, rx.payload_words, in_bits, rx.pixels);
    std::printf("  output link frame %u: %" PRId64 " packets, %" PRId64 " words, %" PRId64
                " payload words = %.0f payload bits, %" PRId64 " pixels\n",
                plan.number, tx.packets, tx.words, tx.payload_words, out_bits, tx.pixels);
    const std::string over = "frame " + std::to_string(plan.number);
    check_rate(b, {"input link", "Gb/s", in_bits / period / 1e9, in_gbps, in_tolerance}, over.c_str(), setup.stated);
    check_rate(b, {"output link", "Gb/s", out_bits / period / 1e9, out_gbps, out_tolerance}, over.c_str(),
               setup.stated);
    check_rate(b, {"pixel rate in", "Mpix/s", double(rx.pixels) / period / 1e6, mpix, pix_tolerance}, over.c_str(),
               setup.stated);
    check_rate(b, {"pixel rate out", "Mpix/s", double(tx.pixels) / period / 1e6, mpix, pix_tolerance}, over.c_str(),
               setup.stated);

    // the output frame interval, row 0 to row 0 on the transmit wire
    if (index + 1 < b.frame_count()) {
      const OutputPacket* first = b.find_packet(plan.number, 0);
      const OutputPacket* next = b.find_packet(b.frame(index + 1).number, 0);
      if (first && next)
        std::printf("  output frame interval frame %u to %u: %.3f us (input %.3f us)\n", plan.number,
                    b.frame(index + 1).number, (next->start - first->start) / 1e6, period * 1e6);
    }
    total_period += period;
    total_in += in_bits;
    total_out += out_bits;
    total_pixels += double(rx.pixels);
  }
  const std::string over = "the run (" + std::to_string(b.frame_count()) + " frame periods)";
  check_rate(b, {"input link", "Gb/s", total_in / total_period / 1e9, in_gbps, in_tolerance}, over.c_str(),
             setup.stated);
  check_rate(b, {"output link", "Gb/s", total_out / total_period / 1e9, out_gbps, out_tolerance}, over.c_str(),
             setup.stated);
  check_rate(b, {"pixel rate in", "Mpix/s", total_pixels / total_period / 1e6, mpix, pix_tolerance}, over.c_str(),
             setup.stated);
}

void three_frames_with_commit(const Settings& settings, Options& options, Bench*& bench_out,
                              const FramesSetup& setup) {
  options.time_limit = setup.time_limit;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, setup.scene);
  const mansard::Config original = frame_config(scene);
  bring_up(b, original, setup.line_period);

  const Change change = make_change(original, setup.whole_tables);
  for (int index = 0; index < 3; ++index)
    b.queue_frame(uint16_t(1 + index), index == 0 ? original : change.config, mansard::render_frame(scene, index),
                  setup.blank_lines);
  for (size_t index = 0; index < 3; ++index) check_scene_coverage(b, scene, b.frame(index));
  require_difference(b, b.frame(1), original);
  require_difference(b, b.frame(2), original);
  require_each_part_seen(b, b.frame(1), original);

  // staging writes and the commit while the first frame's rows arrive
  const FramePlan& first = b.frame(0);
  b.wait_line(first.first_line + 2);
  b.note("staging writes start, line " + std::to_string(b.current_line() - first.first_line) + " of frame 1");
  b.write_ok(kThreshold, change.config.threshold);
  for (int index : change.weights)
    b.write_ok(uint16_t(kPositionWeights + index), change.config.ws[index / 7][index % 7]);
  for (int distance : change.ranges) b.write_ok(uint16_t(kRangeTable + distance), change.config.wr[distance]);
  b.write_ok(kControl, kControlCommit);
  const int64_t commit_line = b.current_line() - first.first_line;
  b.note("commit after " + std::to_string(1 + change.weights.size() + change.ranges.size()) +
         " staging writes (threshold, " + std::to_string(change.weights.size()) + " position weights, " +
         std::to_string(change.ranges.size()) + " range entries), line " + std::to_string(commit_line) +
         " of frame 1");
  if (commit_line >= first.config.height) b.fail("the commit came after the last row of the first frame");
  if (!(b.read_ok(kStatus) & kStatusCommitPending)) b.fail("commit not pending during the first frame");

  finish_frame(b, 0);
  b.wait_status(kStatusCommitPending, 0, 400 * kUs, "the commit to be applied");
  if (b.read_ok(kCommittedThreshold) != change.config.threshold) b.fail("committed threshold not updated");
  const int weight = change.weights.back();
  const int distance = change.ranges.back();
  if (b.read_ok(uint16_t(kCommittedWeights + weight)) != change.config.ws[weight / 7][weight % 7])
    b.fail("committed position weight " + std::to_string(weight) + " not updated");
  if (b.read_ok(uint16_t(kCommittedRange + distance)) != change.config.wr[distance])
    b.fail("committed range entry " + std::to_string(distance) + " not updated");
  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
  const uint32_t rows = uint32_t(3 * original.height);
  b.check_counters({{kInputFrames, 3}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0},
                    {kOutputFrames, 3}, {kOutputRows, rows}});

  report_offsets(b, setup.line_period);
  report_rates(b, setup, options.plant);
}

// Three 1280x720 frames at P = 2000 (60 frame/s, 750 line times a frame, 30
// blank lines), the whole position weight and range tables rewritten over SPI
// during the first frame (about 7.3 ms of writes).
void top_full_frames(const Settings& settings, Options& options, Bench*& bench) {
  three_frames_with_commit(settings, options, bench,
                           {"moving_objects_full.scene", kFullLinePeriod, kFullBlankLines, 60000 * kUs, true, true});
}

// The same on 96x32 frames at P = 400 with a few entries changed, for a quick
// run of the reports and for planted expectations.
void top_frames_short(const Settings& settings, Options& options, Bench*& bench) {
  three_frames_with_commit(settings, options, bench,
                           {"moving_objects_short.scene", kShortLinePeriod, kShortBlankLines, 1500 * kUs, false,
                            false});
}

}  // namespace

void add_full_size_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_frames_short", true, top_frames_short});
  list.push_back({"top_full_frames", false, top_full_frames});
}

}  // namespace top_bench
