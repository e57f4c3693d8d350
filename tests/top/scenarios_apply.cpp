#include <cmath>
#include <cstdio>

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

}  // namespace

void add_apply_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_relock_before_frame_start", true, top_relock_before_frame_start});
  list.push_back({"top_relock_frame_start_first_cycle", true, top_relock_frame_start_first_cycle});
  list.push_back({"top_relock_default_width", true, top_relock_default_width});
}

}  // namespace top_bench
