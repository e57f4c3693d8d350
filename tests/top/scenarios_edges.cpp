// Frame starts and domain resets within 0.1 line time of a launch, and a tx
// reset between two launches.
#include "scenario_util.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <functional>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "scene.h"

namespace top_bench {

std::shared_ptr<std::vector<int64_t>> log_rises(Bench& b, std::function<bool()> level) {
  auto rises = std::make_shared<std::vector<int64_t>>();
  auto last = std::make_shared<bool>(level());
  Bench* bench = &b;
  b.watch([=] {
    const bool now = level();
    if (now && !*last) rises->push_back(bench->now());
    *last = now;
    return false;
  });
  return rises;
}

std::shared_ptr<std::vector<int64_t>> log_reset_rises(Bench& b, const char* domain) {
  Bench* bench = &b;
  return log_rises(b, [bench, domain] { return bench->reset_probe(domain); });
}

int64_t first_at_or_after(const std::vector<int64_t>& times, int64_t from) {
  for (int64_t time : times)
    if (time >= from) return time;
  return -1;
}

// Cycles from the header of a row to its launch request, measured on the
// first frame of a scenario: DL P and one more, because the launch flag is
// registered a cycle ahead of the request.
int64_t measured_launch_delay(Bench& b, const CoreTrace& log, int line_period) {
  const FramePlan& plan = b.frame(0);
  const CoreEvent* header = log.header(plan.number, 5);
  const CoreEvent* launch = log.launch(plan.number, 5);
  if (!header || !launch) throw Abort{"no launch of the first frame to measure the launch delay on"};
  const int64_t delay = launch->cycle - header->cycle;
  if (delay != int64_t(plan.config.launch_lines) * line_period + 1)
    b.fail(say("launch request ", delay, " cycles after its header, expected DL P + 1"));
  return delay;
}

// A good first frame, which gives the launch delay, one frame for each
// placement and a good last frame.
void queue_placement_frames(Bench& b, const mansard::Scene& scene, const mansard::Config& config, size_t count,
                            int blank) {
  b.queue_frame(1, config, mansard::render_frame(scene, 0), kShortBlankLines);
  for (size_t index = 0; index < count; ++index)
    b.queue_frame(uint16_t(2 + index), config, mansard::render_frame(scene, int(index + 1)), blank);
  b.queue_frame(uint16_t(2 + count), config, mansard::render_frame(scene, int(count + 1)), kShortBlankLines);
}

int control_edges(Bench& b, uint32_t control, const std::string& what, std::function<bool()> level) {
  const auto rises = log_rises(b, std::move(level));
  const int64_t period = b.clock_period("reg");
  const int64_t edge = b.rising_edge_after("reg", b.now() + 15 * kUs);
  expect_status(b, b.spi_write_at(kControl, control, edge - 1 * kNs), kSpiOk, "calibrating CONTROL write");
  b.run_until([&] { return !rises->empty(); }, edge + 2 * kUs, "the effect of the calibrating write");
  b.write_ok(kControl, 0);
  const int64_t lag = rises->front() - edge;
  const int edges = int(std::llround(double(lag) / double(period)));
  b.note(say(what, " rises ", lag / 1e3, " ns after the first reg_clk edge of its write (", edges, " edges)"));
  if (std::llabs(lag - edges * period) > 10) b.fail(say(what, " does not rise on a reg_clk edge"));
  return edges;
}

double reset_outcome(Bench& b, const FramePlan& plan, int row, const std::string& what, int64_t rise, int64_t launch,
                     int target) {
  const OutputPacket* packet = b.find_packet(plan.number, row);
  const char* outcome = !packet ? "not sent" : !packet->complete || !packet->crc_ok ? "cut" : "whole";
  // A reset in the time step of the launch edge wins, as an asynchronous reset does.
  const double distance = double(rise - launch) / double(b.clock_period("core"));
  b.note(say("frame ", plan.number, ": ", what, " ", distance, " core cycles from the launch of row ", row,
             " (planned ", target, "), row ", row, " ", outcome));
  if (distance <= 0 && packet)
    b.fail(say("frame ", plan.number, ": row ", row, " sent after a reset that came before its launch"));
  if (packet && packet->complete && packet->crc_ok)
    b.fail(say("frame ", plan.number, ": row ", row, " sent whole across the reset"));
  return distance;
}

int frame_start_shift(Bench& b, const FramePlan& plan, int row, const CoreEvent& header, const FramePlan& next,
                      int64_t due, int target, int range, int* predicted) {
  const int64_t core = b.clock_period("core");
  const int64_t sent = b.row_send_time(plan, row);
  int best = 0;
  int64_t best_miss = INT64_MAX;
  for (int words = -range; words <= range; ++words) {
    const int64_t start = b.line_time(next.first_line) + words * b.word_time();
    const int64_t taken = header.cycle + std::llround(double(start - sent) / double(core));
    const int64_t miss = std::llabs(due - taken - target) * 1000 + std::abs(words);
    if (miss < best_miss) {
      best_miss = miss;
      best = words;
      *predicted = int(due - taken);
    }
  }
  return best;
}

namespace {

// FRAME START NEAR THE LAST LAUNCH
// At P = 800 a tenth of a line is 80 core cycles and contains the guard of
// g = 64 cycles within which a frame start still lets a due launch go out.
// Frames follow each other at the minimum blanking (DL - 1 lines), so the
// next row 0 reaches the core as the last row of the frame before is
// launched, and the bench moves every row of the next frame by whole SoC
// words to put that header at a planned distance d = due - t from the launch
// of row H-1 (due = header of row H-1 + DL P, t = the cycle that takes the
// new header). Row H-1 must then leave whole as computed when d <= 64 and not
// at all when d > 64, never cut.
constexpr int kStartLinePeriod = 800;
constexpr int kCutGuard = 64;
constexpr int kStartTargets[] = {76, -75, 66, -20, 65, 30};

struct StartPlacement {
  size_t frame = 0;      // the frame whose last launch races the next frame start
  int target = 0;
  int predicted = 0;
  int shift = 0;         // words, every row of the next frame
  bool planned = false;
};

void top_frame_start_near_launch(const Settings& settings, Options& options, Bench*& bench_out) {
  const size_t placements = sizeof kStartTargets / sizeof kStartTargets[0];
  options.time_limit = 4000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kStartLinePeriod);
  const int last = config.height - 1;
  const int minimum_blank = config.launch_lines - 1;
  const int64_t due_after_header = int64_t(config.launch_lines) * kStartLinePeriod;

  queue_placement_frames(b, scene, config, placements, minimum_blank);
  std::vector<StartPlacement> plans(placements);
  for (size_t index = 0; index < placements; ++index) {
    plans[index].frame = index + 1;
    plans[index].target = kStartTargets[index];
  }

  const auto log = trace_core(b);
  for (StartPlacement& placement : plans) {
    StartPlacement* planned = &placement;
    Bench* bench_pointer = &b;
    b.watch([=] {
      Bench& bb = *bench_pointer;
      const FramePlan& plan = bb.frame(planned->frame);
      const CoreEvent* header = log->header(plan.number, last);
      if (!header) return false;
      const FramePlan& next = bb.frame(planned->frame + 1);
      const int best = frame_start_shift(bb, plan, last, *header, next, header->cycle + due_after_header,
                                         planned->target, 330, &planned->predicted);
      // every row of the next frame, which keeps its own line grid
      for (int row = 0; row < next.config.height; ++row) bb.set_row_shift(planned->frame + 1, row, best);
      planned->shift = best;
      planned->planned = true;
      return true;
    });
  }

  finish_frame(b, 0);
  measured_launch_delay(b, *log, kStartLinePeriod);
  int kept = 0, cut = 0, before = 0, after = 0;
  for (StartPlacement& placement : plans) {
    const size_t index = placement.frame;
    FramePlan& plan = b.frame(index);
    const FramePlan& next = b.frame(index + 1);
    b.run_until([&] { return b.find_packet(next.number, 0) != nullptr; },
                b.line_time(next.first_line + next.config.launch_lines + 3), "row 0 of the next frame");
    b.run_for(2 * kUs);

    const CoreEvent* header = log->header(plan.number, last);
    const CoreEvent* start = log->header(next.number, 0);
    if (!placement.planned || !header || !start) throw Abort{say("frame ", plan.number, ": placement not traced")};
    const int64_t distance = header->cycle + due_after_header - start->cycle;
    const OutputPacket* packet = b.find_packet(plan.number, last);
    const bool sent_whole = packet && packet->complete && packet->crc_ok;
    b.note(say("frame ", plan.number, ": row ", last, " due ", distance, " core cycles after the next frame start",
               " (planned ", placement.target, ", predicted ", placement.predicted, ", next frame moved ",
               placement.shift, " words), row ", last, " ",
               !packet ? "not sent" : sent_whole ? "sent whole" : "sent cut"));
    if (std::llabs(distance) > kStartLinePeriod / 10)
      b.fail(say("frame ", plan.number, ": frame start ", distance, " cycles from the launch, outside the window"));
    if (std::llabs(distance - placement.target) > 2)
      b.fail(say("frame ", plan.number, ": frame start placed ", distance, " cycles, planned ", placement.target));
    if (packet && !sent_whole) b.fail(say("frame ", plan.number, ": row ", last, " cut by the frame start"));
    if ((distance <= kCutGuard) != (packet != nullptr))
      b.fail(say("frame ", plan.number, ": row ", last, packet ? " sent" : " not sent", " with its launch due ",
                 distance, " cycles after the frame start"));
    // the statistics count the row as it left
    plan.errors.next_frame_slot = last + plan.config.launch_lines + (packet ? 1 : 0);
    b.check_frame_stats(index);
    (packet ? kept : cut) += 1;
    (distance > 0 ? before : after) += 1;
  }
  if (kept < 2 || cut < 2 || before < 2 || after < 2)
    b.fail("placements do not cover both sides of the launch and of the guard");
  finish_frame(b, b.frame_count() - 1);
  drain(b);
}

// RESETS NEAR A LAUNCH
// A reset of one domain is placed a few core cycles before or after the
// launch of row 9, at the start of slot 23 (DL = 14), in six frames. A soft
// reset takes effect on a reg_clk edge, a fixed number of edges after the
// first edge that meets bit 55 of its CONTROL write, so the bench measures
// that number once before the frames and then times each write so that the
// reset rises on the reg_clk edge nearest its plan (20 ns, 1.8 core cycles).
// RESET_N is set by the bench to the picosecond.
//
// Core, tx and RESET_N: row 9 is not sent when the reset comes first, and not
// sent or cut otherwise; rows 10 and later are not sent, rows 8 and earlier
// leave as computed, and the frame publishes no statistics.
// rx: the input error is detected when the pixel FIFO reset reaches the core,
// and the placement is of that detection. Row 9 leaves invalid when the
// detection comes first and valid otherwise; rows 10 and later are invalid.
enum class ResetKind { kCore, kTx, kRx, kPin };

constexpr int kRacingRow = 9;
constexpr int kResetTargets[] = {-36, -12, -2, 2, 12, 36};
constexpr int kPinTargets[] = {-30, -2, 2, 30};
constexpr int kPinBlankLines = 60;    // RESET_N needs the table initialisation and a new configuration

struct ResetPlacement {
  size_t frame = 0;
  int target = 0;          // event minus launch, core cycles
  int64_t planned = -1;    // planned event time
  int64_t launch = -1;     // launch of row 9, seen or due
  int64_t rise = -1;       // reset asserted
};

void near_reset(const Settings& settings, Options& options, Bench*& bench_out, ResetKind kind) {
  const int* targets = kind == ResetKind::kPin ? kPinTargets : kResetTargets;
  const size_t placements = kind == ResetKind::kPin ? sizeof kPinTargets / sizeof kPinTargets[0]
                                                     : sizeof kResetTargets / sizeof kResetTargets[0];
  options.time_limit = 3000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kShortLinePeriod);

  const char* domain = kind == ResetKind::kCore ? "core" : kind == ResetKind::kTx ? "tx" : kind == ResetKind::kRx
                                                                                           ? "rx"
                                                                                           : "core";
  const uint32_t control = kind == ResetKind::kCore ? kControlCoreReset : kind == ResetKind::kTx ? kControlTxReset
                                                                                                 : kControlRxReset;
  int edges = 0;
  if (kind != ResetKind::kPin) {
    edges = control_edges(b, control, say(domain, " reset"), [&b, domain] { return b.reset_probe(domain); });
    b.wait_status(kStatusRxClock | kStatusTrained | kStatusCoreInReset | kStatusRxInReset | kStatusTxInReset,
                  kStatusRxClock | kStatusTrained, 200 * kUs, "every domain out of reset and the link trained");
  }
  const auto rises = log_reset_rises(b, domain);

  const int slot = kRacingRow + config.launch_lines;
  const int blank = kind == ResetKind::kPin ? kPinBlankLines : kShortBlankLines;
  queue_placement_frames(b, scene, config, placements, blank);
  std::vector<ResetPlacement> plans(placements);
  for (size_t index = 0; index < placements; ++index) {
    FramePlan& plan = b.frame(index + 1);
    if (kind == ResetKind::kRx) {
      plan.errors.first_error_slot = slot;
      plan.either_valid.insert(kRacingRow);
    } else {
      truncate_frame(b, index + 1, slot);
    }
    plans[index].frame = index + 1;
    plans[index].target = targets[index];
  }

  const auto log = trace_core(b);
  const int64_t core = b.clock_period("core");
  int64_t delay = 0;
  // The FIFO reset reaches the core side asynchronously, so the core detects
  // an rx reset about one cycle after it rises. Each placement refines this.
  double detection_lag = 1;
  for (ResetPlacement& placement : plans) {
    finish_frame(b, placement.frame - 1);
    if (delay == 0) delay = measured_launch_delay(b, *log, kShortLinePeriod);
    const FramePlan& plan = b.frame(placement.frame);
    b.run_until([&] { return log->header(plan.number, kRacingRow) != nullptr; },
                b.line_time(plan.first_line + kRacingRow + 2), "the header of the racing row");
    const CoreEvent* header = log->header(plan.number, kRacingRow);
    placement.launch = header->time + delay * core;
    const double lead = kind == ResetKind::kRx ? detection_lag : 0.0;
    const int64_t when = placement.launch + std::llround((placement.target - lead) * double(core));

    if (kind == ResetKind::kPin) {
      placement.planned = when;
      b.at(when, [&b] { b.set_reset_pin(true); });
      b.at(when + 3 * kUs, [&b] { b.set_reset_pin(false); });
      b.run_until([&] { return b.reset_probe("reg"); }, when + 1 * kUs, "RESET_N");
      b.run_until([&] { return !b.reset_probe("reg"); }, when + 10 * kUs, "the register reset to end");
      b.registers_reset();
      b.configure(config, kShortLinePeriod);
      b.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 300 * kUs,
                    "the receive link to train again");
      if (b.current_line() >= b.frame(placement.frame + 1).first_line - 2)
        b.fail(say("frame ", plan.number, ": configuration after RESET_N not done before the next frame"));
      continue;
    }
    const int64_t period = b.clock_period("reg");
    const int64_t edge = b.rising_edge_after("reg", when - period / 2);
    placement.planned = edge;
    expect_status(b, b.spi_write_at(kControl, control, edge - edges * period - 1 * kNs), kSpiOk,
                  "timed reset write");
    b.write_ok(kControl, 0);
    if (kind == ResetKind::kRx) {
      const int64_t rise = first_at_or_after(*rises, edge - 1 * kNs);
      const CoreEvent* detection = log->error_between(edge, edge + 2 * kUs);
      if (rise >= 0 && detection) detection_lag = double(detection->time - rise) / double(core);
    }
  }
  for (size_t index = plans.back().frame; index < b.frame_count(); ++index) finish_frame(b, index);
  drain(b);

  int before = 0, after = 0;
  for (ResetPlacement& placement : plans) {
    const FramePlan& plan = b.frame(placement.frame);
    const CoreEvent* launch = log->launch(plan.number, kRacingRow);
    if (launch) placement.launch = launch->time;
    double distance = 0;
    if (kind == ResetKind::kRx) {
      const CoreEvent* start = log->header(plan.number, 0);
      const CoreEvent* detection = start ? log->error_between(start->time, b.line_time(plan.first_line + 40)) : nullptr;
      if (!detection || !launch) {
        b.fail(say("frame ", plan.number, ": detection or launch of row ", kRacingRow, " not traced"));
        continue;
      }
      // the launch takes the error flag as it was before its edge
      distance = double(detection->cycle - launch->cycle);
      const bool invalid = distance < 0;
      b.note(say("frame ", plan.number, ": detection ", distance, " core cycles from the launch of row ", kRacingRow,
                 " (planned ", placement.target, "), row ", kRacingRow, " left ",
                 !launch ? "unlaunched" : launch->valid ? "valid" : "invalid"));
      if (launch->valid == invalid)
        b.fail(say("frame ", plan.number, ": row ", kRacingRow, " left ", launch->valid ? "valid" : "invalid",
                   " with the detection ", distance, " cycles from its launch"));
    } else {
      placement.rise = kind == ResetKind::kPin ? placement.planned
                                               : first_at_or_after(*rises, placement.planned - 1 * kNs);
      if (placement.rise < 0 || placement.rise > placement.planned + 100 * kNs) {
        b.fail(say("frame ", plan.number, ": ", domain, " reset not seen where planned"));
        continue;
      }
      distance = reset_outcome(b, plan, kRacingRow, kind == ResetKind::kPin ? "RESET_N" : say(domain, " reset"),
                               placement.rise, placement.launch, placement.target);
    }
    if (std::fabs(distance) > kShortLinePeriod / 10)
      b.fail(say("frame ", plan.number, ": placed ", distance, " cycles from the launch, outside the window"));
    if (std::fabs(distance - placement.target) > 3)
      b.fail(say("frame ", plan.number, ": placed ", distance, " cycles from the launch, planned ",
                 placement.target));
    (distance <= 0 ? before : after) += 1;
  }
  if (before < 2 || after < 2) b.fail("placements do not cover both sides of the launch");
}

void top_core_reset_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_reset(settings, options, bench, ResetKind::kCore);
}

void top_tx_reset_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_reset(settings, options, bench, ResetKind::kTx);
}

void top_rx_reset_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_reset(settings, options, bench, ResetKind::kRx);
}

void top_reset_pin_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_reset(settings, options, bench, ResetKind::kPin);
}

// TX RESET BETWEEN TWO LAUNCHES
// At P = 4000 a line is 44 us, and a soft tx reset written and released at
// once lasts about 27 us, so it falls wholly between the launches of rows 8
// and 9. The transmitter restarts at the next row 0 and drops rows 9 to 23,
// while no launch met it in reset. The frame is cut by a tx reset and must
// publish no statistics, so the next frame's snapshot must be the next one.
void top_tx_reset_between_launches(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 8000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const int line_period = 4000;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, line_period);
  for (int index = 0; index < 3; ++index)
    b.queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), kShortBlankLines);
  truncate_frame(b, 1, kResetSlot);
  finish_frame(b, 0);

  const ResetPlan reset{kControlTxReset, uint16_t(kCounters + kOutputFrames), "tx"};
  const int64_t release = soft_reset(b, reset, kResetSlot, -1);
  const int64_t next_launch = b.line_time(b.frame(1).first_line + kResetSlot + 1);
  b.note(say("tx reset ended ", (next_launch - release) / 1e3, " ns before the next launch"));
  if (release >= next_launch) b.fail("the tx reset did not end before the next launch");
  finish_frame(b, 1);

  // A snapshot of the cut frame would be published at the next packet end,
  // that of row 0 of the next frame.
  const FramePlan& next = b.frame(2);
  b.run_until([&] { return b.find_packet(next.number, 0) != nullptr; },
              b.line_time(next.first_line + next.config.launch_lines + 3), "row 0 of the next frame");
  b.run_for(2 * kUs);
  const uint32_t sequence = b.read_ok(kCounters + kSnapshotCount);
  if (sequence != 1)
    b.fail(say("snapshot ", sequence, " published for the cut frame: frame ", b.read_ok(kCounters + kStatFrame),
               ", rows ", b.read_ok(kCounters + kStatRows), ", invalid words ",
               b.read_ok(kCounters + kStatInvalid)));
  finish_frame(b, 2);
  drain(b);
}

}  // namespace

void add_edge_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_frame_start_near_launch", true, top_frame_start_near_launch});
  list.push_back({"top_core_reset_near_launch", true, top_core_reset_near_launch});
  list.push_back({"top_tx_reset_near_launch", true, top_tx_reset_near_launch});
  list.push_back({"top_rx_reset_near_launch", true, top_rx_reset_near_launch});
  list.push_back({"top_reset_pin_near_launch", true, top_reset_pin_near_launch});
  list.push_back({"top_tx_reset_between_launches", false, top_tx_reset_between_launches});
}

}  // namespace top_bench
