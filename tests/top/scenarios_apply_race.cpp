// Frame starts that race an idle apply while a commit of a new width waits.
#include "scenario_util.h"

#include <algorithm>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "scene.h"

namespace top_bench {

namespace {

// FRAME START AGAINST AN IDLE APPLY
// Frames of 16 rows at P = 400. While no frame is in progress the core asks
// for an apply every 1,024 core cycles, counted from L, the launch of the last
// row. After 18 blank lines the next row 0 reaches the core about 50 cycles
// before idle request 2, so the bench moves that frame by whole SoC words to
// put its row-0 header d cycles from the request. Idle request 1 of the same
// blanking is seen first and gives the time of request 2, 1,024 cycles later.
//
// A commit that changes W, T and weights is made between the two requests,
// so it is pending at request 2. The racing frame is sent at the old width.
// With the old setting it leaves whole as the model computes it, and with the
// new one its row 0 has the wrong pixel count and nothing is sent for it. Any
// other output (for example the old W with the new T and weights) fails. The
// frame after it is sent at the new width and must use the new setting.
//
// The core asks for the apply between the cycle in which its idle timer
// reaches 1023 (d = -2) and the rise of the request (d = 0), and the header
// reported in cycle t is taken by the sequencer in t or t + 1. A header at
// d <= -4 is therefore taken before the request and the frame must use the
// old setting, one at d >= 1 comes after it and the frame must use the new
// one. Between the two either setting is allowed, whole.
constexpr int kRaceHeight = 16;
constexpr int kBlankBeforeRace = 18;
constexpr int kBlankAfterRace = 26;    // room for the statistics and staging accesses
constexpr int kIdlePeriod = 1024;
constexpr int kLastOld = -4;
constexpr int kFirstNew = 1;
constexpr int kRaceTargets[] = {-2, 1, -6, 3, -1, 0, -5, 2};

struct ApplyTrace {
  std::vector<int64_t> requests;        // core cycles at which apply_request rose
  std::vector<int64_t> commit_grants;   // bench times of grants that carried a commit
};

std::shared_ptr<ApplyTrace> trace_applies(Bench& b) {
  auto trace = std::make_shared<ApplyTrace>();
  const Signal now = b.signal("u_sequencer.now");
  const Signal request = b.signal("u_sequencer.apply_request");
  const Signal grant = b.signal("u_ctrl.apply_grant");
  const Signal fresh = b.signal("u_ctrl.apply_new");
  auto last_request = std::make_shared<uint64_t>(0);
  auto last_grant = std::make_shared<uint64_t>(0);
  Bench* bench = &b;
  b.watch([=] {
    const uint64_t requested = request.value();
    if (requested && !*last_request) trace->requests.push_back(int64_t(now.value()));
    *last_request = requested;
    const uint64_t granted = grant.value();
    if (granted && !*last_grant && fresh.value()) trace->commit_grants.push_back(bench->now());
    *last_grant = granted;
    return false;
  });
  return trace;
}

struct Race {
  size_t before = 0;          // frame whose blanking holds the commit
  size_t frame = 0;           // frame whose start races idle request 2
  int target = 0;             // header minus request 2, core cycles
  int predicted = 0;
  int shift = 0;              // words, every row of the racing frame
  bool planned = false;
  int64_t launch = -1;        // launch of the last row of `before`
  int64_t first_request = -1;
  int64_t due = -1;           // idle request 2 as predicted
};

enum class Outcome { kOld, kNew, kNeither };

const char* outcome_name(Outcome outcome) {
  return outcome == Outcome::kOld ? "old setting whole" : outcome == Outcome::kNew ? "new setting (not opened)"
                                                                                   : "neither setting";
}

// Old setting: every row as the model. New setting: the row-0 pixel count is
// not the new W, so nothing is sent.
Outcome race_outcome(Bench& b, const FramePlan& plan, const mansard::Config& mixed, std::string* detail) {
  int sent = 0, invalid_rows = 0, differing = 0, mixed_rows = 0;
  const std::vector<mansard::SentRow> rows = expected_rows(plan, nullptr);
  FramePlan mixed_plan = plan;
  mixed_plan.config = mixed;
  const std::vector<mansard::SentRow> mixed_model = expected_rows(mixed_plan, nullptr);
  for (size_t index = 0; index < rows.size(); ++index) {
    const mansard::SentRow& row = rows[index];
    const OutputPacket* packet = b.find_packet(plan.number, row.row);
    if (!packet) continue;
    ++sent;
    bool valid = false;
    for (size_t x = 2; x + 1 < packet->words.size(); ++x) valid |= ((packet->words[x] >> 25) & 1) != 0;
    if (!valid) ++invalid_rows;
    auto same = [&](const mansard::Config& config, const std::vector<uint32_t>& words) {
      const std::vector<uint32_t> model = mansard::encode_tx_packet(config, plan.number, row.row, words.data());
      return packet->complete && packet->crc_ok &&
             std::equal(model.begin() + 1, model.end(), packet->words.begin(), packet->words.end());
    };
    if (!same(plan.config, row.words)) ++differing;
    if (same(mixed, mixed_model[index].words)) ++mixed_rows;
  }
  *detail = say(sent, " of ", rows.size(), " rows sent, ", invalid_rows, " all invalid, ", differing,
                " differ from the old setting, ", mixed_rows, " as the old W with the new T and weights");
  if (sent == 0) return Outcome::kNew;
  return sent == int(rows.size()) && differing == 0 ? Outcome::kOld : Outcome::kNeither;
}

void stage(Bench& b, const mansard::Config& config) {
  b.write_ok(kWidth, uint32_t(config.width));
  b.write_ok(kThreshold, config.threshold);
  b.write_ok(kPositionWeights + 24, config.ws[3][3]);
  b.write_ok(kRangeTable + 2, config.wr[2]);
}

// The old W, H and P with the new threshold and weights.
mansard::Config mixed_setting(const mansard::Config& old_setting, const mansard::Config& new_setting) {
  mansard::Config mixed = new_setting;
  mixed.width = old_setting.width;
  return mixed;
}

void top_apply_frame_start_race(const Settings& settings, Options& options, Bench*& bench_out) {
  const size_t placements = sizeof kRaceTargets / sizeof kRaceTargets[0];
  options.time_limit = 5000 * kUs;
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;

  // SETTINGS
  mansard::Scene wide = load(settings, "occluded_region_short.scene");
  wide.height = kRaceHeight;
  mansard::Scene narrow = wide;
  narrow.width = 48;
  const mansard::Config first = frame_config(wide);
  mansard::Config second = frame_config(narrow);
  second.threshold = 40;
  second.ws[3][3] = uint8_t(first.ws[3][3] > 128 ? 20 : 240);
  second.wr[2] = uint8_t(first.wr[2] > 128 ? 10 : 250);
  const mansard::Config* settings_of[2] = {&first, &second};
  const mansard::Scene* scene_of[2] = {&wide, &narrow};
  bring_up(b, first, kShortLinePeriod);
  const int last = kRaceHeight - 1;
  const int64_t core = b.clock_period("core");

  // FRAMES
  // Frame 0 runs the first setting. Race k is made with setting k % 2 and
  // commits the other one, which the frame after it uses.
  b.queue_frame(1, first, mansard::render_frame(wide, 0), kBlankBeforeRace);
  std::vector<Race> races(placements);
  for (size_t k = 0; k < placements; ++k) {
    const int old_index = int(k % 2), new_index = 1 - old_index;
    races[k].before = 2 * k;
    races[k].frame = 2 * k + 1;
    races[k].target = kRaceTargets[k];
    b.queue_frame(uint16_t(2 + 2 * k), *settings_of[old_index],
                  mansard::render_frame(*scene_of[old_index], int(2 * k + 1)), kBlankAfterRace);
    b.queue_frame(uint16_t(3 + 2 * k), *settings_of[new_index],
                  mansard::render_frame(*scene_of[new_index], int(2 * k + 2)), kBlankBeforeRace);
    const mansard::Config mixed = mixed_setting(*settings_of[old_index], *settings_of[new_index]);
    require_difference(b, b.frame(races[k].frame), mixed);
    require_difference(b, b.frame(races[k].frame + 1),
                       mixed_setting(*settings_of[new_index], *settings_of[old_index]));
  }

  // PLACEMENT
  // Idle request 1 is the first apply request after the last launch of the
  // frame ahead, and request 2 follows 1,024 cycles later.
  const auto log = trace_core(b);
  const auto applies = trace_applies(b);
  for (Race& race : races) {
    Race* planned = &race;
    b.watch([=, &b] {
      const FramePlan& plan = b.frame(planned->before);
      if (planned->launch < 0) {
        const CoreEvent* launch = log->launch(plan.number, last);
        if (!launch) return false;
        planned->launch = launch->cycle;
      }
      for (int64_t request : applies->requests)
        if (request > planned->launch) {
          planned->first_request = request;
          break;
        }
      if (planned->first_request < 0) return false;
      const CoreEvent* header = log->header(plan.number, last);
      if (!header) throw Abort{say("frame ", plan.number, ": no header of row ", last, " traced")};
      planned->due = planned->first_request + kIdlePeriod;
      const FramePlan& next = b.frame(planned->frame);
      const int best =
          frame_start_shift(b, plan, last, *header, next, planned->due, -planned->target, 160, &planned->predicted);
      for (int row = 0; row < next.config.height; ++row) b.set_row_shift(planned->frame, row, best);
      planned->predicted = -planned->predicted;
      planned->shift = best;
      planned->planned = true;
      return true;
    });
  }

  int old_seen = 0, new_seen = 0, before = 0, after = 0;
  for (size_t k = 0; k < placements; ++k) {
    Race& race = races[k];
    const FramePlan& ahead = b.frame(race.before);
    FramePlan& plan = b.frame(race.frame);
    const mansard::Config& old_setting = *settings_of[k % 2];
    const mansard::Config& new_setting = *settings_of[1 - k % 2];

    // COMMIT BETWEEN THE IDLE REQUESTS
    // Bit 55 is aimed half an idle period after request 1, from the header
    // of the last row ahead (L = S(H-1) + DL P + 1, request 1 at L + 1025).
    b.wait_status(kStatusCommitPending, 0, 200 * kUs, "the previous commit to be applied");
    stage(b, new_setting);
    b.run_until([&] { return log->header(ahead.number, last) != nullptr; }, b.line_time(ahead.first_line + last + 2),
                "the header of the last row ahead of the race");
    const CoreEvent last_header = *log->header(ahead.number, last);
    const int64_t aim = last_header.time +
                        (int64_t(ahead.config.launch_lines) * kShortLinePeriod + 1 + 1025 + kIdlePeriod / 2) * core;
    const size_t grants_before = applies->commit_grants.size();
    expect_status(b, b.spi_write_at(kControl, kControlCommit, aim), kSpiOk, "commit between the idle requests");
    finish_frame(b, race.before);

    // OUTCOME
    b.wait_line(plan.first_line + last + plan.config.launch_lines + 3);
    b.run_for(2 * kUs);
    if (!race.planned || !log->header(plan.number, 0))
      throw Abort{say("frame ", plan.number, ": placement not traced")};
    const CoreEvent start = *log->header(plan.number, 0);
    // A frame-start header that meets the apply guard waits in the ingest, so
    // its placement is read from the arrival stamp it keeps, which equals the
    // report cycle of a header that does not wait.
    const int64_t distance = start.arrival - race.due;
    int64_t second_request = -1;
    for (int64_t request : applies->requests)
      if (request > race.first_request && request <= race.due + 16) second_request = request;
    const std::string request_seen =
        second_request < 0 ? std::string("not asked") : say("asked at ", second_request - race.due, " from the prediction");
    std::string carried = "no apply carried the commit";
    if (applies->commit_grants.size() == grants_before)
      b.fail(say("frame ", plan.number, ": no apply carried the commit by the end of the frame"));
    else {
      const int64_t grant = applies->commit_grants[grants_before];
      carried = say("the commit granted ", (grant - start.time) / double(core), " core cycles after the header");
      const int64_t first_request_time = last_header.time + (race.first_request - last_header.cycle) * core;
      // the grant of idle request 1 follows it by a few reg_clk cycles
      if (grant < first_request_time + 100 * core)
        throw Abort{say("frame ", plan.number, ": the commit was taken by idle request 1 or earlier, the aim is off")};
    }

    std::string detail;
    const Outcome outcome = race_outcome(b, plan, mixed_setting(old_setting, new_setting), &detail);
    b.note(say("frame ", plan.number, ": row-0 header ", distance, " core cycles from idle request 2 (planned ",
               race.target, ", predicted ", race.predicted, ", moved ", race.shift, " words), request 2 ",
               request_seen, ", ", carried, "; ", outcome_name(outcome), ": ", detail));
    if (std::llabs(distance - race.target) > 2)
      b.fail(say("frame ", plan.number, ": frame start placed ", distance, " cycles, planned ", race.target));
    if (race.first_request - race.launch != 1025)
      b.note(say("frame ", plan.number, ": idle request 1 ", race.first_request - race.launch,
                 " cycles after the last launch"));

    const bool old_due = distance <= kLastOld, new_due = distance >= kFirstNew;
    if (outcome == Outcome::kNeither)
      b.fail(say("frame ", plan.number, ": header ", distance, " cycles from idle request 2, the frame uses ",
                 "neither setting whole (", detail, ")"));
    else if ((old_due && outcome != Outcome::kOld) || (new_due && outcome != Outcome::kNew))
      b.fail(say("frame ", plan.number, ": header ", distance, " cycles from idle request 2, the frame uses the ",
                 outcome == Outcome::kOld ? "old" : "new", " setting, the rule gives the ",
                 old_due ? "old" : "new"));

    // The plan follows the setting seen, and a frame that matches neither
    // is compared row by row with the old one at the end.
    if (outcome == Outcome::kNew) {
      plan.opens = false;
      plan.publishes = false;
      ++new_seen;
    } else {
      b.check_frame_stats(race.frame);
      if (outcome == Outcome::kOld) ++old_seen;
    }
    if (old_due) ++before;
    if (new_due) ++after;
  }
  if (before < 1 || after < 1)
    b.fail("placements do not reach both sides of idle request 2 by the rule's margin");
  b.note(say("placements: ", old_seen, " frames on the old setting, ", new_seen, " on the new"));
  finish_frame(b, b.frame_count() - 1);
  drain(b);
}

}  // namespace

void add_apply_race_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_apply_frame_start_race", true, top_apply_frame_start_race});
}

}  // namespace top_bench
