// First frames after RESET_N, before the link has trained and before the
// first apply.
#include "scenario_util.h"

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "scene.h"

namespace top_bench {

namespace {

// RESET_N low for 3 us, released at `release`.
void reset_pin_pulse(Bench& b, int64_t release) {
  b.at(release - 3 * kUs, [&b] { b.set_reset_pin(true); });
  b.at(release, [&b] { b.set_reset_pin(false); });
}

// One RESET_N with no frame on the wire, timing how long the link takes to
// train after it.
int64_t training_after_reset_pin(Bench& b, const Signal& trained) {
  const int64_t release = b.now() + 5 * kUs;
  reset_pin_pulse(b, release);
  b.run_until([&] { return b.now() > release + 1 * kUs && trained.value() != 0; }, release + 60 * kUs,
              "the link to train after RESET_N");
  const int64_t training = b.now() - release;
  b.registers_reset();
  b.note(say("after RESET_N the link trains in ", training / 1e6, " us"));
  return training;
}

// RESET_N released at `release`, ahead of row 0 of frame `index`.
void reset_pin_before_frame(Bench& b, size_t index, int64_t release) {
  const int64_t row0 = b.row_send_time(b.frame(index), 0);
  reset_pin_pulse(b, release);
  b.run_until([&] { return b.now() > release + 1 * kUs; }, release + 2 * kUs, "RESET_N");
  b.registers_reset();
  b.note(say("RESET_N released ", (row0 - release) / 1e6, " us before frame ", b.frame(index).number, " starts"));
}

// Row 0 of a frame must have waited at the head of the pixel FIFO for the
// first apply after RESET_N, or the case is not reached.
void expect_held_for_apply(Bench& b, const CoreTrace& log, size_t index, int64_t release) {
  const FramePlan& plan = b.frame(index);
  const int64_t row0 = b.row_send_time(plan, 0);
  const CoreEvent* first = log.header(plan.number, 0);
  if (!first) {
    b.fail(say("row 0 of frame ", plan.number, " never reached the core"));
    return;
  }
  const int64_t held = first->time - row0;
  b.note(say("row 0 of frame ", plan.number, " taken by the core ", held / 1e6, " us after it started on the wire, ",
             (first->time - release) / 1e6, " us after RESET_N"));
  if (held < 1 * kUs) b.fail(say("row 0 of frame ", plan.number, " did not wait for the first apply after RESET_N"));
}

// DEFAULT FRAME BEFORE THE FIRST APPLY
// RESET_N puts every register back to its default (1280 x 720 at P = 2000,
// DL = R + 5), and the first apply waits for the default tables, so the host
// can commit nothing before it. The SoC starts a default frame 0.5 us after
// the link has trained again, well within 25 us of RESET_N, and a second one
// after the nominal blanking. The host makes no access after RESET_N apart
// from the statistics reads.
void top_reset_pin_early_frame(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 40000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene scene = load(settings, "moving_objects_full.scene");
  const mansard::Config config = frame_config(scene);
  bring_up(b, config, kFullLinePeriod);
  const Signal trained = b.signal("u_link_rx.link_trained");
  const int64_t training = training_after_reset_pin(b, trained);

  b.queue_frame(1, config, mansard::render_frame(scene, 0), kFullBlankLines);
  b.queue_frame(2, config, mansard::render_frame(scene, 1), kFullBlankLines);
  const auto log = trace_core(b);
  const int64_t row0 = b.row_send_time(b.frame(0), 0);
  const int64_t release = row0 - training - 500 * kNs;
  reset_pin_before_frame(b, 0, release);
  if (row0 - release >= 25 * kUs) b.fail("the first frame does not start within 25 us of RESET_N");

  // Row 1 shows whether the queued pixels had drained before it came.
  b.run_until([&] { return log->header(1, 1) != nullptr; }, row0 + 60 * kUs, "row 1 of the first frame");
  expect_held_for_apply(b, *log, 0, release);
  b.note(say("row 1 taken ", (log->header(1, 1)->time - b.row_send_time(b.frame(0), 1)) / 1e6,
             " us after it started"));

  finish_frame(b, 0);
  finish_frame(b, 1);
  drain(b);
}

// FRAMES THAT MUST NOT OPEN
// The bench first commits 64 x 24 frames at P = 2000, a threshold of 300, and
// sends one, so that a 64-wide frame start would open a frame until RESET_N.
// A second RESET_N is then placed ahead of the early frame:
// - untrained: a 1280-wide frame of 24 rows whose row 0 starts 4 us after
//   RESET_N ends, while the lanes still train. Its frame start is not
//   accepted and the pixel FIFO writer drops every later row of it up to the
//   next frame-start packet, so no header of that frame reaches the core.
// - narrow: a 64 x 24 frame whose row 0 starts 0.5 us after the link has
//   trained. Its header waits for the scalars of the first apply and is then
//   judged against the default width, so it opens no frame.
// Nothing is sent for the early frame. The SoC then sends a default 1280 x 720
// frame, which must leave as the model computes it with the defaults. The
// host makes no access after RESET_N apart from the statistics reads.
enum class EarlyFrame { kUntrained, kNarrow };

void frame_not_opened(const Settings& settings, Options& options, Bench*& bench_out, EarlyFrame kind) {
  options.time_limit = 40000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  const mansard::Scene full_scene = load(settings, "moving_objects_full.scene");
  const mansard::Scene short_scene = load(settings, "occluded_region_short.scene");
  const mansard::Config full = frame_config(full_scene);
  mansard::Config narrow = frame_config(short_scene);
  narrow.threshold = 300;

  b.power_up();
  b.configure(narrow, kFullLinePeriod);
  b.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 600 * kUs,
                "the receive link to train");
  b.start_line_grid(kFullLinePeriod, 4 * kUs);
  b.queue_frame(1, narrow, mansard::render_frame(short_scene, 0), kFullBlankLines);
  finish_frame(b, 0);
  const Signal trained = b.signal("u_link_rx.link_trained");
  const int64_t training = training_after_reset_pin(b, trained);

  // EARLY FRAME AND THE DEFAULT FRAME AFTER IT
  mansard::Config early = narrow;
  std::vector<mansard::Pixel> pixels = mansard::render_frame(short_scene, 1);
  if (kind == EarlyFrame::kUntrained) {
    early = full;
    early.height = narrow.height;
    pixels = mansard::render_frame(full_scene, 2);
    pixels.resize(size_t(early.width) * size_t(early.height));
  }
  FramePlan& dropped = b.queue_frame(2, early, pixels, kFullBlankLines);
  dropped.opens = false;
  dropped.publishes = false;
  b.queue_frame(3, full, mansard::render_frame(full_scene, 0), kFullBlankLines);

  const auto log = trace_core(b);
  const int64_t row0 = b.row_send_time(dropped, 0);
  const int64_t release = kind == EarlyFrame::kUntrained ? row0 - 4 * kUs : row0 - training - 500 * kNs;
  reset_pin_before_frame(b, 1, release);

  // The frame start must lie on the intended side of the training, or the
  // case is not reached. Its header ends four SoC words after its start.
  const int64_t header_end = row0 + 4 * b.word_time();
  bool trained_at_start = false;
  bool trained_at_header_end = false;
  b.at(row0, [&] { trained_at_start = trained.value() != 0; });
  b.at(header_end, [&] { trained_at_header_end = trained.value() != 0; });
  b.run_for(header_end + 1 - b.now());
  if (kind == EarlyFrame::kUntrained && trained_at_header_end)
    b.fail("the link had trained before the header of the early frame ended");
  if (kind == EarlyFrame::kNarrow && !trained_at_start) b.fail("the link had not trained when the early frame started");
  b.run_until([&] { return trained.value() != 0; }, row0 + 600 * kUs, "the link to train after RESET_N");
  b.note(say("link trained ", (b.now() - release) / 1e6, " us after RESET_N"));

  const FramePlan& next = b.frame(2);
  b.run_until([&] { return log->header(next.number, 0) != nullptr; }, b.row_send_time(next, 0) + 60 * kUs,
              "row 0 of the default frame");
  if (kind == EarlyFrame::kUntrained) {
    for (const CoreEvent& header : log->headers)
      if (header.frame == dropped.number)
        b.fail(say("row ", header.row, " of the early frame reached the core at ", header.time / 1e6, " us"));
  } else {
    expect_held_for_apply(b, *log, 1, release);
  }

  finish_frame(b, 2);
  drain(b);
}

void top_startup_untrained_frame(const Settings& settings, Options& options, Bench*& bench) {
  frame_not_opened(settings, options, bench, EarlyFrame::kUntrained);
}

void top_startup_narrow_frame(const Settings& settings, Options& options, Bench*& bench) {
  frame_not_opened(settings, options, bench, EarlyFrame::kNarrow);
}

}  // namespace

void add_startup_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_reset_pin_early_frame", false, top_reset_pin_early_frame});
  list.push_back({"top_startup_untrained_frame", false, top_startup_untrained_frame});
  list.push_back({"top_startup_narrow_frame", false, top_startup_narrow_frame});
}

}  // namespace top_bench
