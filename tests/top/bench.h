#ifndef TOP_BENCH_H
#define TOP_BENCH_H

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <list>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "mansard_model.h"

class Vmansard_top;
class VerilatedContext;

namespace top_bench {

// RELEASE AND REACH
// The bench is built for one reach of the design (-GREACH on mansard_top,
// -DREACH here) and one release of the RTL, and checks both against
// IDENTIFICATION at power-up.
#ifndef REACH
#error "REACH must be defined to the reach that mansard_top is built with"
#endif
constexpr int kReach = REACH;
constexpr uint32_t kRelease = 0x31;  // major and minor nibbles, release 3.1
constexpr uint32_t kIdentificationValue = 0x4D460000u | (kRelease << 8) | uint32_t(kReach);

// Default configuration of the design at this reach
mansard::Config design_config();

// TIME
// Simulated time is counted in picoseconds.
constexpr int64_t kNs = 1000;
constexpr int64_t kUs = 1000 * kNs;
constexpr int64_t kNever = INT64_MAX;

// REGISTER MAP
enum Register : uint16_t {
  kIdentification = 0x0000,
  kControl = 0x0001,
  kStatus = 0x0002,
  kIrqStatus = 0x0003,
  kIrqEnable = 0x0004,
  kLinkTest = 0x0005,
  kFrameTimeout = 0x0006,
  kWidth = 0x0010,
  kHeight = 0x0011,
  kLinePeriod = 0x0012,
  kLaunchLines = 0x0013,
  kThreshold = 0x0014,
  kPositionWeights = 0x0040,   // 49 entries, 7r+j
  kCommittedWidth = 0x0110,
  kCommittedThreshold = 0x0114,
  kCounters = 0x0200,
  kRangeTable = 0x1000,        // 512 staging entries
};

enum CounterIndex {
  kSnapshotCount = 0,
  kInputFrames = 1,
  kCrcErrors = 2,
  kFramingErrors = 3,
  kClockLosses = 4,
  kOutputFrames = 5,
  kOutputRows = 6,
  kStatFrame = 7,
  kStatOccluded = 8,
  kStatInvalid = 9,
  kStatRows = 10,
  kStatDropped = 11,
};

constexpr uint32_t kControlCommit = 1u << 0;
constexpr uint32_t kControlSnapshot = 1u << 1;
constexpr uint32_t kControlCoreReset = 1u << 4;
constexpr uint32_t kControlRxReset = 1u << 5;
constexpr uint32_t kControlTxReset = 1u << 6;

constexpr uint32_t kStatusCoreLocked = 1u << 0;
constexpr uint32_t kStatusTxLocked = 1u << 1;
constexpr uint32_t kStatusRxClock = 1u << 2;
constexpr uint32_t kStatusTrained = 1u << 3;
constexpr uint32_t kStatusCommitPending = 1u << 4;
constexpr uint32_t kStatusCoreInReset = 1u << 5;
constexpr uint32_t kStatusRxInReset = 1u << 6;
constexpr uint32_t kStatusTxInReset = 1u << 7;
constexpr uint32_t kStatusUnlockSticky = 1u << 8;
constexpr uint32_t kStatusAbortSticky = 1u << 9;

constexpr uint32_t kIrqPllCoreUnlock = 1u << 2;
constexpr uint32_t kIrqAccessAborted = 1u << 3;

constexpr uint8_t kSpiOk = 0xA0;
constexpr uint8_t kSpiBusy = 0xA1;
constexpr uint8_t kSpiInReset = 0xA2;
constexpr uint8_t kSpiAborted = 0xA4;

constexpr uint32_t kTrainingWord = 0xCCCCCCCCu;

// SPI HOST TIMING
// The host port budget: 5 MHz at a duty cycle of 45 to 55 %, MOSI held around
// the rising SCK edge, CS_N setup and high time for the pin synchronizers.
constexpr int64_t kSpiPeriodMin = 200 * kNs;
constexpr int64_t kSpiHalfMin = 90 * kNs;
constexpr int64_t kSpiSelectSetupMin = 50 * kNs;
constexpr int64_t kSpiSelectHighMin = 100 * kNs;
constexpr int64_t kSpiMosiSetupMin = 5 * kNs;
constexpr int64_t kSpiMosiHoldMin = 30 * kNs;

// OPTIONS
struct Options {
  uint64_t seed = 1;
  bool random_init = false;   // registers without an initial value start random instead of zero
  bool verbose = false;       // prints every output packet
  std::string plant;          // a wrong expectation that the checks must catch (word, stats, offset, rate, commit)
  std::string coverage_file;  // line coverage written here when the model is built with it
  bool probes = true;         // false for a netlist, which has no reset probes

  // clock offsets, the SoC clock swinging around its own
  double oscillator_ppm = 35.0;
  double rx_ppm = -60.0;
  double rx_swing_ppm = 0.0;
  double rx_swing_period_us = 0.0;

  // lane skew against the forwarded clock, DELAYF step, and the window
  // around a bit boundary in which a sample is random
  std::array<int, 8> lane_skew_ps{{120, 340, 80, 560, 260, 700, 20, 450}};
  int tap_ps = 25;
  int jitter_ps = 200;

  int sck_half_ns = 100;
  int64_t time_limit = 4000 * kUs;
};

// RECEIVED OUTPUT
struct OutputPacket {
  int64_t start = 0;          // first sync bit on the wire
  std::vector<uint32_t> words;  // header 0 onward
  bool complete = false;      // full length reached
  bool crc_ok = false;
  uint16_t frame = 0;
  int row = -1;
  bool frame_start = false;
  int count = 0;
};

// TRANSMIT LANE PRBS CHECK (bench_prbs_tx.cpp)
// Once started, the checker keeps every bit that the transmit receiver samples
// on the four data lanes. An analysis then splits each lane into packets,
// training and runs of PRBS-7 (x^7 + x^6 + 1, first bit in time first) and
// counts bit errors inside the runs. A run is found from 64 bits in a row that
// follow the recurrence from a non-zero state, so training (at most 8) never
// makes one. The generator then runs on its own in both directions, and the
// run ends where 8 of the last 64 bits disagree with it.
struct PrbsRun {
  int64_t first = 0, last = 0;   // bit indices on the lane, both in the run
  int64_t start = 0, end = 0;    // time of the first bit and of the end of the last bit
  int64_t errors = 0;            // bits that disagree with the sequence
  int64_t bits() const { return last - first + 1; }
};

struct TxLaneGap {
  int lane = 0;
  int64_t start = 0;
  int64_t bits = 0;              // neither packet, training nor PRBS-7
};

struct TxLaneReport {
  std::array<std::vector<PrbsRun>, 4> runs;
  std::vector<TxLaneGap> gaps;   // longer than kTxGapSlack bits
  int64_t short_gaps = 0;        // bits in gaps of kTxGapSlack bits or less
  std::vector<std::string> overlaps;  // runs that reach into a packet
  std::vector<int64_t> clock_gaps;    // forwarded clock edges more than 1.5 bits apart, time of the late one
};

// Bits left unexplained at a transition: a nibble, where the sequence or the
// training may have matched by chance for a few bits.
constexpr int kTxGapSlack = 4;

class TxPrbsChecker {
 public:
  void start() { recording_ = true; }
  bool recording() const { return recording_; }
  void take(unsigned column, int64_t time);
  // Flips the first bit of `lane` at or after `time` in what the checker sees.
  void plant_error(int lane, int64_t time) {
    planted_lane_ = lane;
    planted_time_ = time;
  }
  int64_t planted_at() const { return planted_done_; }
  TxLaneReport analyse(const std::vector<OutputPacket>& packets, int64_t from, int64_t to) const;

 private:
  bool recording_ = false;
  std::vector<uint8_t> columns_;   // bit L is lane L
  std::vector<int64_t> times_;
  int planted_lane_ = -1;
  int64_t planted_time_ = -1;
  int64_t planted_done_ = -1;
};

// FRAMES SENT AND THEIR EXPECTED OUTPUT
// kStartFlag sends the row with the frame-start flag set and a CRC that
// covers it, so that only the header is wrong.
enum class RowFault { kNone, kCrc, kMissing, kStartFlag };

struct FramePlan {
  uint16_t number = 0;
  int64_t first_line = 0;      // SoC line index of row 0
  int blank_lines = 0;
  mansard::Config config;      // active in the core for this frame
  std::vector<mansard::Config> alternatives;  // other settings the frame may use, one of them whole
  std::vector<mansard::Pixel> pixels;
  std::map<int, RowFault> faults;

  mansard::FrameErrors errors;
  bool opens = true;           // false: the unit opens no frame and sends nothing for it
  bool publishes = true;       // the frame statistics are published
  std::set<int> may_be_cut;    // rows that may arrive cut by a reset
  std::set<int> offset_exempt; // rows that may leave off the fixed offset

  // Rows that may leave either as the model computes them with the errors
  // above or invalid (all-zero words): the row whose launch races a detection.
  std::set<int> either_valid;
  // Rows sent off their line start by this many SoC words (negative: early).
  // The output offset of such a row is measured from where it was sent.
  std::map<int, int> row_shift;
};

struct SpiResult {
  uint32_t data = 0;
  uint8_t status = 0;
  int64_t address_time = 0;    // rising SCK edge of the last address bit
};

struct SpiTransfer {
  uint8_t command = 0;
  uint16_t address = 0;
  uint32_t data = 0;
  int bits = 64;                          // fewer cuts the transfer with CS_N high
  int gate_bit = -1;                      // SCK stays low before this bit until gate() holds
  std::function<bool()> gate;
};

// A public signal of the design, read while the bench runs.
struct Signal {
  const void* data = nullptr;
  int type = 0;
  uint64_t value() const;
};

// Thrown when a scenario cannot go on, for example after a time-out.
struct Abort {
  std::string reason;
};

class Bench {
 public:
  explicit Bench(const Options& options);
  ~Bench();

  // SIMULATION CONTROL
  int64_t now() const { return now_; }
  bool run_until(const std::function<bool()>& done, int64_t deadline, const char* what);
  void run_for(int64_t duration);
  void at(int64_t time, std::function<void()> action);
  void at_line(int64_t line, int64_t offset, std::function<void()> action);
  void wait_line(int64_t line, int64_t offset = 0);
  void fail(const std::string& message);
  void note(const std::string& message);

  // BOARD
  void power_up();
  void check_identification(const SpiResult& identification, const char* when);
  void set_reset_pin(bool asserted);
  void set_pll_core_unlock(bool unlock);
  void set_pll_tx_unlock(bool unlock);
  void stop_rx_clock();
  void start_rx_clock();
  void watch(std::function<bool()> condition);
  bool irq_asserted() const;
  int lane_taps(int lane) const;
  bool reset_probe(const char* domain) const;
  // A public signal (probes.vlt) by the end of its hierarchical name, for
  // example "u_sequencer.frame_error". Exactly one signal must match.
  Signal signal(const std::string& path) const;

  // CLOCK PREDICTION
  // The PLL outputs run at a fixed rate from the oscillator, so their future
  // edges are known to the picosecond (gating by the PLL lock aside).
  // clock is "reg", "core" or "tx_pll".
  int64_t rising_edge_after(const std::string& clock, int64_t time) const;
  int64_t clock_period(const std::string& clock) const;
  // The forwarded receive clock: edge index e launches bit e. Future edges
  // assume the present rate (no swing).
  int64_t rx_edges() const { return rx_edges_; }
  int64_t rx_edge_time(int64_t edge) const;
  int64_t word_time() const;  // one SoC word, four bits a lane

  // HOST PORT
  SpiResult spi(const SpiTransfer& transfer, int64_t start = -1);
  SpiResult spi_read(uint16_t address);
  SpiResult spi_read_after(uint16_t address, int64_t delay);
  SpiResult spi_write(uint16_t address, uint32_t value);
  SpiResult spi_write_at(uint16_t address, uint32_t value, int64_t data_time);
  // A read whose last address bit (bit 23) rises at `address_time`.
  SpiResult spi_read_at(uint16_t address, int64_t address_time);
  uint32_t read_ok(uint16_t address);
  void write_ok(uint16_t address, uint32_t value);
  void wait_status(uint32_t mask, uint32_t value, int64_t timeout, const char* what);
  void configure(const mansard::Config& config, int line_period);
  // Stages the threshold and the weight and range entries that differ from
  // the last staged configuration, without a commit.
  void stage(const mansard::Config& config);
  // After RESET_N: the staged copy and the snapshot sequence are back at their defaults.
  void registers_reset();

  // SOC SOURCE
  void start_line_grid(int line_period, int64_t delay);
  // Lines from `line` on follow another line period, as a SoC whose frames
  // change their period. The line must not be generated yet.
  void set_line_period_from(int64_t line, int line_period);
  int64_t line_time_ps() const;
  int64_t current_line() const;
  int64_t line_time(int64_t line) const;
  FramePlan& queue_frame(uint16_t number, const mansard::Config& config, std::vector<mansard::Pixel> pixels,
                         int blank_lines, std::map<int, RowFault> faults = {});
  FramePlan& frame(size_t index) { return frames_[index]; }
  // Moves the packet of a row off its line start; fails if it is generated already.
  void set_row_shift(size_t index, int row, int words);
  // Time at which the packet of a row was or will be sent.
  int64_t row_send_time(const FramePlan& plan, int row) const;
  size_t frame_count() const { return frames_.size(); }
  void inject_packet_now(const std::vector<uint32_t>& words);
  // Moves line `line` and every later line `words` SoC words later, as a SoC
  // that starts its frame a little late. The line must not be generated yet.
  void delay_lines_from(int64_t line, int64_t words);
  // Every bench clock derived from the oscillator repeats its phase after
  // this period (5 oscillator cycles, 200 ns at the nominal rate).
  double clock_phase_period_ps() const { return 10 * clk25_.half_ps; }
  int64_t injected_start() const { return injected_start_; }

  // TRANSMIT RECEIVER
  const OutputPacket* find_packet(uint16_t frame, int row) const;
  const std::vector<OutputPacket>& packets() const { return packets_; }
  TxPrbsChecker& tx_prbs() { return tx_prbs_; }

  // LINK TALLIES
  // Words of the packets that the SoC source put on the receive link and of
  // the packets that the transmit receiver collected, by frame number. An
  // injected packet is not counted.
  struct LinkTally {
    int64_t packets = 0;
    int64_t words = 0;          // every packet word on the wire: sync, header, payload, CRC
    int64_t payload_words = 0;  // pixel words only: two a pixel in, one a pixel out
    int64_t pixels = 0;         // pixels of whole packets (rx) or of whole packets with a good CRC (tx)
    int64_t first_start = -1;   // time of the first packet start
    int64_t last_start = -1;    // time of the last packet start
  };
  const std::map<uint16_t, LinkTally>& rx_tally() const { return rx_tally_; }
  const std::map<uint16_t, LinkTally>& tx_tally() const { return tx_tally_; }

  // DESIGN PROBES AND STAGING BACKDOOR (probes.vlt)
  // A public variable of the design, by the end of its scope name and its
  // name. Throws Abort when it is not there.
  void* design_variable(const std::string& scope_end, const std::string& name) const;
  // Writes one entry of the staging table memory directly, as a host write
  // would: 0 to 511 the staging range table, 1024 + k position weight k.
  void stage_backdoor(int memory_address, uint8_t value);

  // CHECKS
  void check_frame_stats(size_t frame_index);
  void check_counters(const std::map<int, uint32_t>& expected);
  void check_outputs();
  bool finish();

  const Options& options() const { return options_; }

 private:
  struct Clock {
    double half_ps = 0;
    double next = 0;
    bool level = false;
  };

  struct LinePeriod {
    int64_t first_line;   // from this line on
    int64_t first_offset; // word offset of that line from line 0
    double words;         // SoC words a line
  };

  void build_probes();
  void stage_tables(const mansard::Config& config);
  int64_t next_event() const;
  void step();
  void rx_edge();
  void tx_observe();
  void tx_column(unsigned column, int64_t start);
  void finish_packet(bool complete);
  std::vector<mansard::SentRow> resolved_rows(const FramePlan& plan, mansard::FrameStats* stats) const;
  bool matches_model(const FramePlan& plan, const std::vector<mansard::SentRow>& rows,
                     const std::map<std::pair<uint16_t, int>, const OutputPacket*>& received) const;
  void spi_event();
  void spi_pin_check();
  uint32_t soc_word(int64_t index);
  void soc_generate(int64_t until_word);
  double rx_half_ps(int64_t time) const;
  int64_t line_offset(int64_t line) const;
  void tally_rx_word(int64_t word);
  void tally_tx_packet(const OutputPacket& packet);
  int shift_of_line(int64_t line) const;
  const LinePeriod& period_of_line(int64_t line) const;

  Options options_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vmansard_top> top_;
  std::mt19937_64 random_;
  int64_t now_ = 0;
  int failures_ = 0;

  // clocks and probes
  Clock clk25_, pll_tx_, pll_core_op_, pll_core_os_, rx_clk_;
  uint8_t* pll_tx_drive_ = nullptr;
  uint8_t* pll_core_op_drive_ = nullptr;
  uint8_t* pll_core_os_drive_ = nullptr;
  uint8_t* pll_core_unlock_ = nullptr;
  uint8_t* pll_tx_unlock_ = nullptr;
  std::vector<std::pair<std::string, Signal>> signals_;
  std::array<const uint8_t*, 8> taps_{};
  std::map<std::string, const uint8_t*> reset_probes_;
  const uint8_t* irq_probe_ = nullptr;
  uint8_t* staging_memory_ = nullptr;
  std::multimap<int64_t, std::function<void()>> actions_;
  std::list<std::function<bool()>> watchers_;

  // receive clock and SoC bit stream
  bool rx_enabled_ = true;
  bool rx_stop_pending_ = false;
  bool rx_start_pending_ = false;
  int64_t rx_edges_ = 0;              // edge e launches bit e
  std::array<int64_t, 64> rx_edge_times_{};
  std::deque<uint32_t> soc_words_;
  int64_t soc_base_ = 0;              // word index of soc_words_.front()
  int64_t grid_word_ = -1;            // word index of line 0, -1 before the grid starts
  std::vector<LinePeriod> line_periods_{{0, 0, 0.0}};
  int64_t next_line_ = 0;             // next line to generate
  int64_t stamp_line_ = 0;            // next line whose start time is recorded
  std::vector<int64_t> line_times_;
  int64_t injected_word_ = -1;
  int64_t delay_line_ = INT64_MAX;
  int64_t delay_words_ = 0;
  int64_t injected_start_ = -1;

  std::deque<FramePlan> frames_;
  std::map<int64_t, std::pair<size_t, int>> line_rows_;  // line -> frame index, row
  int64_t next_free_line_ = 0;

  // transmit receiver
  uint8_t tx_clk_last_ = 0;
  uint8_t tx_data_last_ = 0;
  int64_t tx_toggle_time_ = 0;
  std::array<uint16_t, 4> tx_shift_{};
  std::array<int64_t, 16> tx_bit_times_{};
  int64_t tx_bits_ = 0;
  bool tx_in_packet_ = false;
  int tx_nibble_bits_ = 0;
  bool tx_high_half_ = false;
  uint32_t tx_word_ = 0;
  OutputPacket tx_packet_;
  std::vector<OutputPacket> packets_;
  int tx_expected_words_ = 0;
  TxPrbsChecker tx_prbs_;

  // host port
  int64_t spi_next_ = kNever;
  SpiTransfer spi_transfer_;
  SpiResult spi_result_;
  bool spi_busy_ = false;
  bool spi_waiting_gate_ = false;
  int spi_phase_ = 0;
  int spi_bit_ = 0;
  uint64_t spi_out_ = 0;
  uint64_t spi_in_ = 0;
  int64_t spi_idle_from_ = 0;

  // SPI pins as last seen, with the time of each one's last edge
  struct SpiPins {
    uint8_t select_n = 1, sck = 0, mosi = 0;
    int64_t select_fall = -1, select_rise = -1;
    int64_t sck_rise = -1, sck_fall = -1, mosi_change = -1;
    bool first_rise = true;   // no SCK edge yet since CS_N fell
  } spi_pins_;
  int64_t spi_accesses_ = 0;
  mansard::Config staged_;
  uint32_t snapshots_seen_ = 0;

  // link tallies
  struct RxLaunch {
    int64_t word;     // SoC word index of the first sync word
    int words;        // packet length in words
    int pixels;
    LinkTally* tally;
  };
  std::deque<RxLaunch> rx_launches_;
  std::map<uint16_t, LinkTally> rx_tally_;
  std::map<uint16_t, LinkTally> tx_tally_;

  // RECEIVE LANE SOURCES (bench_prbs_rx.cpp)
  // Each receive lane carries the SoC stream (packets and training), PRBS-7,
  // a level stuck low or training alone. Bit e of every lane is launched on
  // rx_clk edge e.
 public:
  enum class LaneSource { kSoc, kPrbs, kStuckLow, kTraining };
  void set_lane_source(int lane, LaneSource source);
  LaneSource lane_source(int lane) const { return lane_sources_[size_t(lane)]; }
  // Lane bit e is PRBS-7 bit e + phase of one fixed sequence.
  void set_prbs_phase(int lane, int phase);
  // Inverts the PRBS bit that the lane launches on rx_clk edge `bit`.
  void add_prbs_error(int lane, int64_t bit);
  int prbs_errors_between(int lane, int64_t first_bit, int64_t end_bit) const;
  int prbs_bit(int lane, int64_t bit) const;
  // Writes CONTROL.SNAPSHOT and takes the sequence it published as seen.
  uint32_t lane_snapshot();
  // Public signals whose name matches a regular expression, in name order.
  std::vector<std::pair<std::string, Signal>> signals_matching(const std::string& pattern) const;
  // The scenario plans no frame, so no packet may leave and there is no
  // output offset to measure.
  void expect_no_frames() { no_frames_expected_ = true; }

 private:
  int lane_bit(int lane, int64_t bit);
  std::array<LaneSource, 8> lane_sources_{};
  std::array<int, 8> prbs_phases_{{0, 18, 37, 55, 74, 92, 111, 9}};
  std::array<std::set<int64_t>, 8> prbs_errors_;
  bool no_frames_expected_ = false;
};

// Model rows for one frame plan, as the transmitter must send them.
std::vector<mansard::SentRow> expected_rows(const FramePlan& plan, mansard::FrameStats* stats);

}  // namespace top_bench

#endif
