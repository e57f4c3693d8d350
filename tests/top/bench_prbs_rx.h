#ifndef TOP_BENCH_PRBS_RX_H
#define TOP_BENCH_PRBS_RX_H

#include <array>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"

namespace top_bench {

// LINK TEST REGISTERS
constexpr uint16_t kFrameTimeouts = 0x020C;
constexpr uint16_t kLaneBlock = 0x0300;

enum LaneRegister : uint16_t {
  kLaneTap = 0,
  kLaneStatus = 1,
  kLaneEye = 2,
  kLaneTrainings = 3,
  kLaneErrors = 4,
  kLaneBitsLow = 5,
  kLaneBitsHigh = 6,
};

constexpr uint16_t lane_register(int lane, LaneRegister offset) {
  return uint16_t(kLaneBlock + 0x10 * lane + offset);
}

constexpr uint32_t kLinkTestRx = 1u << 0;
constexpr uint32_t kLaneTapWritten = 1u << 8;
constexpr uint32_t kIrqFrameTimeout = 1u << 7;
constexpr uint8_t kSpiBadAddress = 0xA3;
constexpr uint8_t kSpiBadValue = 0xA5;
constexpr int kStartTap = 32;         // a lane that never trained holds this tap
constexpr int kPrbsPeriod = 127;

// LANE SOURCES AND LINK_TEST
void set_all_lanes(Bench& bench, Bench::LaneSource source);
// LINK_TEST written and read back.
void write_link_test(Bench& bench, uint32_t value);

// EYE MODEL
// The wire samples lane L at skew + tap x tap step behind the launching
// edge, and the sample is random within half the jitter window of a bit
// boundary (bench.cpp, rx_edge). Edge times are rounded to 1 ps, so a tap
// whose sample lies within 1 ps of the window limit may go either way.
enum class TapClass { kClean, kRandom, kEither };
TapClass tap_class(const Bench& bench, int lane, int tap);

struct TapWindow {
  int first = 0;
  int last = 0;
  int width() const { return last - first + 1; }
};

// Runs of clean taps from 0 to 127, an uncertain tap counted as clean.
std::vector<TapWindow> model_windows(const Bench& bench, int lane);
// Runs of true entries.
std::vector<TapWindow> windows_of(const std::vector<bool>& good);
// A clean tap near the middle of the window of the model that holds `near`,
// or of the widest window when none does.
int centred_clean_tap(const Bench& bench, int lane, int near);

// CHECKER AND LANE REPORT PROBES
// The bench follows each lane's checker (locked and its errors, at every
// rx_sclk edge), each lane report (its load into the crossing on the rx side
// and its arrival in the register domain) and the snapshot requests.
struct LaneTrace {
  struct Report {
    int64_t load_edge = -1;    // rx_clk edge count when the crossing took the report
    int64_t arrival = -1;      // bench time of the register-domain edge that delivered it
    int nibbles = 0;           // checked nibbles since the report before
    int errors = 0;
  };
  std::array<int64_t, 8> locked_nibbles{};   // nibbles shown locked since the trace began
  std::array<int64_t, 8> checker_errors{};
  std::array<int64_t, 8> lock_rises{};
  std::array<int64_t, 8> lock_falls{};
  std::array<std::vector<Report>, 8> reports;
  std::vector<int64_t> snapshot_requests;    // bench times of the request's rise
  int64_t rx_sclk_edges = 0;
  bool locked_now(int lane) const { return lock_rises[size_t(lane)] > lock_falls[size_t(lane)]; }
};

std::shared_ptr<LaneTrace> trace_lanes(Bench& bench);

}  // namespace top_bench

#endif
