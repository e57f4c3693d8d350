// Receive test mode, lane figures and the frame watchdog.
#include "bench_prbs_rx.h"
#include "scenario_util.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "scene.h"

namespace top_bench {

namespace {

using Source = Bench::LaneSource;

// COMMON STEPS

void power_up_trained(Bench& b) {
  b.power_up();
  b.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 600 * kUs,
                "the receive link to train");
}

// A bench whose link has trained on the SoC's training, with no frame sent.
Bench& trained_bench(Options& options, Bench*& bench_out, int64_t time_limit) {
  options.time_limit = time_limit;
  bench_out = new Bench(options);
  bench_out->expect_no_frames();
  power_up_trained(*bench_out);
  return *bench_out;
}

// The mode entered, then PRBS on every lane.
std::shared_ptr<LaneTrace> enter_with_prbs(Bench& b) {
  const auto trace = trace_lanes(b);
  write_link_test(b, kLinkTestRx);
  set_all_lanes(b, Source::kPrbs);
  return trace;
}

void wait_all_locked(Bench& b, const LaneTrace& trace, unsigned lanes, const char* what) {
  b.run_until(
      [&] {
        for (int lane = 0; lane < 8; ++lane)
          if (((lanes >> lane) & 1) && !trace.locked_now(lane)) return false;
        return true;
      },
      b.now() + 20 * kUs, what);
}

// Status, errors and bits of every lane after one snapshot: 25 accesses
// instead of the 57 of a whole read.
struct Counts {
  std::array<uint32_t, 8> status{};
  std::array<uint32_t, 8> errors{};
  std::array<uint64_t, 8> bits{};
  bool locked(int lane) const { return (status[size_t(lane)] >> 8) & 1; }
};

// The figures of the last snapshot.
Counts read_snapshot(Bench& b, bool with_high = false) {
  Counts counts;
  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    counts.status[index] = b.read_ok(lane_register(lane, kLaneStatus));
    counts.errors[index] = b.read_ok(lane_register(lane, kLaneErrors));
    counts.bits[index] = b.read_ok(lane_register(lane, kLaneBitsLow));
    if (with_high) counts.bits[index] |= uint64_t(b.read_ok(lane_register(lane, kLaneBitsHigh)) & 0xFFFF) << 32;
  }
  return counts;
}

Counts read_counts(Bench& b, bool with_high = false) {
  b.lane_snapshot();
  return read_snapshot(b, with_high);
}

std::array<uint32_t, 8> read_trainings(Bench& b) {
  b.lane_snapshot();
  std::array<uint32_t, 8> trainings{};
  for (int lane = 0; lane < 8; ++lane) trainings[size_t(lane)] = b.read_ok(lane_register(lane, kLaneTrainings));
  return trainings;
}

std::string lane_list(const std::array<int, 8>& values) {
  std::string text;
  for (int value : values) text += " " + std::to_string(value);
  return text;
}

// A bench brought up for frames of 64 x 24 at P = 400, as the release-2.1
// error scenarios.
Bench& short_frame_bench(const Settings& settings, Options& options, Bench*& bench_out, int64_t time_limit,
                         mansard::Scene* scene, mansard::Config* config) {
  options.time_limit = time_limit;
  bench_out = new Bench(options);
  *scene = load(settings, "occluded_region_short.scene");
  *config = frame_config(*scene);
  bring_up(*bench_out, *config, kShortLinePeriod);
  return *bench_out;
}

// Waits for the lanes to train after an exit and checks that it happens
// before the next frame.
void expect_trained_before(Bench& b, const FramePlan& next, const char* what) {
  b.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 300 * kUs, what);
  if (b.current_line() >= next.first_line) b.fail(say(what, ": the link trained only after frame ", next.number,
                                                      " started"));
}

// ENTRY WITH FRAMES ON THE WIRE
// LINK_TEST.RX_PRBS is written so that its bit 55 falls in the given slot of
// the middle frame of three, and cleared again in the blanking after it. The
// entry holds the pixel FIFO writer and the deframer in reset, which the core
// takes as a loss of input in that slot: rows launched after it leave
// invalid, as after a clock loss in the same slot, and every other word is as
// computed. The host asked for it, so no error counter moves. The link
// retrains after the exit and the next frame is whole. The first frame's
// statistics are read before the entry (until about slot 18), and the middle
// frame has 30 blank lines for the reads in the mode and the training after
// the exit.
void rx_test_entry(const Settings& settings, Options& options, Bench*& bench_out, int slot, int exit_slot,
                   double fraction, bool in_packet) {
  mansard::Scene scene;
  mansard::Config config;
  Bench& b = short_frame_bench(settings, options, bench_out, 1800 * kUs, &scene, &config);
  for (int index = 0; index < 3; ++index)
    b.queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), index == 1 ? 30 : kShortBlankLines);
  FramePlan& middle = b.frame(1);
  middle.errors.first_error_slot = slot;
  finish_frame(b, 0);

  const int64_t line = middle.first_line + slot;
  b.wait_line(line - 4);
  const int64_t entry = b.line_time(line) + at_fraction(b, fraction);
  expect_status(b, b.spi_write_at(kLinkTest, kLinkTestRx, entry), kSpiOk, "LINK_TEST write");
  if (in_packet) {
    const int64_t start = b.row_send_time(middle, slot);
    const int64_t end = start + int64_t(2 * middle.config.width + 5) * b.word_time();
    b.note(say("receive test mode entered ", (entry - start) / 1e3, " ns into the packet of row ", slot, " (",
               (end - start) / 1e3, " ns long)"));
    if (entry < start + (end - start) / 5 || entry > end - (end - start) / 5)
      b.fail("the entry does not fall inside the packet");
  }
  const uint32_t status = b.read_ok(kStatus);
  if (status & kStatusTrained) b.fail(say("STATUS reads 0x", std::hex, status, " in the receive test mode"));
  if (b.read_ok(kLinkTest) != kLinkTestRx) b.fail("LINK_TEST does not read RX_PRBS in the mode");

  const int64_t exit_line = middle.first_line + exit_slot;
  b.wait_line(exit_line - 4);
  expect_status(b, b.spi_write_at(kLinkTest, 0, b.line_time(exit_line) + at_fraction(b, 0.1)), kSpiOk,
                "LINK_TEST write for the exit");
  expect_trained_before(b, b.frame(2), "the link to train after the exit");

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
  const uint32_t rows = uint32_t(3 * config.height);
  b.check_counters({{kInputFrames, 3}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0},
                    {kOutputFrames, 3}, {kOutputRows, rows}});
}

// The packet of a 64-pixel row fills the first fifth of its line.
void top_rx_test_entry_mid_packet(const Settings& settings, Options& options, Bench*& bench) {
  rx_test_entry(settings, options, bench, 21, 32, 0.1, true);
}

void top_rx_test_entry_blanking(const Settings& settings, Options& options, Bench*& bench) {
  rx_test_entry(settings, options, bench, 24 + 4, 38, 0.3, false);
}

// EXIT AND RESUME
// The mode is entered after the last launch of the first frame. The second
// frame starts in the mode and the exit comes after its row 10, in the gap
// after that row's packet. Nothing is sent for the second frame: its frame
// start was never taken, and its later rows are dropped up to the next frame
// start. Every lane trains once, with no host action, and the third frame
// leaves as the model computes it.
void top_rx_test_exit_resume(const Settings& settings, Options& options, Bench*& bench_out) {
  mansard::Scene scene;
  mansard::Config config;
  Bench& b = short_frame_bench(settings, options, bench_out, 1800 * kUs, &scene, &config);
  // 80 blank lines (355 us) after the first frame for the reads before the entry
  b.queue_frame(1, config, mansard::render_frame(scene, 0), 80);
  FramePlan& skipped = b.queue_frame(2, config, mansard::render_frame(scene, 1), kShortBlankLines);
  skipped.opens = false;
  skipped.publishes = false;
  b.queue_frame(3, config, mansard::render_frame(scene, 2), kShortBlankLines);
  finish_frame(b, 0);

  const std::array<uint32_t, 8> before = read_trainings(b);
  write_link_test(b, kLinkTestRx);
  if (b.current_line() >= b.frame(1).first_line - 1) b.fail("the entry came after the second frame started");
  if (b.read_ok(kStatus) & kStatusTrained) b.fail("STATUS.LINK_TRAINED reads 1 in the receive test mode");

  const int64_t exit_line = b.frame(1).first_line + 10;
  b.wait_line(exit_line - 4);
  const int64_t exit = b.line_time(exit_line) + at_fraction(b, 0.22);
  expect_status(b, b.spi_write_at(kLinkTest, 0, exit), kSpiOk, "LINK_TEST write for the exit");
  const Signal trained = b.signal("u_link_rx.link_trained");
  b.run_until([&] { return trained.value() != 0; }, exit + 100 * kUs, "the link to train after the exit");
  b.note(say("link trained ", (b.now() - exit) / 1e3, " ns after the exit"));
  expect_trained_before(b, b.frame(2), "the link to train after the exit");

  finish_frame(b, 2);
  drain(b);
  const std::array<uint32_t, 8> after = read_trainings(b);
  std::array<int, 8> added{};
  for (int lane = 0; lane < 8; ++lane) {
    added[size_t(lane)] = int(after[size_t(lane)] - before[size_t(lane)]);
    if (before[size_t(lane)] == 0) b.fail(say("lane ", lane, ": LANE_TRAININGS reads 0 after bring-up"));
    const uint32_t status = b.read_ok(lane_register(lane, kLaneStatus));
    if (!((status >> 9) & 1)) b.fail(say("lane ", lane, ": LANE_STATUS 0x", std::hex, status, " after the exit"));
  }
  b.note("LANE_TRAININGS added by the exit:" + lane_list(added));
  for (int lane = 0; lane < 8; ++lane)
    if (added[size_t(lane)] != 1) b.fail(say("lane ", lane, ": ", added[size_t(lane)], " trainings, expected 1"));
  b.check_counters({{kInputFrames, 2}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0}, {kOutputFrames, 2}});
}

// EXACT ERROR AND BIT COUNTS
// Every lane sends PRBS-7 with its own phase. Bit errors are placed on each
// lane at set bit positions, a different number on every lane, two of them in
// adjacent bits and one lane with a burst of nine in 120 bits (fewer than the
// 16 of one checker window). No error makes seven zero bits in a row, which
// would drop the lock. Two snapshots are taken while every lane is locked and
// the errors lie well inside the interval between them.
//
// Rule for the bits. A snapshot holds, for each lane, the reports that the
// register domain has taken from the lane's crossing; the last of them was
// loaded into the crossing on the rx side in rx_sclk cycle c. Between two
// snapshots LANE_BITS must rise by exactly 4 x (c2 - c1), the rx_sclk cycles
// between the two loads, because a locked lane checks one nibble in every
// cycle. The bench finds the report that each snapshot ends on from the
// report words (a prefix sum must equal the snapshot), checks that it is the
// last report to arrive before the snapshot request, and counts the cycles
// from the rx_clk edges at the two loads. The checker probes must show the
// lane locked in every cycle of the interval. LANE_ERRORS must rise by exactly
// the errors placed between the two snapshots, and the first snapshot must
// read 0 errors.
constexpr int kErrorsPerLane[8] = {3, 5, 7, 2, 11, 4, 9, 6};
constexpr int64_t kErrorSpacing = 1500;   // bits, 2.5 us

// An error position that leaves no run of seven zero bits with the errors
// already placed.
int64_t place_error(Bench& b, int lane, int64_t bit) {
  for (;; ++bit) {
    bool run = false;
    for (int64_t start = bit - 6; start <= bit && !run; ++start) {
      bool zeros = true;
      for (int64_t index = start; index < start + 7 && zeros; ++index) {
        const int flipped = index == bit ? 1 : b.prbs_errors_between(lane, index, index + 1);
        zeros = (b.prbs_bit(lane, index) ^ flipped) == 0;
      }
      run = zeros;
    }
    if (!run) {
      b.add_prbs_error(lane, bit);
      return bit;
    }
  }
}

struct Capture {
  size_t report = 0;       // reports taken into the snapshot
  int64_t load_edge = -1;
};

Capture find_capture(Bench& b, const LaneTrace& trace, int lane, uint64_t bits, int64_t request, const char* what) {
  const auto& reports = trace.reports[size_t(lane)];
  uint64_t sum = 0;
  for (size_t index = 0; index < reports.size(); ++index) {
    if (reports[index].arrival < 0) break;
    sum += 4 * uint64_t(reports[index].nibbles);
    if (sum != bits) continue;
    // The snapshot must end on the last report that arrived before its request.
    const int64_t reg = b.clock_period("reg");
    const bool next_before = index + 1 < reports.size() && reports[index + 1].arrival >= 0 &&
                             reports[index + 1].arrival + 2 * reg <= request;
    if (reports[index].arrival > request + reg || next_before)
      b.fail(say("lane ", lane, ": the ", what, " snapshot ends on a report that arrived ",
                 (reports[index].arrival - request) / 1e3, " ns from its request"));
    return {index + 1, reports[index].load_edge};
  }
  throw Abort{say("lane ", lane, ": the ", what, " snapshot (", bits, " bits) equals no sum of the lane reports")};
}

void top_rx_test_error_counts(const Settings& settings, Options& options, Bench*& bench_out) {
  (void)settings;
  Bench& b = trained_bench(options, bench_out, 2000 * kUs);
  const auto trace = enter_with_prbs(b);
  wait_all_locked(b, *trace, 0xFF, "every checker to lock");
  const std::array<int64_t, 8> falls_before = trace->lock_falls;

  b.lane_snapshot();
  const int64_t first_request = trace->snapshot_requests.back();

  // Errors from 20 us after the first snapshot on, while its figures are
  // read (310 us), the last about 45 us later.
  const int64_t half = b.word_time() / 4;
  const int64_t base = b.rx_edges() + 20 * kUs / half;
  int64_t last_error = base;
  for (int lane = 0; lane < 8; ++lane) {
    int64_t bit = base + 97 * lane;
    for (int count = 0; count < kErrorsPerLane[lane]; ++count) {
      const int64_t placed = place_error(b, lane, bit);
      last_error = std::max(last_error, placed);
      bit = placed + kErrorSpacing;
    }
  }
  place_error(b, 3, place_error(b, 3, base + 5000) + 1);
  for (int count = 0; count < 9; ++count) place_error(b, 6, base + 9000 + 13 * count);
  const int64_t first_time = b.rx_edge_time(base);
  const int64_t last_time = b.rx_edge_time(last_error);
  const Counts first = read_snapshot(b);

  const Counts second = read_counts(b, true);
  const int64_t second_request = trace->snapshot_requests.back();
  b.note(say("errors sent from ", (first_time - first_request) / 1e3, " ns after the first snapshot request to ",
             (second_request - last_time) / 1e3, " ns before the second"));
  if (first_time - first_request < 10 * kUs || second_request - last_time < 10 * kUs)
    b.fail("the errors are not well inside the interval between the snapshots");

  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    const int placed = b.prbs_errors_between(lane, 0, INT64_MAX);
    const uint32_t error_rise = second.errors[index] - first.errors[index];
    const uint64_t bit_rise = second.bits[index] - first.bits[index];
    if (!first.locked(lane) || !second.locked(lane)) b.fail(say("lane ", lane, ": not locked at a snapshot"));
    if (first.errors[index] != 0) b.fail(say("lane ", lane, ": ", first.errors[index], " errors before any was sent"));
    if (error_rise != uint32_t(placed))
      b.fail(say("lane ", lane, ": LANE_ERRORS rose by ", error_rise, ", ", placed, " errors were sent"));
    if (trace->checker_errors[index] != placed)
      b.fail(say("lane ", lane, ": the checker showed ", trace->checker_errors[index], " errors, ", placed,
                 " were sent"));
    if (trace->lock_falls[index] != falls_before[index]) b.fail(say("lane ", lane, ": lock lost between the snapshots"));

    const Capture from = find_capture(b, *trace, lane, first.bits[index], first_request, "first");
    const Capture to = find_capture(b, *trace, lane, second.bits[index], second_request, "second");
    const int64_t edges = to.load_edge - from.load_edge;
    if (edges % 4 != 0) b.fail(say("lane ", lane, ": report loads ", edges, " rx_clk edges apart"));
    const uint64_t expected = uint64_t(edges);   // 4 bits a cycle, 4 rx_clk edges a cycle
    int reported = 0;
    for (size_t report = from.report; report < to.report; ++report)
      reported += trace->reports[index][report].errors;
    b.note(say("lane ", lane, ": LANE_ERRORS +", error_rise, " (", placed, " sent, ", reported,
               " in the lane reports), LANE_BITS +", bit_rise, " over ", edges / 4,
               " rx_sclk cycles between the report loads (", to.report - from.report, " reports)"));
    if (bit_rise != expected)
      b.fail(say("lane ", lane, ": LANE_BITS rose by ", bit_rise, ", expected ", expected));
  }

  // A new entry, 3 us after an exit, clears the counts.
  write_link_test(b, 0);
  b.run_for(3 * kUs);
  b.write_ok(kLinkTest, kLinkTestRx);
  const int64_t entry = b.now() - 2 * kUs;   // bit 55 of the write
  const Counts third = read_counts(b);
  const uint64_t most = uint64_t(4 * (b.now() - entry) / b.word_time() + 4);
  for (int lane = 0; lane < 8; ++lane)
    if (third.errors[size_t(lane)] != 0 || third.bits[size_t(lane)] > most)
      b.fail(say("lane ", lane, " after a new entry: ", third.errors[size_t(lane)], " errors, ",
                 third.bits[size_t(lane)], " bits (at most ", most, ")"));
}

// STUCK LANE
// Lane 5 is stuck low from the entry on and lane 2 sticks low while locked.
// A lane stuck low seeds its checker with zeros only, so it must never lock
// and count nothing (DR-31), while every other lane locks and counts.
void top_rx_test_stuck_lane(const Settings& settings, Options& options, Bench*& bench_out) {
  (void)settings;
  Bench& b = trained_bench(options, bench_out, 2000 * kUs);
  const auto trace = enter_with_prbs(b);
  b.set_lane_source(5, Source::kStuckLow);
  wait_all_locked(b, *trace, 0xDF, "every lane but lane 5 to lock");
  b.run_for(10 * kUs);

  const Counts first = read_counts(b);
  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    if (lane == 5) {
      if (first.locked(5) || first.errors[5] || first.bits[5])
        b.fail(say("stuck lane 5: status 0x", std::hex, first.status[5], std::dec, ", ", first.errors[5],
                   " errors, ", first.bits[5], " bits"));
    } else if (!first.locked(lane) || first.errors[index] || first.bits[index] == 0) {
      b.fail(say("lane ", lane, ": status 0x", std::hex, first.status[index], std::dec, ", ", first.errors[index],
                 " errors, ", first.bits[index], " bits"));
    }
  }

  // Lane 2 sticks low. It counts the PRBS ones it now misses as errors until
  // seven zeros have come in, then drops its lock and counts nothing more.
  const int64_t stuck = b.now();
  const int64_t falls = trace->lock_falls[2];
  b.set_lane_source(2, Source::kStuckLow);
  b.run_until([&] { return trace->lock_falls[2] > falls; }, stuck + 1 * kUs, "lane 2 to lose its lock");
  b.note(say("lane 2 lost its lock ", (b.now() - stuck) / 1e3, " ns after it stuck low"));
  const Counts second = read_counts(b);
  b.run_for(20 * kUs);
  const Counts third = read_counts(b, true);
  for (int lane : {2, 5}) {
    const size_t index = size_t(lane);
    if (second.locked(lane) || third.locked(lane)) b.fail(say("stuck lane ", lane, " reads locked"));
    if (third.errors[index] != second.errors[index] || third.bits[index] != second.bits[index])
      b.fail(say("stuck lane ", lane, " counted ", third.errors[index] - second.errors[index], " errors and ",
                 third.bits[index] - second.bits[index], " bits"));
  }
  if (trace->lock_rises[5] != 0) b.fail("the checker of stuck lane 5 locked");
  if (trace->lock_rises[2] != 1) b.fail(say("the checker of lane 2 locked ", trace->lock_rises[2], " times"));
  for (int lane : {0, 1, 3, 4, 6, 7})
    if (!third.locked(lane) || third.bits[size_t(lane)] <= second.bits[size_t(lane)] || third.errors[size_t(lane)])
      b.fail(say("lane ", lane, " stopped counting beside the stuck lanes"));
}

// ZERO-FLOW FRAME
// A frame whose every flow is zero puts 2N zero nibbles on lanes 4 to 7 of
// each packet (512 bits at N = 64, enough for a seed and a lock run of 71
// bits). Sent in the mode, it must lock no checker and count nothing (DR-31).
// PRBS for 10 us afterwards shows that the probes see a lock. The frame is
// not taken, and the frame after the exit is whole.
void top_rx_test_zero_frame(const Settings& settings, Options& options, Bench*& bench_out) {
  mansard::Scene scene;
  mansard::Config config;
  Bench& b = short_frame_bench(settings, options, bench_out, 2000 * kUs, &scene, &config);
  const auto trace = trace_lanes(b);

  std::vector<mansard::Pixel> still = mansard::render_frame(scene, 1);
  for (mansard::Pixel& pixel : still) pixel.fu = pixel.fv = pixel.bu = pixel.bv = 0;
  const std::vector<uint32_t> packet = mansard::encode_rx_packet(config, 2, 5, &still[size_t(5 * config.width)]);
  for (int lane = 4; lane < 8; ++lane) {
    int run = 0, longest = 0;
    for (uint32_t word : packet)
      for (int bit = 3; bit >= 0; --bit) {
        run = ((word >> (4 * lane + bit)) & 1) ? 0 : run + 1;
        longest = std::max(longest, run);
      }
    b.note(say("zero-flow packet: lane ", lane, " has a run of ", longest, " zero bits"));
    if (longest < 7 + 64 + 256) b.fail(say("lane ", lane, " carries no long zero run in the zero-flow frame"));
  }

  b.queue_frame(1, config, mansard::render_frame(scene, 0), 50);
  FramePlan& zero = b.queue_frame(2, config, still, 130);
  zero.opens = false;
  zero.publishes = false;
  b.queue_frame(3, config, mansard::render_frame(scene, 2), kShortBlankLines);
  finish_frame(b, 0);
  const uint32_t frames_before = b.read_ok(kCounters + kInputFrames);

  write_link_test(b, kLinkTestRx);
  if (b.current_line() >= b.frame(1).first_line - 1) b.fail("the entry came after the zero-flow frame started");
  b.wait_line(b.frame(1).first_line + config.height + 1);
  const Counts counts = read_counts(b);
  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    if (trace->lock_rises[index] != 0) b.fail(say("lane ", lane, ": the checker locked during the zero-flow frame"));
    if (counts.locked(lane) || counts.errors[index] || counts.bits[index])
      b.fail(say("lane ", lane, ": status 0x", std::hex, counts.status[index], std::dec, ", ", counts.errors[index],
                 " errors and ", counts.bits[index], " bits counted over the zero-flow frame"));
  }

  set_all_lanes(b, Source::kPrbs);
  wait_all_locked(b, *trace, 0xFF, "every checker to lock on PRBS");
  b.run_for(10 * kUs);
  set_all_lanes(b, Source::kSoc);

  expect_status(b, b.spi_write(kLinkTest, 0), kSpiOk, "LINK_TEST write for the exit");
  expect_trained_before(b, b.frame(2), "the link to train after the exit");
  finish_frame(b, 2);
  drain(b);
  const uint32_t frames_after = b.read_ok(kCounters + kInputFrames);
  if (frames_after != frames_before + 1)
    b.fail(say("INPUT_FRAMES rose by ", frames_after - frames_before, ", only the frame after the exit counts"));
}

// RX RESET IN THE MODE
// The lane skews put the start tap (32) within 100 ps of a bit boundary on
// lanes 1 and 5, so a lane that went back to it would not lock. The mode is
// entered after training, lanes 3 and 6 are moved to a written tap in the
// other eye, and a clock loss or a soft rx reset follows. Every lane must come
// back to its kept tap (the written one, else the one of its last training),
// read back in LANE_STATUS and seen on the DELAYF, with the mode still on, no
// training and every checker locked and counting again (DR-32).
constexpr std::array<int, 8> kEdgeStartSkews{{120, 850, 80, 560, 260, 900, 20, 450}};

enum class RxReset { kClockLoss, kSoft };

void rx_reset_in_mode(const Settings& settings, Options& options, Bench*& bench_out, RxReset kind) {
  (void)settings;
  options.lane_skew_ps = kEdgeStartSkews;
  Bench& b = trained_bench(options, bench_out, 2500 * kUs);
  for (int lane : {1, 5})
    if (tap_class(b, lane, kStartTap) != TapClass::kRandom)
      throw Abort{say("the lane skews do not put the start tap of lane ", lane, " on a bit boundary")};

  // taps of the training
  b.lane_snapshot();
  std::array<int, 8> kept{};
  std::array<uint32_t, 8> trainings{};
  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    const uint32_t status = b.read_ok(lane_register(lane, kLaneStatus));
    const uint32_t eye = b.read_ok(lane_register(lane, kLaneEye));
    trainings[index] = b.read_ok(lane_register(lane, kLaneTrainings));
    kept[index] = int((eye >> 16) & 0x7F);
    if (int(status & 0x7F) != kept[index] || b.lane_taps(lane) != kept[index] || !((status >> 9) & 1))
      b.fail(say("lane ", lane, ": LANE_STATUS 0x", std::hex, status, ", chosen tap ", std::dec, kept[index],
                 ", DELAYF at ", b.lane_taps(lane)));
    if (tap_class(b, lane, kept[index]) != TapClass::kClean)
      b.fail(say("lane ", lane, ": training chose tap ", kept[index], ", not clean in the bench's eye model"));
  }
  b.note("taps of the training:" + lane_list(kept));

  const auto trace = enter_with_prbs(b);
  for (int lane : {3, 6}) {
    const int other = kept[size_t(lane)] >= 64 ? kept[size_t(lane)] - 60 : kept[size_t(lane)] + 60;
    // a written tap at the start tap would not tell a kept tap from a reset one
    kept[size_t(lane)] = centred_clean_tap(b, lane, other);
    if (kept[size_t(lane)] == kStartTap) kept[size_t(lane)] += 4;
    expect_status(b, b.spi_write(lane_register(lane, kLaneTap), uint32_t(kept[size_t(lane)])), kSpiOk,
                  "LANE_TAP write");
  }
  b.note("kept taps:" + lane_list(kept));

  auto at_kept = [&] {
    for (int lane = 0; lane < 8; ++lane)
      if (b.lane_taps(lane) != kept[size_t(lane)]) return false;
    return true;
  };
  b.run_until(at_kept, b.now() + 10 * kUs, "the written taps");
  wait_all_locked(b, *trace, 0xFF, "every checker to lock");
  auto check_taps = [&](const char* when) {
    b.lane_snapshot();
    for (int lane = 0; lane < 8; ++lane) {
      const size_t index = size_t(lane);
      const uint32_t status = b.read_ok(lane_register(lane, kLaneStatus));
      const uint32_t tap = b.read_ok(lane_register(lane, kLaneTap));
      const bool written = lane == 3 || lane == 6;
      if (int(status & 0x7F) != kept[index] || !((status >> 8) & 1))
        b.fail(say("lane ", lane, " ", when, ": LANE_STATUS 0x", std::hex, status, ", kept tap ", std::dec,
                   kept[index]));
      if (((tap & kLaneTapWritten) != 0) != written || (written && int(tap & 0x7F) != kept[index]))
        b.fail(say("lane ", lane, " ", when, ": LANE_TAP reads 0x", std::hex, tap));
    }
  };
  check_taps("before the rx reset");

  // the rx reset
  const uint32_t losses = b.read_ok(kCounters + kClockLosses);
  const auto resets = log_reset_rises(b, "rx");
  int64_t release = -1;
  watch_reset_end(b, "rx", &release);
  if (kind == RxReset::kClockLoss) {
    b.note("receive clock stopped");
    b.stop_rx_clock();
    b.run_for(4 * kUs);
    b.start_rx_clock();
  } else {
    b.write_ok(kControl, kControlRxReset);
    if (!b.reset_probe("rx")) b.fail("rx reset not asserted by the write");
    expect_status(b, b.spi_read(lane_register(1, kLaneStatus)), kSpiInReset, "LANE_STATUS read during the rx reset");
    expect_status(b, b.spi_write(lane_register(1, kLaneTap), 40), kSpiInReset, "LANE_TAP write during the rx reset");
    b.write_ok(kControl, 0);
  }
  b.run_until([&] { return release >= 0; }, b.now() + 40 * kUs, "the rx reset to end");
  if (resets->empty()) b.fail("no rx reset seen");

  // The DELAYFs keep their taps through the reset, so the lanes count as back
  // only once every tap has held its kept value for 2 us.
  std::array<int, 8> last_tap{};
  int64_t last_move = release;
  int moved = 0;
  for (int lane = 0; lane < 8; ++lane) last_tap[size_t(lane)] = b.lane_taps(lane);
  b.run_until(
      [&] {
        for (int lane = 0; lane < 8; ++lane) {
          const int tap = b.lane_taps(lane);
          if (tap == last_tap[size_t(lane)]) continue;
          moved |= 1 << lane;
          last_tap[size_t(lane)] = tap;
          last_move = b.now();
        }
        return at_kept() && b.now() - last_move >= 2 * kUs;
      },
      release + 30 * kUs, "every lane to settle at its kept tap");
  b.note(say("every lane at its kept tap from ", (last_move - release) / 1e3,
             " ns after the rx reset ended, lanes moved in between: 0x", std::hex, moved));
  wait_all_locked(b, *trace, 0xFF, "every checker to lock again");

  check_taps("after the rx reset");
  if (b.read_ok(kLinkTest) != kLinkTestRx) b.fail("LINK_TEST lost RX_PRBS across the rx reset");
  const uint32_t status = b.read_ok(kStatus);
  if (status & (kStatusTrained | kStatusRxInReset)) b.fail(say("STATUS reads 0x", std::hex, status, " after the rx reset"));
  const Counts first = read_counts(b);
  b.run_for(20 * kUs);
  const Counts second = read_counts(b);
  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    if (second.bits[index] <= first.bits[index] || second.errors[index] != first.errors[index] ||
        !second.locked(lane))
      b.fail(say("lane ", lane, " after the rx reset: ", second.bits[index] - first.bits[index], " bits and ",
                 second.errors[index] - first.errors[index], " errors counted"));
    const uint32_t count = b.read_ok(lane_register(lane, kLaneTrainings));
    if (count != trainings[index]) b.fail(say("lane ", lane, " trained in the mode (", count, " trainings)"));
  }
  const uint32_t losses_after = b.read_ok(kCounters + kClockLosses);
  const uint32_t expected_losses = losses + (kind == RxReset::kClockLoss ? 1 : 0);
  if (losses_after != expected_losses)
    b.fail(say("CLOCK_LOSSES reads ", losses_after, ", expected ", expected_losses));
}

void top_rx_test_clock_loss(const Settings& settings, Options& options, Bench*& bench) {
  rx_reset_in_mode(settings, options, bench, RxReset::kClockLoss);
}

void top_rx_test_soft_reset(const Settings& settings, Options& options, Bench*& bench) {
  rx_reset_in_mode(settings, options, bench, RxReset::kSoft);
}

// EYE SCAN
// Lane 3 (skew 560 ps) is stepped through taps 0 to 127 by LANE_TAP writes.
// At each tap the bench waits for the DELAYF to reach it and 1 us more for
// the seed and the lock run, then measures until 10 us into the next write,
// whose bit 55 comes 11.1 us after it starts: about 10 us, 6,000 bits, a tap.
// The checker's lock and errors are taken from its outputs in every rx_sclk
// cycle of that window, and a tap is error-free when the lane is locked in
// every cycle with no error. Four SPI accesses a tap (the write, a snapshot
// and two reads) would take 6.6 ms of simulated time, so the registers are
// read at every sixteenth tap instead: LANE_STATUS must show that tap and the
// lock the checker shows. After the scan the lane is moved to a tap on a bit
// boundary, where it cannot lock, and LANE_BITS and LANE_ERRORS must equal 4 x
// the locked cycles and the errors that the checker showed over the whole
// scan.
//
// The bench's eye model gives the expected taps: the lane samples skew +
// 25 ps x tap behind the edge, and is random within 100 ps of a bit boundary.
// The 128 taps span 3.2 ns, nearly two bit times, so the scan crosses bit
// boundaries and the model has more than one clean window. Every tap that the
// model gives as clean must be error-free and every random one must not; a
// tap within 1.5 ps of the window limit may go either way, so each window
// edge has a tolerance of one tap. LANE_EYE of the training before the mode
// must describe the measured window that holds its chosen tap: first and last
// tap within 5 taps (one sweep group of 4 taps and the measured edge's tap)
// and the chosen tap within 4 taps of the window's centre (the sweep centres
// a run of whole groups, and in the bench a training lands 2 taps either
// side).
constexpr int kScanLane = 3;
constexpr int kEyeEdgeTolerance = 5;
constexpr int kEyeCentreTolerance = 4;
constexpr int kRegisterTaps = 16;

void top_rx_test_eye_scan(const Settings& settings, Options& options, Bench*& bench_out) {
  (void)settings;
  Bench& b = trained_bench(options, bench_out, 3500 * kUs);
  const size_t lane = kScanLane;
  b.lane_snapshot();
  const uint32_t eye = b.read_ok(lane_register(kScanLane, kLaneEye));
  const int eye_first = int(eye & 0x7F), eye_width = int((eye >> 8) & 0xFF), eye_chosen = int((eye >> 16) & 0x7F);
  const auto trace = enter_with_prbs(b);
  const int64_t half_sck = int64_t(b.options().sck_half_ns) * kNs;

  struct Mark {
    int64_t cycles = 0, nibbles = 0, errors = 0;
  };
  auto mark = [trace, lane] {
    return Mark{trace->rx_sclk_edges, trace->locked_nibbles[lane], trace->checker_errors[lane]};
  };
  auto write_tap = [&](int tap, std::shared_ptr<Mark> before_move) {
    SpiTransfer write;
    write.command = 0x02;
    write.address = lane_register(kScanLane, kLaneTap);
    write.data = uint32_t(tap);
    const int64_t start = b.now() + 100 * kNs;
    if (before_move) b.at(start + 110 * half_sck, [before_move, mark] { *before_move = mark(); });
    expect_status(b, b.spi(write, start), kSpiOk, "LANE_TAP write");
    b.run_until([&] { return b.lane_taps(kScanLane) == tap; }, b.now() + 5 * kUs, "the DELAYF to reach its tap");
    b.run_for(1 * kUs);
  };

  std::vector<bool> good(128);
  std::vector<bool> locked(128);
  write_tap(0, nullptr);
  for (int tap = 0; tap < 128; ++tap) {
    const Mark start = mark();
    auto end = std::make_shared<Mark>();
    if (tap % kRegisterTaps == 0 || tap == 127) {
      b.run_for(10 * kUs);
      *end = mark();
      b.write_ok(kControl, kControlSnapshot);
      const uint32_t status = b.read_ok(lane_register(kScanLane, kLaneStatus));
      const bool probe_locked = trace->locked_now(kScanLane);
      if (int(status & 0x7F) != tap || bool((status >> 8) & 1) != probe_locked)
        b.fail(say("tap ", tap, ": LANE_STATUS 0x", std::hex, status, std::dec, ", the checker ",
                   probe_locked ? "locked" : "not locked"));
      if (tap < 127) write_tap(tap + 1, nullptr);
    } else {
      // the window closes 11.0 us into the next write, before its bit 55
      write_tap(tap + 1, end);
    }
    const int64_t cycles = end->cycles - start.cycles;
    const int64_t nibbles = end->nibbles - start.nibbles;
    if (cycles < 1000) b.fail(say("tap ", tap, ": measured over ", cycles, " rx_sclk cycles only"));
    locked[size_t(tap)] = nibbles > 0;
    good[size_t(tap)] = nibbles == cycles && end->errors == start.errors;
  }

  // The lane then sits on a bit boundary, where it cannot lock, and the
  // registers must hold what the checker showed over the scan.
  int boundary = 0;
  while (boundary < 127 && tap_class(b, kScanLane, boundary) != TapClass::kRandom) ++boundary;
  write_tap(boundary, nullptr);
  b.run_for(2 * kUs);
  b.lane_snapshot();
  const uint32_t errors = b.read_ok(lane_register(kScanLane, kLaneErrors));
  const uint64_t bits = b.read_ok(lane_register(kScanLane, kLaneBitsLow)) |
                        uint64_t(b.read_ok(lane_register(kScanLane, kLaneBitsHigh)) & 0xFFFF) << 32;
  b.note(say("over the scan LANE_BITS ", bits, " and LANE_ERRORS ", errors, ", the checker ",
             4 * trace->locked_nibbles[lane], " bits and ", trace->checker_errors[lane], " errors"));
  if (bits != uint64_t(4 * trace->locked_nibbles[lane]) || int64_t(errors) != trace->checker_errors[lane])
    b.fail("the lane registers differ from the checker over the scan");

  std::string measured_text, model_text;
  const std::vector<TapWindow> measured = windows_of(good);
  for (const TapWindow& window : measured) measured_text += say(" ", window.first, "-", window.last);
  for (const TapWindow& window : model_windows(b, kScanLane)) model_text += say(" ", window.first, "-", window.last);
  b.note("error-free taps measured:" + measured_text + ", model:" + model_text);
  for (int tap = 0; tap < 128; ++tap) {
    const TapClass model = tap_class(b, kScanLane, tap);
    if (model == TapClass::kClean && !good[size_t(tap)])
      b.fail(say("tap ", tap, ": clean in the eye model, measured ", locked[size_t(tap)] ? "with errors" : "unlocked"));
    if (model == TapClass::kRandom && good[size_t(tap)])
      b.fail(say("tap ", tap, ": on a bit boundary in the eye model, measured error-free"));
  }

  const TapWindow* holding = nullptr;
  for (const TapWindow& window : measured)
    if (eye_chosen >= window.first && eye_chosen <= window.last) holding = &window;
  b.note(say("LANE_EYE: first tap ", eye_first, ", width ", eye_width, ", chosen tap ", eye_chosen));
  if (!holding || eye_width == 0) {
    b.fail("the chosen tap of LANE_EYE lies in no measured window");
    return;
  }
  const int eye_last = eye_first + eye_width - 1;
  const double centre = (holding->first + holding->last) / 2.0;
  if (std::abs(eye_first - holding->first) > kEyeEdgeTolerance || std::abs(eye_last - holding->last) > kEyeEdgeTolerance)
    b.fail(say("LANE_EYE spans taps ", eye_first, " to ", eye_last, ", the measured window ", holding->first, " to ",
               holding->last));
  if (std::abs(eye_chosen - centre) > kEyeCentreTolerance)
    b.fail(say("LANE_EYE chose tap ", eye_chosen, ", the measured window is centred on ", centre));
}

// PRBS OUTSIDE THE MODE
// The SoC sends PRBS while the receiver is in normal operation: the lanes
// leave training, the register port answers throughout, no checker runs, and
// training brings the link back for the next frame. Training sent inside the
// mode then locks no checker and counts nothing.
void top_rx_prbs_outside_mode(const Settings& settings, Options& options, Bench*& bench_out) {
  mansard::Scene scene;
  mansard::Config config;
  Bench& b = short_frame_bench(settings, options, bench_out, 2000 * kUs, &scene, &config);
  const auto trace = trace_lanes(b);
  const Signal trained = b.signal("u_link_rx.link_trained");
  const std::array<uint32_t, 8> before = read_trainings(b);

  const int64_t start = b.now();
  set_all_lanes(b, Source::kPrbs);
  b.run_until([&] { return trained.value() == 0; }, start + 5 * kUs, "the lanes to leave training");
  b.note(say("lanes left training ", (b.now() - start) / 1e3, " ns after PRBS started"));
  for (int access = 0; access < 4; ++access) {
    const SpiResult identification = b.spi_read(kIdentification);
    expect_status(b, identification, kSpiOk, "IDENTIFICATION read during PRBS");
    if (identification.data != kIdentificationValue)
      b.fail(say("IDENTIFICATION reads 0x", std::hex, identification.data, " during PRBS"));
    const SpiResult status = b.spi_read(kStatus);
    expect_status(b, status, kSpiOk, "STATUS read during PRBS");
    if ((status.data & (kStatusTrained | kStatusRxClock)) != kStatusRxClock)
      b.fail(say("STATUS reads 0x", std::hex, status.data, " during PRBS"));
  }
  if (trained.value()) b.fail("a lane trained on PRBS");

  set_all_lanes(b, Source::kSoc);
  const int64_t back = b.now();
  b.wait_status(kStatusTrained, kStatusTrained, 300 * kUs, "the link to train on training again");
  b.note(say("link trained ", (b.now() - back) / 1e6, " us after training came back"));
  b.queue_frame(1, config, mansard::render_frame(scene, 0), kShortBlankLines);
  finish_frame(b, 0);
  const Counts outside = read_counts(b, true);
  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    if (outside.errors[index] || outside.bits[index] || outside.locked(lane))
      b.fail(say("lane ", lane, " counted outside the mode: ", outside.errors[index], " errors, ", outside.bits[index],
                 " bits"));
    const uint32_t trainings = b.read_ok(lane_register(lane, kLaneTrainings));
    if (trainings <= before[index]) b.fail(say("lane ", lane, " did not train again"));
  }

  // training in the mode
  write_link_test(b, kLinkTestRx);
  b.run_for(40 * kUs);
  const Counts inside = read_counts(b, true);
  for (int lane = 0; lane < 8; ++lane)
    if (inside.locked(lane) || inside.errors[size_t(lane)] || inside.bits[size_t(lane)])
      b.fail(say("lane ", lane, " on training in the mode: status 0x", std::hex, inside.status[size_t(lane)],
                 std::dec, ", ", inside.errors[size_t(lane)], " errors, ", inside.bits[size_t(lane)], " bits"));
  for (int lane = 0; lane < 8; ++lane)
    if (trace->lock_rises[size_t(lane)]) b.fail(say("the checker of lane ", lane, " locked"));
  write_link_test(b, 0);
  b.wait_status(kStatusTrained, kStatusTrained, 300 * kUs, "the link to train after the exit");
  drain(b);
}

// FRAME WATCHDOG
// The watchdog's interrupt is enabled, and the bench times each expiry by the
// interrupt request. A restart is the bit-55 edge of a FRAME_TIMEOUT write,
// the exit from the mode or a good frame start, which reaches the register
// domain within 3 us of the start of the row-0 packet. The prescaler divides
// by 50, so an expiry lies from 1 us before to 1 us after FRAME_TIMEOUT us
// past its restart.
constexpr int64_t kWatchdogSlack = 1 * kUs;
constexpr int64_t kFrameStartSlack = 3 * kUs;

struct Expiries {
  std::shared_ptr<std::vector<int64_t>> rises;
  size_t seen = 0;
};

uint32_t frame_timeouts(Bench& b) {
  b.lane_snapshot();
  return b.read_ok(kFrameTimeouts);
}

// Runs to the end of the window and expects exactly one new expiry, inside it.
void expect_expiry(Bench& b, Expiries& expiries, int64_t from, int64_t to, const char* what) {
  if (b.now() < to) b.run_for(to - b.now());
  const std::vector<int64_t>& rises = *expiries.rises;
  std::string times;
  int inside = 0;
  for (size_t index = expiries.seen; index < rises.size(); ++index) {
    times += say(" ", rises[index] / 1e6);
    if (rises[index] >= from && rises[index] <= to) ++inside;
  }
  b.note(say(what, ": expiries at", times.empty() ? " none" : times, " us, window ", from / 1e6, " to ", to / 1e6,
             " us"));
  if (inside != 1 || rises.size() - expiries.seen != 1)
    b.fail(say(what, ": ", rises.size() - expiries.seen, " expiries, expected one inside the window"));
  expiries.seen = rises.size();
  if (!(b.read_ok(kIrqStatus) & kIrqFrameTimeout)) b.fail(say(what, ": IRQ_STATUS.FRAME_TIMEOUT not set"));
  b.write_ok(kIrqStatus, kIrqFrameTimeout);
  if (b.irq_asserted()) b.fail("IRQ_N stays asserted after FRAME_TIMEOUT was cleared");
}

void expect_quiet(Bench& b, Expiries& expiries, int64_t until, const char* what) {
  if (b.now() < until) b.run_for(until - b.now());
  if (expiries.rises->size() != expiries.seen)
    b.fail(say(what, ": expiry at ", (*expiries.rises)[expiries.seen] / 1e6, " us"));
  expiries.seen = expiries.rises->size();
}

int64_t timed_timeout_write(Bench& b, uint32_t microseconds) {
  const int64_t effect = b.now() + 14 * kUs;
  expect_status(b, b.spi_write_at(kFrameTimeout, microseconds, effect), kSpiOk, "FRAME_TIMEOUT write");
  return effect;
}

void top_watchdog(const Settings& settings, Options& options, Bench*& bench_out) {
  mansard::Scene scene;
  mansard::Config config;
  Bench& b = short_frame_bench(settings, options, bench_out, 3000 * kUs, &scene, &config);
  b.write_ok(kIrqEnable, kIrqFrameTimeout | kIrqPllCoreUnlock);
  Expiries expiries{log_rises(b, [&b] { return b.irq_asserted(); })};
  if (frame_timeouts(b) != 0) b.fail("FRAME_TIMEOUTS is not 0 after reset");

  // training only, the clock running: one expiry, then quiet
  const int64_t timeout = 60 * kUs;
  int64_t restart = timed_timeout_write(b, 60);
  expect_expiry(b, expiries, restart + timeout - kWatchdogSlack, restart + timeout + kWatchdogSlack, "training only");
  expect_quiet(b, expiries, restart + 2 * timeout + 10 * kUs, "training only, after the expiry");
  uint32_t count = frame_timeouts(b);
  if (count != 1) b.fail(say("FRAME_TIMEOUTS reads ", count, " after one expiry and twice the timeout"));

  // a second write restarts the count
  restart = timed_timeout_write(b, 60);
  b.run_until([&] { return b.now() >= restart + 30 * kUs; }, restart + 40 * kUs, "half the timeout");
  const int64_t second = timed_timeout_write(b, 60);
  expect_expiry(b, expiries, second + timeout - kWatchdogSlack, second + timeout + kWatchdogSlack,
                "restarted by a write");
  if (second - restart > timeout - 10 * kUs) b.fail("the second write came too late to show a restart");

  // off at 0
  timed_timeout_write(b, 0);
  expect_quiet(b, expiries, b.now() + 3 * timeout, "FRAME_TIMEOUT 0");
  count = frame_timeouts(b);
  if (count != 2) b.fail(say("FRAME_TIMEOUTS reads ", count, ", expected 2"));

  // Four short frames, 177.8 us apart, with a timeout of 190 us: quiet until
  // 190 us after the last frame start.
  const int64_t frame_timeout = 190 * kUs;
  timed_timeout_write(b, 190);
  for (int index = 0; index < 4; ++index)
    b.queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), kShortBlankLines);
  const int64_t period = b.line_time(b.frame(1).first_line) - b.line_time(b.frame(0).first_line);
  b.note(say("frame period ", period / 1e3, " ns, timeout 190 us"));
  if (period >= frame_timeout) b.fail("the frame period is not below the timeout");
  for (size_t index = 0; index < 4; ++index) finish_frame(b, index);
  const int64_t last_start = b.row_send_time(b.frame(3), 0);
  expect_expiry(b, expiries, last_start + frame_timeout - kWatchdogSlack,
                last_start + frame_timeout + kFrameStartSlack + kWatchdogSlack, "after the last frame");
  count = frame_timeouts(b);
  if (count != 3) b.fail(say("FRAME_TIMEOUTS reads ", count, ", expected 3"));

  // quiet in the mode, restarted by the exit
  restart = timed_timeout_write(b, 60);
  write_link_test(b, kLinkTestRx);
  if (b.now() >= restart + timeout) b.fail("the mode was entered after the timeout");
  expect_quiet(b, expiries, restart + 3 * timeout, "in the receive test mode");
  const int64_t exit = b.now() + 14 * kUs;
  expect_status(b, b.spi_write_at(kLinkTest, 0, exit), kSpiOk, "LINK_TEST write for the exit");
  expect_expiry(b, expiries, exit + timeout - kWatchdogSlack, exit + timeout + kWatchdogSlack, "after the exit");
  count = frame_timeouts(b);
  if (count != 4) b.fail(say("FRAME_TIMEOUTS reads ", count, ", expected 4"));
  b.write_ok(kFrameTimeout, 0);
  drain(b);
}

// REGISTER ACCESS
// After each of six RESET_N pulses one access has CS_N falling in the first
// reg_clk cycle after the register reset: LINK_TEST and FRAME_TIMEOUT written
// (accepted although rx is still in reset) and read back, LINK_TEST,
// LANE_TAP and FRAME_TIMEOUTS read, and LANE_STATUS read, which is refused
// with DOMAIN_IN_RESET exactly when the rx domain is in reset where the
// access reaches it (one reg_clk edge before the slave's address event).
// Then the value and address rules of the lane block, and the lane figures
// refused while a soft rx reset holds the rx domain.
struct FirstAccess {
  uint8_t command;
  uint16_t address;
  uint32_t data;
  const char* what;
};

void top_link_test_registers(const Settings& settings, Options& options, Bench*& bench_out) {
  (void)settings;
  Bench& b = trained_bench(options, bench_out, 2500 * kUs);
  const Signal address_event = b.signal("slave.address_event");
  const auto address_events = log_rises(b, [address_event] { return address_event.value() != 0; });
  const auto rx_falls = log_rises(b, [&b] { return !b.reset_probe("rx"); });
  const auto rx_rises = log_reset_rises(b, "rx");
  const int64_t reg = b.clock_period("reg");

  const FirstAccess accesses[] = {
      {0x02, kLinkTest, kLinkTestRx, "LINK_TEST write"},
      {0x02, kFrameTimeout, 12345, "FRAME_TIMEOUT write"},
      {0x03, kLinkTest, 0, "LINK_TEST read"},
      {0x03, lane_register(4, kLaneTap), 0, "LANE_TAP read"},
      {0x03, kFrameTimeouts, 0, "FRAME_TIMEOUTS read"},
      {0x03, lane_register(2, kLaneStatus), 0, "LANE_STATUS read"},
  };
  for (const FirstAccess& access : accesses) {
    const int64_t release = b.now() + 5 * kUs;
    b.at(release - 3 * kUs, [&b] { b.set_reset_pin(true); });
    b.at(release, [&b] { b.set_reset_pin(false); });
    b.run_until([&] { return b.now() > release && b.reset_probe("reg"); }, release + 1 * kUs,
                "the register reset after RESET_N");
    b.run_until([&] { return !b.reset_probe("reg"); }, release + 10 * kUs, "the register reset to end");
    b.registers_reset();
    SpiTransfer transfer;
    transfer.command = access.command;
    transfer.address = access.address;
    transfer.data = access.data;
    const size_t events = address_events->size();
    const SpiResult result = b.spi(transfer, b.now() + reg / 2);
    if (address_events->size() <= events) throw Abort{"no address event for the first-cycle access"};
    const int64_t sample = (*address_events)[events] - reg;
    int64_t last_fall = -1, last_rise = -1;
    for (int64_t time : *rx_falls)
      if (time <= sample) last_fall = time;
    for (int64_t time : *rx_rises)
      if (time <= sample) last_rise = time;
    const bool rx_in_reset = last_rise > last_fall;
    b.note(say(access.what, " with CS_N ", (reg / 2) / 1e3, " ns into the first reg_clk cycle, rx ",
               rx_in_reset ? "in reset" : "out of reset", " where the access reached it"));

    const bool lane_figure = access.address == lane_register(2, kLaneStatus);
    expect_status(b, result, lane_figure && rx_in_reset ? kSpiInReset : kSpiOk, access.what);
    if (access.command == 0x03 && result.status == kSpiOk && result.data != 0)
      b.fail(say(access.what, " reads 0x", std::hex, result.data, " after RESET_N"));
    if (access.command == 0x02) {
      const uint32_t value = b.read_ok(access.address);
      if (value != access.data) b.fail(say(access.what, " in the first cycle: reads ", value));
    }
  }
  b.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 600 * kUs,
                "the receive link to train");

  // values and addresses
  expect_status(b, b.spi_write(kLinkTest, 4), kSpiBadValue, "LINK_TEST write of bit 2");
  expect_status(b, b.spi_write(kFrameTimeout, 1u << 20), kSpiBadValue, "FRAME_TIMEOUT write of bit 20");
  b.write_ok(kFrameTimeout, 0xFFFFF);
  if (b.read_ok(kFrameTimeout) != 0xFFFFF) b.fail("FRAME_TIMEOUT does not keep 0xFFFFF");
  b.write_ok(kFrameTimeout, 0);
  expect_status(b, b.spi_write(lane_register(0, kLaneTap), 200), kSpiBusy, "LANE_TAP write of 200 outside the mode");
  expect_status(b, b.spi_write(lane_register(0, kLaneTap), 40), kSpiBusy, "LANE_TAP write outside the mode");
  for (uint16_t address : {uint16_t(0x0307), uint16_t(0x030F), uint16_t(0x0377), uint16_t(0x037F)})
    expect_status(b, b.spi_read(address), kSpiBadAddress, "read of an unused lane block address");
  expect_status(b, b.spi_write(lane_register(1, kLaneStatus), 1), kSpiBadAddress, "LANE_STATUS write");
  expect_status(b, b.spi_write(kFrameTimeouts, 1), kSpiBadAddress, "FRAME_TIMEOUTS write");
  write_link_test(b, kLinkTestRx);
  expect_status(b, b.spi_write(lane_register(0, kLaneTap), 128), kSpiBadValue, "LANE_TAP write of 128");
  b.write_ok(lane_register(0, kLaneTap), 40);
  const uint32_t tap = b.read_ok(lane_register(0, kLaneTap));
  if (tap != (40 | kLaneTapWritten)) b.fail(say("LANE_TAP reads 0x", std::hex, tap, " after a write of 40"));

  // soft rx reset
  b.write_ok(kControl, kControlRxReset);
  if (!b.reset_probe("rx")) b.fail("rx reset not asserted by the write");
  for (int lane : {0, 7})
    for (LaneRegister figure : {kLaneStatus, kLaneEye, kLaneTrainings, kLaneErrors, kLaneBitsLow, kLaneBitsHigh})
      expect_status(b, b.spi_read(lane_register(lane, figure)), kSpiInReset,
                    say("lane ", lane, " figure ", int(figure), " read during the rx reset").c_str());
  expect_status(b, b.spi_read(lane_register(0, kLaneTap)), kSpiOk, "LANE_TAP read during the rx reset");
  expect_status(b, b.spi_read(kFrameTimeouts), kSpiOk, "FRAME_TIMEOUTS read during the rx reset");
  expect_status(b, b.spi_read(kFrameTimeout), kSpiOk, "FRAME_TIMEOUT read during the rx reset");
  expect_status(b, b.spi_write(lane_register(0, kLaneTap), 200), kSpiInReset, "LANE_TAP write during the rx reset");
  expect_status(b, b.spi_write(kLinkTest, 0), kSpiOk, "LINK_TEST write during the rx reset");
  if (!b.reset_probe("rx")) b.fail("the rx reset ended before the accesses");
  b.write_ok(kControl, 0);
  b.wait_status(kStatusRxInReset | kStatusTrained, kStatusTrained, 300 * kUs, "the link to train after the rx reset");
  expect_status(b, b.spi_read(lane_register(7, kLaneStatus)), kSpiOk, "LANE_STATUS read after the rx reset");
}

// RX RESET EDGES
// A lane figure read takes the rx reset state that the register block holds
// in the cycle in which the slave raises address_event (bit 23), a LANE_TAP
// write the state in the cycle of data_event (bit 55). The bench reads that
// synchronized state and the access events from probes, and places an access
// by holding SCK low before its bit until the rx start-up sequence is a set
// number of reg_clk cycles from READY. The raw release crosses from rx_sclk,
// whose phase to reg_clk drifts, so a placement that misses by a cycle is
// moved and tried again on the next clock loss. Every access must answer as
// the synchronized state gives it: DOMAIN_IN_RESET while it shows rx in
// reset, otherwise OK.
constexpr int kStartupSettle = 4;    // gear_startup SETTLE
constexpr int kRxSettleCycles = 64;  // rx_clock_monitor SETTLE_CYCLES
constexpr int kEdgeTries = 4;
constexpr int kFigureLane = 2;
constexpr int kTapLane = 3;

struct Landing {
  SpiResult result;
  bool in_reset = false;     // the synchronized state in the decision cycle
  int cycle = 0;             // decision cycle less the first cycle out of reset
  int64_t after_raw = 0;     // decision edge less the raw release of the rx reset
};

struct EdgeProbes {
  Signal in_reset;
  Signal address_event;
  Signal data_event;
  Signal startup_state;
  Signal startup_count;
};

struct Releases {
  std::shared_ptr<std::vector<int64_t>> raw;
  std::shared_ptr<std::vector<int64_t>> seen;   // the synchronized state in the register block
};

// Releases of the rx reset, from now on.
Releases log_releases(Bench& b, const EdgeProbes& probes) {
  const Signal in_reset = probes.in_reset;
  return {log_rises(b, [&b] { return !b.reset_probe("rx"); }),
          log_rises(b, [in_reset] { return in_reset.value() == 0; })};
}

// Runs one access and finds its decision cycle against the first release in
// `releases`.
Landing watch_access(Bench& b, const EdgeProbes& probes, const SpiTransfer& transfer, int64_t start,
                     const Releases& releases) {
  struct Watch {
    int64_t time = -1;
    bool in_reset = false;
    uint64_t last = 0;
  };
  auto watch = std::make_shared<Watch>();
  const Signal event = transfer.command == 0x02 ? probes.data_event : probes.address_event;
  const Signal in_reset = probes.in_reset;
  watch->last = event.value();
  Bench* bench = &b;
  b.watch([=] {
    const uint64_t level = event.value();
    if (level && !watch->last) {
      watch->time = bench->now();
      watch->in_reset = in_reset.value() != 0;
    }
    watch->last = level;
    return watch->time >= 0;
  });

  Landing landing;
  landing.result = b.spi(transfer, start);
  b.run_until([&] { return !releases.seen->empty(); }, b.now() + 40 * kUs,
              "the rx reset to end in the register block");
  if (watch->time < 0 || releases.raw->empty()) throw Abort{"no access event or rx release seen"};
  // the decision edge closes the event cycle
  const int64_t period = b.clock_period("reg");
  landing.in_reset = watch->in_reset;
  landing.cycle = int(std::llround(double(watch->time - releases.seen->front()) / double(period)));
  landing.after_raw = watch->time + period - releases.raw->front();
  return landing;
}

void expect_landing(Bench& b, const Landing& landing, bool read, uint32_t value, const std::string& what) {
  b.note(say(what, ": decision in cycle ", landing.cycle, " from the first cycle out of reset, ",
             landing.after_raw / 1e3, " ns after the rx reset ended, rx ",
             landing.in_reset ? "in reset" : "out of reset"));
  expect_status(b, landing.result, landing.in_reset ? kSpiInReset : kSpiOk, what.c_str());
  if (read && landing.result.status == kSpiOk && landing.result.data != value)
    b.fail(say(what, ": reads 0x", std::hex, landing.result.data, ", expected 0x", value));
}

// Clock losses until the access decides in cycle `target`. `lead` is the
// first guess of reg_clk cycles before READY at which SCK may go on.
Landing place_on_release(Bench& b, const EdgeProbes& probes, SpiTransfer transfer, int lead, int target,
                         uint32_t value, const std::string& what) {
  const int bit = transfer.command == 0x02 ? 55 : 23;
  for (int attempt = 0; attempt < kEdgeTries; ++attempt) {
    transfer.gate_bit = bit;
    const int count = kRxSettleCycles - 1 - lead;
    transfer.gate = [probes, count] {
      return probes.startup_state.value() == kStartupSettle && int(probes.startup_count.value()) == count;
    };

    // The acceptance window keeps the rx reset on for at least 10 us after
    // the return, so SCK waits at its bit well before the gate.
    const auto releases = log_releases(b, probes);
    b.stop_rx_clock();
    b.at(b.now() + 6 * kUs, [&b] { b.start_rx_clock(); });
    const Landing landing = watch_access(b, probes, transfer, -1, releases);
    expect_landing(b, landing, transfer.command == 0x03, value, what);
    if (landing.cycle == target) return landing;
    lead += landing.cycle - target;
  }
  b.fail(say(what, ": not placed in cycle ", target, " in ", kEdgeTries, " clock losses"));
  return Landing();
}

void top_link_test_rx_reset_edge(const Settings& settings, Options& options, Bench*& bench_out) {
  (void)settings;
  Bench& b = trained_bench(options, bench_out, 2500 * kUs);
  const EdgeProbes probes{b.signal("u_ctrl.rx_in_reset"), b.signal("slave.address_event"),
                          b.signal("slave.data_event"), b.signal("rx_monitor.startup.state"),
                          b.signal("rx_monitor.startup.count")};

  // the mode with every checker locked
  const auto trace = enter_with_prbs(b);
  wait_all_locked(b, *trace, 0xFF, "every checker to lock");
  b.lane_snapshot();
  const uint16_t figure = lane_register(kFigureLane, kLaneTrainings);
  const uint32_t trainings = b.read_ok(figure);
  if (trainings == 0) b.fail("LANE_TRAININGS reads 0 after training");
  const int start_tap = b.lane_taps(kTapLane);
  const int far_tap = centred_clean_tap(b, kTapLane, start_tap >= 64 ? start_tap - 60 : start_tap + 60);
  const int near_tap = start_tap == far_tap + 4 ? far_tap - 4 : far_tap + 4;
  b.note(say("LANE_TRAININGS of lane ", kFigureLane, " reads ", trainings, ", lane ", kTapLane, " at tap ", start_tap));

  // soft reset
  // The release comes 1.8 us after bit 55 of the clearing write, and the
  // next access reaches bit 23 at least 6.4 us after that bit, so the pins
  // reach the inside of the reset and the earliest access after it only.
  SpiTransfer read;
  read.command = 0x03;
  read.address = figure;
  b.write_ok(kControl, kControlRxReset);
  if (!b.reset_probe("rx")) b.fail("rx reset not asserted by the write");
  SpiResult held = b.spi_read(figure);
  expect_status(b, held, kSpiInReset, "LANE_TRAININGS read during the soft rx reset");
  const auto releases = log_releases(b, probes);
  b.write_ok(kControl, 0);
  Landing early = watch_access(b, probes, read, b.now() + 100 * kNs, releases);
  expect_landing(b, early, true, trainings, "LANE_TRAININGS read right after the soft rx reset");
  if (early.in_reset) b.fail("the soft rx reset outlasted the next access");

  // receive clock loss
  Landing inside = place_on_release(b, probes, read, 1, -1, trainings, "LANE_TRAININGS read, last cycle in reset");
  if (!inside.in_reset) b.fail("the last cycle in reset shows rx out of reset");
  Landing first = place_on_release(b, probes, read, 0, 0, trainings, "LANE_TRAININGS read, first cycle out of reset");
  if (first.in_reset) b.fail("the first cycle out of reset shows rx in reset");

  // LANE_TAP in the first cycle
  for (int tap : {far_tap, near_tap}) {
    SpiTransfer write;
    write.command = 0x02;
    write.address = lane_register(kTapLane, kLaneTap);
    write.data = uint32_t(tap);
    const Landing landing = place_on_release(b, probes, write, 0, 0, 0,
                                             say("LANE_TAP write of ", tap, ", first cycle out of reset"));
    if (landing.result.status != kSpiOk) continue;
    b.run_until([&] { return b.lane_taps(kTapLane) == tap; }, b.now() + 10 * kUs, "the lane to move to the written tap");
    const uint32_t readback = b.read_ok(lane_register(kTapLane, kLaneTap));
    if (readback != (uint32_t(tap) | kLaneTapWritten)) b.fail(say("LANE_TAP reads 0x", std::hex, readback));
  }

  // the mode still on, figures served
  if (b.read_ok(kLinkTest) != kLinkTestRx) b.fail("LINK_TEST lost RX_PRBS across the rx resets");
  if (b.read_ok(figure) != trainings) b.fail("LANE_TRAININGS changed without a snapshot");
  b.lane_snapshot();
  if (b.read_ok(figure) != trainings) b.fail(say("lane ", kFigureLane, " trained in the mode"));
}

// FRAME WATCHDOG ACROSS A CLOCK LOSS
// The receive clock stops 20 us after a restart and stays away for 150 us.
// The timer is held while the register block shows RX_CLOCK_PRESENT at 0, so
// exactly one expiry must follow, FRAME_TIMEOUT after the clock's return as
// the register block sees it.
void top_watchdog_clock_return(const Settings& settings, Options& options, Bench*& bench_out) {
  (void)settings;
  Bench& b = trained_bench(options, bench_out, 1500 * kUs);
  const Signal present = b.signal("u_ctrl.rx_clock_present_sync");
  b.write_ok(kIrqEnable, kIrqFrameTimeout);
  Expiries expiries{log_rises(b, [&b] { return b.irq_asserted(); })};
  const auto returns = log_rises(b, [present] { return present.value() != 0; });

  const int64_t timeout = 60 * kUs;
  const int64_t restart = timed_timeout_write(b, 60);
  b.run_for(restart + 20 * kUs - b.now());
  b.note("receive clock stopped");
  b.stop_rx_clock();
  const int64_t stop = b.now();
  b.run_until([present] { return present.value() == 0; }, stop + 5 * kUs, "the clock loss in the register block");
  b.note(say("RX_CLOCK_PRESENT at 0 from ", (b.now() - stop) / 1e3, " ns after the stop"));
  expect_quiet(b, expiries, stop + 150 * kUs, "receive clock absent");

  b.note("receive clock restarted");
  b.start_rx_clock();
  b.run_until([&] { return !returns->empty(); }, b.now() + 40 * kUs, "the clock's return in the register block");
  const int64_t back = returns->back();
  b.note(say("RX_CLOCK_PRESENT at 1 ", (back - stop - 150 * kUs) / 1e3, " ns after the restart"));
  expect_expiry(b, expiries, back + timeout - kWatchdogSlack, back + timeout + kWatchdogSlack, "after the return");
  expect_quiet(b, expiries, back + 2 * timeout + 10 * kUs, "after the expiry");
  const uint32_t count = frame_timeouts(b);
  if (count != 1) b.fail(say("FRAME_TIMEOUTS reads ", count, ", expected 1"));
  b.write_ok(kFrameTimeout, 0);
}

// FRAME WATCHDOG TO THE CYCLE
// The timer fires 50 x FRAME_TIMEOUT reg_clk cycles after the edge that
// restarted it, and IRQ_N follows within two cycles.
void expect_expiry_after(Bench& b, Expiries& expiries, int64_t restart, uint32_t microseconds, const char* what) {
  const int64_t period = b.clock_period("reg");
  const int64_t due = restart + 50 * int64_t(microseconds) * period;
  const std::vector<int64_t>& rises = *expiries.rises;
  if (b.now() < due + 3 * period) b.run_for(due + 3 * period - b.now());
  if (rises.size() > expiries.seen)
    b.note(say(what, ": expiry ", double(rises[expiries.seen] - restart) / double(period),
               " reg_clk cycles after the restart, due at ", 50.0 * microseconds));
  expect_expiry(b, expiries, due - period / 2, due + 2 * period + period / 2, what);
}

void expect_timeout_flag(Bench& b, const SpiResult& read, int64_t restart, const char* when) {
  expect_status(b, read, kSpiOk, "IRQ_STATUS read");
  if (!(read.data & kIrqFrameTimeout))
    b.fail(say("IRQ_STATUS reads 0x", std::hex, read.data, std::dec, " ", (read.address_time - restart) / 1e6,
               " us after ", when, ", FRAME_TIMEOUT not set"));
}

// FRAME-START FLAG ON A LATER ROW
// One 16 x 16 frame whose row 14 carries the frame-start flag under a good
// CRC. That header error in slot 14 leaves rows 1 to 15 invalid, and the
// packet is no frame start: INPUT_FRAMES counts row 0 alone and the watchdog
// runs on from row 0. Its timeout ends after row 14 has arrived, and
// IRQ_STATUS is read halfway to the expiry that a restart at row 14 would
// give.
constexpr int kFlagRow = 14;
constexpr int kFlagLinePeriod = 110;
constexpr uint32_t kFlagTimeoutUs = 25;

void top_frame_start_flag_row(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 1000 * kUs;
  bench_out = new Bench(options);
  Bench& b = *bench_out;
  mansard::Scene scene = load(settings, "occluded_region_short.scene");
  scene.width = 16;
  scene.height = 16;
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kFlagLinePeriod);
  b.write_ok(kIrqEnable, kIrqFrameTimeout | kIrqPllCoreUnlock);
  const auto trace = trace_core(b);
  Expiries expiries{log_rises(b, [&b] { return b.irq_asserted(); })};
  const Signal input_frames = b.signal("u_ctrl.live_input_frames");
  const auto counted = log_rises(b, [input_frames, last = input_frames.value()]() mutable {
    const uint64_t value = input_frames.value();
    const bool changed = value != last;
    last = value;
    return changed;
  });

  timed_timeout_write(b, kFlagTimeoutUs);
  b.queue_frame(1, config, mansard::render_frame(scene, 0), minimum_blanking(config, kFlagLinePeriod),
                {{kFlagRow, RowFault::kStartFlag}});
  b.frame(0).errors.first_error_slot = kFlagRow;
  const FramePlan& plan = b.frame(0);
  const int64_t flag_lead = b.row_send_time(plan, kFlagRow) - b.row_send_time(plan, 0);

  // restart by row 0
  b.run_until([&] { return !counted->empty(); }, b.row_send_time(plan, 0) + kFrameStartSlack,
              "row 0 to reach INPUT_FRAMES");
  const int64_t restart = counted->front();
  const int64_t timeout = int64_t(kFlagTimeoutUs) * kUs;
  b.note(say("row 0 counted ", (restart - b.row_send_time(plan, 0)) / 1e3, " ns after its packet started, row ",
             kFlagRow, " sent ", flag_lead / 1e6, " us after row 0"));
  if (restart + timeout <= b.row_send_time(plan, kFlagRow + 1))
    b.fail("the timeout ends before the flagged row has arrived");

  const int64_t due = restart + timeout;
  expect_timeout_flag(b, b.spi_read_at(kIrqStatus, due + flag_lead / 2), restart, "row 0 was counted");
  expect_expiry_after(b, expiries, restart, kFlagTimeoutUs, "timed from row 0");
  expect_quiet(b, expiries, due + flag_lead + 10 * kUs, "past a restart at the flagged row");
  for (size_t index = 1; index < counted->size(); ++index)
    b.note(say("INPUT_FRAMES also counted ", ((*counted)[index] - restart) / 1e3, " ns after row 0"));

  // The slot rule is exact only for a detection 0.1 line time or more from
  // the launch in its slot, so a nearer one fails rather than pass by chance.
  finish_frame(b, 0);
  const int first_invalid = first_invalid_row(config, kFlagRow);
  const CoreEvent* launch = trace->launch(plan.number, first_invalid - 1);
  const CoreEvent* flagged = trace->header(plan.number, kFlagRow);
  if (!launch || !flagged || trace->errors.empty()) throw Abort{"no launch, flagged header or input error traced"};
  const int64_t after_launch = trace->errors.front().cycle - launch->cycle;
  b.note(say("header error detected ", after_launch, " core cycles after the launch of row ", first_invalid - 1,
             " and ", trace->errors.front().cycle - flagged->cycle, " after the flagged header"));
  if (after_launch < kFlagLinePeriod / 10) b.fail("the header error is detected too close to a launch");
  check_invalid_from(b, 0, first_invalid);
  b.check_counters({{kInputFrames, 1}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0},
                    {kOutputFrames, 1}, {kOutputRows, uint32_t(config.height)}});
  const uint32_t count = b.read_ok(kFrameTimeouts);
  if (count != 1) b.fail(say("FRAME_TIMEOUTS reads ", count, ", expected 1"));
  b.write_ok(kFrameTimeout, 0);
  drain(b);
}

// RX RESET WITH THE CLOCK PRESENT
// A soft rx reset leaves the receive clock running, so RX_CLOCK_PRESENT
// stays 1 and the watchdog is not held. A timeout of 40 us ends while
// CONTROL.RX_RESET is still set, and after the release the link retrains
// with no second expiry.
constexpr uint32_t kResetTimeoutUs = 40;

void top_rx_reset_clock_present(const Settings& settings, Options& options, Bench*& bench_out) {
  (void)settings;
  Bench& b = trained_bench(options, bench_out, 1200 * kUs);
  const Signal data_event = b.signal("slave.data_event");
  b.write_ok(kIrqEnable, kIrqFrameTimeout | kIrqPllCoreUnlock);
  Expiries expiries{log_rises(b, [&b] { return b.irq_asserted(); })};
  const auto writes = log_rises(b, [data_event] { return data_event.value() != 0; });
  const auto resets = log_reset_rises(b, "rx");
  const auto releases = log_rises(b, [&b] { return !b.reset_probe("rx"); });
  const std::array<uint32_t, 8> trainings = read_trainings(b);

  // The write takes effect at the reg_clk edge that ends its data event.
  const int64_t data_edge = first_at_or_after(*writes, timed_timeout_write(b, kResetTimeoutUs));
  if (data_edge < 0) throw Abort{"no data event of the FRAME_TIMEOUT write"};
  const int64_t restart = data_edge + b.clock_period("reg");

  b.write_ok(kControl, kControlRxReset);
  const uint32_t in_reset = kStatusCoreLocked | kStatusTxLocked | kStatusRxClock | kStatusRxInReset;
  const SpiResult status = b.spi_read(kStatus);
  expect_status(b, status, kSpiOk, "STATUS read");
  if (status.data != in_reset)
    b.fail(say("STATUS reads 0x", std::hex, status.data, " during the rx reset, expected 0x", in_reset));

  expect_timeout_flag(b, b.spi_read_at(kIrqStatus, restart + 43 * kUs), restart,
                      "the FRAME_TIMEOUT write");
  expect_expiry_after(b, expiries, restart, kResetTimeoutUs, "with the rx reset held");
  if (!expiries.rises->empty()) {
    const int64_t expiry = expiries.rises->front();
    if (resets->empty() || resets->front() > expiry || first_at_or_after(*releases, resets->front()) >= 0)
      b.fail("the expiry did not fall inside the rx reset");
  }

  // release and retraining
  b.write_ok(kControl, 0);
  const uint32_t trained = kStatusCoreLocked | kStatusTxLocked | kStatusRxClock | kStatusTrained;
  b.wait_status(0xFF, trained, 300 * kUs, "the link to train after the rx reset");
  if (releases->empty()) throw Abort{"no end of the rx reset seen"};
  const int64_t release = releases->back();
  b.note(say("link trained within ", (b.now() - release) / 1e6, " us of the rx reset's end"));
  const std::array<uint32_t, 8> after = read_trainings(b);
  for (int lane = 0; lane < 8; ++lane)
    if (after[size_t(lane)] != trainings[size_t(lane)] + 1)
      b.fail(say("lane ", lane, ": LANE_TRAININGS went from ", trainings[size_t(lane)], " to ", after[size_t(lane)],
                 ", expected one training more"));
  expect_quiet(b, expiries, release + 2 * int64_t(kResetTimeoutUs) * kUs + 10 * kUs, "after the rx reset");
  const uint32_t count = frame_timeouts(b);
  if (count != 1) b.fail(say("FRAME_TIMEOUTS reads ", count, ", expected 1"));
  b.write_ok(kFrameTimeout, 0);
}

// LINK TEST BETWEEN FRAMES
// One frame, then the receive test mode with PRBS-7 on every lane for at
// least one frame period, the exit, and two frames that must resume on their
// own. The first frame's blanking is one frame period and kTestAllowance
// longer than usual, for the drain of that frame, the reads and the training
// after the exit. The other gaps are the usual ones.
constexpr int64_t kTestAllowance = 2000 * kUs;

struct LinkTestSetup {
  const char* scene;
  int line_period;
  int blank_lines;
  int64_t time_limit;
  double offset_low_us;    // window for every row after the exit
  double offset_high_us;
};

// LANE_BITS must cover the time from the last lane's lock to the snapshot,
// less the last microsecond of increments that may still be in flight, and no
// more than the time since PRBS began.
void check_prbs_figures(Bench& b, const Counts& counts, const LaneTrace& trace, int64_t prbs_start, int64_t locked,
                        const std::array<int64_t, 8>& falls) {
  const double bit = double(b.word_time()) / 4.0;
  const int64_t request = trace.snapshot_requests.back();
  const uint64_t low = uint64_t(double(request - locked - 1 * kUs) / bit);
  const uint64_t high = uint64_t(double(request - prbs_start) / bit) + 1;
  std::string bits;
  for (int lane = 0; lane < 8; ++lane) {
    const size_t index = size_t(lane);
    bits += say(" ", counts.bits[index]);
    if (!counts.locked(lane)) b.fail(say("lane ", lane, ": LANE_STATUS 0x", std::hex, counts.status[index],
                                         " after one frame period of PRBS"));
    if (counts.errors[index]) b.fail(say("lane ", lane, ": LANE_ERRORS reads ", counts.errors[index]));
    if (counts.bits[index] < low || counts.bits[index] > high)
      b.fail(say("lane ", lane, ": LANE_BITS reads ", counts.bits[index], ", expected ", low, " to ", high));
    if (trace.lock_falls[index] != falls[index]) b.fail(say("lane ", lane, " lost its lock during PRBS"));
  }
  char time[40];
  std::snprintf(time, sizeof time, "%.3f ms", (request - locked) / 1e9);
  b.note(say("LANE_BITS after ", time, " locked:", bits, " (expected ", low, " to ", high, ")"));
}

void link_test_between_frames(const Settings& settings, Options& options, Bench*& bench_out,
                              const LinkTestSetup& setup) {
  options.time_limit = setup.time_limit;
  bench_out = new Bench(options);
  Bench& b = *bench_out;
  const mansard::Scene scene = load(settings, setup.scene);
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, setup.line_period);

  const int frame_lines = config.height + setup.blank_lines;
  const int64_t line = b.line_time_ps();
  const int64_t frame_period = frame_lines * line;
  const int test_lines = frame_lines + int((kTestAllowance + line - 1) / line);
  b.queue_frame(1, config, mansard::render_frame(scene, 0), setup.blank_lines + test_lines);
  for (int index = 1; index < 3; ++index)
    b.queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), setup.blank_lines);
  finish_frame(b, 0);
  const std::array<uint32_t, 8> before = read_trainings(b);

  // PRBS for one frame period
  const auto trace = enter_with_prbs(b);
  const int64_t prbs_start = b.now();
  wait_all_locked(b, *trace, 0xFF, "every checker to lock");
  const int64_t locked = b.now();
  const std::array<int64_t, 8> falls = trace->lock_falls;
  b.note(say("PRBS on every lane from line ", b.current_line() - b.frame(0).first_line, " of frame 1, all locked ",
             (locked - prbs_start) / 1e3, " ns later"));
  b.run_for(frame_period);
  check_prbs_figures(b, read_counts(b, true), *trace, prbs_start, locked, falls);
  b.check_counters({{kInputFrames, 1}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0}, {kOutputFrames, 1}});

  // exit, then no host access until both frames are out
  set_all_lanes(b, Source::kSoc);
  write_link_test(b, 0);
  expect_trained_before(b, b.frame(1), "the link to train after the exit");
  b.note(say("link trained ", (b.line_time(b.frame(1).first_line) - b.now()) / 1e6, " us before frame 2"));
  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);

  const std::array<uint32_t, 8> after = read_trainings(b);
  std::array<int, 8> earlier{}, added{};
  for (int lane = 0; lane < 8; ++lane) {
    earlier[size_t(lane)] = int(before[size_t(lane)]);
    added[size_t(lane)] = int(after[size_t(lane)] - before[size_t(lane)]);
  }
  b.note("LANE_TRAININGS before the entry:" + lane_list(earlier) + ", added by the exit:" + lane_list(added));
  for (int lane = 0; lane < 8; ++lane)
    if (added[size_t(lane)] != 1) b.fail(say("lane ", lane, ": ", added[size_t(lane)], " trainings, expected 1"));
  b.check_counters({{kInputFrames, 3}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0},
                    {kOutputFrames, 3}, {kOutputRows, uint32_t(3 * config.height)}});

  // offsets of the two frames after the exit
  const OffsetRange range = report_offsets(b, setup.line_period, 1);
  char text[160];
  std::snprintf(text, sizeof text, "output offset of frames 2 and 3: min %.3f us, max %.3f us, window %.2f to %.2f us",
                range.low / 1e6, range.high / 1e6, setup.offset_low_us, setup.offset_high_us);
  b.note(text);
  if (range.low < setup.offset_low_us * 1e6 || range.high > setup.offset_high_us * 1e6)
    b.fail("output offset after the exit lies outside its window");
}

// 1280x720 at P = 2000, 60 frame/s. The window is the release-2.1 offset
// (311.37 to 311.40 us) with 0.07 to 0.1 us to spare.
void top_full_link_test(const Settings& settings, Options& options, Bench*& bench) {
  link_test_between_frames(settings, options, bench,
                           {"moving_objects_full.scene", kFullLinePeriod, kFullBlankLines, 90000 * kUs, 311.30,
                            311.50});
}

void top_link_test_short(const Settings& settings, Options& options, Bench*& bench) {
  link_test_between_frames(settings, options, bench,
                           {"moving_objects_short.scene", kShortLinePeriod, kShortBlankLines, 4000 * kUs, 62.40,
                            62.60});
}

}  // namespace

void add_link_test_rx_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_rx_test_entry_mid_packet", true, top_rx_test_entry_mid_packet});
  list.push_back({"top_rx_test_entry_blanking", true, top_rx_test_entry_blanking});
  list.push_back({"top_rx_test_exit_resume", true, top_rx_test_exit_resume});
  list.push_back({"top_rx_test_error_counts", true, top_rx_test_error_counts});
  list.push_back({"top_rx_test_stuck_lane", true, top_rx_test_stuck_lane});
  list.push_back({"top_rx_test_zero_frame", true, top_rx_test_zero_frame});
  list.push_back({"top_rx_test_clock_loss", true, top_rx_test_clock_loss});
  list.push_back({"top_rx_test_soft_reset", true, top_rx_test_soft_reset});
  list.push_back({"top_rx_test_eye_scan", true, top_rx_test_eye_scan});
  list.push_back({"top_rx_prbs_outside_mode", true, top_rx_prbs_outside_mode});
  list.push_back({"top_watchdog", true, top_watchdog});
  list.push_back({"top_link_test_registers", true, top_link_test_registers});
  list.push_back({"top_link_test_rx_reset_edge", true, top_link_test_rx_reset_edge});
  list.push_back({"top_watchdog_clock_return", true, top_watchdog_clock_return});
  list.push_back({"top_link_test_short", true, top_link_test_short});
  list.push_back({"top_frame_start_flag_row", true, top_frame_start_flag_row});
  list.push_back({"top_rx_reset_clock_present", true, top_rx_reset_clock_present});
  list.push_back({"top_full_link_test", false, top_full_link_test});
}

}  // namespace top_bench
