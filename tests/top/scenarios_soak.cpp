// Configuration-commit soak: many commits of random settings at random times
// around the core frame end, every output word and every frame's statistics
// compared with the model. About one frame in eight has a row with a bad CRC,
// so that its error apply takes the place of the frame-end apply.
//
// Which frame a commit reaches follows the rule of doc/interface.rst
// (Configuration commit, Which frame a commit reaches). Commits are aimed from
// the input line grid, as a host would aim them. The expectation of each frame
// is then set by that rule from the core frame end and the apply handshakes
// that the probes saw. A commit in the one-reg_clk-cycle window between X and
// Y, where either outcome is allowed, is resolved by COMMIT_PENDING, and
// everywhere else the frame must use exactly the setting that the rule gives.
#include "scenario_util.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <random>

namespace top_bench {

namespace {

std::string text(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* pattern, ...) {
  char buffer[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

// TIMING OF THE SOAK FRAMES
// Frames of 64 x 24 at P = 400. The blanking after each frame is the minimum
// plus one of these, so that the core asks for 0 to 3 idle applies between
// the frame-end apply and the next frame (see the rule). The next row 0 then
// comes at least 49 core cycles away from any idle request.
constexpr int kExtraBlankChoices[] = {0, 1, 2, 3, 4, 5, 6, 8};

// Host-side aim. The bench sees the start of row H-1 on the wire (h). The core
// frame end E is the end of tail step H+R+2, which starts (R+3) P core cycles
// after step H-1, and the idle start L is the launch of row H-1, DL P cycles
// after its header reached the core. The rest of each offset is fixed by the
// W = 64 pipeline and was measured on this bench: E - h is (R+3) P + 205.9
// cycles and L - h is DL P + 15.7 cycles, each to within half a cycle (the
// header crossing). They only steer the aim. The expectation uses the E and L
// that the probes saw, and the run fails if they leave the windows below,
// because the aim would no longer cover the boundaries.
constexpr double kFrameEndAfterSteps = 205.9;  // core cycles
constexpr double kIdleStartAfterDelay = 15.7;
constexpr double kFrameEndWindow = 25.0;        // allowed distance of the seen E from the aim, ns
constexpr double kIdleStartWindow = 25.0;

constexpr int kEntries = 512 + 49;          // range table, then position weights
constexpr int kMaxSpiEntries = 4;

enum class Zone { kEarly, kBefore, kInside, kAfter, kGap, kAfterError, kLate };
const char* zone_name(Zone zone) {
  switch (zone) {
    case Zone::kEarly: return "early";
    case Zone::kBefore: return "before X";
    case Zone::kInside: return "inside X..Y";
    case Zone::kAfter: return "after Y";
    case Zone::kGap: return "between applies";
    case Zone::kAfterError: return "after the error apply";
    default: return "late";
  }
}

// Apply events seen through the probes of probes.vlt.
struct ApplyRecorder {
  const uint8_t* row_done_event = nullptr;
  const uint16_t* row_done_row = nullptr;
  const uint8_t* header_event = nullptr;
  const uint8_t* handshake = nullptr;
  const uint8_t* frame_open = nullptr;
  const uint8_t* queue_head = nullptr;
  const uint8_t* queue_tail = nullptr;
  const uint8_t* grant = nullptr;
  const uint8_t* apply_new = nullptr;
  const uint8_t* outstanding = nullptr;
  const uint8_t* start_due = nullptr;
  const uint8_t* copy_running = nullptr;
  int height = 0;

  struct Grant {
    int64_t time;
    bool fresh;
  };
  std::vector<int64_t> frame_ends, handshakes, idle_starts, headers, effects;
  std::vector<Grant> grants;
  bool last_done = false, last_handshake = false, last_active = true, last_grant = false,
       last_outstanding = false, last_header = false;

  void attach(Bench& bench, int frame_height) {
    height = frame_height;
    auto byte = [&](const char* scope, const char* name) {
      return static_cast<const uint8_t*>(bench.design_variable(scope, name));
    };
    row_done_event = byte("u_core", "row_done_event");
    row_done_row = static_cast<const uint16_t*>(bench.design_variable("u_core", "row_done_row"));
    header_event = byte("u_core", "header_event");
    handshake = byte("u_cfg_apply", "apply_handshake_request");
    frame_open = byte("u_sequencer", "frame_open");
    queue_head = byte("u_sequencer", "queue_head");
    queue_tail = byte("u_sequencer", "queue_tail");
    grant = byte("u_ctrl", "apply_grant");
    apply_new = byte("u_ctrl", "apply_new");
    outstanding = byte("u_ctrl", "apply_outstanding");
    start_due = byte("u_ctrl", "commit_start_due");
    copy_running = byte("u_ctrl", "copy_running");
  }

  bool commit_pending() const { return *outstanding || *start_due || *copy_running; }

  void sample(int64_t now) {
    const bool done = *row_done_event && *row_done_row == height - 1;
    if (done && !last_done) frame_ends.push_back(now);
    last_done = done;
    if (*header_event && !last_header) headers.push_back(now);
    last_header = *header_event;
    if (*handshake && !last_handshake) handshakes.push_back(now);
    last_handshake = *handshake;
    const bool active = *frame_open || *queue_head != *queue_tail;
    if (!active && last_active) idle_starts.push_back(now);
    last_active = active;
    if (*grant && !last_grant) grants.push_back({now, *apply_new != 0});
    last_grant = *grant;
    if (*outstanding && !last_outstanding) effects.push_back(now);
    last_outstanding = *outstanding;
  }

  static int64_t first_in(const std::vector<int64_t>& times, int64_t from, int64_t to) {
    for (int64_t time : times)
      if (time >= from && time < to) return time;
    return -1;
  }
};

struct Commit {
  int setting = 0;           // index into the soak's settings
  int previous = 0;          // setting the core held before it
  size_t frame = 0;          // made in the blanking after this frame
  Zone zone = Zone::kEarly;
  int aimed_apply = 0;       // 0 the frame-end (or error) apply, j the j-th idle apply
  bool error_frame = false;  // its frame had an input error
  int64_t sck = 0;           // rising SCK edge of bit 55
  int spi_entries = 0;

  // after the fact
  int64_t reference = -1;    // E of its frame, or 4 cycles before its error apply
  int64_t last_q = -1;       // handshake of the last apply before the next frame
  int applies = 0;           // applies in that blanking, the frame-end one included
  int rule = 0;              // +1 next frame, -1 the frame after, 0 either
  int64_t effect = -1;       // reg_clk edge at which the commit took effect
  int64_t taking_grant = -1;
  int taken_by = -2;         // apply index in the blanking, -1 a later one
  bool pending_seen = false;
  bool resolved = false;
  bool visible = false;      // the next frame's words differ between the two settings
};

struct Soak {
  Bench& bench;
  const Settings& settings;
  Options& options;
  std::mt19937_64 random;
  int frames;
  bool all_spi;              // every table entry over SPI, no backdoor
  bool plant;
  bool planted = false;

  double core_ps = 0, reg_ps = 0, half_ps = 0, transaction_ps = 0;
  double aim_frame_end = 0, aim_idle_start = 0;  // ns after h
  std::vector<mansard::Scene> scenes;
  std::vector<std::string> scene_names;
  std::vector<mansard::Config> configs;        // every setting, [0] the one at bring-up
  std::vector<int> expect, alternative;        // per frame
  std::vector<int> used;                       // per frame, setting seen in its rows
  std::vector<int> error_row;                  // per frame, the row sent with a bad CRC, or -1
  std::vector<Commit> commits;
  ApplyRecorder recorder;
  mansard::Config staged;
  int skipped_cycles = 0;
  int staging_setting = -1;  // all-SPI mode: setting being written, and its next entry
  int staging_next = 0;
  int staging_cycles = 0;
  int spi_entries = 0, backdoor_entries = 0;
  std::vector<double> frame_end_offsets, idle_offsets, grant_lags, delayed_grant_lags, effect_lags;

  Soak(Bench& b, const Settings& s, Options& o, int frame_count, bool spi_only)
      : bench(b), settings(s), options(o), random(o.seed * 0x9E3779B97F4A7C15ull + 0x50A4),
        frames(frame_count), all_spi(spi_only), plant(o.plant == "commit") {}

  uint64_t uniform(uint64_t low, uint64_t high) { return low + random() % (high - low + 1); }
  double uniform_real(double low, double high) {
    return low + (high - low) * double(random() >> 11) * (1.0 / 9007199254740992.0);
  }

  // SETTINGS
  mansard::Config random_setting() {
    mansard::Config config = configs[0];
    switch (uniform(0, 9)) {
      case 0: config.threshold = 0; break;
      case 1: config.threshold = uint32_t(uniform(0, 63)); break;
      case 2: config.threshold = uint32_t(uniform(1u << 14, (1u << 26) - 1)); break;
      case 3: config.threshold = uint32_t(uniform(128, 512)); break;
      default: config.threshold = uint32_t(uniform(0, (1u << uniform(4, 14)) - 1)); break;
    }
    const int ws_style = int(uniform(0, 3));
    for (int r = 0; r < 7; ++r) {
      for (int j = 0; j < 7; ++j) {
        int value = int(uniform(0, 255));
        if (ws_style == 1 && uniform(0, 3) == 0) value = 0;
        if (ws_style == 2) value = std::max(0, 255 - 30 * (std::abs(r - 3) + std::abs(j - 3)) + int(uniform(0, 40)) - 20);
        if (ws_style == 3) value = int(uniform(1, 255));
        config.ws[r][j] = uint8_t(std::min(255, value));
      }
    }
    const int wr_style = int(uniform(0, 3));
    const int start = int(uniform(100, 255));
    const double slope = uniform_real(0.05, 1.5);
    int step_value = int(uniform(0, 255));
    for (int d = 0; d < 512; ++d) {
      int value = int(uniform(0, 255));
      if (wr_style == 1) value = int(std::lround(start - slope * d)) + int(uniform(0, 16)) - 8;
      if (wr_style == 2) {
        if (uniform(0, 40) == 0) step_value = int(uniform(0, 255));
        value = step_value;
      }
      if (wr_style == 3 && uniform(0, 2) != 0) value = 0;
      config.wr[d] = uint8_t(std::clamp(value, 0, 255));
    }
    if (const char* error = mansard::config_error(config)) throw Abort{std::string("soak setting: ") + error};
    return config;
  }

  static uint8_t entry_value(const mansard::Config& config, int entry) {
    return entry < 512 ? config.wr[entry] : config.ws[(entry - 512) / 7][(entry - 512) % 7];
  }
  static uint16_t entry_register(int entry) {
    return uint16_t(entry < 512 ? kRangeTable + entry : kPositionWeights + (entry - 512));
  }
  static int entry_memory(int entry) { return entry < 512 ? entry : 1024 + (entry - 512); }

  // SCENES
  void load_scenes() {
    for (const char* name : {"occluded_region_short.scene", "random_field_short.scene", "moving_objects_short.scene",
                             "smooth_motion_short.scene", "chroma_edges_short.scene", "flow_limits_short.scene"}) {
      mansard::Scene scene = load(settings, name);
      scene.width = 64;
      scene.height = 24;
      scenes.push_back(scene);
      scene_names.push_back(name);
    }
  }

  std::vector<mansard::Pixel> scene_frame(std::string* what) {
    const size_t index = size_t(uniform(0, scenes.size() - 1));
    mansard::Scene scene = scenes[index];
    const int frame = int(uniform(0, 7));
    const uint64_t seed_offset = uniform(0, 3) == 0 ? 0 : uniform(1, 999);
    scene.seed += seed_offset;
    *what = text("%s frame %d seed +%" PRIu64, scene_names[index].c_str(), frame, seed_offset);
    return mansard::render_frame(scene, frame);
  }

  // TIMES
  int64_t row_start(size_t frame, int row) { return bench.line_time(bench.frame(frame).first_line + row); }
  int64_t last_row(size_t frame) { return row_start(frame, bench.frame(frame).config.height - 1); }
  int64_t ps(double value) { return int64_t(std::llround(value)); }

  // Idle applies that the rule gives between L and the next frame's row 0
  // header N0, both in the core: idle apply j is asked for at L + 1024 j + 2
  // if N0 is reported no earlier than two cycles after L + 1024 j. A header
  // that would come later waits for the apply, so N0 is then later still.
  int idle_applies(int64_t idle_start, int64_t next_header) {
    int count = 0;
    while (double(idle_start) + (1024.0 * (count + 1)) * core_ps <= double(next_header) - 2 * core_ps) ++count;
    return count;
  }

  // Handshake of apply a (0 the frame-end apply) from E and L.
  double handshake(int apply, double frame_end, double idle_start) {
    return apply == 0 ? frame_end + 4 * core_ps : idle_start + (1024.0 * apply + 3) * core_ps;
  }

  // HOST STEPS
  int64_t spi_start(int64_t data_time) const { return data_time - 111 * int64_t(options.sck_half_ns) * kNs; }

  void finish(size_t index) {
    finish_frame(bench, index);
    identify(index);
  }

  // Which soak setting the received rows of a frame match whole.
  void identify(size_t index) {
    const FramePlan& listed = bench.frame(index);
    auto matches = [&](int setting, int* differing, bool* median_only) {
      FramePlan plan = listed;
      plan.config = configs[size_t(setting)];
      plan.alternatives.clear();
      mansard::FrameStats stats;
      const std::vector<mansard::SentRow> rows = expected_rows(plan, &stats);
      int different = 0;
      bool flags = false;
      for (const mansard::SentRow& row : rows) {
        const OutputPacket* packet = bench.find_packet(plan.number, row.row);
        if (!packet || packet->words.size() < row.words.size() + 3) return false;
        for (size_t x = 0; x < row.words.size(); ++x) {
          const uint32_t difference = packet->words[2 + x] ^ row.words[x];
          if (difference) ++different;
          if (difference & ~0x00FFFFFFu) flags = true;
        }
      }
      if (differing) *differing = different;
      if (median_only) *median_only = !flags;
      return different == 0;
    };
    // The allowed settings are tried first, because two settings may give the
    // same words on one frame.
    used[index] = -1;
    if (matches(expect[index], nullptr, nullptr))
      used[index] = expect[index];
    else if (alternative[index] >= 0 && matches(alternative[index], nullptr, nullptr))
      used[index] = alternative[index];
    if (used[index] >= 0) return;
    for (int setting = int(configs.size()) - 1; setting >= 0 && used[index] < 0; --setting)
      if (matches(setting, nullptr, nullptr)) used[index] = setting;
    int differing = 0;
    bool median_only = false;
    matches(expect[index], &differing, &median_only);
    if (used[index] >= 0)
      bench.fail(text("frame %u uses setting %d whole, the plan allows setting %d%s", listed.number, used[index],
                      expect[index], alternative[index] >= 0 ? text(" or %d", alternative[index]).c_str() : ""));
    else
      bench.fail(text("frame %u matches no setting whole; %d words differ from setting %d, %s", listed.number,
                      differing, expect[index], median_only ? "in median values only" : "flags too"));
  }

  void set_plan(size_t index, int wrong_setting = -1) {
    FramePlan& plan = bench.frame(index);
    const mansard::Config& config = configs[size_t(wrong_setting >= 0 ? wrong_setting : expect[index])];
    plan.config = config;
    plan.alternatives.clear();
    if (alternative[index] >= 0) plan.alternatives.push_back(configs[size_t(alternative[index])]);
  }

  // Sets the rule's outcome of the last commit from what the probes saw,
  // checks COMMIT_PENDING against it and fixes the plan of the next frame.
  void resolve(Commit& commit, bool pending) {
    const size_t k = commit.frame;
    const double h = double(last_row(k));
    const bool error = error_row[k] >= 0;
    const int64_t e = ApplyRecorder::first_in(recorder.frame_ends, ps(h + aim_frame_end * 1e3 - 1.5e6),
                                              ps(h + aim_frame_end * 1e3 + 1.5e6));
    const int64_t l = ApplyRecorder::first_in(recorder.idle_starts, ps(h + aim_idle_start * 1e3 - 1.5e6),
                                              ps(h + aim_idle_start * 1e3 + 2.5e6));
    const int64_t start0 = row_start(k + 1, 0);
    const int64_t n0 = ApplyRecorder::first_in(recorder.headers, start0, start0 + 400 * kNs);
    // At the minimum blanking the next frame opens as the last row leaves, so
    // the core never goes idle and there is no idle start. A frame with an
    // input error runs no step after the error, so it has no core frame end.
    if ((e < 0 && !error) || (l < 0 && n0 > ps(h + aim_idle_start * 1e3 + 1e6)) || n0 < 0)
      throw Abort{text("frame %u: core frame end (%s), idle start (%s) or next header (%s) not seen, now h%+.1f us",
                       bench.frame(k).number, e < 0 ? "missing" : "seen", l < 0 ? "missing" : "seen",
                       n0 < 0 ? "missing" : "seen", (double(bench.now()) - h) / 1e6)};
    if (error && e >= 0) bench.fail(text("frame %u has an input error but reached its core frame end", bench.frame(k).number));
    if (l >= 0) idle_offsets.push_back((l - h) / 1e3);
    if (!error) frame_end_offsets.push_back((e - h) / 1e3);
    if ((!error && std::fabs((e - h) / 1e3 - aim_frame_end) > kFrameEndWindow) ||
        (l >= 0 && std::fabs((l - h) / 1e3 - aim_idle_start) > kIdleStartWindow))
      bench.fail(text("frame %u: core frame end at h%+.1f ns, last launch at h%+.1f ns, outside the soak's aim",
                      bench.frame(k).number, (e - h) / 1e3, (l - h) / 1e3));

    // The handshakes of the rule and the ones seen must agree. The first is
    // the frame-end apply, or the error apply of a frame with an error.
    const int idle = l < 0 ? 0 : idle_applies(l, n0);
    commit.applies = 1 + idle;
    const int64_t from = error ? row_start(k, error_row[k]) : e - 10 * kNs;
    std::vector<int64_t> seen;
    for (int64_t time : recorder.handshakes)
      if (time > from && time < n0 + 3 * ps(core_ps)) seen.push_back(time);
    const double first_q = error ? (seen.empty() ? -1.0 : double(seen[0])) : handshake(0, double(e), 0);
    auto q_of = [&](int apply) { return apply == 0 ? first_q : handshake(apply, 0, double(l)); };
    bool agree = int(seen.size()) == commit.applies;
    if (agree && error) agree = l < 0 || seen[0] < l;
    for (int apply = error ? 1 : 0; agree && apply < commit.applies; ++apply)
      agree = std::fabs(double(seen[size_t(apply)]) - q_of(apply)) < 2000.0;
    if (!agree) {
      std::string list;
      for (int64_t time : seen) list += text(" h%+.1f", (time - h) / 1e3);
      bench.fail(text("blanking after frame %u: apply handshakes at%s ns, the rule gives %d (idle start h%+.1f, "
                      "next header h%+.1f)", bench.frame(k).number, list.c_str(), commit.applies, (l - h) / 1e3,
                      (n0 - h) / 1e3));
      if (seen.empty()) throw Abort{"no apply seen in the blanking"};
    }
    commit.reference = ps(first_q - 4 * core_ps);
    commit.last_q = ps(q_of(commit.applies - 1));

    // grants and the commit's own effect, for the report and the rule's parts
    for (int apply = 0; apply < std::min<int>(commit.applies, int(seen.size())); ++apply) {
      int64_t grant = -1;
      for (const auto& g : recorder.grants)
        if (g.time > seen[size_t(apply)]) {
          grant = g.time;
          break;
        }
      if (grant < 0) continue;
      // a commit that takes effect just before the grant starts its copy
      // first, which puts the grant one reg_clk cycle later
      const bool copy_first =
          ApplyRecorder::first_in(recorder.effects, seen[size_t(apply)] - ps(4 * reg_ps), grant) >= 0;
      (copy_first ? delayed_grant_lags : grant_lags).push_back((grant - seen[size_t(apply)]) / 1e3);
    }
    commit.effect = ApplyRecorder::first_in(recorder.effects, commit.sck, commit.sck + 200 * kNs);
    if (commit.effect < 0) {
      bench.fail(text("commit %zu: COMMIT did not take effect within 200 ns of its last data bit", commits.size()));
    } else {
      effect_lags.push_back((commit.effect - commit.sck) / 1e3);
      for (const auto& g : recorder.grants)
        if (g.fresh && g.time > commit.effect) {
          commit.taking_grant = g.time;
          break;
        }
    }
    commit.taken_by = -1;
    for (int apply = 0; apply < std::min<int>(commit.applies, int(seen.size())); ++apply)
      if (commit.taking_grant > seen[size_t(apply)] && commit.taking_grant < seen[size_t(apply)] + 200 * kNs)
        commit.taken_by = apply;

    // the rule
    // X = Q - 2T and Y = Q - T, with 2 ps for the rounding of the edges
    const double sck = double(commit.sck);
    if (sck <= double(commit.last_q) - 2 * reg_ps - 2)
      commit.rule = 1;
    else if (sck >= double(commit.last_q) - reg_ps + 2)
      commit.rule = -1;
    else
      commit.rule = 0;

    const size_t next = k + 1;
    // An error apply in the next frame takes a pending commit, so a status
    // read after it tells nothing.
    const bool status_usable = error_row[next] < 0 || bench.now() < row_start(next, error_row[next]);
    if (!status_usable && commit.rule != 1)
      bench.note(text("commit %zu: status read after frame %u's error, not used", commits.size(),
                      bench.frame(next).number));
    if (commit.rule == 1 && commit.taken_by < 0)
      bench.fail(text("commit %zu: the rule gives frame %u, but no apply before that frame took it", commits.size(),
                      bench.frame(next).number));
    if (commit.rule == -1 && commit.taken_by >= 0)
      bench.fail(text("commit %zu: the rule gives the frame after %u, but apply %d before it took it", commits.size(),
                      bench.frame(next).number, commit.taken_by));
    if (commit.rule == 1 && pending)
      bench.fail(text("commit %zu, due for frame %u, is still pending after that frame opened", commits.size(),
                      bench.frame(next).number));
    if (commit.rule == -1 && !pending && status_usable)
      bench.fail(text("commit %zu came after the last apply before frame %u but is not pending", commits.size(),
                      bench.frame(next).number));
    commit.pending_seen = pending;
    commit.resolved = true;
    {
      FramePlan plan = bench.frame(next);
      plan.alternatives.clear();
      mansard::FrameStats stats;
      plan.config = configs[size_t(commit.setting)];
      const std::vector<mansard::SentRow> with = expected_rows(plan, &stats);
      plan.config = configs[size_t(commit.previous)];
      const std::vector<mansard::SentRow> without = expected_rows(plan, &stats);
      for (size_t row = 0; row < with.size() && !commit.visible; ++row)
        commit.visible = with[row].words != without[row].words;
    }
    const bool reaches_next = commit.rule == 1 || (commit.rule == 0 && !pending);
    expect[next] = reaches_next ? commit.setting : commit.previous;
    alternative[next] = -1;
    if (commit.rule == 0 && !status_usable) {
      expect[next] = commit.previous;
      alternative[next] = commit.setting;
    }
    // PLANTED EXPECTATION: the first frame that must use a new setting is
    // told to use the previous one.
    if (plant && !planted && commit.rule == 1) {
      planted = true;
      bench.note(text("planted: frame %u is expected with setting %d instead of %d", bench.frame(next).number,
                      commit.previous, commit.setting));
      set_plan(next, commit.previous);
    } else {
      set_plan(next);
    }
  }

  // ALL-SPI STAGING
  // Each write leaves CS_N high for 100 ns before the next, the shortest gap
  // of the host port's timing, at the 5 MHz SCK of the bench.
  void write_spaced(uint16_t address, uint32_t value) {
    SpiTransfer transfer;
    transfer.command = 0x02;
    transfer.address = address;
    transfer.data = value;
    expect_status(bench, bench.spi(transfer, bench.now() + 100 * kNs), kSpiOk, "soak staging write");
    ++spi_entries;
  }

  // Writes entries of the next setting until the launch of frame k's last
  // row, so that its statistics are read before the next frame publishes.
  // Returns true once every entry is written.
  bool stage_over_spi(size_t k) {
    if (staging_setting < 0) {
      configs.push_back(random_setting());
      staging_setting = int(configs.size()) - 1;
      staging_next = 0;
    }
    const mansard::Config& config = configs[size_t(staging_setting)];
    const double deadline = double(last_row(k)) + aim_idle_start * 1e3;
    while (staging_next < kEntries && double(bench.now()) + transaction_ps + 100e3 < deadline) {
      write_spaced(entry_register(staging_next), entry_value(config, staging_next));
      if (++staging_next == kEntries) bench.note(text("setting %d written whole over SPI", staging_setting));
    }
    return staging_next == kEntries;
  }

  // One commit in the blanking after frame k, or none if there is no time.
  void commit_after(size_t k) {
    const double h = double(last_row(k));
    const double frame_end = h + aim_frame_end * 1e3;
    const double idle_start = h + aim_idle_start * 1e3;
    const int64_t next_start = row_start(k + 1, 0);
    const double next_header = double(next_start) + 150e3;
    const int idle = idle_applies(ps(idle_start), ps(next_header));
    const double line = double(bench.line_time_ps());

    // The applies still to come in this blanking, by their index in it: 0 the
    // frame-end apply (a frame with an input error has its error apply there
    // instead, which has come already), j the j-th idle apply.
    std::vector<std::pair<int, double>> applies;
    if (error_row[k] < 0) applies.push_back({0, handshake(0, frame_end, idle_start)});
    for (int j = 1; j <= idle; ++j) applies.push_back({j, handshake(j, frame_end, idle_start)});
    // Before half of the error frames only commits that the rule gives to the
    // next frame are made. Before the others a commit may still be pending
    // when that frame's error apply comes and takes it, possibly before the
    // status read, which then cannot tell a commit between X and Y.
    const bool strict = k + 1 < size_t(frames) && error_row[k + 1] >= 0 && uniform(0, 1) == 0;

    // the earliest SCK edge after the threshold write
    const int64_t earliest = bench.now() + ps(transaction_ps) + 111 * ps(half_ps) + 500 * kNs;

    struct Choice {
      Zone zone;
      int apply;        // index in the blanking
      double low, high; // SCK edge range (before, after: X, Y and the offset)
      double weight;
    };
    std::vector<Choice> choices;
    const size_t coming = applies.size();
    if (coming > 0) {
      const double q_last = applies.back().second;
      const int last = applies.back().first;
      // before an error frame the aim keeps clear of where E may really lie
      const double margin = strict ? 12e3 : 0.0;
      choices.push_back({Zone::kBefore, last, q_last - 2 * reg_ps - 15e3 - margin, q_last - 2 * reg_ps - margin, 18});
      if (!strict) {
        choices.push_back({Zone::kInside, last, q_last - 2 * reg_ps - 10e3, q_last - reg_ps + 10e3, 12});
        choices.push_back({Zone::kAfter, last, q_last - reg_ps, q_last - reg_ps + 15e3, 18});
        choices.push_back({Zone::kLate, last, next_header + 0.3 * line, next_header + 4.0 * line, 5});
      }
      choices.push_back({Zone::kEarly, applies.front().first, double(earliest), applies.front().second - 1e6, 8});
      if (coming > 1) {
        const size_t other = size_t(uniform(0, coming - 2));
        const double q = applies[other].second;
        const int index = applies[other].first;
        choices.push_back({Zone::kBefore, index, q - 2 * reg_ps - 15e3, q - 2 * reg_ps, 8});
        choices.push_back({Zone::kInside, index, q - 2 * reg_ps - 10e3, q - reg_ps + 10e3, 6});
        choices.push_back({Zone::kAfter, index, q - reg_ps, q - reg_ps + 15e3, 8});
        const size_t gap = size_t(uniform(0, coming - 2));
        choices.push_back({Zone::kGap, applies[gap].first, applies[gap].second + 1e6,
                           applies[gap + 1].second - 2 * reg_ps - 1e6, 6});
      }
    } else if (!strict) {
      // an error frame with no idle apply after it: the error apply has come,
      // and every commit now waits for the next frame's end
      choices.push_back({Zone::kAfterError, 0, double(earliest), next_header - 0.5e6, 10});
      choices.push_back({Zone::kLate, 0, next_header + 0.3 * line, next_header + 4.0 * line, 5});
    }

    std::vector<Choice> feasible;
    double total = 0;
    for (const Choice& choice : choices) {
      // a zone aimed at a boundary must lie wholly after the earliest edge,
      // a wide one only needs 1 us of it left
      const bool wide = choice.zone == Zone::kEarly || choice.zone == Zone::kGap || choice.zone == Zone::kAfterError;
      if (wide ? choice.high > std::max(choice.low, double(earliest)) + 1e6 : choice.low > double(earliest)) {
        feasible.push_back(choice);
        total += choice.weight;
      }
    }
    if (feasible.empty()) {
      ++skipped_cycles;
      bench.note(text("no commit after frame %u: no time left", bench.frame(k).number));
      return;
    }
    double pick = uniform_real(0, total);
    Choice chosen = feasible.back();
    for (const Choice& choice : feasible) {
      if (pick < choice.weight) {
        chosen = choice;
        break;
      }
      pick -= choice.weight;
    }
    double aimed = 0;
    if (chosen.zone == Zone::kBefore)
      aimed = chosen.high - uniform_real(0, 15e3);
    else if (chosen.zone == Zone::kAfter)
      aimed = chosen.low + uniform_real(0, 15e3);
    else
      aimed = uniform_real(std::max(chosen.low, double(earliest)), chosen.high);
    const int64_t sck = ps(aimed);

    // staging: the threshold and a few entries over SPI, the rest by the backdoor
    Commit commit;
    commit.previous = expect[k + 1];
    if (all_spi) {
      commit.setting = staging_setting;
    } else {
      configs.push_back(random_setting());
      commit.setting = int(configs.size()) - 1;
    }
    commit.frame = k;
    commit.zone = chosen.zone;
    commit.aimed_apply = chosen.apply;
    commit.error_frame = error_row[k] >= 0;
    commit.sck = sck;
    mansard::Config& config = configs[size_t(commit.setting)];
    const int64_t room = spi_start(sck) - bench.now() - 200 * kNs;
    const int fit = int(room / ps(transaction_ps)) - 1;
    const int count = all_spi ? 0 : std::min(kMaxSpiEntries, std::max(0, fit));
    std::vector<int> spi_set;
    while (int(spi_set.size()) < count) {
      const int entry = int(uniform(0, kEntries - 1));
      if (std::find(spi_set.begin(), spi_set.end(), entry) == spi_set.end()) spi_set.push_back(entry);
    }
    // an entry written over SPI gets a value that differs from the staged one,
    // so that a lost SPI write shows
    for (int entry : spi_set) {
      if (entry_value(config, entry) != entry_value(staged, entry)) continue;
      const uint8_t value = uint8_t(entry_value(config, entry) ^ 1);
      if (entry < 512)
        config.wr[entry] = value;
      else
        config.ws[(entry - 512) / 7][(entry - 512) % 7] = value;
    }
    if (!all_spi && recorder.commit_pending()) throw Abort{"staging backdoor write while a commit is pending"};
    for (int entry = 0; entry < kEntries && !all_spi; ++entry) {
      if (std::find(spi_set.begin(), spi_set.end(), entry) != spi_set.end()) continue;
      bench.stage_backdoor(entry_memory(entry), entry_value(config, entry));
      ++backdoor_entries;
    }
    if (all_spi)
      write_spaced(kThreshold, config.threshold);
    else
      bench.write_ok(kThreshold, config.threshold);
    for (int entry : spi_set) {
      bench.write_ok(entry_register(entry), entry_value(config, entry));
      ++spi_entries;
    }
    commit.spi_entries = all_spi ? kEntries : int(spi_set.size());
    staging_setting = -1;
    expect_status(bench, bench.spi_write_at(kControl, kControlCommit, sck), kSpiOk, "soak commit");
    staged = config;

    // until the resolution, the next frame may use either setting, and the
    // frames after it the new one
    expect[k + 1] = commit.previous;
    alternative[k + 1] = commit.setting;
    for (size_t later = k + 2; later < size_t(frames); ++later) expect[later] = commit.setting;
    set_plan(k + 1);
    for (size_t later = k + 2; later < size_t(frames); ++later) set_plan(later);
    commits.push_back(commit);
  }

  void log_commit(const Commit& commit, size_t number) {
    const double e = double(commit.reference);
    const double x = double(commit.last_q) - 2 * reg_ps;
    std::string taken = commit.taken_by < 0   ? std::string("a later apply")
                        : commit.taken_by > 0 ? text("idle apply %d", commit.taken_by)
                        : commit.error_frame  ? std::string("the error apply")
                                              : std::string("the frame-end apply");
    const char* rule = commit.rule == 1 ? "rule: next frame" : commit.rule == -1 ? "rule: frame after" : "rule: either";
    bench.note(text("commit %zu (setting %d) after frame %u (blank %d, %d applies%s): aimed %s of apply %d, SCK at "
                    "E%+.1f ns, last X%+.1f ns, effect +%.1f ns, %s, pending %s, taken by %s, %d SPI entries, "
                    "frame %u uses setting %d%s",
                    number, commit.setting, bench.frame(commit.frame).number, bench.frame(commit.frame).blank_lines,
                    commit.applies, commit.error_frame ? text(", bad CRC in row %d", error_row[commit.frame]).c_str() : "",
                    zone_name(commit.zone), commit.aimed_apply, (commit.sck - e) / 1e3,
                    (commit.sck - x) / 1e3, (commit.effect - commit.sck) / 1e3, rule,
                    commit.pending_seen ? "yes" : "no", taken.c_str(), commit.spi_entries,
                    bench.frame(commit.frame + 1).number, used[commit.frame + 1],
                    commit.visible ? "" : " (the two settings give the same words)"));
  }

  void run() {
    const double oscillator = 1.0 + options.oscillator_ppm * 1e-6;
    core_ps = 2 * 20000.0 * 5.0 / 18.0 * oscillator;
    reg_ps = 20000.0 * oscillator;
    half_ps = double(options.sck_half_ns) * 1e3;
    transaction_ps = 129 * half_ps + 80e3;

    load_scenes();
    mansard::Config initial = frame_config(scenes[0]);
    configs.push_back(initial);
    staged = initial;
    const double period = kShortLinePeriod;
    aim_frame_end = ((initial.reach + 3) * period + kFrameEndAfterSteps) * core_ps / 1e3;
    aim_idle_start = (initial.launch_lines * period + kIdleStartAfterDelay) * core_ps / 1e3;
    const int step_and_apply = initial.width + 84 + 600;
    const int minimum_blank = std::max(initial.launch_lines - 1,
                                       initial.reach + 2 + (step_and_apply + kShortLinePeriod - 1) / kShortLinePeriod);
    bring_up(bench, initial, kShortLinePeriod);
    recorder.attach(bench, initial.height);
    bench.watch([this] {
      recorder.sample(bench.now());
      return false;
    });

    expect.assign(size_t(frames), 0);
    alternative.assign(size_t(frames), -1);
    used.assign(size_t(frames), -1);
    error_row.assign(size_t(frames), -1);
    for (int index = 0; index < frames; ++index) {
      std::string what;
      std::vector<mansard::Pixel> pixels = scene_frame(&what);
      const int blank = minimum_blank +
                        kExtraBlankChoices[uniform(0, sizeof kExtraBlankChoices / sizeof kExtraBlankChoices[0] - 1)];
      // About one frame in eight has a row with a bad CRC, so that its error
      // apply takes the place of the frame-end apply.
      std::map<int, RowFault> faults;
      if (index > 0 && index + 1 < frames && uniform(0, 7) == 0) {
        error_row[size_t(index)] = int(uniform(1, initial.height - 1));
        faults[error_row[size_t(index)]] = RowFault::kCrc;
      }
      FramePlan& plan = bench.queue_frame(uint16_t(0x100 + index), initial, std::move(pixels), blank, faults);
      if (error_row[size_t(index)] >= 0) plan.errors.first_error_slot = error_row[size_t(index)];
      if (options.verbose)
        bench.note(text("frame %u: %s, blank %d, bad CRC in row %d", 0x100 + index, what.c_str(), blank,
                        error_row[size_t(index)]));
    }

    for (size_t k = 0; k < size_t(frames); ++k) {
      if (k >= 1) finish(k - 1);
      // COMMIT_PENDING tells a commit in the window where either outcome is
      // allowed, and must agree with the rule everywhere else.
      Commit* open = !commits.empty() && !commits.back().resolved ? &commits.back() : nullptr;
      if (open) bench.run_until([&] { return bench.now() >= open->sck + 30 * kUs; }, open->sck + 40 * kUs,
                                "the commit copy to end");
      const bool pending = (bench.read_ok(kStatus) & kStatusCommitPending) != 0;
      if (open) {
        const double e_next = double(last_row(k)) + (aim_frame_end - kFrameEndWindow) * 1e3;
        if (double(bench.now()) > e_next - 1e6)
          throw Abort{text("status read after frame %u's frame end, too late to tell the commit", bench.frame(k).number)};
        resolve(*open, pending);
      } else if (pending) {
        bench.fail(text("COMMIT_PENDING set with no commit outstanding (after frame %u)", bench.frame(k).number));
      }
      if (k + 1 >= size_t(frames)) break;
      if (open && pending) {
        ++skipped_cycles;  // the commit waits for frame k's end, so none can be aimed at it
        continue;
      }
      if (all_spi && !stage_over_spi(k)) {
        ++staging_cycles;
        continue;
      }
      commit_after(k);
    }
    finish(size_t(frames) - 1);
    for (size_t number = 0; number < commits.size(); ++number)
      if (commits[number].resolved) log_commit(commits[number], number + 1);
    drain(bench);
    summary();
  }

  void summary() {
    int rule_next = 0, rule_after = 0, rule_either = 0, either_next = 0;
    int by_frame_end = 0, by_error = 0, by_idle = 0, by_later = 0, by_next_error = 0;
    std::map<std::string, int> zones;
    double closest_before = 1e18, closest_after = 1e18;
    for (const Commit& commit : commits) {
      if (!commit.resolved) continue;
      zones[zone_name(commit.zone)]++;
      if (commit.rule == 1) ++rule_next;
      if (commit.rule == -1) ++rule_after;
      if (commit.rule == 0) {
        ++rule_either;
        if (used[commit.frame + 1] == commit.setting) ++either_next;
      }
      if (commit.taken_by < 0 && error_row[commit.frame + 1] >= 0 &&
          commit.taking_grant < last_row(commit.frame + 1))
        ++by_next_error;
      if (commit.taken_by == 0 && commit.error_frame) ++by_error;
      else if (commit.taken_by == 0) ++by_frame_end;
      else if (commit.taken_by > 0) ++by_idle;
      else ++by_later;
      const double x = double(commit.last_q) - 2 * reg_ps;
      if (commit.rule == 1) closest_before = std::min(closest_before, (x - double(commit.sck)) / 1e3);
      if (commit.rule == -1)
        closest_after = std::min(closest_after, (double(commit.sck) - (double(commit.last_q) - reg_ps)) / 1e3);
    }
    std::string zone_list;
    for (const auto& zone : zones) zone_list += text(" %s %d,", zone.first.c_str(), zone.second);
    if (!zone_list.empty()) zone_list.pop_back();
    auto range = [](const std::vector<double>& values) {
      if (values.empty()) return std::string("none");
      const auto extent = std::minmax_element(values.begin(), values.end());
      return text("%.1f to %.1f ns", *extent.first, *extent.second);
    };
    int changed = 0;
    for (size_t index = 1; index < used.size(); ++index)
      if (used[index] >= 0 && used[index] != used[index - 1]) ++changed;
    std::printf("  soak: %d frames, %zu commits (%d cycles without one), %d frames changed setting\n", frames,
                commits.size(), skipped_cycles, changed);
    std::printf("  soak: aimed%s\n", zone_list.c_str());
    auto closest = [](double value) { return value > 1e17 ? std::string("none") : text("%.1f ns", value); };
    std::printf("  soak: rule next frame %d (closest %s before X), frame after %d (closest %s after Y), "
                "either %d (%d reached the next frame)\n", rule_next, closest(closest_before).c_str(), rule_after,
                closest(closest_after).c_str(), rule_either, either_next);
    int visible = 0;
    for (const Commit& commit : commits) visible += commit.resolved && commit.visible;
    int errors = 0;
    for (int row : error_row) errors += row >= 0;
    std::printf("  soak: taken by the frame-end apply %d, an error apply %d, an idle apply %d, a later apply %d (the "
                "next frame's error apply %d); %d of %zu commits change the next frame's words; %d frames with a bad "
                "CRC\n", by_frame_end, by_error, by_idle, by_later, by_next_error, visible, commits.size(), errors);
    std::printf("  soak: E - h %s, L - h %s, commit effect after SCK %s\n", range(frame_end_offsets).c_str(),
                range(idle_offsets).c_str(), range(effect_lags).c_str());
    std::printf("  soak: grant after handshake %s (%zu), after a commit's copy start %s (%zu)\n",
                range(grant_lags).c_str(), grant_lags.size(), range(delayed_grant_lags).c_str(),
                delayed_grant_lags.size());
    std::printf("  soak: table entries written over SPI %d, by the backdoor %d\n", spi_entries, backdoor_entries);
    if (all_spi)
      std::printf("  soak: %zu whole settings written over SPI and committed, %d frames spent writing them\n",
                  commits.size(), staging_cycles);
    if (plant && !planted) bench.fail("the planted expectation found no frame to plant on");
  }
};

void run_soak(const Settings& settings, Options& options, Bench*& bench_out, int frames, bool all_spi = false) {
  if (options.plant == "commit") frames = std::min(frames, 8);
  options.time_limit = (1200 + int64_t(frames) * 250) * kUs;
  Bench* bench = bench_out = new Bench(options);
  Soak soak(*bench, settings, options, frames, all_spi);
  soak.run();
}

void top_commit_soak(const Settings& settings, Options& options, Bench*& bench) {
  run_soak(settings, options, bench, 100);
}

void top_commit_soak_short(const Settings& settings, Options& options, Bench*& bench) {
  run_soak(settings, options, bench, 40);
}

// About 95 frames a commit, because each frame leaves time for about six
// writes beside the reads of its statistics.
void top_commit_soak_spi(const Settings& settings, Options& options, Bench*& bench) {
  run_soak(settings, options, bench, 400, true);
}

}  // namespace

void add_soak_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_commit_soak_short", true, top_commit_soak_short});
  list.push_back({"top_commit_soak", false, top_commit_soak});
  list.push_back({"top_commit_soak_spi", false, top_commit_soak_spi});
}

}  // namespace top_bench
