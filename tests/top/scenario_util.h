#ifndef TOP_SCENARIO_UTIL_H
#define TOP_SCENARIO_UTIL_H

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "bench.h"
#include "scenarios.h"
#include "scene.h"

namespace top_bench {

// SHORT FRAMES
// A 96-pixel row needs P >= 1.2 (W + 4) + 64 = 184 and P > W + 84 = 180. We
// use 400 core cycles so that a clock loss, whose detection may take 2 us,
// fits inside one slot with 0.1 line time to spare on either side. The
// minimum blanking is then max(R + 4, R + 2 + ceil((W + 84 + 600) / 400)),
// 13 lines at reach 9, and we send 16.
constexpr int kShortLinePeriod = 400;
constexpr int kShortBlankLines = 16;
constexpr int kFullLinePeriod = 2000;
constexpr int kFullBlankLines = 30;

// Errors and rx resets are placed this far into their slot. Core and tx
// resets come while the packet launched at the slot start is on the wire.
constexpr double kMidSlot = 0.5;
constexpr double kInPacket = 0.15;

// Core, tx and PLL_CORE resets come in this slot of the middle frame, after the
// statistics of the first frame have been read.
constexpr int kResetSlot = 22;

// Log and failure text from its parts, numbers with one decimal.
template <typename... Parts>
std::string say(const Parts&... parts) {
  std::ostringstream stream;
  stream.setf(std::ios::fixed);
  stream.precision(1);
  (stream << ... << parts);
  return stream.str();
}

// SCENES AND BRING-UP
mansard::Scene load(const Settings& settings, const char* name);
mansard::Config frame_config(const mansard::Scene& scene);
int64_t at_fraction(Bench& bench, double fraction);
void bring_up(Bench& bench, const mansard::Config& config, int line_period);
// bring_up after power_up: configure, wait for the link and start the line grid
void start_frames(Bench& bench, const mansard::Config& config, int line_period);

// FRAME ENDS AND CHECKS
void report_cut(Bench& bench, size_t index);
void finish_frame(Bench& bench, size_t index);
void drain(Bench& bench);
void expect_status(Bench& bench, const SpiResult& result, uint8_t status, const char* what);
// Prints the output offset of every row of the frames from `first_frame` on,
// per frame and over all of them, and returns the range in picoseconds.
struct OffsetRange {
  double low;
  double high;
};
OffsetRange report_offsets(Bench& bench, int line_period, size_t first_frame = 0);
void check_scene_coverage(Bench& bench, const mansard::Scene& scene, const FramePlan& plan);
void require_difference(Bench& bench, const FramePlan& plan, const mansard::Config& other);
// The first row that an error detected in slot `error_slot` invalidates.
int first_invalid_row(const mansard::Config& config, int error_slot);
// Rows from `first_invalid` on must leave with no valid word, the row before with some.
void check_invalid_from(Bench& bench, size_t index, int first_invalid);
// The minimum vertical blanking of the specification, in line times.
int minimum_blanking(const mansard::Config& config, int line_period);

// CORE EVENT TRACE
// Packet events, launches and the first input error of each frame, stamped
// with the sequencer's free-running cycle count (u_sequencer.now) and the
// bench time of the core_clk edge that set them.
struct CoreEvent {
  int64_t time = 0;
  int64_t cycle = 0;
  uint16_t frame = 0;
  int row = 0;
  bool valid = false;       // launches only
  int64_t arrival = 0;      // headers only, the ingest's arrival stamp in the same count
};

struct CoreTrace {
  std::vector<CoreEvent> headers;
  std::vector<CoreEvent> row_ends;   // frame and row of the header before
  std::vector<CoreEvent> launches;
  std::vector<CoreEvent> errors;     // frame_error rising
  // last change of the receive activity divider, on rx_clk edge divider_edge
  int64_t divider_edge = -1;
  uint32_t divider_value = 0;

  static const CoreEvent* find(const std::vector<CoreEvent>& list, uint16_t frame, int row) {
    for (auto event = list.rbegin(); event != list.rend(); ++event)
      if (event->frame == frame && event->row == row) return &*event;
    return nullptr;
  }
  const CoreEvent* header(uint16_t frame, int row) const { return find(headers, frame, row); }
  const CoreEvent* row_end(uint16_t frame, int row) const { return find(row_ends, frame, row); }
  const CoreEvent* launch(uint16_t frame, int row) const { return find(launches, frame, row); }
  const CoreEvent* error_between(int64_t from, int64_t to) const {
    for (const CoreEvent& event : errors)
      if (event.time >= from && event.time < to) return &event;
    return nullptr;
  }
};

std::shared_ptr<CoreTrace> trace_core(Bench& bench);

// NEAR-LAUNCH PLACEMENT
// Times at which a level rises, from now on.
std::shared_ptr<std::vector<int64_t>> log_rises(Bench& bench, std::function<bool()> level);
std::shared_ptr<std::vector<int64_t>> log_reset_rises(Bench& bench, const char* domain);
int64_t first_at_or_after(const std::vector<int64_t>& times, int64_t from);
// Cycles from the header of a row to its launch request (DL P + 1), measured
// on row 5 of the first frame.
int64_t measured_launch_delay(Bench& bench, const CoreTrace& log, int line_period);
// A good first frame, one frame for each placement and a good last frame.
void queue_placement_frames(Bench& bench, const mansard::Scene& scene, const mansard::Config& config, size_t count,
                            int blank);
// Reg_clk edges from the first edge after bit 55 of a CONTROL write to the
// rise of `level`, measured with the line grid idle. A write of 0 follows.
int control_edges(Bench& bench, uint32_t control, const std::string& what, std::function<bool()> level);

// Checks row `row` against a core or tx reset that rose at `rise`, near its
// launch at `launch`: not sent when the reset came at or before the launch
// edge, otherwise not sent or cut. Returns the distance in core cycles.
double reset_outcome(Bench& bench, const FramePlan& plan, int row, const std::string& what, int64_t rise,
                     int64_t launch, int target);

// Whole SoC words by which to move every row of `next` so that the core takes
// its row 0 `target` cycles before core cycle `due`, predicted from the
// header of `row` of `plan`. The search covers +-range words and writes the
// distance it reaches to *predicted.
int frame_start_shift(Bench& bench, const FramePlan& plan, int row, const CoreEvent& header, const FramePlan& next,
                      int64_t due, int target, int range, int* predicted);

// ERRORS AND RESETS IN THE MIDDLE FRAME OF THREE
Bench* faulted_frames(const Settings& settings, Options& options, Bench*& bench_out, std::map<int, RowFault> faults,
                      int first_error_slot);
void run_faulted(Bench& bench);

struct ResetPlan {
  uint32_t control;
  uint16_t counter;       // a counter of the domain, refused while it is in reset
  const char* domain;
};

Bench* reset_frames(const Settings& settings, Options& options, Bench*& bench_out, const mansard::Config* committed);
void truncate_frame(Bench& bench, size_t index, int slot);
// Sets *release to the time at which the domain's reset next rises and falls
// again, and to -1 until then.
void watch_reset_end(Bench& bench, const char* domain, int64_t* release);
int64_t soft_reset(Bench& bench, const ResetPlan& reset, int slot, int64_t release_time);

}  // namespace top_bench

#endif
