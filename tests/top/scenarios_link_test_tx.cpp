// Transmit test mode: entry and exit around launches, snapshots in the mode,
// and both test modes at once.
#include "scenario_util.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "scene.h"

namespace top_bench {

// A named namespace, so that these names hide any of the receive side's
// instead of clashing with them.
namespace link_test_tx {

// REGISTERS
constexpr uint16_t kLinkTest = 0x0005;
constexpr uint32_t kRxPrbs = 1u << 0;
constexpr uint32_t kTxPrbs = 1u << 1;
constexpr uint16_t kLaneBlock = 0x0300;   // 0x10 a lane
constexpr uint16_t kLaneStatus = 1;
constexpr uint16_t kLaneErrors = 4;
constexpr uint16_t kLaneBitsLow = 5;
constexpr uint32_t kLaneLocked = 1u << 8;
constexpr uint32_t kLaneTrained = 1u << 9;
constexpr uint32_t kIrqSnapshotPublished = 1u << 0;

// FRAMES AND PLACEMENT
// 64 x 16 frames at P = 400 and 16 blank lines, 142 us a frame.
constexpr int kRows = 16;

// The LINK_TEST register changes on a reg_clk edge placed from the predicted
// launch request. It reaches tx_sclk two or three cycles later and a launch
// request three or four, so a change 60 ns or more before the request must
// keep the row off the wire and one 60 ns or more after it must let the row
// leave whole. In between either is allowed, never a cut.
constexpr int64_t kClear = 60 * kNs;
// From the register change, or from the end of the packet on the wire, to
// the first or last PRBS bit on the wire: the synchronizer and the output
// pipeline.
constexpr int64_t kModeLatency = 250 * kNs;
// Core cycles from a launch request to its acknowledge. The handshake takes
// about six, and a stalled one would hold the request for a line or more.
constexpr int64_t kAcknowledgeLimit = 32;

uint16_t lane_register(int lane, uint16_t field) { return uint16_t(kLaneBlock + 0x10 * lane + field); }

int64_t packet_end(const Bench& b, const OutputPacket& packet) {
  return packet.start + int64_t(packet.words.size() + 1) * 4 * b.clock_period("tx_pll");
}

// Row and row-0 packets on the wire, as OUTPUT_ROWS and OUTPUT_FRAMES count them.
std::map<int, uint32_t> wire_counters(const Bench& b) {
  uint32_t rows = 0, frames = 0;
  for (const OutputPacket& packet : b.packets()) {
    if (packet.words.empty()) continue;
    ++rows;
    frames += packet.frame_start;
  }
  return {{kOutputFrames, frames}, {kOutputRows, rows}};
}

// MODE REGISTER
// Times at which LINK_TEST.TX_PRBS rose and fell in the register block.
struct ModeLog {
  std::shared_ptr<std::vector<int64_t>> on, off;
};

ModeLog watch_mode(Bench& b, const Signal& level) {
  return {log_rises(b, [level] { return level.value() != 0; }), log_rises(b, [level] { return level.value() == 0; })};
}

// Reg_clk edges from the first edge after bit 55 of a LINK_TEST write to the
// change of TX_PRBS, measured with the link idle.
int link_test_edges(Bench& b, const Signal& level) {
  const ModeLog mode = watch_mode(b, level);
  const int64_t period = b.clock_period("reg");
  const int64_t edge = b.rising_edge_after("reg", b.now() + 15 * kUs);
  expect_status(b, b.spi_write_at(kLinkTest, kTxPrbs, edge - 1 * kNs), kSpiOk, "calibrating LINK_TEST write");
  b.run_until([&] { return !mode.on->empty(); }, edge + 2 * kUs, "TX_PRBS to rise");
  b.write_ok(kLinkTest, 0);
  const int64_t lag = mode.on->front() - edge;
  const int edges = int(std::llround(double(lag) / double(period)));
  b.note(say("TX_PRBS rises ", lag / 1e3, " ns after the first reg_clk edge of its write (", edges, " edges)"));
  if (std::llabs(lag - edges * period) > 10) b.fail("TX_PRBS does not change on a reg_clk edge");
  return edges;
}

// Writes LINK_TEST so that it changes on the reg_clk edge `edge`.
void write_link_test_at(Bench& b, uint32_t value, int64_t edge, int edges) {
  expect_status(b, b.spi_write_at(kLinkTest, value, edge - edges * b.clock_period("reg") - 1 * kNs), kSpiOk,
                "timed LINK_TEST write");
}

// The same on the reg_clk edge nearest `target`, which it returns.
int64_t place_link_test(Bench& b, uint32_t value, int64_t target, int edges) {
  const int64_t edge = b.rising_edge_after("reg", target - b.clock_period("reg") / 2);
  write_link_test_at(b, value, edge, edges);
  return edge;
}

// The register change seen near its planned edge, less the launch request.
int64_t placed_distance(Bench& b, const std::vector<int64_t>& changes, int64_t edge, const CoreEvent* launch,
                        const char* what) {
  const int64_t change = first_at_or_after(changes, edge - 1 * kNs);
  if (change < 0 || change > edge + 1 * kNs) throw Abort{say(what, ": TX_PRBS did not change on its planned edge")};
  if (!launch) throw Abort{say(what, ": the racing launch was not traced")};
  return change - launch->time;
}

// The frame in which the mode began: rows before `row` as the model, `row`
// whole or not sent as the distance allows, no later row, no statistics.
void settle_entry(Bench& b, size_t index, int row, int64_t distance) {
  FramePlan& plan = b.frame(index);
  const OutputPacket* packet = b.find_packet(plan.number, row);
  b.note(say("frame ", plan.number, ": TX_PRBS rose ", distance / 1e3, " ns (",
             double(distance) / double(b.clock_period("core")), " core cycles) from the launch of row ", row, ", row ",
             row, packet ? " sent" : " not sent"));
  if (distance <= -kClear && packet)
    b.fail(say("frame ", plan.number, ": row ", row, " sent although the mode began ", -distance / 1e3,
               " ns before its launch"));
  if (distance >= kClear && !packet)
    b.fail(say("frame ", plan.number, ": row ", row, " not sent although the mode began ", distance / 1e3,
               " ns after its launch"));
  plan.errors.truncated_by_reset = true;
  plan.errors.reset_slot = (packet ? row : row - 1) + plan.config.launch_lines;
  plan.publishes = false;
}

// A frame whose row 0 was launched in the mode sends nothing.
void unsent_frame(Bench& b, size_t index) {
  b.frame(index).opens = false;
  b.frame(index).publishes = false;
}

void plant_if_asked(Bench& b, int64_t entry) {
  if (b.options().plant == "prbs") b.tx_prbs().plant_error(2, entry + 5 * kUs);
}

// CHECKS
// Every row of every frame launched at its slot time, DL P + 1 cycles after
// its header, and acknowledged at once.
void check_launches(Bench& b, const CoreTrace& log, const std::vector<int64_t>& request_falls, int64_t delay) {
  const int64_t core = b.clock_period("core");
  int64_t launches = 0, slowest = 0;
  for (size_t index = 0; index < b.frame_count(); ++index) {
    const FramePlan& plan = b.frame(index);
    for (int row = 0; row < plan.config.height; ++row) {
      const CoreEvent* header = log.header(plan.number, row);
      const CoreEvent* launch = log.launch(plan.number, row);
      if (!header || !launch) {
        b.fail(say("frame ", plan.number, " row ", row, ": ", !header ? "no header" : "not launched"));
        continue;
      }
      ++launches;
      if (launch->cycle - header->cycle != delay)
        b.fail(say("frame ", plan.number, " row ", row, " launched ", launch->cycle - header->cycle,
                   " cycles after its header, its slot is at ", delay));
      const int64_t acknowledge = first_at_or_after(request_falls, launch->time);
      const int64_t cycles = acknowledge < 0 ? -1 : (acknowledge - launch->time) / core;
      if (cycles < 0 || cycles > kAcknowledgeLimit)
        b.fail(say("frame ", plan.number, " row ", row, ": launch request not acknowledged within ",
                   kAcknowledgeLimit, " core cycles"));
      slowest = std::max(slowest, cycles);
    }
  }
  b.note(say(launches, " launches at their slot time, each acknowledged within ", slowest, " core cycles"));
}

// The transmit lanes from `from` to `to`: a PRBS-7 run on every lane for each
// period of TX_PRBS, starting after the register change and the packet on
// the wire, ending after the register fell, with no bit error; training
// everywhere else outside packets; a row 0 first after each exit.
void check_tx_lanes(Bench& b, const ModeLog& mode, int64_t from, int64_t to) {
  std::vector<std::pair<int64_t, int64_t>> periods;
  for (int64_t on : *mode.on) {
    if (on < from || on >= to) continue;
    const int64_t off = first_at_or_after(*mode.off, on);
    periods.push_back({on, off < 0 || off > to ? to : off});
  }
  const TxLaneReport report = b.tx_prbs().analyse(b.packets(), from, to);
  const int64_t bit = b.clock_period("tx_pll") / 2;
  if (b.tx_prbs().planted_at() >= 0) b.note(say("bit error planted on lane 2 at ", b.tx_prbs().planted_at() / 1e6, " us"));

  for (const std::string& overlap : report.overlaps) b.fail(overlap);
  for (size_t index = 0; index < std::min<size_t>(report.clock_gaps.size(), 4); ++index)
    b.fail(say("tx_clk edge late at ", report.clock_gaps[index] / 1e6, " us"));
  for (const TxLaneGap& gap : report.gaps)
    b.fail(say("lane ", gap.lane, ": ", gap.bits, " bits at ", gap.start / 1e6,
               " us are neither packet, training nor PRBS-7"));
  if (report.short_gaps > 0)
    b.note(say(report.short_gaps, " bits at transitions match neither side, at most ", kTxGapSlack, " in a row"));

  for (int lane = 0; lane < 4; ++lane) {
    const std::vector<PrbsRun>& runs = report.runs[size_t(lane)];
    if (runs.size() != periods.size())
      b.fail(say("lane ", lane, ": ", runs.size(), " PRBS-7 runs on the wire, TX_PRBS was set ", periods.size(),
                 " times"));
    for (size_t index = 0; index < std::min(runs.size(), periods.size()); ++index) {
      const PrbsRun& run = runs[index];
      const int64_t on = periods[index].first, off = periods[index].second;
      int64_t free = on;
      for (const OutputPacket& packet : b.packets())
        if (packet.start < run.start) free = std::max(free, packet_end(b, packet));
      if (run.errors != 0)
        b.fail(say("lane ", lane, ": ", run.errors, run.errors == 1 ? " bit error" : " bit errors",
                   " in the PRBS-7 run from ", run.start / 1e6, " us"));
      if (run.start < on || run.start > free + kModeLatency)
        b.fail(say("lane ", lane, ": PRBS-7 from ", (run.start - on) / 1e3, " ns after TX_PRBS rose, the wire was free ",
                   (free - on) / 1e3, " ns after it"));
      if (off < to && (run.end < off || run.end > off + kModeLatency))
        b.fail(say("lane ", lane, ": PRBS-7 ends ", (run.end - off) / 1e3, " ns after TX_PRBS fell"));
      const PrbsRun& reference = report.runs[0].size() > index ? report.runs[0][index] : run;
      if (std::llabs(run.start - reference.start) > 12 * bit || (off < to && std::llabs(run.end - reference.end) > 12 * bit))
        b.fail(say("lane ", lane, ": PRBS-7 from ", run.start / 1e6, " to ", run.end / 1e6,
                   " us, lane 0 from ", reference.start / 1e6, " to ", reference.end / 1e6, " us"));
    }
  }

  for (size_t index = 0; index < periods.size(); ++index) {
    const int64_t on = periods[index].first, off = periods[index].second;
    const OutputPacket* before = nullptr;
    const OutputPacket* after = nullptr;
    const PrbsRun* run = index < report.runs[0].size() ? &report.runs[0][index] : nullptr;
    for (const OutputPacket& packet : b.packets()) {
      if (packet.start < (run ? run->start : on)) before = &packet;
      if (packet.start > off && !after) after = &packet;
    }
    std::string text = say("TX_PRBS from ", on / 1e6, " to ", off / 1e6, " us");
    if (run) {
      text += say(": PRBS-7 on lane 0 from ", (run->start - on) / 1e3, " ns after the rise to ",
                  (run->end - off) / 1e3, " ns after the fall, ", run->bits(), " bits");
      if (before)
        text += say(", ", (run->start - packet_end(b, *before)) / 1e3, " ns after the end of frame ", before->frame,
                    " row ", before->row);
      if (after && off < to)
        text += say(", ", (after->start - run->end) / 1e3, " ns before frame ", after->frame, " row ", after->row);
    }
    b.note(text);
    if (after && off < to && !after->frame_start)
      b.fail(say("first packet after the exit at ", off / 1e6, " us is frame ", after->frame, " row ", after->row));
  }
}

// LAST_FRAME_* as published for the frame at `index`: number, occluded,
// invalid, rows and dropped.
void expect_last_frame(Bench& b, size_t index, const char* when) {
  const FramePlan& plan = b.frame(index);
  mansard::FrameStats stats;
  expected_rows(plan, &stats);
  const std::array<uint32_t, 5> model{{plan.number, stats.occluded, stats.invalid, stats.rows_sent, 0}};
  std::array<uint32_t, 5> read{};
  for (size_t field = 0; field < read.size(); ++field) read[field] = b.read_ok(uint16_t(kCounters + kStatFrame + field));
  if (read != model)
    b.fail(say(when, ": LAST_FRAME_* read frame ", read[0], " occluded ", read[1], " invalid ", read[2], " rows ",
               read[3], " dropped ", read[4], ", the last frame published is ", model[0], " with occluded ",
               model[1], " invalid ", model[2], " rows ", model[3], " dropped 0"));
  else
    b.note(say(when, ": LAST_FRAME_* hold frame ", plan.number));
}

// SCENE AND BRING-UP
struct TestBench {
  Bench* bench;
  mansard::Scene scene;
  mansard::Config config;
  int edges = 0;
  ModeLog mode;
  int64_t recorded_from = 0;
};

TestBench start_test_bench(const Settings& settings, Options& options, Bench*& bench_out) {
  Bench* bench = bench_out = new Bench(options);
  Bench& b = *bench;
  mansard::Scene scene = load(settings, "occluded_region_short.scene");
  scene.height = kRows;
  const mansard::Config config = frame_config(scene);
  b.power_up();
  const Signal level = b.signal("u_ctrl.link_test_tx");
  const int edges = link_test_edges(b, level);
  start_frames(b, config, kShortLinePeriod);
  b.tx_prbs().start();
  return {bench, scene, config, edges, watch_mode(b, level), b.now()};
}

void queue_frames(TestBench& test, int first, int count, int blank) {
  for (int index = first; index < first + count; ++index)
    test.bench->queue_frame(uint16_t(0x300 + index), test.config, mansard::render_frame(test.scene, index), blank);
}

const CoreEvent& wait_header(Bench& b, const CoreTrace& log, size_t index, int row) {
  const FramePlan& plan = b.frame(index);
  b.run_until([&] { return log.header(plan.number, row) != nullptr; }, b.line_time(plan.first_line + row + 2),
              "a header");
  return *log.header(plan.number, row);
}

// The core_clk edge of the launch request of the row with this header. The
// rounded clock period drifts by a few ns over DL P cycles, so the estimate is
// moved to the nearest edge.
int64_t predicted_launch(Bench& b, const CoreEvent& header, int64_t delay) {
  const int64_t core = b.clock_period("core");
  return b.rising_edge_after("core", header.time + delay * core - core / 2);
}

// Runs to 5 us after the launch of the last row of a frame.
void pass_last_launch(Bench& b, const CoreTrace& log, size_t index, int64_t delay) {
  const int last = b.frame(index).config.height - 1;
  const int64_t launch = predicted_launch(b, wait_header(b, log, index, last), delay);
  b.run_for(std::max<int64_t>(0, launch + 5 * kUs - b.now()));
}

void check_no_cut(Bench& b) {
  for (const OutputPacket& packet : b.packets())
    if (!packet.complete || !packet.crc_ok)
      b.fail(say("packet of frame ", packet.frame, " row ", packet.row, " at ", packet.start / 1e6, " us arrived ",
                 packet.complete ? "with a bad CRC" : "cut"));
}

// ENTRY AND EXIT AROUND LAUNCHES
// Four times the mode begins near the launch of a row in mid-frame and ends
// in the next frame, near the launch of a row in mid-frame or of row 0 of the
// frame after. The register change is placed 60 ns before the launch
// request, in the core cycle of the request, one reg_clk edge after that, or
// in the middle of the row's packet. A placement in the launch cycle takes
// the first row from row 6 on whose launch cycle holds a reg_clk edge, so
// that it does not depend on the phase of the two clocks. The row 0 launch
// has no choice of row, so its placement takes the reg_clk edge nearest the
// request.
enum class Place { kBefore, kLaunchCycle, kNextEdge, kMidPacket, kNearest };

constexpr int kFirstRacingRow = 6;
constexpr int kRacingRow = 9;
constexpr int64_t kMidPacket = 450 * kNs;

struct TestCycle {
  Place entry;
  bool exit_at_row0;     // else in mid-frame of the next frame
  Place exit;
};

constexpr TestCycle kCycles[] = {
    {Place::kBefore, true, Place::kBefore},
    {Place::kLaunchCycle, false, Place::kLaunchCycle},
    {Place::kNextEdge, false, Place::kNextEdge},
    {Place::kMidPacket, true, Place::kNearest},
};

struct Racing {
  int row = 0;
  int64_t launch = 0;    // predicted request
  int64_t edge = 0;      // planned register change
};

// Picks the racing row of a frame and the reg_clk edge for a placement.
Racing choose_racing(Bench& b, const CoreTrace& log, size_t index, bool row0, Place place, int64_t delay) {
  const int64_t core = b.clock_period("core");
  const int64_t reg = b.clock_period("reg");
  Racing racing;
  racing.row = row0 ? 0 : place == Place::kLaunchCycle ? kFirstRacingRow : kRacingRow;
  for (;; ++racing.row) {
    if (racing.row >= b.frame(index).config.height - 1) throw Abort{"no row with a reg_clk edge in its launch cycle"};
    racing.launch = predicted_launch(b, wait_header(b, log, index, racing.row), delay);
    const int64_t first = b.rising_edge_after("reg", racing.launch - 1);
    switch (place) {
      case Place::kBefore: racing.edge = b.rising_edge_after("reg", racing.launch - kClear - reg); break;
      case Place::kLaunchCycle: racing.edge = first; break;
      case Place::kNextEdge: racing.edge = first + reg; break;
      case Place::kMidPacket: racing.edge = b.rising_edge_after("reg", racing.launch + kMidPacket); break;
      case Place::kNearest: racing.edge = b.rising_edge_after("reg", racing.launch - reg / 2); break;
    }
    if (place != Place::kLaunchCycle || first < racing.launch + core) return racing;
  }
}

// Places a change of LINK_TEST against a launch of the frame at `index` and
// returns the row and the distance from its launch request to the change.
struct Raced {
  int row;
  int64_t distance;
};

Raced race_link_test(Bench& b, const CoreTrace& log, const TestBench& test, size_t index, bool row0, Place place,
                     uint32_t value, int64_t delay) {
  const Racing racing = choose_racing(b, log, index, row0, place, delay);
  write_link_test_at(b, value, racing.edge, test.edges);
  const uint16_t number = b.frame(index).number;
  b.run_until([&] { return log.launch(number, racing.row) != nullptr; }, racing.edge + 2 * kUs, "the racing launch");
  b.run_for(5 * kUs);
  return {racing.row, placed_distance(b, value ? *test.mode.on : *test.mode.off, racing.edge,
                                      log.launch(number, racing.row), value ? "entry" : "exit")};
}

void top_tx_test_entry_exit(const Settings& settings, Options& options, Bench*& bench_out) {
  const size_t cycles = sizeof kCycles / sizeof kCycles[0];
  options.time_limit = 2800 * kUs;
  TestBench test = start_test_bench(settings, options, bench_out);
  Bench& b = *test.bench;
  queue_frames(test, 0, int(2 * cycles + 3), kShortBlankLines);
  const auto log = trace_core(b);
  const Signal request = b.signal("u_sequencer.launch_req");
  const auto request_falls = log_rises(b, [request] { return request.value() == 0; });
  const int64_t core = b.clock_period("core");
  int in_launch_cycle = 0;

  finish_frame(b, 0);
  const int64_t delay = measured_launch_delay(b, *log, kShortLinePeriod);
  for (size_t cycle = 0; cycle < cycles; ++cycle) {
    const TestCycle& placement = kCycles[cycle];
    const size_t entry = 1 + 2 * cycle;

    // entry in mid-frame
    const Raced in = race_link_test(b, *log, test, entry, false, placement.entry, kTxPrbs, delay);
    if (cycle == 0) plant_if_asked(b, b.now());
    if (placement.entry == Place::kLaunchCycle) in_launch_cycle += in.distance >= 0 && in.distance < core;
    settle_entry(b, entry, in.row, in.distance);
    unsent_frame(b, entry + 1);

    // in the mode: OUTPUT_ROWS and OUTPUT_FRAMES count the wire only
    b.check_counters(wire_counters(b));

    // exit in mid-frame of the next frame or at row 0 of the frame after
    const size_t exit = placement.exit_at_row0 ? entry + 2 : entry + 1;
    const FramePlan& left = b.frame(exit);
    const Raced out = race_link_test(b, *log, test, exit, placement.exit_at_row0, placement.exit, 0, delay);
    const int64_t exit_distance = out.distance;
    if (placement.exit == Place::kLaunchCycle) in_launch_cycle += exit_distance >= 0 && exit_distance < core;
    const OutputPacket* packet = b.find_packet(left.number, out.row);
    b.note(say("frame ", left.number, ": TX_PRBS fell ", exit_distance / 1e3, " ns (",
               double(exit_distance) / double(core), " core cycles) from the launch of row ", out.row, ", row ",
               out.row, packet ? " sent" : " not sent"));
    if (!placement.exit_at_row0) {
      // The transmitter waits for the next row 0.
      if (packet) b.fail(say("frame ", left.number, ": row ", out.row, " sent after an exit in mid-frame"));
      continue;
    }
    if (exit_distance <= -kClear && !packet)
      b.fail(say("frame ", left.number, ": row 0 not sent although the mode ended ", -exit_distance / 1e3,
                 " ns before its launch"));
    if (exit_distance >= kClear && packet)
      b.fail(say("frame ", left.number, ": row 0 sent although the mode ended ", exit_distance / 1e3,
                 " ns after its launch"));
    if (!packet) unsent_frame(b, exit);
  }
  if (in_launch_cycle < 2) b.fail("the launch-cycle placements missed the launch cycle");

  for (size_t index = 2 * cycles + 1; index < b.frame_count(); ++index)
    if (b.frame(index).opens) finish_frame(b, index);
  drain(b);
  b.check_counters(wire_counters(b));
  check_no_cut(b);
  check_launches(b, *log, *request_falls, delay);
  check_tx_lanes(b, test.mode, test.recorded_from, b.now() - 2 * kUs);
}

// ENTRY IN THE LAUNCH CYCLE OF TX_SCLK
// The mode may change only in a tx_sclk cycle in which no launch starts. Eight
// frames each enter the mode near the launch of a row in mid-frame, with the
// register change between 0 and 28.9 ns after the launch request. A launch is
// on a core_clk edge and the change on a reg_clk edge, so the distance is a
// multiple of 20/9 ns, and the header arrivals set it row by row. Each frame
// aims at its own distance, spread evenly over the range, and takes the row
// among rows 1 to 10 that comes nearest. The probes give the tx_sclk cycles from the synchronized mode
// request reaching the framer to the launch request reaching the
// transmitter. The mode switches only after a registered change flag and
// with no launch waiting, so a mode request two cycles or more ahead keeps
// the row off the wire, and one cycle ahead, in the same cycle or behind
// lets it leave whole. The placements must cover the two outcomes, the
// launch cycle and both sides of it. The mode ends in the blanking, so the
// next frame leaves from row 0.
constexpr int kRaceFrames = 8;
constexpr int kFirstStep = 0;    // of 20/9 ns
constexpr int kLastStep = 13;    // 28.9 ns
constexpr int kLastCandidate = 10;

void top_tx_test_launch_race(const Settings& settings, Options& options, Bench*& bench_out) {
  const size_t placements = kRaceFrames;
  options.time_limit = 2400 * kUs;
  TestBench test = start_test_bench(settings, options, bench_out);
  Bench& b = *test.bench;
  queue_frames(test, 0, int(placements + 2), kShortBlankLines);
  const auto log = trace_core(b);
  const Signal launch_request = b.signal("u_sequencer.launch_req");
  const auto request_falls = log_rises(b, [launch_request] { return launch_request.value() == 0; });
  const Signal mode_request = b.signal("framer.test_request");
  const Signal arrived = b.signal("u_link_tx.request");
  const auto mode_arrivals = log_rises(b, [mode_request] { return mode_request.value() != 0; });
  const auto launch_arrivals = log_rises(b, [arrived] { return arrived.value() != 0; });
  const int64_t core = b.clock_period("core");
  const int64_t reg = b.clock_period("reg");
  const int64_t tx_sclk = 2 * b.clock_period("tx_pll");
  int ahead = 0, same = 0, behind = 0, kept_off = 0;

  finish_frame(b, 0);
  const int64_t delay = measured_launch_delay(b, *log, kShortLinePeriod);
  for (size_t index = 1; index <= placements; ++index) {
    const FramePlan& plan = b.frame(index);
    // The launches of rows 1 to 10 are all still ahead when row 10 arrives.
    wait_header(b, *log, index, kLastCandidate);
    // Each frame aims at its own step, spread evenly over the range, and
    // takes the row and reg_clk edge (the first or the second after the
    // launch) nearest to it.
    const int target = kFirstStep + int((index - 1) * (kLastStep - kFirstStep) / (placements - 1));
    int row = -1, chosen_step = -1;
    int64_t edge = 0;
    for (int candidate = 1; candidate <= kLastCandidate; ++candidate) {
      const CoreEvent& header = *log->header(plan.number, candidate);
      if (header.time + delay * core < b.now() + 20 * kUs) continue;
      const int64_t launch = predicted_launch(b, header, delay);
      for (int64_t later = 0; later <= reg; later += reg) {
        const int64_t first = b.rising_edge_after("reg", launch - reg / 18) - launch + later;
        const int step = int(std::llround(double(first) * 9 / double(reg)));
        if (step < kFirstStep || step > kLastStep) continue;
        if (row < 0 || std::abs(step - target) < std::abs(chosen_step - target)) {
          row = candidate;
          chosen_step = step;
          edge = launch + first;
        }
      }
    }
    if (row < 0) throw Abort{say("frame ", plan.number, ": no row with a reg_clk edge in the range")};
    write_link_test_at(b, kTxPrbs, edge, test.edges);
    if (index == 1) plant_if_asked(b, edge);
    pass_last_launch(b, *log, index, delay);
    const int64_t distance = placed_distance(b, *test.mode.on, edge, log->launch(plan.number, row), "entry");
    const int64_t mode_at = first_at_or_after(*mode_arrivals, edge);
    const int64_t launch_at = first_at_or_after(*launch_arrivals, log->launch(plan.number, row)->time);
    if (mode_at < 0 || launch_at < 0) throw Abort{say("frame ", plan.number, ": arrivals in tx_sclk not traced")};
    const int64_t cycles = (launch_at - mode_at + tx_sclk / 2 + 64 * tx_sclk) / tx_sclk - 64;
    const OutputPacket* packet = b.find_packet(plan.number, row);
    b.note(say("frame ", plan.number, ": TX_PRBS rose ", distance / 1e3, " ns after the launch of row ", row,
               ", the mode request reached the framer ", cycles, " tx_sclk cycles before the launch request, row ",
               row, packet ? " sent" : " not sent"));
    if ((cycles >= 2) == (packet != nullptr))
      b.fail(say("frame ", plan.number, ": row ", row, packet ? " sent" : " not sent", " with the mode request ",
                 cycles, " tx_sclk cycles ahead of the launch request"));
    (cycles >= 1 ? ahead : cycles == 0 ? same : behind) += 1;
    if (cycles >= 2) kept_off += 1;
    settle_entry(b, index, row, distance);
    b.write_ok(kLinkTest, 0);
  }
  b.note(say("mode request ahead of the launch request in ", ahead, " placements, in the same tx_sclk cycle in ",
             same, ", behind in ", behind));
  if (ahead == 0 || same == 0 || behind == 0) b.fail("the placements do not cover the launch cycle and both sides");
  if (kept_off == 0 || kept_off == ahead + same + behind) b.fail("the placements do not give both outcomes");

  finish_frame(b, placements + 1);
  drain(b);
  b.check_counters(wire_counters(b));
  check_no_cut(b);
  check_launches(b, *log, *request_falls, delay);
  check_tx_lanes(b, test.mode, test.recorded_from, b.now() - 2 * kUs);
}

// SNAPSHOTS IN THE MODE (DR-34)
// The transmitter answers every launch in the mode at once and marks it not
// sent, so a frame with a row not sent publishes nothing, and a SNAPSHOT
// write publishes the statistics last published at a frame end. Frame 1
// enters the mode just before the launch of row 5, frame 3 just before the
// launch of its last row, whose statistics then reach the register block but
// must never be published, and frame 4 is wholly in the mode. Frames 2 and 5
// follow an exit and publish at the end of their last packet, which the
// snapshot interrupt times. A host snapshot with its reads takes about 30
// lines, so the frames have 52 blank lines and each exit follows the
// snapshot before it at once.
constexpr int kEarlyRow = 5;
constexpr int kSnapshotBlankLines = 52;
constexpr int64_t kPublishLimit = 500 * kNs;

struct PublishLog {
  Bench& b;
  std::shared_ptr<std::vector<int64_t>> times;
  int64_t cleared = 0;

  explicit PublishLog(Bench& bench) : b(bench) {
    b.write_ok(kIrqEnable, b.read_ok(kIrqEnable) | kIrqSnapshotPublished);
    Bench* pointer = &b;
    times = log_rises(b, [pointer] { return pointer->irq_asserted(); });
    clear();
  }

  void clear() {
    b.write_ok(kIrqStatus, kIrqSnapshotPublished);
    cleared = b.now();
  }

  int64_t first() const { return first_at_or_after(*times, cleared); }

  void expect_none(const char* since) {
    if (first() >= 0) b.fail(say("a snapshot was published at ", first() / 1e6, " us, after ", since));
  }
};

// A SNAPSHOT write: the sequence rises by one, the cumulative counters count
// the wire, and LAST_FRAME_* hold the frame at `published`.
void host_snapshot(Bench& b, PublishLog& publish, size_t published, const char* when) {
  b.check_counters(wire_counters(b));
  expect_last_frame(b, published, when);
  publish.clear();
}

// The frame after an exit: the exit came before its row 0 was launched, and
// its statistics are published at the end of its last packet.
void expect_frame_end_publish(Bench& b, PublishLog& publish, const CoreTrace& log, const ModeLog& mode,
                              size_t index) {
  const FramePlan& plan = b.frame(index);
  const int last = plan.config.height - 1;
  finish_frame(b, index);
  const CoreEvent* row0 = log.launch(plan.number, 0);
  if (!row0 || mode.off->empty() || mode.off->back() > row0->time - kClear)
    b.fail(say("frame ", plan.number, ": the exit did not come before the launch of row 0"));
  const OutputPacket* packet = b.find_packet(plan.number, last);
  if (!packet) return;
  const int64_t end = packet_end(b, *packet);
  const int64_t seen = publish.first();
  if (seen < 0)
    b.fail(say("frame ", plan.number, ": no publish seen"));
  else if (seen < end || seen > end + kPublishLimit)
    b.fail(say("frame ", plan.number, ": published ", (seen - end) / 1e3, " ns after the end of row ", last));
  else
    b.note(say("frame ", plan.number, ": published ", (seen - end) / 1e3, " ns after the end of row ", last));
  publish.clear();
}

void top_tx_test_snapshot(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 2800 * kUs;
  TestBench test = start_test_bench(settings, options, bench_out);
  Bench& b = *test.bench;
  const int last = kRows - 1;
  queue_frames(test, 0, 6, kSnapshotBlankLines);
  const auto log = trace_core(b);
  const Signal request = b.signal("u_sequencer.launch_req");
  const auto request_falls = log_rises(b, [request] { return request.value() == 0; });
  const Signal arrived = b.signal("core_stats.target_valid");
  const auto arrivals = log_rises(b, [arrived] { return arrived.value() != 0; });
  PublishLog publish(b);

  finish_frame(b, 0);
  publish.clear();
  const int64_t delay = measured_launch_delay(b, *log, kShortLinePeriod);

  // frame 1: the mode from just before the launch of row 5
  const CoreEvent& early = wait_header(b, *log, 1, kEarlyRow);
  const int64_t early_edge = place_link_test(b, kTxPrbs, predicted_launch(b, early, delay) - kClear, test.edges);
  plant_if_asked(b, early_edge);
  pass_last_launch(b, *log, 1, delay);
  settle_entry(b, 1, kEarlyRow,
               placed_distance(b, *test.mode.on, early_edge, log->launch(b.frame(1).number, kEarlyRow), "entry"));
  publish.expect_none("frame 1 entered the mode");
  host_snapshot(b, publish, 0, "snapshot in the mode after frame 1");
  b.write_ok(kLinkTest, 0);
  host_snapshot(b, publish, 0, "snapshot after the exit, before frame 2 ends");
  expect_frame_end_publish(b, publish, *log, test.mode, 2);

  // frame 3: the mode from just before the launch of its last row
  const int64_t late_launch = predicted_launch(b, wait_header(b, *log, 3, last), delay);
  const int64_t late_edge = place_link_test(b, kTxPrbs, late_launch - kClear, test.edges);
  b.run_for(late_launch + 5 * kUs - b.now());
  settle_entry(b, 3, last,
               placed_distance(b, *test.mode.on, late_edge, log->launch(b.frame(3).number, last), "entry"));
  const int64_t arrival = first_at_or_after(*arrivals, late_launch);
  if (arrival >= 0)
    b.note(say("frame ", b.frame(3).number, ": statistics reach the register block ", (arrival - late_launch) / 1e3,
               " ns after the launch of row ", last));
  else
    b.note(say("frame ", b.frame(3).number, ": no statistics reach the register block"));
  publish.expect_none("the last row of frame 3 was launched in the mode");
  host_snapshot(b, publish, 2, "snapshot in the mode after frame 3");

  // frame 4 wholly in the mode, then the exit before frame 5
  unsent_frame(b, 4);
  pass_last_launch(b, *log, 4, delay);
  publish.expect_none("frame 4 in the mode");
  host_snapshot(b, publish, 2, "snapshot in the mode after frame 4");
  b.write_ok(kLinkTest, 0);
  host_snapshot(b, publish, 2, "snapshot after the exit, before frame 5 ends");
  expect_frame_end_publish(b, publish, *log, test.mode, 5);

  drain(b);
  b.check_counters(wire_counters(b));
  check_no_cut(b);
  check_launches(b, *log, *request_falls, delay);
  check_tx_lanes(b, test.mode, test.recorded_from, b.now() - 2 * kUs);
}

// BOTH MODES AT ONCE
// One write sets RX_PRBS and TX_PRBS while the SoC sends PRBS-7 on all eight
// receive lanes, each from its own state. The receive lanes lock and count
// clean bits at the lane rate, the transmit lanes carry PRBS-7, and after the
// SoC returns to training one write clears both. The link then trains again
// and the next frames are as the model. The prbs plant also flips one bit of
// receive lane 3 between the two snapshots.
constexpr int kBothWords = 60000;     // 400 us of SoC words

std::vector<uint32_t> receive_prbs_words(int count) {
  std::array<uint8_t, 8> state{};
  for (int lane = 0; lane < 8; ++lane) state[size_t(lane)] = uint8_t((0x11 * (lane + 1)) & 0x7F);
  std::vector<uint32_t> words(size_t(count), 0u);
  for (uint32_t& word : words)
    for (int position = 3; position >= 0; --position)
      for (int lane = 0; lane < 8; ++lane) {
        uint8_t& bits = state[size_t(lane)];
        const uint32_t next = ((bits >> 5) ^ (bits >> 6)) & 1;
        bits = uint8_t(((bits << 1) | next) & 0x7F);
        word |= next << (4 * lane + position);
      }
  return words;
}

// Puts `words` on the receive wire back to back from two words after now and
// returns the time at which the last one has left. The SoC keeps about 256
// words ahead of the wire, so the words go in as short pieces, each placed
// while the wire is two words before its start, as inject_packet_now places
// a packet.
int64_t inject_source(Bench& b, const std::vector<uint32_t>& words) {
  constexpr size_t kPiece = 128;
  Bench* bench = &b;
  const int64_t first = b.rx_edges() / 4 + 2;
  for (size_t offset = 0; offset < words.size(); offset += kPiece) {
    const std::vector<uint32_t> piece(words.begin() + ptrdiff_t(offset),
                                      words.begin() + ptrdiff_t(std::min(words.size(), offset + kPiece)));
    if (offset == 0) {
      b.inject_packet_now(piece);
      continue;
    }
    const int64_t start = first + int64_t(offset);
    b.at(b.rx_edge_time(4 * (start - 2)) + b.word_time() / 2, [bench, piece, start] {
      if (bench->rx_edges() / 4 + 2 != start) bench->fail("PRBS-7 source piece off its word");
      bench->inject_packet_now(piece);
    });
  }
  return b.rx_edge_time(4 * (first + int64_t(words.size())));
}

void top_link_test_both(const Settings& settings, Options& options, Bench*& bench_out) {
  options.time_limit = 2600 * kUs;
  TestBench test = start_test_bench(settings, options, bench_out);
  Bench& b = *test.bench;
  queue_frames(test, 0, 1, kShortBlankLines);
  const Signal request = b.signal("u_ctrl.snapshot_request");
  const auto snapshots = log_rises(b, [request] { return request.value() != 0; });
  finish_frame(b, 0);
  b.wait_line(b.frame(0).first_line + kRows + b.frame(0).config.launch_lines + 2);

  b.write_ok(kLinkTest, kRxPrbs | kTxPrbs);
  plant_if_asked(b, b.now());
  if (b.read_ok(kLinkTest) != (kRxPrbs | kTxPrbs)) b.fail("LINK_TEST does not read back both bits");
  std::vector<uint32_t> source = receive_prbs_words(kBothWords);
  if (b.options().plant == "prbs") source[kBothWords / 5] ^= 1u << (4 * 3 + 2);
  const int64_t source_end = inject_source(b, source);
  b.run_for(10 * kUs);
  if (b.read_ok(kStatus) & kStatusTrained) b.fail("STATUS.LINK_TRAINED reads 1 in the receive test mode");

  // two snapshots 300 us apart: every lane locked, clean, counting at its rate
  std::array<uint32_t, 8> first_bits{};
  int64_t first_time = 0;
  for (int round = 0; round < 2; ++round) {
    b.check_counters({});
    const int64_t taken = snapshots->back();
    for (int lane = 0; lane < 8; ++lane) {
      const uint32_t status = b.read_ok(lane_register(lane, kLaneStatus));
      if ((status & (kLaneLocked | kLaneTrained)) != kLaneLocked)
        b.fail(say("lane ", lane, ": LANE_STATUS 0x", std::hex, status, ", expected locked and not trained"));
      const uint32_t errors = b.read_ok(lane_register(lane, kLaneErrors));
      if (errors != 0) b.fail(say("lane ", lane, ": LANE_ERRORS reads ", errors, " on a clean PRBS-7 source"));
      const uint32_t bits = b.read_ok(lane_register(lane, kLaneBitsLow));
      if (round == 0) {
        first_bits[size_t(lane)] = bits;
        if (bits == 0) b.fail(say("lane ", lane, ": no bits checked"));
        continue;
      }
      const double expected = double(taken - first_time) / (b.word_time() / 4.0);
      const double counted = double(bits - first_bits[size_t(lane)]);
      if (std::fabs(counted - expected) > 0.01 * expected + 1024)
        b.fail(say("lane ", lane, ": ", counted, " bits checked between the snapshots, ", expected, " on the wire"));
      else if (lane == 0)
        b.note(say("lane 0: ", counted, " bits checked between the snapshots, ", expected, " on the wire"));
    }
    first_time = taken;
    if (round == 0) b.run_for(std::max<int64_t>(0, first_time + 300 * kUs - b.now()));
  }
  if (first_time >= source_end) b.fail("the second snapshot came after the end of the PRBS-7 source");

  // back to training, then both modes off
  b.run_for(std::max<int64_t>(0, source_end - b.now()) + 2 * kUs);
  b.write_ok(kLinkTest, 0);
  b.wait_status(kStatusRxClock | kStatusTrained, kStatusRxClock | kStatusTrained, 600 * kUs,
                "the receive link to train again");
  b.note("the receive link trained again");
  queue_frames(test, 1, 2, kShortBlankLines);
  finish_frame(b, 1);
  finish_frame(b, 2);
  drain(b);
  std::map<int, uint32_t> expected = wire_counters(b);
  expected[kInputFrames] = 3;
  expected[kCrcErrors] = 0;
  expected[kFramingErrors] = 0;
  expected[kClockLosses] = 0;
  b.check_counters(expected);
  check_no_cut(b);
  check_tx_lanes(b, test.mode, test.recorded_from, b.now() - 2 * kUs);
}

}  // namespace link_test_tx

void add_link_test_tx_scenarios(std::vector<Scenario>& list) {
  list.push_back({"top_tx_test_entry_exit", true, link_test_tx::top_tx_test_entry_exit});
  list.push_back({"top_tx_test_snapshot", true, link_test_tx::top_tx_test_snapshot});
  list.push_back({"top_link_test_both", true, link_test_tx::top_link_test_both});
  list.push_back({"top_tx_test_launch_race", true, link_test_tx::top_tx_test_launch_race});
}

}  // namespace top_bench
