// Resets, PLL_TX unlock, first-cycle register accesses and input errors
// placed within a few core cycles of a launch.
#include "scenario_util.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "scene.h"

namespace top_bench {

// CORE EVENT TRACE
std::shared_ptr<CoreTrace> trace_core(Bench& b) {
  auto trace = std::make_shared<CoreTrace>();
  const Signal now = b.signal("u_sequencer.now");
  const Signal frame_error = b.signal("u_sequencer.frame_error");
  const Signal launch_req = b.signal("u_sequencer.launch_req");
  const Signal launch_row = b.signal("u_sequencer.launch_row");
  const Signal launch_frame = b.signal("u_sequencer.launch_frame");
  const Signal launch_valid = b.signal("u_sequencer.launch_valid");
  const Signal header_event = b.signal("u_ingest.header_event");
  const Signal header_row = b.signal("u_ingest.header_row");
  const Signal header_frame = b.signal("u_ingest.header_frame");
  const Signal header_time = b.signal("u_ingest.header_time");
  const Signal row_end_event = b.signal("u_ingest.row_end_event");
  const Signal divider = b.signal("rx_monitor.divider");
  struct Last {
    uint64_t header = 0, row_end = 0, request = 0, row = 0, frame = 0, error = 0, divider = 0;
  };
  auto last = std::make_shared<Last>();
  Bench* bench = &b;
  b.watch([=] {
    Last& previous = *last;
    CoreTrace& t = *trace;
    const uint64_t header = header_event.value();
    if (header && !previous.header) {
      CoreEvent event;
      event.time = bench->now();
      event.cycle = int64_t(now.value());
      event.frame = uint16_t(header_frame.value());
      event.row = int(header_row.value());
      event.arrival = int64_t(header_time.value());
      t.headers.push_back(event);
    }
    const uint64_t end = row_end_event.value();
    if (end && !previous.row_end && !t.headers.empty()) {
      CoreEvent event = t.headers.back();
      event.time = bench->now();
      event.cycle = int64_t(now.value());
      t.row_ends.push_back(event);
    }
    // A held request is replaced by a newer launch while the transmitter is
    // in reset, so a new row or frame on a raised request is a launch too.
    const uint64_t request = launch_req.value(), row = launch_row.value(), frame = launch_frame.value();
    if (request && (!previous.request || row != previous.row || frame != previous.frame)) {
      CoreEvent event;
      event.time = bench->now();
      event.cycle = int64_t(now.value());
      event.frame = uint16_t(frame);
      event.row = int(row);
      event.valid = launch_valid.value() != 0;
      t.launches.push_back(event);
    }
    const uint64_t error = frame_error.value();
    if (error && !previous.error) {
      CoreEvent event;
      event.time = bench->now();
      event.cycle = int64_t(now.value());
      t.errors.push_back(event);
    }
    const uint64_t count = divider.value();
    if (count != previous.divider) {
      t.divider_edge = bench->rx_edges() - 1;
      t.divider_value = uint32_t(count);
    }
    previous = Last{header, end, request, row, frame, error, count};
    return false;
  });
  return trace;
}

namespace {

std::string text(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* pattern, ...) {
  char buffer[400];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}


// Time of the register port's address decode for the last access: the slave
// raises address_event on one reg_clk edge and the decode takes the domain
// state on the next edge, from the status synchronizer whose first flop
// sampled the domain one edge before address_event. That sample is where
// the access reaches its domain.
struct AccessWatch {
  int64_t address_event = -1;
};

std::shared_ptr<AccessWatch> watch_address_event(Bench& b) {
  auto watch = std::make_shared<AccessWatch>();
  const Signal address_event = b.signal("slave.address_event");
  auto last = std::make_shared<uint64_t>(0);
  Bench* bench = &b;
  b.watch([=] {
    const uint64_t value = address_event.value();
    if (value && !*last) watch->address_event = bench->now();
    *last = value;
    return false;
  });
  return watch;
}

// Time at which the reset of a domain next ends.
std::shared_ptr<int64_t> watch_release(Bench& b, const char* domain) {
  auto release = std::make_shared<int64_t>(-1);
  Bench* bench = &b;
  b.watch([=] {
    if (bench->reset_probe(domain)) return false;
    *release = bench->now();
    return true;
  });
  return release;
}

// RESET_N IN MID-TRAFFIC
// RESET_N falls for 3 us in slot DL + 7 of the middle frame, while row 7 is on
// the wire at any reach. The frames before it run with a configuration far
// from the defaults. After the reset the registers read their defaults and
// the host re-configures only what the short frames need: width, height and
// line period (the default width of 1280 and line period of 2000 do not fit
// the 64 x 24 frames at P = 400). The threshold and both weight tables stay at
// their defaults, so the next frame runs with the default configuration except
// for its size and line period, and must equal the model with that
// configuration.
void top_reset_pin(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 2000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config defaults = frame_config(scene);
  mansard::Config before = defaults;
  before.threshold = 3;
  before.ws[3][3] = 40;
  before.ws[1][5] = 200;
  before.ws[0][0] = 9;
  before.wr[0] = 60;
  before.wr[1] = 61;
  before.wr[2] = 62;
  before.wr[30] = 1;
  bring_up(b, before, kShortLinePeriod);

  // The middle frame has 100 blank lines (444 us) for the reads, the new
  // configuration and the retraining of the link before the next row 0.
  const int reset_slot = before.launch_lines + 7;
  b.queue_frame(1, before, mansard::render_frame(scene, 0), kShortBlankLines);
  b.queue_frame(2, before, mansard::render_frame(scene, 1), 100);
  b.queue_frame(3, defaults, mansard::render_frame(scene, 2), kShortBlankLines);
  require_difference(b, b.frame(2), before);
  truncate_frame(b, 1, reset_slot);
  finish_frame(b, 0);

  const int64_t line = b.frame(1).first_line + reset_slot;
  b.wait_line(line - 1);
  const int64_t asserted = b.line_time(line) + at_fraction(b, kInPacket);
  b.at(asserted, [&b] {
    b.note("RESET_N low");
    b.set_reset_pin(true);
  });
  b.at(asserted + 3 * kUs, [&b] {
    b.note("RESET_N high");
    b.set_reset_pin(false);
  });
  b.run_until([&] { return b.reset_probe("reg"); }, asserted + 1 * kUs, "the register reset");
  if (!b.reset_probe("core") || !b.reset_probe("rx") || !b.reset_probe("tx"))
    b.fail("RESET_N did not reset every domain");
  b.run_until([&] { return !b.reset_probe("reg"); }, asserted + 10 * kUs, "the register reset to end");
  b.registers_reset();
  const Signal trained = b.signal("u_link_rx.link_trained");
  auto trained_at = std::make_shared<int64_t>(-1);
  b.watch([&b, trained, trained_at] {
    if (!trained.value()) return false;
    *trained_at = b.now();
    return true;
  });

  // An access whose CS_N falls in the first reg_clk cycle after the reset.
  const int64_t release = b.now();
  const int64_t reg_period = b.clock_period("reg");
  const SpiResult first = b.spi_read_after(kIdentification, reg_period / 2);
  b.note(text("identification read: CS_N fell %.1f ns after the register reset ended (reg_clk period %.1f ns)",
              (reg_period / 2) / 1e3, reg_period / 1e3));
  expect_status(b, first, kSpiOk, "identification read in the first reg_clk cycle after RESET_N");
  if (first.data != kIdentificationValue) b.fail(text("identification reads 0x%08x", first.data));

  // registers at their defaults
  struct Expected {
    uint16_t address;
    uint32_t value;
    const char* name;
  };
  const Expected scalars[] = {
      {kControl, 0, "CONTROL"},
      {kIrqStatus, 0, "IRQ_STATUS"},
      {kIrqEnable, 4, "IRQ_ENABLE"},
      {kWidth, 1280, "FRAME_WIDTH"},
      {kHeight, 720, "FRAME_HEIGHT"},
      {kLinePeriod, 2000, "LINE_PERIOD"},
      {kLaunchLines, uint32_t(kReach + 5), "LAUNCH_LINES"},
      {kThreshold, 256, "THRESHOLD"},
      {kCommittedWidth, 1280, "committed FRAME_WIDTH"},
      {kCommittedThreshold, 256, "committed THRESHOLD"},
      {kCounters + kSnapshotCount, 0, "SNAPSHOT_SEQUENCE"},
      {kCounters + kClockLosses, 0, "CLOCK_LOSSES"},
  };
  for (const Expected& expected : scalars) {
    const uint32_t value = b.read_ok(expected.address);
    if (value != expected.value)
      b.fail(text("%s reads %u after RESET_N, default %u", expected.name, value, expected.value));
  }
  const uint32_t status = b.read_ok(kStatus);
  if (status & (kStatusUnlockSticky | kStatusAbortSticky)) b.fail(text("sticky status 0x%x after RESET_N", status));
  // the tables once their initialisation has ended
  b.wait_status(kStatusCommitPending, 0, 200 * kUs, "the table initialisation after RESET_N");
  const Expected tables[] = {
      {kPositionWeights + 0, 255, "POSITION_WEIGHT 0"},
      {kPositionWeights + 24, 255, "POSITION_WEIGHT 24"},
      {kRangeTable + 0, 255, "RANGE_WEIGHT 0"},
      {kRangeTable + 30, 255 - 15, "RANGE_WEIGHT 30"},
      {kRangeTable + 0x200 + 2, 255 - 1, "committed RANGE_WEIGHT 2"},
  };
  for (const Expected& expected : tables) {
    const uint32_t value = b.read_ok(expected.address);
    if (value != expected.value)
      b.fail(text("%s reads %u after RESET_N, default %u", expected.name, value, expected.value));
  }

  // Width, height and line period of the short frames, committed and applied
  // before the next frame starts; everything else keeps its default.
  b.configure(defaults, kShortLinePeriod);
  b.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 300 * kUs,
                "the receive link to train again");
  b.note(text("link trained again %.1f us after RESET_N rose, configuration applied %.1f us before the next "
              "frame",
              (*trained_at - asserted - 3 * kUs) / 1e6, (b.line_time(b.frame(2).first_line) - b.now()) / 1e6));
  if (b.current_line() >= b.frame(2).first_line) b.fail("the link trained only after the next frame started");

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
  // Counted since RESET_N: only the last frame.
  b.check_counters({{kInputFrames, 1}, {kOutputFrames, 1}, {kOutputRows, 24}});
}

// PLL_TX UNLOCK IN MID-TRAFFIC
// PLL_TX unlocks in slot 22 of the middle frame, while row 22 - DL is on the
// wire, and stays unlocked through four register accesses. The tx domain is
// held in reset, so the rest of that output frame is not sent; the next frame
// leaves whole from its row 0.
//
// After the relock a tx counter read reaches the tx domain in its first
// tx_sclk cycle. The tx reset ends three tx_sclk edges after the transmit
// start-up sequence ends, that is after the reg_clk edge on which
// gear_startup enters READY. tx_sclk has three cycles to a reg_clk cycle
// and a fixed phase to it (both come from the oscillator), so the next
// reg_clk edge falls in the first tx_sclk cycle after the release. The read
// holds SCK low before its last address bit until the sequence is one reg_clk
// cycle from READY, so that the status synchronizer takes the tx domain state
// on that next edge.
void top_pll_tx_unlock(const Settings& settings, Options& options, Bench*& bench_out) {
  Bench* bench = reset_frames(settings, options, bench_out, nullptr);
  Bench& b = *bench;
  truncate_frame(b, 1, kResetSlot);
  finish_frame(b, 0);
  const auto access = watch_address_event(b);

  const int64_t line = b.frame(1).first_line + kResetSlot;
  b.wait_line(line - 1);
  const int64_t unlock = b.line_time(line) + at_fraction(b, kInPacket);
  b.at(unlock, [&b] {
    b.note("PLL_TX unlocked");
    b.set_pll_tx_unlock(true);
  });
  b.run_until([&] { return b.reset_probe("tx"); }, unlock + 1 * kUs, "the tx reset after the PLL_TX unlock");

  // The register port answers throughout the unlock.
  const SpiResult status = b.spi_read(kStatus);
  expect_status(b, status, kSpiOk, "status read during the PLL_TX unlock");
  if ((status.data & (kStatusTxLocked | kStatusTxInReset | kStatusCoreLocked)) !=
      (kStatusTxInReset | kStatusCoreLocked))
    b.fail(text("status reads 0x%x during the PLL_TX unlock", status.data));
  expect_status(b, b.spi_read(kCounters + kOutputRows), kSpiInReset, "tx counter read during the PLL_TX unlock");
  expect_status(b, b.spi_read(kCounters + kStatFrame), kSpiOk, "core counter read during the PLL_TX unlock");
  expect_status(b, b.spi_write(kIrqEnable, 0x44), kSpiOk, "IRQ enable write during the PLL_TX unlock");
  if (!b.reset_probe("tx")) b.fail("the tx reset ended before the accesses during the unlock");

  // First-cycle tx counter read across the relock.
  const Signal state = b.signal("tx_startup.state");
  const Signal count = b.signal("tx_startup.count");
  const auto release = watch_release(b, "tx");
  SpiTransfer read;
  read.command = 0x03;
  read.address = kCounters + kOutputRows;
  read.gate_bit = 23;
  read.gate = [&b, state, count] {
    // SETTLE (4) with count 7: READY comes on the next reg_clk edge. A
    // release already passed lets the read go on, and the distance check fails.
    return (state.value() == 4 && count.value() == 7) || !b.reset_probe("tx");
  };
  const int64_t start = b.now() + 1 * kUs;
  // SCK reaches the gate after 23 bits (4.7 us), before the relock ends it.
  b.at(start + 5 * kUs, [&b] {
    b.note("PLL_TX locks again");
    b.set_pll_tx_unlock(false);
  });
  const SpiResult first = b.spi(read, start);
  const int64_t reg_period = b.clock_period("reg");
  const int64_t tx_sclk_period = 2 * b.clock_period("tx_pll");
  const int64_t sample = access->address_event - reg_period;
  b.note(text("tx counter read: the status synchronizer took the tx domain %.2f ns after the tx reset ended "
              "(tx_sclk cycle %.2f ns)",
              (sample - *release) / 1e3, tx_sclk_period / 1e3));
  if (*release < 0 || sample <= *release || sample >= *release + tx_sclk_period)
    b.fail("the tx counter read did not reach the tx domain in its first cycle after the reset");
  expect_status(b, first, kSpiOk, "tx counter read in the first tx_sclk cycle after the tx reset");

  b.run_for(1 * kUs);
  if (!(b.read_ok(kIrqStatus) & (1u << 6))) b.fail("PLL_TX unlock interrupt status not set");
  if (b.read_ok(kIrqEnable) != 0x44) b.fail("IRQ enable write during the unlock was lost");
  const uint32_t after = b.read_ok(kStatus);
  if ((after & (kStatusTxLocked | kStatusTxInReset)) != kStatusTxLocked)
    b.fail(text("status reads 0x%x after the relock", after));
  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

// PLL_CORE RELOCK AND THE FIRST CORE COUNTER READ
// The unlock resets the SPI transaction state, and after the relock the slave
// frames an access only once it has seen CS_N high. The earliest access
// therefore decodes its address 24 SCK bits (4.9 us at 5 MHz) after the
// relock, while the core reset ends about 60 ns after it: the first core
// cycle cannot be reached from the pins. tests/unit/ctrl drives that cycle
// at the register block instead. Here a core counter read comes as early as
// the pins allow, CS_N falling one reg_clk period after the core reset ends,
// and must be served.
void top_pll_core_relock_access(const Settings& settings, Options& options, Bench*& bench_out) {
  Bench* bench = reset_frames(settings, options, bench_out, nullptr);
  Bench& b = *bench;
  truncate_frame(b, 1, kResetSlot);
  finish_frame(b, 0);
  const auto access = watch_address_event(b);

  const int64_t line = b.frame(1).first_line + kResetSlot;
  b.wait_line(line - 1);
  const int64_t unlock = b.line_time(line) + at_fraction(b, kInPacket);
  b.at(unlock, [&b] {
    b.note("PLL_CORE unlocked");
    b.set_pll_core_unlock(true);
  });
  b.at(unlock + 1500 * kNs, [&b] { b.set_pll_core_unlock(false); });
  b.run_until([&] { return b.reset_probe("core"); }, unlock + 1 * kUs, "the core reset after the PLL_CORE unlock");
  b.run_until([&] { return !b.reset_probe("core"); }, unlock + 10 * kUs, "the core reset to end");
  const int64_t release = b.now();
  const int64_t reg_period = b.clock_period("reg");
  const SpiResult first = b.spi_read_after(kCounters + kStatFrame, 100 * kNs);
  const int64_t sample = access->address_event - reg_period;
  b.note(text("core counter read: the status synchronizer took the core domain %.3f us after the core reset "
              "ended, the earliest the pins allow",
              (sample - release) / 1e6));
  if (sample - release > 6 * kUs) b.fail("the core counter read came later than the pins allow");
  expect_status(b, first, kSpiOk, "core counter read right after the PLL_CORE relock");
  if (first.data != b.frame(0).number) b.fail(text("last frame number reads %u", first.data));
  b.write_ok(kStatus, kStatusUnlockSticky);
  b.write_ok(kIrqStatus, 0xFFFFFFFFu);

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

// INPUT ERRORS NEAR A LAUNCH
// A launch falls on a slot start: row m leaves at S(m) + DL P, the start of
// slot m + DL in nominal timing. Each scenario below puts the core's
// detection of one input error within a few core cycles before or after the
// launch of row k - DL, where k is the slot of the error, in six frames with
// six placements. The bench accepts that one row valid as computed or
// invalid; every row launched after it must be invalid, every row launched
// before it as computed (FramePlan::either_valid).
//
// The detections come at fixed points of the row timing (spec, Errors), so
// the bench moves rows on the wire by whole SoC words (0.6 core cycle), and
// never by more than the framing margin of P/8 = 50 core cycles:
//   - CRC error in row 18, detected at its row end about 81 core cycles after
//     its header: row 18 - DL is sent 40 cycles late and row 18 32 to 45 early.
//   - row 17 missing, detected at S(16) + P + P/8: row 17 - DL is sent 25
//     cycles late and row 16 18 to 30 early.
//   - receive clock loss in slot 19: the loss is declared 32 reg_clk cycles
//     after the last edge of the activity divider that reg_clk saw, so the
//     bench stops the clock after a chosen divider edge and moves row 19 - DL
//     by up to 29 core cycles to bring its launch to the planned distance.
// The placement is planned from the trace of the frame so far and measured
// afterwards in core cycles of the sequencer; a placement that misses its
// side or its distance by more than one cycle fails.
enum class NearKind { kCrc, kMissing, kClockLoss };

struct Placement {
  size_t frame = 0;
  int target = 0;       // launch cycle minus detection cycle: > 0 detection first
  int shift = 0;        // words of the row moved at run time
  int predicted = 0;
  bool planned = false;
  int64_t stop = -1;    // clock loss: rx_clk stopped here
};

// A detection on the edge of the launch (distance 0) is after it: the launch
// takes the error flag as it was before that edge. The prediction can miss by
// one cycle where a header crosses into core_clk, so the two placements next
// to the boundary are planned one cycle off it, at 2 and -1.
constexpr int kNearTargets[] = {6, 3, 2, -1, -3, -6};
constexpr int kCrcRow = 18;
constexpr int kMissingRow = 17;
constexpr int kLossSlot = 19;

// Core cycle of the header of a row sent with the given shift, from the
// header of an earlier row of the same frame.
int64_t predicted_header(Bench& b, const FramePlan& plan, const CoreEvent& earlier, int row, int words) {
  const int64_t core = b.clock_period("core");
  const int64_t send = b.line_time(plan.first_line + row) + words * b.word_time();
  return int64_t(earlier.cycle) + std::llround(double(send - b.row_send_time(plan, earlier.row)) / double(core));
}

void plan_crc(Bench& b, const CoreTrace& trace, Placement& placement, uint32_t launch_delay) {
  const FramePlan& plan = b.frame(placement.frame);
  const int racing = kCrcRow - plan.config.launch_lines;
  const CoreEvent* racing_header = trace.header(plan.number, racing);
  const CoreEvent* before = trace.header(plan.number, kCrcRow - 1);
  const CoreEvent* before_end = trace.row_end(plan.number, kCrcRow - 1);
  if (!racing_header || !before || !before_end) throw Abort{"CRC placement: rows before the bad row not traced"};
  const int64_t launch = int64_t(racing_header->cycle) + launch_delay;
  const int64_t row_length = int64_t(before_end->cycle) - int64_t(before->cycle);
  int best = 0;
  int64_t best_error = INT64_MAX;
  for (int words = 0; words >= -80; --words) {
    // frame_error rises on the edge after the row-end entry
    const int64_t detection = predicted_header(b, plan, *before, kCrcRow, words) + row_length + 1;
    const int64_t miss = std::llabs(launch - detection - placement.target);
    if (miss < best_error) {
      best_error = miss;
      best = words;
      placement.predicted = int(launch - detection);
    }
  }
  placement.shift = best;
  b.set_row_shift(placement.frame, kCrcRow, best);
}

void plan_missing(Bench& b, const CoreTrace& trace, Placement& placement, uint32_t launch_delay) {
  const FramePlan& plan = b.frame(placement.frame);
  const int racing = kMissingRow - plan.config.launch_lines;
  const int early = kMissingRow - 1;
  const CoreEvent* racing_header = trace.header(plan.number, racing);
  const CoreEvent* before = trace.header(plan.number, early - 1);
  if (!racing_header || !before) throw Abort{"missing-row placement: rows before the missing row not traced"};
  const int64_t launch = int64_t(racing_header->cycle) + launch_delay;
  const int period = kShortLinePeriod;
  int best = 0;
  int64_t best_error = INT64_MAX;
  for (int words = 0; words >= -80; --words) {
    // overdue at the header cycle of the row before plus P + P/8, one edge later
    const int64_t detection = predicted_header(b, plan, *before, early, words) + period + period / 8 + 1;
    const int64_t miss = std::llabs(launch - detection - placement.target);
    if (miss < best_error) {
      best_error = miss;
      best = words;
      placement.predicted = int(launch - detection);
    }
  }
  placement.shift = best;
  b.set_row_shift(placement.frame, early, best);
}

// The loss watchdog counts reg_clk cycles from the divider edge that reg_clk
// saw last: its two-flop synchronizer takes the edge on the first reg_clk edge
// R after it, and the loss takes the rx reset, the pixel FIFO reset and with it
// the core's link fault 35 reg_clk edges after R (rx_clock_monitor: 2 edges to
// the edge detect, 32 idle cycles, the loss flag, the start-up sequence
// leaving READY). The core sees the fault on its next edge.
constexpr int kLossChain = 35;

void plan_loss(Bench& b, const CoreTrace& trace, Placement& placement, uint32_t launch_delay) {
  const FramePlan& plan = b.frame(placement.frame);
  const int racing = kLossSlot - plan.config.launch_lines;
  const CoreEvent* before = trace.header(plan.number, racing - 1);
  if (!before || trace.divider_edge < 0) throw Abort{"clock-loss placement: nothing traced before the racing row"};
  const int64_t core = b.clock_period("core");
  const int64_t reg = b.clock_period("reg");
  const int64_t launch_nominal = predicted_header(b, plan, *before, racing, 0) + launch_delay;
  const int64_t launch_time = before->time + (launch_nominal - int64_t(before->cycle)) * core;

  // divider edges: the count rises on every fourth rx_clk edge, and its top
  // bit changes when the count reaches a multiple of 32
  const int64_t first = trace.divider_edge + 4 * int64_t(32 - trace.divider_value % 32);
  int best_words = 0;
  int64_t best_edge = -1;
  int64_t best_error = INT64_MAX;
  for (int64_t edge = first; b.rx_edge_time(edge) < launch_time; edge += 128) {
    const int64_t toggle = b.rx_edge_time(edge);
    if (toggle < launch_time - 2 * kUs) continue;
    const int64_t seen = b.rising_edge_after("reg", toggle);
    const int64_t fault = b.rising_edge_after("reg", seen + kLossChain * reg - reg / 2);
    const int64_t detected = b.rising_edge_after("core", fault);
    const int64_t detection = int64_t(before->cycle) + std::llround(double(detected - before->time) / double(core));
    for (int words = -48; words <= 48; ++words) {
      const int64_t launch = predicted_header(b, plan, *before, racing, words) + launch_delay;
      const int64_t miss = std::llabs(launch - detection - placement.target) * 1000 + std::abs(words);
      if (miss < best_error) {
        best_error = miss;
        best_words = words;
        best_edge = edge;
        placement.predicted = int(launch - detection);
      }
    }
  }
  if (best_edge < 0) throw Abort{"clock-loss placement: no divider edge found"};
  placement.shift = best_words;
  b.set_row_shift(placement.frame, racing, best_words);
  // Stopped after that divider edge and well before the next (213 ns).
  placement.stop = b.rx_edge_time(best_edge) + 10 * kNs;
  b.at(placement.stop, [&b] { b.stop_rx_clock(); });
  b.at(placement.stop + 4 * kUs, [&b] { b.start_rx_clock(); });
}

void near_launch(const Settings& settings, Options& options, Bench*& bench_out, NearKind kind) {
  const size_t placements = sizeof kNearTargets / sizeof kNearTargets[0];
  options.time_limit = 2600 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kShortLinePeriod);

  const int slot = kind == NearKind::kCrc ? kCrcRow : kind == NearKind::kMissing ? kMissingRow : kLossSlot;
  const int racing = slot - config.launch_lines;
  std::vector<Placement> plans(placements);
  // The first frame is good and gives the launch delay in core cycles.
  b.queue_frame(1, config, mansard::render_frame(scene, 0), kShortBlankLines);
  for (size_t index = 0; index < placements; ++index) {
    std::map<int, RowFault> faults;
    if (kind == NearKind::kCrc) faults[kCrcRow] = RowFault::kCrc;
    if (kind == NearKind::kMissing) faults[kMissingRow] = RowFault::kMissing;
    FramePlan& plan = b.queue_frame(uint16_t(2 + index), config, mansard::render_frame(scene, int(index + 1)),
                                    kShortBlankLines, faults);
    plan.errors.first_error_slot = slot;
    plan.either_valid.insert(racing);
    if (kind == NearKind::kCrc) plan.row_shift[racing] = 67;      // 40 core cycles late
    if (kind == NearKind::kMissing) plan.row_shift[racing] = 42;  // 25 core cycles late
    plans[index].frame = index + 1;
    plans[index].target = kNearTargets[index];
  }

  const auto trace = trace_core(b);
  // Each frame is planned from its own trace as soon as the rows it needs
  // have been seen, whatever the bench is doing then.
  auto launch_delay = std::make_shared<uint32_t>(0);
  for (Placement& placement : plans) {
    Placement* planned = &placement;
    Bench* bench_pointer = &b;
    b.watch([=] {
      Bench& bb = *bench_pointer;
      const FramePlan& plan = bb.frame(planned->frame);
      const int needed = kind == NearKind::kCrc ? kCrcRow - 1 : kind == NearKind::kMissing ? kMissingRow - 2
                                                                                            : racing - 1;
      const bool ready = kind == NearKind::kCrc ? trace->row_end(plan.number, needed) != nullptr
                                                : trace->header(plan.number, needed) != nullptr;
      if (!ready) return false;
      if (*launch_delay == 0) {
        const CoreEvent* header = trace->header(bb.frame(0).number, 5);
        const CoreEvent* launch = trace->launch(bb.frame(0).number, 5);
        if (!header || !launch) throw Abort{"no launch of the first frame to measure the launch delay"};
        *launch_delay = launch->cycle - header->cycle;
      }
      if (kind == NearKind::kCrc) plan_crc(bb, *trace, *planned, *launch_delay);
      if (kind == NearKind::kMissing) plan_missing(bb, *trace, *planned, *launch_delay);
      if (kind == NearKind::kClockLoss) plan_loss(bb, *trace, *planned, *launch_delay);
      planned->planned = true;
      return true;
    });
  }

  for (size_t index = 0; index < b.frame_count(); ++index) finish_frame(b, index);
  drain(b);

  // Where each detection fell, in core cycles from the launch of the racing row.
  int before_count = 0;
  int after_count = 0;
  for (const Placement& placement : plans) {
    const FramePlan& plan = b.frame(placement.frame);
    const FramePlan& next = b.frame(placement.frame + 1 < b.frame_count() ? placement.frame + 1 : placement.frame);
    const CoreEvent* start = trace->header(plan.number, 0);
    const CoreEvent* launch = trace->launch(plan.number, racing);
    const int64_t end = &next == &plan ? INT64_MAX : b.line_time(next.first_line);
    const CoreEvent* error = start ? trace->error_between(start->time, end) : nullptr;
    if (!placement.planned || !launch || !error) {
      b.fail(text("frame %u: placement not planned or not traced", plan.number));
      continue;
    }
    const int distance = int(int64_t(launch->cycle) - int64_t(error->cycle));
    const OutputPacket* packet = b.find_packet(plan.number, racing);
    bool any_valid = false;
    if (packet)
      for (size_t word = 2; word + 1 < packet->words.size(); ++word) any_valid |= (packet->words[word] >> 25) & 1;
    b.note(text("frame %u: detection %d core cycles %s the launch of row %d (planned %d, predicted %d, row moved "
                "%+d words), row %d left %s",
                plan.number, std::abs(distance), distance > 0 ? "before" : distance < 0 ? "after" : "in the cycle of",
                racing, placement.target, placement.predicted, placement.shift, racing,
                !packet ? "not at all" : any_valid ? "valid" : "invalid"));
    if ((distance > 0) != (placement.target > 0) || std::abs(distance - placement.target) > 1)
      b.fail(text("frame %u: detection placed %d cycles from the launch, planned %d", plan.number, distance,
                  placement.target));
    if (distance > 0) ++before_count;
    else ++after_count;
  }
  if (before_count < 2 || after_count < 2) b.fail("placements do not cover both sides of the launch");
  if (kind == NearKind::kClockLoss) {
    const uint32_t losses = b.read_ok(kCounters + kClockLosses);
    if (losses != placements) b.fail(text("clock loss counter reads %u, expected %zu", losses, placements));
  }
}

void top_crc_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_launch(settings, options, bench, NearKind::kCrc);
}

void top_missing_row_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_launch(settings, options, bench, NearKind::kMissing);
}

void top_clock_loss_near_launch(const Settings& settings, Options& options, Bench*& bench) {
  near_launch(settings, options, bench, NearKind::kClockLoss);
}

}  // namespace

void add_event_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_reset_pin", true, top_reset_pin});
  list.push_back({"top_pll_tx_unlock", true, top_pll_tx_unlock});
  list.push_back({"top_pll_core_relock_access", true, top_pll_core_relock_access});
  list.push_back({"top_crc_near_launch", true, top_crc_near_launch});
  list.push_back({"top_missing_row_near_launch", true, top_missing_row_near_launch});
  list.push_back({"top_clock_loss_near_launch", true, top_clock_loss_near_launch});
}

}  // namespace top_bench
