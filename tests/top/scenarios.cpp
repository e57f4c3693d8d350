#include "scenarios.h"
#include "scenario_util.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>

#include "scene.h"

namespace top_bench {

std::string case_path(const Settings& settings, const char* name) { return settings.cases + "/" + name; }

mansard::Scene load(const Settings& settings, const char* name) {
  mansard::Scene scene;
  std::string error;
  if (!mansard::load_scene(case_path(settings, name), &scene, &error))
    throw Abort{"scene " + std::string(name) + ": " + error};
  return scene;
}

mansard::Config frame_config(const mansard::Scene& scene) {
  mansard::Config config = design_config();
  config.width = scene.width;
  config.height = scene.height;
  return config;
}

int64_t at_fraction(Bench& bench, double fraction) { return int64_t(fraction * double(bench.line_time_ps())); }

void bring_up(Bench& bench, const mansard::Config& config, int line_period) {
  bench.power_up();
  start_frames(bench, config, line_period);
}

void start_frames(Bench& bench, const mansard::Config& config, int line_period) {
  bench.configure(config, line_period);
  bench.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 600 * kUs,
                    "the receive link to train");
  bench.start_line_grid(line_period, 4 * kUs);
}

// Notes how the row on the wire at a reset arrived.
void report_cut(Bench& bench, size_t index) {
  const FramePlan& plan = bench.frame(index);
  for (int row : plan.may_be_cut) {
    const OutputPacket* packet = bench.find_packet(plan.number, row);
    char text[120];
    if (!packet)
      std::snprintf(text, sizeof text, "row %d of frame %u was not sent", row, plan.number);
    else
      std::snprintf(text, sizeof text, "row %d of frame %u arrived %s, %zu words, CRC %s", row, plan.number,
                    packet->complete ? "whole" : "cut", packet->words.size(), packet->crc_ok ? "good" : "bad");
    bench.note(text);
  }
}

// Waits for the last row of a frame, then reads its statistics. A frame cut
// by a reset has no last row, so its launch slot is waited for instead.
void finish_frame(Bench& bench, size_t index) {
  const FramePlan& plan = bench.frame(index);
  const int last = plan.config.height - 1;
  if (plan.errors.truncated_by_reset) {
    bench.wait_line(plan.first_line + last + plan.config.launch_lines + 1);
    report_cut(bench, index);
    return;
  }
  // A missing last row fails here, and the frames after it still run, so that
  // the final comparison shows every row that went wrong.
  const int64_t due = plan.first_line + last + plan.config.launch_lines + 3;
  bench.run_until([&] { return bench.find_packet(plan.number, last) || bench.current_line() >= due; },
                  bench.line_time(due + 2), "the last row of a frame");
  if (!bench.find_packet(plan.number, last)) {
    bench.fail("frame " + std::to_string(plan.number) + ": last row not sent when due");
    return;
  }
  bench.run_for(2 * kUs);
  if (plan.publishes) bench.check_frame_stats(index);
}

// Lets the output drain so that a late or stray packet is seen.
void drain(Bench& bench) {
  const FramePlan& last = bench.frame(bench.frame_count() - 1);
  bench.wait_line(last.first_line + last.config.height + last.blank_lines + 2);
}

void expect_status(Bench& bench, const SpiResult& result, uint8_t status, const char* what) {
  if (result.status != status) {
    char text[160];
    std::snprintf(text, sizeof text, "%s answered 0x%02x, expected 0x%02x", what, result.status, status);
    bench.fail(text);
  }
}

void check_scene_coverage(Bench& bench, const mansard::Scene& scene, const FramePlan& plan) {
  std::vector<uint32_t> refined(plan.pixels.size());
  std::vector<uint8_t> occluded(plan.pixels.size());
  mansard::refine_frame(plan.config, plan.pixels.data(), refined.data(), occluded.data());
  const auto counts = mansard::coverage(plan.config, plan.pixels.data(), refined.data(), occluded.data());
  for (const std::string& name : scene.expect) {
    auto count = counts.find(name);
    if (count == counts.end() || count->second == 0) bench.fail("scene frame shows no '" + name + "' pixels");
  }
}

// A configuration change is only seen when the model output differs.
void require_difference(Bench& bench, const FramePlan& plan, const mansard::Config& other) {
  FramePlan alternative = plan;
  alternative.config = other;
  mansard::FrameStats stats;
  const std::vector<mansard::SentRow> rows = expected_rows(plan, &stats);
  const std::vector<mansard::SentRow> other_rows = expected_rows(alternative, &stats);
  for (size_t index = 0; index < rows.size(); ++index)
    if (rows[index].words != other_rows[index].words) return;
  bench.fail("the scenario frame does not tell the two configurations apart");
}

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

// max(DL - 1, R + 2 + ceil((Ls + A) / P)) line times, with A = 600 core
// cycles for the apply.
int minimum_blanking(const mansard::Config& config, int line_period) {
  const int apply_lines = (config.width + 84 + 600 + line_period - 1) / line_period;
  return std::max(config.launch_lines - 1, config.reach + 2 + apply_lines);
}

// SCENARIOS

void top_smoke(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 1500 * kUs;
  Bench* bench = bench_out = new Bench(options);
  const mansard::Scene scene = load(settings, "moving_objects_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(*bench, config, kShortLinePeriod);

  // frame numbers wrap through 0xFFFF
  for (int index = 0; index < 3; ++index)
    bench->queue_frame(uint16_t(0xFFFE + index), config, mansard::render_frame(scene, index), kShortBlankLines);
  for (size_t index = 0; index < 3; ++index) check_scene_coverage(*bench, scene, bench->frame(index));
  for (size_t index = 0; index < 3; ++index) finish_frame(*bench, index);
  drain(*bench);
  const uint32_t rows = uint32_t(3 * config.height);
  bench->check_counters({{kInputFrames, 3}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kClockLosses, 0},
                         {kOutputFrames, 3}, {kOutputRows, rows}});
}

// Three frames with the middle one disturbed by the given row faults.
Bench* faulted_frames(const Settings& settings, Options& options, Bench*& bench_out, std::map<int, RowFault> faults,
                      int first_error_slot) {
  Bench* bench = bench_out = new Bench(options);
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(*bench, config, kShortLinePeriod);
  for (int index = 0; index < 3; ++index)
    bench->queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), kShortBlankLines,
                       index == 1 ? faults : std::map<int, RowFault>{});
  bench->frame(1).errors.first_error_slot = first_error_slot;
  return bench;
}

void run_faulted(Bench& bench) {
  for (size_t index = 0; index < 3; ++index) finish_frame(bench, index);
  drain(bench);
}

void top_crc_error(const Settings& settings, Options& options, Bench*& bench) {
  options.time_limit = 1500 * kUs;
  faulted_frames(settings, options, bench, {{18, RowFault::kCrc}}, 18);
  run_faulted(*bench);
  const uint32_t errors = bench->read_ok(kCounters + kCrcErrors);
  if (errors != 1) bench->fail("CRC error counter reads " + std::to_string(errors) + ", expected 1");
}

void top_framing_missing_row(const Settings& settings, Options& options, Bench*& bench) {
  options.time_limit = 1500 * kUs;
  faulted_frames(settings, options, bench, {{17, RowFault::kMissing}}, 17);
  run_faulted(*bench);
}

void top_row0_bad(const Settings& settings, Options& options, Bench*& bench) {
  options.time_limit = 1500 * kUs;
  faulted_frames(settings, options, bench, {{0, RowFault::kCrc}}, 0);
  run_faulted(*bench);
}

// The forwarded clock stops for a few microseconds inside the given slot of
// the middle frame. Detection takes at most 2 us, so it stays in the slot.
void clock_loss(const Settings& settings, Options& options, Bench*& bench, int slot, double fraction) {
  options.time_limit = 1800 * kUs;
  faulted_frames(settings, options, bench, {}, slot);
  Bench& b = *bench;
  const int64_t line = b.frame(1).first_line + slot;
  const int64_t offset = at_fraction(b, fraction);
  b.at_line(line, offset, [&b] {
    b.note("receive clock stopped");
    b.stop_rx_clock();
  });
  b.at_line(line, offset + 4 * kUs, [&b] {
    b.note("receive clock restarted");
    b.start_rx_clock();
  });
  finish_frame(b, 0);

  // An rx counter read whose address completes four reg_clk cycles after the
  // rx reset ends, when the status synchronizer has passed the release on.
  int64_t release = -1;
  watch_reset_end(b, "rx", &release);
  SpiTransfer read;
  read.command = 0x03;
  read.address = kCounters + kInputFrames;
  read.gate_bit = 23;
  read.gate = [&b, &release] { return release >= 0 && b.now() >= release + 80 * kNs; };
  const SpiResult first = b.spi(read);
  char text[120];
  std::snprintf(text, sizeof text, "rx counter read %.1f ns after the rx reset ended",
                (first.address_time - release) / 1e3);
  b.note(text);
  if (first.address_time - release > 200 * kNs) b.fail("the rx counter read missed the end of the rx reset");
  expect_status(b, first, kSpiOk, "rx counter read after the rx reset");

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
  const uint32_t losses = b.read_ok(kCounters + kClockLosses);
  if (losses != 1) b.fail("clock loss counter reads " + std::to_string(losses) + ", expected 1");
}

void top_clock_loss_mid_row(const Settings& settings, Options& options, Bench*& bench) {
  // The packet of a 64-pixel row fills the first fifth of its line.
  clock_loss(settings, options, bench, 19, 0.12);
}

void top_clock_loss_blank(const Settings& settings, Options& options, Bench*& bench) {
  clock_loss(settings, options, bench, 24 + 2, 0.3);
}

// A soft reset of one domain in the reset slot of the middle frame, while the
// row launched at the slot start is on the wire.
Bench* reset_frames(const Settings& settings, Options& options, Bench*& bench_out,
                    const mansard::Config* committed) {
  options.time_limit = 1800 * kUs;
  Bench* bench = bench_out = new Bench(options);
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  mansard::Config config = committed ? *committed : frame_config(scene);
  bring_up(*bench, config, kShortLinePeriod);
  for (int index = 0; index < 3; ++index)
    bench->queue_frame(uint16_t(1 + index), config, mansard::render_frame(scene, index), kShortBlankLines);
  return bench;
}

void watch_reset_end(Bench& bench, const char* domain, int64_t* release) {
  *release = -1;
  bench.watch([&bench, domain, release] {
    if (!bench.reset_probe(domain)) return false;
    bench.watch([&bench, domain, release] {
      if (bench.reset_probe(domain)) return false;
      *release = bench.now();
      return true;
    });
    return true;
  });
}

void truncate_frame(Bench& bench, size_t index, int slot) {
  FramePlan& plan = bench.frame(index);
  plan.errors.truncated_by_reset = true;
  plan.errors.reset_slot = slot;
  plan.publishes = false;
  plan.may_be_cut.insert(slot - plan.config.launch_lines);
}

// Soft reset asserted mid-slot and released by a second write, at the given
// time or at once. Returns the time at which the domain reset ended.
int64_t soft_reset(Bench& bench, const ResetPlan& reset, int slot, int64_t release_time) {
  const int64_t line = bench.frame(1).first_line + slot;
  bench.wait_line(line - 4);
  bench.spi_write_at(kControl, reset.control, bench.line_time(line) + at_fraction(bench, kInPacket));
  if (!bench.reset_probe(reset.domain)) bench.fail(std::string(reset.domain) + " reset not asserted by the write");
  expect_status(bench, bench.spi_read(reset.counter), kSpiInReset, "counter read while the domain is in reset");

  int64_t release = -1;
  const char* domain = reset.domain;
  bench.watch([&bench, &release, domain] {
    if (bench.reset_probe(domain)) return false;
    release = bench.now();
    return true;
  });
  // The write takes effect at bit 55, so CS_N rises there and the next access
  // comes as early as the SPI framing allows.
  SpiTransfer write;
  write.command = 0x02;
  write.address = kControl;
  write.bits = 56;
  bench.spi(write, release_time > 0 ? release_time - 111 * int64_t(bench.options().sck_half_ns) * kNs : -1);
  bench.run_until([&] { return release >= 0; }, bench.now() + 40 * kUs, "the domain reset to end");
  return release;
}

// The first frame's statistics are read until about slot DL + 4 of the middle
// frame, and the timed write starts 2.5 line times before mid-slot, so the rx
// reset comes in slot DL + 7. Rows 8 and later then leave invalid at any reach.
void top_reset_rx(const Settings& settings, Options& options, Bench*& bench_out) {
  Bench* bench = reset_frames(settings, options, bench_out, nullptr);
  Bench& b = *bench;
  const int slot = b.frame(1).config.launch_lines + 7;
  b.frame(1).errors.first_error_slot = slot;
  finish_frame(b, 0);

  // A packet starts on the wire as soon as the rx reset ends. The link is not
  // trained again yet, so the packet must be dropped. Its frame number appears
  // in no plan, so any output of it fails the check.
  const mansard::Config config = b.frame(0).config;
  const std::vector<uint32_t> injected = mansard::encode_rx_packet(config, 0x7777, 0, b.frame(0).pixels.data());
  int64_t release = -1;
  const ResetPlan reset{kControlRxReset, uint16_t(kCounters + kInputFrames), "rx"};
  const int64_t line = b.frame(1).first_line + slot;
  b.wait_line(line - 4);
  b.spi_write_at(kControl, reset.control, b.line_time(line) + at_fraction(b, kMidSlot));
  if (!b.reset_probe("rx")) b.fail("rx reset not asserted by the write");
  expect_status(b, b.spi_read(reset.counter), kSpiInReset, "rx counter read while rx is in reset");

  // released early in a slot, so that the rx reset ends in a training gap
  b.wait_line(line + 3);
  b.watch([&b, &release, injected] {
    if (!b.reset_probe("rx")) {
      release = b.now();
      b.inject_packet_now(injected);
      return true;
    }
    return false;
  });
  b.spi_write_at(kControl, 0, b.line_time(line + 7) + at_fraction(b, 0.1));
  b.run_until([&] { return release >= 0 && b.injected_start() >= 0; }, b.now() + 40 * kUs, "the rx reset to end");
  char text[120];
  std::snprintf(text, sizeof text, "rx reset ended, packet starts on the wire %.1f ns later",
                (b.injected_start() - release) / 1e3);
  b.note(text);
  expect_status(b, b.spi_read(reset.counter), kSpiOk, "rx counter read after the rx reset");

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

void top_reset_core(const Settings& settings, Options& options, Bench*& bench_out) {
  Bench* bench = reset_frames(settings, options, bench_out, nullptr);
  Bench& b = *bench;
  truncate_frame(b, 1, kResetSlot);
  finish_frame(b, 0);

  const ResetPlan reset{kControlCoreReset, uint16_t(kCounters + kStatFrame), "core"};
  const int64_t release = soft_reset(b, reset, kResetSlot, -1);
  const SpiResult first = b.spi_read(reset.counter);
  char text[120];
  std::snprintf(text, sizeof text, "core counter read %.3f us after the core reset ended",
                (first.address_time - release) / 1e6);
  b.note(text);
  expect_status(b, first, kSpiOk, "core counter read after the core reset");

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

void top_reset_tx(const Settings& settings, Options& options, Bench*& bench_out) {
  Bench* bench = reset_frames(settings, options, bench_out, nullptr);
  Bench& b = *bench;
  truncate_frame(b, 1, kResetSlot);
  b.frame(2).offset_exempt.insert(0);
  finish_frame(b, 0);

  // The release comes 0.3 line after the launch of row 0 of the next frame, so
  // that launch waits and must leave in the first cycles after the reset.
  const OutputPacket* reference = b.find_packet(b.frame(0).number, 0);
  if (!reference) throw Abort{"no row 0 of the first frame to time the tx reset release on"};
  const int64_t offset = reference->start - b.line_time(b.frame(0).first_line);
  const int64_t launch = b.line_time(b.frame(2).first_line) + offset;
  const ResetPlan reset{kControlTxReset, uint16_t(kCounters + kOutputFrames), "tx"};
  const int64_t release = soft_reset(b, reset, kResetSlot, launch + at_fraction(b, 0.3));
  expect_status(b, b.spi_read(reset.counter), kSpiOk, "tx counter read after the tx reset");
  const uint16_t next = b.frame(2).number;
  b.run_until([&] { return b.find_packet(next, 0) || b.now() > release + 10 * kUs; }, release + 20 * kUs,
              "row 0 after the tx reset");
  const OutputPacket* row0 = b.find_packet(next, 0);
  if (!row0) {
    b.fail("row 0 launched during the tx reset was not sent after it");
  } else {
    char text[120];
    std::snprintf(text, sizeof text, "held row 0 starts on the wire %.1f ns after the tx reset ended",
                  (row0->start - release) / 1e3);
    b.note(text);
    if (row0->start - release > 300 * kNs) b.fail("held launch left late after the tx reset");
  }

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

void top_pll_core_unlock(const Settings& settings, Options& options, Bench*& bench_out) {
  Bench* bench = reset_frames(settings, options, bench_out, nullptr);
  Bench& b = *bench;
  truncate_frame(b, 1, kResetSlot);
  finish_frame(b, 0);

  const int64_t line = b.frame(1).first_line + kResetSlot;
  b.at_line(line, at_fraction(b, kInPacket), [&b] {
    b.note("PLL_CORE unlocked");
    b.set_pll_core_unlock(true);
  });
  b.at_line(line, at_fraction(b, kInPacket) + 1500 * kNs, [&b] { b.set_pll_core_unlock(false); });
  b.wait_line(line + 3);
  if (!b.irq_asserted()) b.fail("IRQ_N not asserted after the PLL_CORE unlock");

  // registers and the committed configuration survive the unlock
  const mansard::Config config = b.frame(0).config;
  const uint32_t status = b.read_ok(kStatus);
  if (!(status & kStatusUnlockSticky)) b.fail("sticky unlock status not set");
  if (!(b.read_ok(kIrqStatus) & kIrqPllCoreUnlock)) b.fail("unlock interrupt status not set");
  if (b.read_ok(kWidth) != uint32_t(config.width) || b.read_ok(kCommittedWidth) != uint32_t(config.width) ||
      b.read_ok(kLinePeriod) != uint32_t(kShortLinePeriod) || b.read_ok(kIrqEnable) != 0x4)
    b.fail("registers changed by the PLL_CORE unlock");
  b.write_ok(kStatus, kStatusUnlockSticky);
  b.write_ok(kIrqStatus, 0xFFFFFFFFu);
  if (b.read_ok(kStatus) & kStatusUnlockSticky) b.fail("sticky unlock status not cleared");
  b.run_for(1 * kUs);
  if (b.irq_asserted()) b.fail("IRQ_N still asserted after clearing");

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

void top_spi_unlock_abort(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 1200 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kShortLinePeriod);
  b.write_ok(kThreshold, 300);

  // The unlock cuts the first write after its address, and reg_clk returns in
  // the middle of the second write. A slave that kept its bit count would join
  // the two into one write of the threshold.
  const int64_t half = int64_t(options.sck_half_ns) * kNs;
  const int64_t first_start = b.now() + 2 * kUs;
  const int64_t second_start = first_start + 134 * half;
  b.at(first_start + 101 * half, [&b] {
    b.note("PLL_CORE unlocked during a write");
    b.set_pll_core_unlock(true);
  });
  // Lock returns 64 reference cycles (2.56 us) after the release.
  b.at(second_start + 41 * half - 2560 * kNs, [&b] { b.set_pll_core_unlock(false); });

  SpiTransfer first;
  first.command = 0x02;
  first.address = kThreshold;
  first.data = 0x0155;
  b.spi(first, first_start);
  SpiTransfer second;
  second.command = 0x02;
  second.address = kIrqEnable;
  second.data = 0x7F;
  b.spi(second, second_start);
  b.run_for(5 * kUs);

  // The first access after the relock reports the abort and is refused.
  expect_status(b, b.spi_read(kThreshold), kSpiAborted, "first access after the cut one");
  const SpiResult threshold = b.spi_read(kThreshold);
  expect_status(b, threshold, kSpiOk, "threshold read after the relock");
  if (threshold.data != 300) b.fail("threshold register reads " + std::to_string(threshold.data) + " after the abort");
  const uint32_t irq_enable = b.read_ok(kIrqEnable);
  if (irq_enable != 0x4) b.fail("IRQ enable reads " + std::to_string(irq_enable) + ", the cut write took effect");
  const uint32_t status = b.read_ok(kStatus);
  if (!(status & kStatusAbortSticky)) b.fail("abort status not set");
  if (!(status & kStatusUnlockSticky)) b.fail("sticky unlock status not set");
  if (!(b.read_ok(kIrqStatus) & kIrqAccessAborted)) b.fail("abort interrupt status not set");

  // repeated write works, then one good frame with the committed configuration
  b.write_ok(kThreshold, 0x0155);
  if (b.read_ok(kThreshold) != 0x0155) b.fail("repeated write did not take effect");
  b.queue_frame(1, config, mansard::render_frame(scene, 0), kShortBlankLines);
  finish_frame(b, 0);
  drain(b);
}

void top_commit_pending(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 2400 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config original = frame_config(scene);
  bring_up(b, original, kShortLinePeriod);

  // staged change, committed while frame 1 runs
  mansard::Config changed = original;
  changed.threshold = 2;
  changed.ws[0][0] = 3;
  changed.ws[3][3] = 120;
  changed.ws[6][2] = 0;
  changed.wr[0] = 90;
  changed.wr[5] = 17;
  changed.wr[40] = 250;
  b.write_ok(kThreshold, changed.threshold);
  b.write_ok(kPositionWeights + 0, changed.ws[0][0]);
  b.write_ok(kPositionWeights + 24, changed.ws[3][3]);
  b.write_ok(kPositionWeights + 44, changed.ws[6][2]);
  b.write_ok(kRangeTable + 0, changed.wr[0]);
  b.write_ok(kRangeTable + 5, changed.wr[5]);
  b.write_ok(kRangeTable + 40, changed.wr[40]);

  // A second change is committed just before the core frame end of frame 3,
  // while the apply there may already run. Frame 4 must use one of the two
  // settings whole, and frame 5 the new one.
  mansard::Config late = changed;
  late.threshold = 77;
  late.ws[2][4] = 33;
  late.wr[3] = 200;

  for (int index = 0; index < 5; ++index)
    b.queue_frame(uint16_t(1 + index), index == 0 ? original : index < 4 ? changed : late,
                  mansard::render_frame(scene, index), kShortBlankLines);
  b.frame(3).alternatives.push_back(late);
  require_difference(b, b.frame(1), original);
  require_difference(b, b.frame(3), late);
  b.wait_line(b.frame(0).first_line + 2);
  b.write_ok(kControl, kControlCommit);

  // every configuration write and a second commit are refused while pending
  expect_status(b, b.spi_write(kThreshold, 77), kSpiBusy, "threshold write during a pending commit");
  expect_status(b, b.spi_write(kPositionWeights + 10, 9), kSpiBusy, "position weight write during a pending commit");
  expect_status(b, b.spi_write(kRangeTable + 7, 9), kSpiBusy, "range table write during a pending commit");
  expect_status(b, b.spi_write(kControl, kControlCommit), kSpiBusy, "second commit during a pending commit");
  if (!(b.read_ok(kStatus) & kStatusCommitPending)) b.fail("commit not pending during the frame");
  if (b.read_ok(kThreshold) != changed.threshold) b.fail("refused write changed the staged threshold");

  finish_frame(b, 0);
  b.wait_status(kStatusCommitPending, 0, 200 * kUs, "the commit to be applied");
  if (b.read_ok(kCommittedThreshold) != changed.threshold) b.fail("committed threshold not updated");
  expect_status(b, b.spi_write(kThreshold, late.threshold), kSpiOk, "threshold write after the apply");
  finish_frame(b, 1);

  // The core frame end comes R + 3 line periods plus a row step (Tr + Ls,
  // 2.2 W + 88 core cycles) after the start of the last row.
  b.write_ok(kPositionWeights + 18, late.ws[2][4]);
  b.write_ok(kRangeTable + 3, late.wr[3]);
  const mansard::Config& config = b.frame(2).config;
  const int64_t frame_end_line = b.frame(2).first_line + config.height - 1 + config.reach + 3;
  const int64_t row_step = std::llround(2.2 * config.width + 88) * b.clock_period("core");
  b.wait_line(frame_end_line - 4);
  b.spi_write_at(kControl, kControlCommit, b.line_time(frame_end_line) + row_step - 5 * kUs);
  for (size_t index = 2; index < 5; ++index) finish_frame(b, index);
  drain(b);
}

void top_core_reset_uncommitted(const Settings& settings, Options& options, Bench*& bench_out) {
  // committed configuration differs from the defaults
  mansard::Config committed = design_config();
  committed.width = 64;
  committed.height = 24;
  committed.threshold = 3;
  committed.ws[3][3] = 40;
  committed.ws[1][5] = 200;
  committed.wr[0] = 60;
  committed.wr[1] = 61;
  committed.wr[2] = 62;
  Bench* bench = reset_frames(settings, options, bench_out, &committed);
  Bench& b = *bench;
  truncate_frame(b, 1, kResetSlot);

  // half-written change, never committed
  mansard::Config staged = committed;
  staged.threshold = 60;
  staged.ws[0][0] = 7;
  staged.wr[1] = 3;
  b.write_ok(kThreshold, staged.threshold);
  b.write_ok(kPositionWeights + 0, staged.ws[0][0]);
  b.write_ok(kRangeTable + 1, staged.wr[1]);
  require_difference(b, b.frame(2), staged);
  mansard::Config defaults = design_config();
  defaults.width = committed.width;
  defaults.height = committed.height;
  require_difference(b, b.frame(2), defaults);
  finish_frame(b, 0);

  const ResetPlan reset{kControlCoreReset, uint16_t(kCounters + kStatFrame), "core"};
  soft_reset(b, reset, kResetSlot, -1);
  if (b.read_ok(kThreshold) != staged.threshold) b.fail("staged threshold lost by the core reset");
  if (b.read_ok(kCommittedThreshold) != committed.threshold) b.fail("committed threshold changed by the core reset");

  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

void top_drift(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 2000 * kUs;
  options.oscillator_ppm = -45.0;
  options.rx_ppm = 120.0;
  options.rx_swing_ppm = 250.0;
  options.rx_swing_period_us = 300.0;
  options.lane_skew_ps = {{0, 900, 1700, 2500, 400, 3100, 1300, 2100}};
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kShortLinePeriod);
  for (int index = 0; index < 4; ++index)
    b.queue_frame(uint16_t(40 + index), config, mansard::render_frame(scene, index), kShortBlankLines);
  for (size_t index = 0; index < 4; ++index) finish_frame(b, index);
  drain(b);
  std::string taps = "DELAYF taps";
  for (int lane = 0; lane < 8; ++lane) taps += " " + std::to_string(b.lane_taps(lane));
  b.note(taps);
}

void top_full(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 30000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "moving_objects_full.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kFullLinePeriod);
  b.queue_frame(1, config, mansard::render_frame(scene, 0), kFullBlankLines);
  finish_frame(b, 0);
  drain(b);
}

const std::vector<Scenario>& scenarios() {
  static const std::vector<Scenario> list = [] {
    std::vector<Scenario> all = {
      {"top_smoke", true, top_smoke},
      {"top_crc_error", true, top_crc_error},
      {"top_framing_missing_row", true, top_framing_missing_row},
      {"top_row0_bad", true, top_row0_bad},
      {"top_clock_loss_mid_row", true, top_clock_loss_mid_row},
      {"top_clock_loss_blank", true, top_clock_loss_blank},
      {"top_reset_rx", true, top_reset_rx},
      {"top_reset_core", true, top_reset_core},
      {"top_reset_tx", true, top_reset_tx},
      {"top_pll_core_unlock", true, top_pll_core_unlock},
      {"top_spi_unlock_abort", true, top_spi_unlock_abort},
      {"top_commit_pending", true, top_commit_pending},
      {"top_core_reset_uncommitted", true, top_core_reset_uncommitted},
      {"top_drift", true, top_drift},
      {"top_full", false, top_full},
    };
    add_link_test_tx_scenarios(all);
    add_apply_scenarios(all);
    add_apply_race_scenarios(all);
    add_event_scenarios(all);
    add_soak_scenarios(all);
    add_edge_scenarios(all);
    add_full_size_scenarios(all);
    add_limits_scenarios(all);
    add_settings_scenarios(all);
    add_reach_scenarios(all);
    add_integrity_scenarios(all);
    add_startup_scenarios(all);
    add_queue_scenarios(all);
    add_link_test_rx_scenarios(all);
    return all;
  }();
  return list;
}

bool run_scenario(const Scenario& scenario, const Settings& settings) {
  Options options;
  options.seed = settings.seed;
  options.random_init = settings.random_init;
  options.verbose = settings.verbose;
  options.plant = settings.plant;
  options.probes = settings.probes;
  if (!settings.coverage_dir.empty()) options.coverage_file = settings.coverage_dir + "/" + scenario.name + ".dat";
  Bench* bench = nullptr;
  const auto wall_start = std::chrono::steady_clock::now();
  std::string reason;
  bool passed = false;
  int64_t simulated = 0;
  try {
    scenario.run(settings, options, bench);
    passed = bench->finish();
  } catch (const Abort& abort) {
    reason = abort.reason;
    if (bench) bench->fail(reason);
  }
  if (bench) simulated = bench->now();
  const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  std::printf("%s %s (simulated %.1f us, wall %.1f s)%s%s\n", passed ? "PASS" : "FAIL", scenario.name,
              simulated / 1e6, wall, reason.empty() ? "" : ": ", reason.c_str());
  std::fflush(stdout);
  delete bench;
  return passed;
}

}  // namespace top_bench
