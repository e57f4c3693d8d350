// Output integrity at frame ends: two frame starts within the cut guard of one
// launch, resets and snapshots around a frame's last launch, and PLL unlocks
// near a launch.
#include "scenario_util.h"

#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "scene.h"

namespace top_bench {

namespace {

// TWO FRAME STARTS IN THE GUARD
// Frames of 16 x 16 at P = 400 follow each other at the minimum blanking, so
// the row 0 of the next frame reaches the core near the launch of the last
// row of the frame before. The bench moves the next frame by whole SoC words
// so that its row 0 is taken a planned number of cycles before that launch is
// due, and puts a lone row-0 packet of another frame on the wire a few words
// before it. Both frame starts then fall within g = 64 cycles of the launch.
// The last row must leave whole as its own frame has it, at its own width:
// invalid when that frame had an input error, as computed otherwise, also
// when the frame in between had a bad row 0. The frame in between sends
// nothing, because its row 0 is due DL P after it opened.
constexpr int kGuardSize = 16;
constexpr int kCutGuard = 64;
constexpr int kKeptErrorRow = 3;

struct GuardPlacement {
  bool kept_error;       // CRC error in row 3 of the frame whose last row is kept
  bool between_bad_crc;  // the lone row-0 packet with a bad CRC
  int second_target;     // launch due minus the cycle that takes the second frame start
  int spacing;           // SoC words from the lone packet to the next frame's row 0
};

constexpr GuardPlacement kGuardPlacements[] = {
    {true, false, 28, 55},
    {false, true, 12, 50},
    {true, false, 6, 50},
};

struct GuardPlan {
  GuardPlacement placement;
  size_t kept = 0;            // frame index
  uint16_t between = 0;       // frame number of the lone packet
  int shift = 0;              // words, every row of the next frame
  int predicted = 0;
  bool planned = false;
};

std::vector<uint32_t> lone_row0(const FramePlan& pattern, uint16_t number, bool bad_crc) {
  std::vector<uint32_t> packet = mansard::encode_rx_packet(pattern.config, number, 0, pattern.pixels.data());
  if (bad_crc) packet[4 + 2 * (pattern.config.width / 3)] ^= 0x00010000u;
  return packet;
}

void top_frame_starts_in_guard(const Settings& settings, Options& options, Bench*& bench_out) {
  const size_t placements = sizeof kGuardPlacements / sizeof kGuardPlacements[0];
  options.time_limit = 2500 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  mansard::Scene scene = load(settings, "occluded_region_short.scene");
  scene.width = kGuardSize;
  scene.height = kGuardSize;
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kShortLinePeriod);
  const int last = config.height - 1;
  const int minimum_blank = config.launch_lines - 1;
  const int64_t due_after_header = int64_t(config.launch_lines) * kShortLinePeriod;

  // a good frame, the frame of each placement, and a good last frame
  b.queue_frame(1, config, mansard::render_frame(scene, 0), kShortBlankLines);
  std::vector<GuardPlan> plans(placements);
  for (size_t index = 0; index < placements; ++index) {
    GuardPlan& plan = plans[index];
    plan.placement = kGuardPlacements[index];
    plan.kept = index + 1;
    plan.between = uint16_t(0x0A00 + index);
    std::map<int, RowFault> faults;
    if (plan.placement.kept_error) faults[kKeptErrorRow] = RowFault::kCrc;
    FramePlan& frame = b.queue_frame(uint16_t(2 + index), config, mansard::render_frame(scene, int(index + 1)),
                                     minimum_blank, faults);
    if (plan.placement.kept_error) frame.errors.first_error_slot = kKeptErrorRow;
    // the last row is kept by both frame starts
    frame.errors.next_frame_slot = last + config.launch_lines + 1;
  }
  b.queue_frame(uint16_t(2 + placements), config, mansard::render_frame(scene, int(placements + 1)),
                kShortBlankLines);

  const auto log = trace_core(b);
  for (GuardPlan& guard : plans) {
    GuardPlan* planned = &guard;
    Bench* bench_pointer = &b;
    b.watch([=] {
      Bench& bb = *bench_pointer;
      const FramePlan& kept = bb.frame(planned->kept);
      const CoreEvent* header = log->header(kept.number, last);
      if (!header) return false;
      const FramePlan& next = bb.frame(planned->kept + 1);
      const int best = frame_start_shift(bb, kept, last, *header, next, header->cycle + due_after_header,
                                         planned->placement.second_target, 150, &planned->predicted);
      for (int row = 0; row < next.config.height; ++row) bb.set_row_shift(planned->kept + 1, row, best);
      planned->shift = best;

      // The lone packet goes on the wire two words after the action runs.
      const int64_t word = bb.word_time();
      const int64_t lone = bb.line_time(next.first_line) + (best - planned->placement.spacing) * word;
      const std::vector<uint32_t> packet = lone_row0(kept, planned->between, planned->placement.between_bad_crc);
      bb.at(lone - 2 * word + word / 2, [bench_pointer, packet] { bench_pointer->inject_packet_now(packet); });
      planned->planned = true;
      return true;
    });
  }

  finish_frame(b, 0);
  int kept_invalid = 0, kept_valid = 0;
  for (GuardPlan& guard : plans) {
    FramePlan& plan = b.frame(guard.kept);
    const FramePlan& next = b.frame(guard.kept + 1);
    // The statistics are read as soon as the kept row has left, because the
    // next frame publishes its own 29 lines later.
    const int64_t due_line = plan.first_line + last + plan.config.launch_lines + 3;
    b.run_until([&] { return b.find_packet(plan.number, last) || b.current_line() >= due_line; },
                b.line_time(due_line + 2), "the kept row");
    b.run_for(2 * kUs);

    const CoreEvent* header = log->header(plan.number, last);
    const CoreEvent* first = log->header(guard.between, 0);
    const CoreEvent* second = log->header(next.number, 0);
    const CoreEvent* launch = log->launch(plan.number, last);
    if (!guard.planned || !header || !first || !second || !launch)
      throw Abort{say("frame ", plan.number, ": placement not traced")};
    const int64_t due = header->cycle + due_after_header;
    const int64_t first_distance = due - first->cycle;
    const int64_t second_distance = due - second->cycle;
    const OutputPacket* packet = b.find_packet(plan.number, last);
    const bool whole = packet && packet->complete && packet->crc_ok;
    b.note(say("frame ", plan.number, ": row ", last, " due ", first_distance, " and ", second_distance,
               " core cycles after the frame starts of ", guard.between, " and ", next.number, " (planned ",
               guard.placement.second_target, ", predicted ", guard.predicted, ", next frame moved ", guard.shift,
               " words), launched ", launch->valid ? "valid" : "invalid", ", ",
               !packet ? "not sent" : whole ? "sent whole" : "sent cut",
               packet ? say(" at width ", packet->count) : std::string()));

    // Both frame starts come before the launch and within the guard.
    if (second_distance <= 0 || first_distance <= second_distance || first_distance > kCutGuard)
      b.fail(say("frame ", plan.number, ": frame starts ", first_distance, " and ", second_distance,
                 " cycles before the launch, not both within the guard"));
    // The bench places the arrival. A frame start that meets an error apply
    // waits in the ingest for its scalar load and is taken later, which the
    // guard test above sees.
    const int64_t second_arrival = due - second->arrival;
    if (std::llabs(second_arrival - guard.placement.second_target) > 2)
      b.fail(say("frame ", plan.number, ": second frame start arrives ", second_arrival, " cycles before the launch, planned ",
                 guard.placement.second_target));
    if (guard.placement.between_bad_crc && !log->error_between(first->time, second->time))
      b.fail(say("frame ", plan.number, ": the bad row 0 of frame ", guard.between,
                 " was not detected before the next frame start"));

    // the kept row as its own frame has it
    if (!whole) b.fail(say("frame ", plan.number, ": row ", last, " not sent whole"));
    if (packet && packet->count != plan.config.width)
      b.fail(say("frame ", plan.number, ": row ", last, " sent at width ", packet->count, ", its frame has ",
                 plan.config.width));
    if (launch->valid == guard.placement.kept_error)
      b.fail(say("frame ", plan.number, ": row ", last, " launched ", launch->valid ? "valid" : "invalid",
                 guard.placement.kept_error ? ", its frame is in error" : ", its frame is good"));
    b.check_frame_stats(guard.kept);
    (guard.placement.kept_error ? kept_invalid : kept_valid) += 1;
  }
  if (kept_invalid < 1 || kept_valid < 1) b.fail("placements do not cover a kept row in error and a good one");
  finish_frame(b, b.frame_count() - 1);
  drain(b);
  for (const GuardPlan& guard : plans)
    if (log->launch(guard.between, 0) || b.find_packet(guard.between, 0))
      b.fail(say("frame ", guard.between, ": row 0 launched, due DL P after its frame start"));
}

// RESETS AFTER THE LAST LAUNCH
// 64 x 16 frames at P = 2000, where a tenth of a line is 2.2 us. A core reset
// in the first frame and a tx reset in the second rise 1.5 us after the
// launch of row 15. The 0.9 us packet of that row has left by then and the
// transmitter has reported its end, so the row leaves whole and the frame
// publishes its statistics, once and before the reset. While the domain is in
// reset SNAPSHOT_SEQUENCE reads the published count and a counter of the
// domain is refused. After it the snapshot counts every row sent.
constexpr int kLastLaunchPeriod = 2000;
constexpr int kLastLaunchBlank = 18;           // the next row 0 waits for the accesses in reset
constexpr int64_t kAfterLastLaunch = 1500 * kNs;

struct DomainReset {
  uint32_t control;
  const char* domain;
  uint16_t counter;      // refused while the domain is in reset
};

void top_reset_after_last_launch(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 3200 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  mansard::Scene scene = load(settings, "occluded_region_short.scene");
  scene.height = 16;
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kLastLaunchPeriod);
  const int last = config.height - 1;

  const DomainReset resets[] = {{kControlCoreReset, "core", uint16_t(kCounters + kStatRows)},
                                {kControlTxReset, "tx", uint16_t(kCounters + kOutputRows)}};
  std::vector<int> edges;
  std::vector<std::shared_ptr<std::vector<int64_t>>> rises;
  for (const DomainReset& reset : resets) {
    const char* domain = reset.domain;
    edges.push_back(control_edges(b, reset.control, say(domain, " reset"), [&b, domain] {
      return b.reset_probe(domain);
    }));
    rises.push_back(log_reset_rises(b, domain));
  }
  b.wait_status(kStatusRxClock | kStatusTrained | kStatusCoreInReset | kStatusRxInReset | kStatusTxInReset,
                kStatusRxClock | kStatusTrained, 200 * kUs, "every domain out of reset and the link trained");
  const uint32_t first_sequence = b.read_ok(kCounters + kSnapshotCount);

  for (int index = 0; index < 3; ++index)
    b.queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), kLastLaunchBlank);
  const auto log = trace_core(b);
  const int64_t core = b.clock_period("core");
  const int64_t reg = b.clock_period("reg");
  const int64_t tx_sclk = 2 * b.clock_period("tx_pll");

  for (size_t index = 0; index < 2; ++index) {
    const DomainReset& reset = resets[index];
    const FramePlan& plan = b.frame(index);
    b.run_until([&] { return log->header(plan.number, last) && log->launch(plan.number, 5); },
                b.line_time(plan.first_line + 5 + plan.config.launch_lines + 2), "row 15 and the launch of row 5");
    // Row 5 gives the time from a header to its launch, to the picosecond.
    const int64_t launch = log->header(plan.number, last)->time + log->launch(plan.number, 5)->time -
                           log->header(plan.number, 5)->time;
    const int64_t edge = b.rising_edge_after("reg", launch + kAfterLastLaunch - reg / 2);
    b.wait_line(plan.first_line + last + plan.config.launch_lines - 3);
    expect_status(b, b.spi_write_at(kControl, reset.control, edge - edges[index] * reg - 1 * kNs), kSpiOk,
                  "timed reset write");

    // in reset: the frame's snapshot is there, the domain's counter is refused
    if (!b.reset_probe(reset.domain)) b.fail(say(reset.domain, " reset not asserted by the write"));
    const SpiResult sequence = b.spi_read(kCounters + kSnapshotCount);
    expect_status(b, sequence, kSpiOk, "SNAPSHOT_SEQUENCE read during the reset");
    if (sequence.data != first_sequence + index + 1)
      b.fail(say("frame ", plan.number, ": SNAPSHOT_SEQUENCE reads ", sequence.data, " during the ", reset.domain,
                 " reset, expected ", first_sequence + index + 1, " (the frame published once)"));
    expect_status(b, b.spi_read(reset.counter), kSpiInReset, "counter read of the domain in reset");
    b.write_ok(kControl, 0);
    b.run_until([&] { return !b.reset_probe(reset.domain); }, b.now() + 40 * kUs, "the domain reset to end");

    const CoreEvent* launched = log->launch(plan.number, last);
    const OutputPacket* packet = b.find_packet(plan.number, last);
    const int64_t rise = first_at_or_after(*rises[index], edge - 1 * kNs);
    if (!launched || !packet || rise < 0) throw Abort{say("frame ", plan.number, ": placement not traced")};
    const int64_t wire_end = packet->start + int64_t(plan.config.width + 4) * 2 * tx_sclk;
    b.note(say("frame ", plan.number, ": ", reset.domain, " reset ", (rise - launched->time) / 1e3,
               " ns after the launch of row ", last, ", ", (rise - wire_end) / 1e3,
               " ns after its packet ended on the wire"));
    if (std::llabs(rise - launched->time - kAfterLastLaunch) > reg)
      b.fail(say("frame ", plan.number, ": reset placed ", (rise - launched->time) / 1e3, " ns after the launch"));
    if (rise - launched->time > int64_t(kLastLaunchPeriod / 10) * core)
      b.fail(say("frame ", plan.number, ": reset outside 0.1 line time of the launch"));
    if (rise < wire_end + 200 * kNs)
      b.fail(say("frame ", plan.number, ": reset too close to the end of the last packet"));

    b.check_frame_stats(index);
    const uint32_t rows = b.read_ok(kCounters + kOutputRows);
    const uint32_t frames = b.read_ok(kCounters + kOutputFrames);
    if (rows != uint32_t(config.height) * uint32_t(index + 1) || frames != uint32_t(index + 1))
      b.fail(say("frame ", plan.number, ": the snapshot counts ", frames, " output frames and ", rows,
                 " rows, expected ", index + 1, " and ", config.height * int(index + 1)));
  }
  finish_frame(b, 2);
  drain(b);
}

// SNAPSHOT IN THE ARRIVAL CYCLE
// The core hands a frame's statistics to the register domain when the frame
// closes, at the launch of its last row, and they are published at the end of
// that row's packet, about 1 us later at W = 64. A CONTROL.SNAPSHOT write that
// takes effect in the cycle in which the statistics arrive publishes a
// snapshot of its own, so SNAPSHOT_SEQUENCE rises by two over the frame end,
// and the last-frame registers then hold the frame's statistics. The first
// frame gives the number of reg_clk edges from the launch of row 23 to the
// arrival, and three frames place the write one cycle early, in the arrival
// cycle and one cycle late, each measured by the probes.
constexpr int kSnapshotOffsets[] = {0, -1, 1};

void top_snapshot_at_stat_arrival(const Settings& settings, Options& options, Bench*& bench_out) {
  const size_t placements = sizeof kSnapshotOffsets / sizeof kSnapshotOffsets[0];
  options.time_limit = 2500 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  const int last = config.height - 1;
  const Signal arrived = b.signal("core_stats.target_valid");
  const Signal request = b.signal("u_ctrl.snapshot_request");

  // The calibrating write publishes a snapshot, so it comes before the
  // configuration, which takes the bench's snapshot count.
  b.power_up();
  const int edges = control_edges(b, kControlSnapshot, "snapshot request", [request] { return request.value() != 0; });
  start_frames(b, config, kShortLinePeriod);
  const auto arrivals = log_rises(b, [arrived] { return arrived.value() != 0; });
  const auto requests = log_rises(b, [request] { return request.value() != 0; });

  for (size_t index = 0; index <= placements; ++index)
    b.queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, int(index)), kShortBlankLines);
  const auto log = trace_core(b);
  const int64_t core = b.clock_period("core");
  const int64_t reg = b.clock_period("reg");

  // reg_clk edges from one core cycle after the launch to the arrival
  finish_frame(b, 0);
  const CoreEvent* reference = log->launch(b.frame(0).number, last);
  if (!reference) throw Abort{"no launch of the last row of the first frame"};
  const int64_t reference_arrival = first_at_or_after(*arrivals, reference->time);
  if (reference_arrival < 0) throw Abort{"no statistics arrival after the first frame"};
  const int arrival_edges = int((reference_arrival - reference->time - core + reg - 1) / reg);
  const int64_t launch_after_header = reference->time - log->header(b.frame(0).number, last)->time;
  b.note(say("statistics arrive ", (reference_arrival - reference->time) / 1e3, " ns after the launch of row ", last,
             ", reg_clk edge ", arrival_edges, " after the next core cycle"));

  uint32_t sequence = b.read_ok(kCounters + kSnapshotCount);
  int hits = 0;
  for (size_t index = 1; index <= placements; ++index) {
    const FramePlan& plan = b.frame(index);
    const int offset = kSnapshotOffsets[index - 1];
    b.run_until([&] { return log->header(plan.number, last) != nullptr; },
                b.line_time(plan.first_line + last + 2), "the header of the last row");
    const int64_t launch = log->header(plan.number, last)->time + launch_after_header;
    int64_t arrival = launch + core;
    for (int edge = 0; edge < arrival_edges; ++edge) arrival = b.rising_edge_after("reg", arrival);
    // The request rises on the edge after the cycle in which the write takes effect.
    const int64_t effect = arrival + (offset + 1) * reg;
    b.wait_line(plan.first_line + last + plan.config.launch_lines - 3);
    expect_status(b, b.spi_write_at(kControl, kControlSnapshot, effect - edges * reg - 1 * kNs), kSpiOk,
                  "timed SNAPSHOT write");
    b.run_until([&] { return b.find_packet(plan.number, last) != nullptr; }, b.now() + 40 * kUs,
                "the last row of the frame");
    b.run_for(2 * kUs);

    const CoreEvent* launched = log->launch(plan.number, last);
    const int64_t seen_arrival = launched ? first_at_or_after(*arrivals, launched->time) : -1;
    const int64_t seen_request = first_at_or_after(*requests, effect - 2 * reg - 1 * kNs);
    if (seen_arrival < 0 || seen_request < 0) throw Abort{say("frame ", plan.number, ": placement not traced")};
    const int cycles = int(std::llround(double(seen_request - seen_arrival) / double(reg))) - 1;
    b.note(say("frame ", plan.number, ": SNAPSHOT write takes effect ", cycles,
               " reg_clk cycles from the arrival of the statistics (planned ", offset, ")"));
    if (cycles != offset) b.fail(say("frame ", plan.number, ": SNAPSHOT write placed ", cycles, " cycles, planned ",
                                     offset));
    hits += cycles == 0;

    // two snapshots, the frame's statistics in the last
    mansard::FrameStats stats;
    expected_rows(plan, &stats);
    const uint32_t count = b.read_ok(kCounters + kSnapshotCount);
    const uint32_t frame = b.read_ok(kCounters + kStatFrame);
    const uint32_t occluded = b.read_ok(kCounters + kStatOccluded);
    const uint32_t invalid = b.read_ok(kCounters + kStatInvalid);
    const uint32_t rows = b.read_ok(kCounters + kStatRows);
    if (b.read_ok(kCounters + kSnapshotCount) != count)
      b.fail(say("frame ", plan.number, ": a snapshot came while the bench read the statistics"));
    if (count != sequence + 2)
      b.fail(say("frame ", plan.number, ": SNAPSHOT_SEQUENCE rose by ", count - sequence, ", expected 2"));
    if (frame != plan.number || occluded != stats.occluded || invalid != stats.invalid || rows != stats.rows_sent)
      b.fail(say("frame ", plan.number, " statistics: frame ", frame, " occluded ", occluded, " invalid ", invalid,
                 " rows ", rows, ", model occluded ", stats.occluded, " invalid ", stats.invalid, " rows ",
                 stats.rows_sent));
    sequence = count;
  }
  if (hits == 0) b.fail("no SNAPSHOT write took effect in the arrival cycle");
  drain(b);
}

// PLL UNLOCKS NEAR A LAUNCH
// PLL_CORE or PLL_TX unlocks a few core cycles before or after the launch of
// row 9 of 64 x 24 frames at P = 400, in four frames. The PLL model drops
// LOCK on the next clk25 edge, and the domain reset rises with it, so the
// bench sets the unlock half a clk25 period before the planned time. Row 9
// leaves as after a core or tx reset near its launch, rows 10 and later are
// not sent, and the frame publishes no statistics.
//
// The register port answers as the interface gives it. PLL_CORE stops
// reg_clk: a write to IRQ_ENABLE that the unlock cuts before its last data
// bit has no effect, the next access is refused with ABORTED, and both
// sticky bits and their interrupts are set. PLL_TX leaves the port running:
// during the unlock STATUS shows the tx domain in reset, a tx counter read is
// refused, a core counter read and a write are served, and after the relock
// the tx counter is served and the unlock interrupt is set.
constexpr int kUnlockTargets[] = {-30, -6, 6, 30};
constexpr int kUnlockRow = 9;
constexpr uint32_t kIrqPllTxUnlock = 1u << 6;

void near_unlock(const Settings& settings, Options& options, Bench*& bench_out, bool core_pll) {
  const size_t placements = sizeof kUnlockTargets / sizeof kUnlockTargets[0];
  options.time_limit = 3000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kShortLinePeriod);
  const char* domain = core_pll ? "core" : "tx";
  const char* name = core_pll ? "PLL_CORE unlock" : "PLL_TX unlock";
  const auto rises = log_reset_rises(b, domain);
  auto unlock = [&b, core_pll](bool on) {
    if (core_pll)
      b.set_pll_core_unlock(on);
    else
      b.set_pll_tx_unlock(on);
  };

  const int slot = kUnlockRow + config.launch_lines;
  queue_placement_frames(b, scene, config, placements, kShortBlankLines);
  for (size_t index = 0; index < placements; ++index) truncate_frame(b, index + 1, slot);
  const auto log = trace_core(b);
  const int64_t core = b.clock_period("core");
  const int64_t half_sck = int64_t(options.sck_half_ns) * kNs;
  const uint32_t irq_enable = b.read_ok(kIrqEnable);

  int64_t delay = 0;
  int before = 0, after = 0;
  for (size_t index = 1; index <= placements; ++index) {
    const int target = kUnlockTargets[index - 1];
    finish_frame(b, index - 1);
    if (delay == 0) delay = measured_launch_delay(b, *log, kShortLinePeriod);
    const FramePlan& plan = b.frame(index);
    b.run_until([&] { return log->header(plan.number, kUnlockRow) != nullptr; },
                b.line_time(plan.first_line + kUnlockRow + 2), "the header of the racing row");
    const int64_t due = log->header(plan.number, kUnlockRow)->time + delay * core;
    const int64_t when = due + target * core;
    b.at(when - 20 * kNs, [&b, unlock, name] {
      b.note(say(name));
      unlock(true);
    });

    if (core_pll) {
      // The write is cut about bit 30, and reg_clk returns about 20 bits later.
      b.at(when + 1500 * kNs, [unlock] { unlock(false); });
      SpiTransfer cut;
      cut.command = 0x02;
      cut.address = kIrqEnable;
      cut.data = 0x7F;
      const SpiResult result = b.spi(cut, when - 61 * half_sck);
      expect_status(b, result, 0x00, "write cut by the PLL_CORE unlock");
      expect_status(b, b.spi_read(kIrqEnable), kSpiAborted, "first access after the cut write");
      if (b.read_ok(kIrqEnable) != irq_enable) b.fail("the write cut by the PLL_CORE unlock took effect");
      const uint32_t status = b.read_ok(kStatus);
      if ((status & (kStatusUnlockSticky | kStatusAbortSticky | kStatusCoreLocked | kStatusCoreInReset)) !=
          (kStatusUnlockSticky | kStatusAbortSticky | kStatusCoreLocked))
        b.fail(say("status reads 0x", std::hex, status, " after the PLL_CORE relock"));
      const uint32_t irq = b.read_ok(kIrqStatus);
      if ((irq & (kIrqPllCoreUnlock | kIrqAccessAborted)) != (kIrqPllCoreUnlock | kIrqAccessAborted))
        b.fail(say("IRQ_STATUS reads 0x", std::hex, irq, " after the PLL_CORE relock"));
      expect_status(b, b.spi_read(kCounters + kStatFrame), kSpiOk, "core counter read after the relock");
      b.write_ok(kStatus, kStatusUnlockSticky | kStatusAbortSticky);
      b.write_ok(kIrqStatus, 0xFFFFFFFFu);
    } else {
      b.run_until([&] { return b.reset_probe("tx"); }, when + 1 * kUs, "the tx reset after the PLL_TX unlock");
      const SpiResult status = b.spi_read(kStatus);
      expect_status(b, status, kSpiOk, "status read during the PLL_TX unlock");
      if ((status.data & (kStatusTxLocked | kStatusTxInReset | kStatusCoreLocked)) !=
          (kStatusTxInReset | kStatusCoreLocked))
        b.fail(say("status reads 0x", std::hex, status.data, " during the PLL_TX unlock"));
      expect_status(b, b.spi_read(kCounters + kOutputRows), kSpiInReset, "tx counter read during the PLL_TX unlock");
      expect_status(b, b.spi_read(kCounters + kStatFrame), kSpiOk, "core counter read during the PLL_TX unlock");
      const uint32_t enable = index % 2 ? 0x44 : irq_enable;
      expect_status(b, b.spi_write(kIrqEnable, enable), kSpiOk, "IRQ enable write during the PLL_TX unlock");
      if (!b.reset_probe("tx")) b.fail("the tx reset ended before the accesses during the unlock");
      unlock(false);
      b.run_until([&] { return !b.reset_probe("tx"); }, b.now() + 20 * kUs, "the tx reset to end");
      expect_status(b, b.spi_read(kCounters + kOutputRows), kSpiOk, "tx counter read after the relock");
      if (!(b.read_ok(kIrqStatus) & kIrqPllTxUnlock)) b.fail("PLL_TX unlock interrupt status not set");
      if (b.read_ok(kIrqEnable) != enable) b.fail("IRQ enable write during the PLL_TX unlock was lost");
      b.write_ok(kIrqStatus, 0xFFFFFFFFu);
    }

    const int64_t rise = first_at_or_after(*rises, when - 30 * kNs);
    if (rise < 0 || rise > when + 30 * kNs) {
      b.fail(say("frame ", plan.number, ": ", domain, " reset not seen where planned"));
      continue;
    }
    const CoreEvent* launched = log->launch(plan.number, kUnlockRow);
    const double distance = reset_outcome(b, plan, kUnlockRow, say(name, ", ", domain, " reset"), rise,
                                          launched ? launched->time : due, target);
    if (std::fabs(distance) > kShortLinePeriod / 10)
      b.fail(say("frame ", plan.number, ": placed ", distance, " cycles from the launch, outside the window"));
    if (std::fabs(distance - target) > 3)
      b.fail(say("frame ", plan.number, ": placed ", distance, " cycles from the launch, planned ", target));
    (distance <= 0 ? before : after) += 1;
  }
  if (before < 2 || after < 2) b.fail("placements do not cover both sides of the launch");
  for (size_t index = placements; index < b.frame_count(); ++index) finish_frame(b, index);
  drain(b);
}

void top_pll_core_unlock_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_unlock(settings, options, bench, true);
}

void top_pll_tx_unlock_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_unlock(settings, options, bench, false);
}

}  // namespace

void add_integrity_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_frame_starts_in_guard", true, top_frame_starts_in_guard});
  list.push_back({"top_reset_after_last_launch", true, top_reset_after_last_launch});
  list.push_back({"top_snapshot_at_stat_arrival", true, top_snapshot_at_stat_arrival});
  list.push_back({"top_pll_core_unlock_near_launch", true, top_pll_core_unlock_near_launch});
  list.push_back({"top_pll_tx_unlock_near_launch", true, top_pll_tx_unlock_near_launch});
}

}  // namespace top_bench
