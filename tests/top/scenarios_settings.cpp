// Frame settings that change between frames, and frames cut by a frame start.
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "scenario_util.h"

namespace top_bench {

namespace {

constexpr uint32_t kIrqSnapshot = 1u << 0;

// A commit is aimed this far ahead of X, the last SCK edge of bit 55 at which
// the frame-end apply still takes it (doc/interface.rst, Which frame a commit
// reaches).
constexpr int64_t kAimBeforeX = 5 * kNs;

// A publish reaches IRQ_N through the tx event crossing and two register
// stages, about 0.2 us. Later than this counts as a late publish.
constexpr int64_t kPublishLimit = 500 * kNs;

// SCENES
// Rows and columns from the top left of a larger rendered frame.
std::vector<mansard::Pixel> cropped(const mansard::Scene& scene, int index, int width, int height) {
  const std::vector<mansard::Pixel> full = mansard::render_frame(scene, index);
  std::vector<mansard::Pixel> pixels;
  pixels.reserve(size_t(width) * size_t(height));
  for (int y = 0; y < height; ++y) {
    const auto row = full.begin() + ptrdiff_t(y) * scene.width;
    pixels.insert(pixels.end(), row, row + width);
  }
  return pixels;
}

Bench& started_bench(Options& options, Bench*& bench_out, const mansard::Config& config, int line_period) {
  Bench* bench = bench_out = new Bench(options);
  bring_up(*bench, config, line_period);
  return *bench;
}

// STATISTICS PUBLISH
// The snapshot interrupt is enabled, so IRQ_N follows each publish by a few
// reg_clk cycles. The status bit is cleared before the next frame's publish.
struct PublishWatch {
  Bench& bench;
  int64_t time = -1;

  explicit PublishWatch(Bench& b) : bench(b) {
    bench.write_ok(kIrqEnable, kIrqSnapshot);
    arm();
  }

  void arm() {
    bench.write_ok(kIrqStatus, kIrqSnapshot);
    if (bench.irq_asserted()) bench.fail("snapshot interrupt still asserted after its status was cleared");
    time = -1;
    bench.watch([this] {
      if (!bench.irq_asserted()) return false;
      time = bench.now();
      return true;
    });
  }
};

int64_t packet_end(const Bench& bench, const OutputPacket& packet) {
  // one 32-bit word is eight bits a lane, four tx edge-clock periods
  return packet.start + int64_t(packet.words.size() + 1) * 4 * bench.clock_period("tx_pll");
}

// Waits for the publish of a frame's statistics and checks that it follows
// `after` within the publish limit, then reads and compares them.
void expect_publish(Bench& b, PublishWatch& publish, size_t index, int64_t after, const char* what) {
  const FramePlan& plan = b.frame(index);
  b.run_until([&] { return publish.time >= 0 || b.now() > after + 20 * kUs; }, after + 40 * kUs,
              "the statistics publish");
  char text[200];
  if (publish.time < 0) {
    std::snprintf(text, sizeof text, "frame %u statistics not published within 20 us of %s", plan.number, what);
    b.fail(text);
  } else {
    std::snprintf(text, sizeof text, "frame %u statistics published %.1f ns after %s", plan.number,
                  (publish.time - after) / 1e3, what);
    b.note(text);
    if (publish.time <= after || publish.time > after + kPublishLimit) {
      std::snprintf(text, sizeof text, "frame %u statistics published %.1f ns from %s, expected within (0, %.0f] ns",
                    plan.number, (publish.time - after) / 1e3, what, kPublishLimit / 1e3);
      b.fail(text);
    }
  }
  b.check_frame_stats(index);
  publish.arm();
}

// The packets of the last rows that the model sends for a frame, compared
// word for word and by width. The final check compares every row again.
void check_last_rows(Bench& b, size_t index, int count) {
  const FramePlan& plan = b.frame(index);
  const std::vector<mansard::SentRow> rows = expected_rows(plan, nullptr);
  for (size_t position = rows.size() - size_t(count); position < rows.size(); ++position) {
    const mansard::SentRow& row = rows[position];
    const OutputPacket* packet = b.find_packet(plan.number, row.row);
    char text[200];
    if (!packet) {
      std::snprintf(text, sizeof text, "frame %u row %d not sent", plan.number, row.row);
      b.fail(text);
      continue;
    }
    const std::vector<uint32_t> model = mansard::encode_tx_packet(plan.config, plan.number, row.row, row.words.data());
    const bool same = packet->complete && packet->crc_ok && std::equal(model.begin() + 1, model.end(),
                                                                        packet->words.begin(), packet->words.end());
    std::snprintf(text, sizeof text, "frame %u row %d: %d words, CRC %s, %s the model (width %d)", plan.number,
                  row.row, packet->count, packet->crc_ok ? "good" : "bad", same ? "as" : "differs from",
                  plan.config.width);
    b.note(text);
    if (packet->count != plan.config.width || !same) b.fail(text);
  }
}

// Waits for the packet of a row until a few lines after its launch slot.
const OutputPacket* wait_packet(Bench& b, const FramePlan& plan, int row) {
  const int64_t due = plan.first_line + row + plan.config.launch_lines + 3;
  b.run_until([&] { return b.find_packet(plan.number, row) || b.current_line() >= due; }, b.line_time(due + 2),
              "a row packet");
  const OutputPacket* packet = b.find_packet(plan.number, row);
  if (!packet) b.fail("frame " + std::to_string(plan.number) + ": row " + std::to_string(row) + " not sent when due");
  return packet;
}

// Waits for the last row that the model sends for a frame, checks the last
// two rows and the publish at the end of that row's packet.
void finish_settings_frame(Bench& b, PublishWatch& publish, size_t index) {
  const FramePlan& plan = b.frame(index);
  const std::vector<mansard::SentRow> rows = expected_rows(plan, nullptr);
  const int last = rows.back().row;
  const OutputPacket* packet = wait_packet(b, plan, last);
  if (!packet) return;
  const int64_t end = packet_end(b, *packet);
  b.run_until([&] { return b.now() >= end + 50 * kNs; }, end + 10 * kUs, "the end of the last packet");
  check_last_rows(b, index, 2);
  const std::string what = "the end of row " + std::to_string(last) + "'s packet";
  expect_publish(b, publish, index, end, what.c_str());
}

// COMMIT AIM
// Commits the staged setting with the SCK edge of bit 55 just before X of the
// frame-end apply of a frame. With no idle apply in the blanking after it,
// this is the last moment at which the next frame still takes the commit.
// The core frame end E is predicted from row H-3, which the tail step two line
// periods ahead of the one that finishes row H-1 finishes. Both steps check
// no row, so they take the same time. SCK is held low before bit 48 until the
// prediction is known.
void commit_before_frame_end(Bench& b, size_t index, int line_period) {
  const FramePlan& plan = b.frame(index);
  const int height = plan.config.height;
  const int64_t core = b.clock_period("core");
  const int64_t reg = b.clock_period("reg");
  const int64_t half = int64_t(b.options().sck_half_ns) * kNs;
  const Signal event = b.signal("u_core.row_done_event");
  const Signal done_row = b.signal("u_core.row_done_row");

  b.wait_line(plan.first_line + height + 8);
  int64_t third_last = -1;
  int64_t frame_end = -1;
  b.watch([&b, &third_last, &frame_end, event, done_row, height] {
    if (!event.value()) return false;
    if (int(done_row.value()) == height - 3 && third_last < 0) third_last = b.now();
    if (int(done_row.value()) != height - 1) return false;
    frame_end = b.now();
    return true;
  });
  int64_t predicted = -1;
  int64_t sck = -1;
  SpiTransfer commit;
  commit.command = 0x02;
  commit.address = kControl;
  commit.data = kControlCommit;
  commit.gate_bit = 48;
  commit.gate = [&] {
    if (third_last < 0) return false;
    predicted = third_last + 2 * int64_t(line_period) * core;
    if (b.now() < predicted + 3 * core - 2 * reg - kAimBeforeX - 14 * half) return false;
    sck = b.now() + 1 + 14 * half;
    return true;
  };
  expect_status(b, b.spi(commit), kSpiOk, "commit before the core frame end");
  b.run_until([&] { return frame_end >= 0; }, b.now() + 40 * kUs, "the core frame end");

  const int64_t x = frame_end + 3 * core - 2 * reg;
  char text[200];
  std::snprintf(text, sizeof text,
                "frame %u: commit SCK edge %.1f ns before X, core frame end %lld ps from its prediction", plan.number,
                (x - sck) / 1e3, (long long)(frame_end - predicted));
  b.note(text);
  if (sck > x) b.fail("the commit came after X, so the next frame may not take it");
}

// Three frames with a commit of one scalar aimed at the frame end of each of
// the first two. A frame's statistics are read before the next commit is
// staged, so the aimed frame must leave time for nine SPI transactions after
// the previous frame's publish (at P = 400 a frame of 24 rows, not 16).
struct Changes {
  const char* scene;
  mansard::Config configs[3];
  int periods[3];          // line period of each frame, in the core and on the SoC's line
  int blank_lines;
  uint16_t address;
  uint32_t values[2];
};

Bench& run_changes(const Settings& settings, Options& options, Bench*& bench_out, const Changes& changes) {
  const mansard::Scene scene = load(settings, changes.scene);
  Bench& b = started_bench(options, bench_out, changes.configs[0], changes.periods[0]);
  PublishWatch publish(b);
  for (int index = 0; index < 3; ++index) {
    const mansard::Config& config = changes.configs[index];
    FramePlan& plan = b.queue_frame(uint16_t(0x40 + index), config,
                                    cropped(scene, index, config.width, config.height), changes.blank_lines);
    // a frame at another line period leaves at its own offset, checked apart
    if (changes.periods[index] != changes.periods[0])
      for (int row = 0; row < config.height; ++row) plan.offset_exempt.insert(row);
    if (index > 0 && changes.periods[index] != changes.periods[index - 1])
      b.set_line_period_from(plan.first_line, changes.periods[index]);
  }
  for (size_t index = 0; index < 2; ++index) {
    b.write_ok(changes.address, changes.values[index]);
    commit_before_frame_end(b, index, changes.periods[index]);
    finish_settings_frame(b, publish, index);
  }
  finish_settings_frame(b, publish, 2);
  drain(b);
  return b;
}

// SCENARIOS

// 1280 x 16 frames at P = 2000 and the minimum blanking, so that no idle apply
// comes between the frame-end apply and the next frame and the next frame
// start meets the launch of the last row.
void top_settings_width(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 4000 * kUs;
  Changes changes{"moving_objects_full.scene", {}, {kFullLinePeriod, kFullLinePeriod, kFullLinePeriod}, 0, kWidth,
                  {640, 1280}};
  for (mansard::Config& config : changes.configs) config.height = 16;
  changes.configs[1].width = 640;
  changes.blank_lines = changes.configs[0].launch_lines - 1;
  run_changes(settings, options, bench_out, changes);
}

// 64-pixel frames at P = 400 of 16, 24 and 16 rows. At 14 blank lines no idle
// apply fits between the last launch and the next frame.
void top_settings_height(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 1500 * kUs;
  Changes changes{"occluded_region_short.scene", {}, {kShortLinePeriod, kShortLinePeriod, kShortLinePeriod}, 14,
                  kHeight, {24, 16}};
  for (mansard::Config& config : changes.configs) {
    config.width = 64;
    config.height = 16;
  }
  changes.configs[1].height = 24;
  run_changes(settings, options, bench_out, changes);
}

// The middle frame and its blanking run at P = 380 on the SoC's line as in the
// core. Its rows then leave DL P after their start, 14 x 20 core cycles sooner
// than the rows of the other frames.
void top_settings_line_period(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 1500 * kUs;
  const int shorter = 380;
  Changes changes{"occluded_region_short.scene", {}, {kShortLinePeriod, shorter, kShortLinePeriod}, 14,
                  kLinePeriod, {uint32_t(shorter), uint32_t(kShortLinePeriod)}};
  for (mansard::Config& config : changes.configs) {
    config.width = 64;
    config.height = 24;
  }
  Bench& b = run_changes(settings, options, bench_out, changes);

  // offsets of the middle frame against the median of the others
  std::vector<double> others;
  std::vector<double> middle;
  for (size_t index = 0; index < 3; ++index) {
    const FramePlan& plan = b.frame(index);
    for (int row = 0; row < plan.config.height; ++row) {
      const OutputPacket* packet = b.find_packet(plan.number, row);
      if (!packet) continue;
      const double offset = double(packet->start - b.row_send_time(plan, row));
      (index == 1 ? middle : others).push_back(offset);
    }
  }
  if (others.empty() || middle.empty()) {
    b.fail("no rows to measure the offset of the longer line period on");
    return;
  }
  std::sort(others.begin(), others.end());
  const double reference = others[others.size() / 2];
  const double shift = double(b.frame(0).config.launch_lines) * (shorter - kShortLinePeriod) *
                       double(b.clock_period("core"));
  const auto range = std::minmax_element(middle.begin(), middle.end());
  char text[200];
  std::snprintf(text, sizeof text, "middle frame leaves %.1f to %.1f ns after the others, expected %.1f ns",
                (*range.first - reference) / 1e3, (*range.second - reference) / 1e3, shift / 1e3);
  b.note(text);
  const double tolerance = 25.4 * kNs;
  if (*range.first - reference < shift - tolerance || *range.second - reference > shift + tolerance)
    b.fail("rows of the frame at P = 380 leave off their launch offset");
}

// The middle frame has a bad CRC in row 18. The width commit is made after
// that row has gone out on the wire and before the core finds the error, so
// the error apply takes it while rows 5 to 23 are still owed, all invalid.
// The first blanking is long enough to read the first frame's statistics
// before the commit.
void top_settings_error_tail(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 1500 * kUs;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config wide = frame_config(scene);
  mansard::Config narrow = wide;
  narrow.width = 48;
  Bench& b = started_bench(options, bench_out, wide, kShortLinePeriod);
  PublishWatch publish(b);
  const int bad_row = 18;
  const mansard::Config configs[3] = {wide, wide, narrow};
  for (int index = 0; index < 3; ++index)
    b.queue_frame(uint16_t(0x50 + index), configs[index], cropped(scene, index, configs[index].width, wide.height),
                  index == 0 ? 24 : kShortBlankLines, index == 1 ? std::map<int, RowFault>{{bad_row, RowFault::kCrc}}
                                               : std::map<int, RowFault>{});
  b.frame(1).errors.first_error_slot = bad_row;

  b.write_ok(kWidth, uint32_t(narrow.width));
  finish_settings_frame(b, publish, 0);

  const Signal grant = b.signal("u_ctrl.apply_grant");
  const Signal carries = b.signal("u_ctrl.apply_new");
  int64_t grant_time = -1;
  bool grant_new = false;
  const int64_t sck = b.row_send_time(b.frame(1), bad_row) + 400 * kNs;
  b.watch([&b, &grant_time, &grant_new, grant, carries, sck] {
    if (b.now() < sck || !grant.value()) return false;
    grant_time = b.now();
    grant_new = carries.value() != 0;
    return true;
  });
  b.wait_line(b.frame(1).first_line + bad_row - 4);
  expect_status(b, b.spi_write_at(kControl, kControlCommit, sck), kSpiOk, "commit in the errored row");
  b.run_until([&] { return grant_time >= 0; }, sck + 40 * kUs, "the error apply");
  char text[160];
  std::snprintf(text, sizeof text, "apply granted %.3f us after the commit, %s", (grant_time - sck) / 1e6,
                grant_new ? "with the commit" : "without a commit");
  b.note(text);
  const int64_t owed = b.line_time(b.frame(1).first_line + bad_row + 1);
  if (!grant_new || grant_time > owed) b.fail("the error apply did not take the commit while rows were owed");

  finish_settings_frame(b, publish, 1);
  finish_settings_frame(b, publish, 2);
  drain(b);
}

// Three frames cut by the next frame start 8 blank lines after their row 23,
// in slot 32, where row 18 is launched. Rows 19 to 23 are never sent.
//  - frame 1: the frame start comes 30 core cycles before that launch, so row
//    18 is still launched, as the last row of its frame.
//  - frame 2: it comes 30 core cycles after the launch, with row 18 on the wire.
//  - frame 3: it comes half a line after the launch, with the transmitter idle.
void top_frame_cut(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 2000 * kUs;
  const mansard::Scene scene = load(settings, "occluded_region_short.scene");
  const mansard::Config config = frame_config(scene);
  Bench& b = started_bench(options, bench_out, config, kShortLinePeriod);
  PublishWatch publish(b);
  const int cut_blank = 8;
  const int kept = config.height + cut_blank - config.launch_lines;
  for (int index = 0; index < 5; ++index)
    b.queue_frame(uint16_t(0x60 + index), config, mansard::render_frame(scene, index),
                  index == 0 || index == 4 ? kShortBlankLines : cut_blank);
  b.set_row_shift(2, 0, -50);
  b.set_row_shift(3, 0, 50);
  b.delay_lines_from(b.frame(4).first_line, 333);

  // core cycle of the launch of the kept row and of each frame start
  const Signal now = b.signal("u_sequencer.now");
  const Signal launch_req = b.signal("u_sequencer.launch_req");
  const Signal launch_row = b.signal("u_sequencer.launch_row");
  const Signal launch_frame = b.signal("u_sequencer.launch_frame");
  const Signal header_event = b.signal("u_ingest.header_event");
  const Signal header_row = b.signal("u_ingest.header_row");
  const Signal header_frame = b.signal("u_ingest.header_frame");
  std::vector<int64_t> launches(5, -1);
  std::vector<int64_t> starts(5, -1);
  std::vector<int64_t> start_times(5, -1);
  b.watch([&] {
    if (launch_req.value() && int(launch_row.value()) == kept) {
      const size_t index = size_t(launch_frame.value()) - 0x60;
      if (index < 5 && launches[index] < 0) launches[index] = int64_t(now.value());
    }
    if (header_event.value() && header_row.value() == 0) {
      const size_t index = size_t(header_frame.value()) - 0x60;
      if (index < 5 && starts[index] < 0) {
        starts[index] = int64_t(now.value());
        start_times[index] = b.now();
      }
    }
    return false;
  });

  finish_settings_frame(b, publish, 0);
  const int planned[] = {-30, 30, 200};
  for (size_t index = 1; index < 4; ++index) {
    const FramePlan& plan = b.frame(index);
    const OutputPacket* packet = wait_packet(b, plan, kept);
    if (!packet) continue;
    const int64_t end = packet_end(b, *packet);
    b.run_until([&] { return starts[index + 1] >= 0 && b.now() >= end; }, end + 10 * kUs, "the cut");
    const int64_t distance = starts[index + 1] - launches[index];
    char text[160];
    std::snprintf(text, sizeof text, "frame %u: next frame start %lld core cycles from the launch of row %d, planned %d",
                  plan.number, (long long)distance, kept, planned[index - 1]);
    b.note(text);
    if (distance < planned[index - 1] - 3 || distance > planned[index - 1] + 3)
      b.fail("the frame start missed its place against the launch");

    check_last_rows(b, index, 2);
    if (index < 3) {
      expect_publish(b, publish, index, end, "the end of the packet of the row launched at the cut");
    } else {
      expect_publish(b, publish, index, start_times[index + 1], "the next frame start in the core");
    }
  }
  finish_settings_frame(b, publish, 4);
  drain(b);
}

}  // namespace

void add_settings_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_settings_width", true, top_settings_width});
  list.push_back({"top_settings_height", true, top_settings_height});
  list.push_back({"top_settings_line_period", true, top_settings_line_period});
  list.push_back({"top_settings_error_tail", true, top_settings_error_tail});
  list.push_back({"top_frame_cut", true, top_frame_cut});
}

}  // namespace top_bench
