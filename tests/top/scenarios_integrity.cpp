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
    if (std::llabs(second_distance - guard.placement.second_target) > 2)
      b.fail(say("frame ", plan.number, ": second frame start placed ", second_distance, " cycles, planned ",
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

}  // namespace

void add_integrity_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_frame_starts_in_guard", true, top_frame_starts_in_guard});
}

}  // namespace top_bench
