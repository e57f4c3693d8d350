#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "scenario_util.h"

namespace top_bench {

namespace {

// A committed setting that differs from the defaults in every scalar the
// core uses and in some weights.
mansard::Config committed_setting(mansard::Config config) {
  config.threshold = 400;
  config.ws[0][0] = 9;
  config.ws[3][3] = 31;
  config.ws[5][1] = 200;
  config.wr[0] = 40;
  config.wr[1] = 12;
  config.wr[4] = 230;
  config.wr[30] = 0;
  return config;
}

// The middle frame of three is cut by a PLL_CORE unlock in `cut_slot`, with a
// quick relock that measures how long the core reset outlasts the unlock. A
// second unlock in the blanking then ends so that the core reset is released
// `lead` before the first sync bit of the next frame start. With `lead` zero
// the frame start is also moved by whole rx words so that it falls between
// the release and the first core_clk edge after it.
void relock_before_frame_start(Bench& b, int cut_slot, int64_t lead) {
  const FramePlan& middle = b.frame(1);
  const int64_t cut_line = middle.first_line + cut_slot;
  int64_t first_release = -1;
  int64_t first_relock = -1;

  b.wait_line(cut_line - 1);
  watch_reset_end(b, "core", &first_release);
  b.at_line(cut_line, at_fraction(b, kInPacket), [&b] {
    b.note("PLL_CORE unlocked");
    b.set_pll_core_unlock(true);
  });
  b.at_line(cut_line, at_fraction(b, kInPacket) + 1500 * kNs, [&b, &first_relock] {
    first_relock = b.now();
    b.set_pll_core_unlock(false);
  });
  b.run_until([&] { return first_release >= 0; }, b.line_time(cut_line + 4), "the first core reset to end");
  const int64_t latency = first_release - first_relock;

  // The bench clocks repeat their phase every few hundred ns, so a relock a
  // whole number of those periods after the first one ends the core reset
  // exactly as many periods after the first release.
  const double period = b.clock_phase_period_ps();
  const FramePlan& next = b.frame(2);
  const int64_t frame_start = b.line_time(next.first_line);
  const int64_t target = frame_start - lead;
  // A frame start can only be moved later, so with no lead the release is
  // planned at or after the unmoved frame start.
  const double periods = lead > 0 ? std::floor(double(target - first_release) / period)
                                  : std::ceil(double(target - first_release) / period);
  const int64_t release_expected = first_release + int64_t(std::llround(periods * period));
  const int64_t relock = first_relock + int64_t(std::llround(periods * period));
  if (relock - latency < b.line_time(cut_line + 6))
    throw Abort{"no room for the second unlock before the frame start"};

  b.at(relock - 20 * kUs, [&b] {
    b.note("PLL_CORE unlocked in the blanking");
    b.set_pll_core_unlock(true);
  });
  b.at(relock, [&b] { b.set_pll_core_unlock(false); });

  int64_t words = 0;
  if (lead == 0) {
    words = (release_expected - frame_start + b.word_time() - 1) / b.word_time();
    if (words < 0) words = 0;
    b.run_until([&] { return b.now() >= relock - 30 * kUs; }, relock, "the second unlock");
    b.delay_lines_from(next.first_line, words);
  }

  int64_t release = -1;
  b.run_until([&] { return b.now() >= relock - 10 * kUs; }, relock, "the second unlock");
  watch_reset_end(b, "core", &release);
  b.run_until([&] { return release >= 0; }, relock + 20 * kUs, "the second core reset to end");
  b.wait_line(next.first_line + 1);
  const int64_t start = b.line_time(next.first_line);
  char text[200];
  std::snprintf(text, sizeof text,
                "core reset ended %.3f ns before the first sync bit of the frame start (relock %.3f us before it, "
                "predicted release off by %lld ps, frame start moved %lld rx words)",
                (start - release) / 1e3, (start - relock) / 1e6, (long long)(release - release_expected),
                (long long)words);
  b.note(text);
  if (lead > 0 && (start - release < lead - 250 * kNs || start - release > lead + 250 * kNs))
    b.fail("the core reset did not end at the planned time before the frame start");
  if (lead == 0 && (start < release || start - release > 11111))
    b.fail("the frame start missed the first core_clk cycle after the core reset");
}

void relock_scenario(const Settings& settings, Options& options, Bench*& bench_out, int64_t lead) {
  options.time_limit = 2000 * kUs;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  mansard::Config committed = committed_setting(frame_config(scene));
  Bench* bench = reset_frames(settings, options, bench_out, &committed);
  Bench& b = *bench;
  truncate_frame(b, 1, kResetSlot);
  mansard::Config defaults = design_config();
  defaults.width = committed.width;
  defaults.height = committed.height;
  require_difference(b, b.frame(2), defaults);
  finish_frame(b, 0);

  relock_before_frame_start(b, kResetSlot, lead);
  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

// SCENARIOS

void top_relock_before_frame_start(const Settings& settings, Options& options, Bench*& bench) {
  relock_scenario(settings, options, bench, 1 * kUs);
}

void top_relock_frame_start_first_cycle(const Settings& settings, Options& options, Bench*& bench) {
  relock_scenario(settings, options, bench, 0);
}

// The committed width is the default, so the frame start opens in any case.
// The threshold and the tables differ, and no frame may use the defaults.
void top_relock_default_width(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 6000 * kUs;
  const mansard::Scene scene = load(settings, "moving_objects_full.scene");
  mansard::Config committed = committed_setting(frame_config(scene));
  committed.height = 16;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  bring_up(b, committed, kFullLinePeriod);
  const size_t rows = size_t(committed.width) * size_t(committed.height);
  for (int index = 0; index < 3; ++index) {
    std::vector<mansard::Pixel> pixels = mansard::render_frame(scene, index);
    pixels.resize(rows);
    b.queue_frame(uint16_t(11 + index), committed, std::move(pixels), 14);
  }
  const int cut_slot = 20;
  truncate_frame(b, 1, cut_slot);
  mansard::Config defaults = design_config();
  defaults.height = committed.height;
  require_difference(b, b.frame(2), defaults);
  finish_frame(b, 0);

  relock_before_frame_start(b, cut_slot, 1 * kUs);
  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
}

// FRAME-START FLAG ON A LATER ROW
// 16 x 16 frames at P = 400. Row 14 of a frame carries the frame-start flag
// with a CRC that matches its header. That is a header error in slot 14 and no
// frame start, so INPUT_FRAMES does not count it and rows 1 to 15 leave
// invalid. A commit made after the frame's row 0 has been taken finds no apply
// before the error apply, which must carry it, so COMMIT_PENDING falls within
// one apply time (600 core cycles) of the detection.
//
// The first flagged frame sends row 14 on its line start. The second sends it
// late, so that the core takes the header one cycle after the row's deadline
// S(13) + P + M, in the cycles in which the core asks for the error apply and
// drops it for a real frame start. That frame is followed after 14 blank
// lines, too few for an idle apply, by a good frame that must use the commit.
//
// Both header errors are detected at their row's deadline, 50 cycles after
// the launch of row 0, outside the 0.1 line time in which row 0 could go
// either way, so row 0 leaves valid.
constexpr int kFlaggedRow = 14;
constexpr int kFlagBlankLines = 14;
constexpr int kReadBlankLines = 48;   // statistics, interrupt clear and the next staging
constexpr int kApplyCycles = 600;
constexpr int kLateTarget = 1;        // core cycles from the deadline of the flagged row to its header
constexpr uint32_t kIrqCommitApplied = 1u << 1;

// S(13) + P + M, from the header of row 13
int64_t flagged_row_deadline(const CoreEvent& before) { return before.cycle + kShortLinePeriod + kShortLinePeriod / 8; }

void place_late_header(Bench& b, size_t index, const CoreEvent& before) {
  const FramePlan& plan = b.frame(index);
  const int64_t core = b.clock_period("core");
  const int64_t deadline = flagged_row_deadline(before);
  const int64_t sent = b.row_send_time(plan, kFlaggedRow - 1);
  const int64_t line = b.line_time(plan.first_line + kFlaggedRow);
  int best = 0;
  int64_t best_miss = INT64_MAX;
  for (int words = 0; words <= 160; ++words) {
    const int64_t taken = before.cycle + std::llround(double(line + words * b.word_time() - sent) / double(core));
    const int64_t miss = std::llabs(taken - deadline - kLateTarget);
    if (miss < best_miss) {
      best_miss = miss;
      best = words;
    }
  }
  b.set_row_shift(index, kFlaggedRow, best);
}

void commit_to_error_apply(Bench& b, const CoreTrace& log, size_t index, bool late) {
  const FramePlan& plan = b.frame(index);
  const int64_t core = b.clock_period("core");
  const int64_t reg = b.clock_period("reg");

  // COMMIT INSIDE THE FRAME
  b.write_ok(kIrqStatus, kIrqCommitApplied);
  b.run_until([&] { return log.header(plan.number, 0) != nullptr; }, b.line_time(plan.first_line + 2),
              "row 0 of a flagged frame in the core");
  b.write_ok(kControl, kControlCommit);
  auto applied = std::make_shared<int64_t>(-1);
  b.watch([&b, applied] {
    if (!b.irq_asserted()) return false;
    *applied = b.now();
    return true;
  });

  // FLAGGED ROW
  b.run_until([&] { return log.header(plan.number, kFlaggedRow - 1) != nullptr; },
              b.line_time(plan.first_line + kFlaggedRow), "the row before the flagged one in the core");
  const CoreEvent before = *log.header(plan.number, kFlaggedRow - 1);
  // The late row goes missing, so it is launched on its predicted start and
  // not DL P after it was sent.
  if (late) {
    place_late_header(b, index, before);
    b.frame(index).offset_exempt.insert(kFlaggedRow);
  }
  const int64_t slot_start = before.time + kShortLinePeriod * core;
  const int64_t slot_end = slot_start + kShortLinePeriod * core;
  b.run_until([&] {
    return (log.error_between(slot_start, slot_end) && log.header(plan.number, kFlaggedRow)) || b.now() >= slot_end;
  }, slot_end + kUs, "the flagged row and its input error");
  if (!log.error_between(slot_start, slot_end) || !log.header(plan.number, kFlaggedRow))
    throw Abort{say("frame ", plan.number, ": no input error detected in the slot of the flagged row")};
  const int64_t detection = log.error_between(slot_start, slot_end)->time;
  const int64_t taken = log.header(plan.number, kFlaggedRow)->cycle - flagged_row_deadline(before);
  b.note(say("frame ", plan.number, ": flagged header taken ", taken, " core cycles from the deadline of its row",
             late ? say(" (planned ", kLateTarget, ", moved ", plan.row_shift.at(kFlaggedRow), " words)") : "",
             ", input error ", (detection - slot_start) / double(core), " core cycles into its slot"));
  if (late && std::llabs(taken - kLateTarget) > 1)
    b.fail(say("frame ", plan.number, ": flagged header taken ", taken, " cycles from the deadline, planned ",
               kLateTarget));

  // COMMIT APPLIED BY THE ERROR APPLY
  // The read takes STATUS 3T to 4T after the SCK edge of bit 23, and the bit
  // lags COMMIT_PENDING by up to 3T, so the edge goes 3T after the bound.
  const int64_t bound = detection + kApplyCycles * core;
  const SpiResult status = b.spi_read_at(kStatus, bound + 3 * reg);
  expect_status(b, status, kSpiOk, "STATUS read after the error apply");
  if (status.data & kStatusCommitPending)
    b.fail(say("frame ", plan.number, ": COMMIT_PENDING still set ", (status.address_time - detection) / double(core),
               " core cycles after the input error"));
  if (*applied < 0)
    b.fail(say("frame ", plan.number, ": no commit interrupt by the end of the STATUS read"));
  else {
    const double cycles = (*applied - detection) / double(core);
    b.note(say("frame ", plan.number, ": commit interrupt ", cycles, " core cycles after the input error"));
    if (*applied <= detection || *applied > bound + 2 * reg)
      b.fail(say("frame ", plan.number, ": commit interrupt ", cycles, " core cycles after the input error, expected ",
                 "within ", kApplyCycles, " and 2 reg_clk cycles"));
  }
  if (!(b.read_ok(kIrqStatus) & kIrqCommitApplied))
    b.fail(say("frame ", plan.number, ": IRQ_STATUS.COMMIT_APPLIED not set after the error apply"));
}

void top_frame_start_flag_apply(const Settings& settings, Options& options, Bench*& bench_out) {
  // SETTINGS
  mansard::Scene scene = load(settings, "occluded_region_short.scene");
  scene.width = 16;
  scene.height = 16;
  const mansard::Config config = frame_config(scene);
  const mansard::Config first = committed_setting(config);
  mansard::Config second = first;
  second.threshold = 90;
  second.ws[3][3] = 160;

  options.time_limit = 1500 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  bring_up(b, config, kShortLinePeriod);
  b.stage(first);
  b.write_ok(kIrqEnable, kIrqCommitApplied);

  // FRAMES
  const std::map<int, RowFault> flag{{kFlaggedRow, RowFault::kStartFlag}};
  b.queue_frame(0x71, config, mansard::render_frame(scene, 0), kReadBlankLines, flag);
  b.queue_frame(0x72, first, mansard::render_frame(scene, 1), kFlagBlankLines, flag);
  b.queue_frame(0x73, second, mansard::render_frame(scene, 2), kShortBlankLines);
  for (size_t index = 0; index < 2; ++index) b.frame(index).errors.first_error_slot = kFlaggedRow;
  require_difference(b, b.frame(2), first);

  // COMMITS TAKEN BY THE ERROR APPLIES
  const auto log = trace_core(b);
  commit_to_error_apply(b, *log, 0, false);
  finish_frame(b, 0);
  b.stage(second);
  commit_to_error_apply(b, *log, 1, true);
  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
  const uint32_t rows = uint32_t(3 * config.height);
  b.check_counters({{kInputFrames, 3}, {kCrcErrors, 0}, {kFramingErrors, 0}, {kOutputFrames, 3}, {kOutputRows, rows}});
}

}  // namespace

void add_apply_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_relock_before_frame_start", true, top_relock_before_frame_start});
  list.push_back({"top_relock_frame_start_first_cycle", true, top_relock_frame_start_first_cycle});
  list.push_back({"top_relock_default_width", true, top_relock_default_width});
  list.push_back({"top_frame_start_flag_apply", true, top_frame_start_flag_apply});
}

}  // namespace top_bench
