#include "bench_prbs_rx.h"

#include "scenario_util.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <regex>

namespace top_bench {

namespace {

// PRBS-7, x^7 + x^6 + 1: b[n] = b[n-6] xor b[n-7]. The sequence starts from
// seven ones and must repeat after 127 bits, which the recurrence is checked
// against over the wrap.
std::array<uint8_t, kPrbsPeriod> make_sequence() {
  std::array<uint8_t, kPrbsPeriod> bits{};
  for (int n = 0; n < 7; ++n) bits[size_t(n)] = 1;
  for (int n = 7; n < kPrbsPeriod; ++n) bits[size_t(n)] = bits[size_t(n - 6)] ^ bits[size_t(n - 7)];
  for (int n = 0; n < kPrbsPeriod; ++n) {
    const int before6 = (n + kPrbsPeriod - 6) % kPrbsPeriod;
    const int before7 = (n + kPrbsPeriod - 7) % kPrbsPeriod;
    if (bits[size_t(n)] != (bits[size_t(before6)] ^ bits[size_t(before7)]))
      throw Abort{"the PRBS-7 table does not repeat after 127 bits"};
  }
  return bits;
}

const std::array<uint8_t, kPrbsPeriod>& sequence() {
  static const std::array<uint8_t, kPrbsPeriod> bits = make_sequence();
  return bits;
}

void check_lane(int lane) {
  if (lane < 0 || lane > 7) throw Abort{"no receive lane " + std::to_string(lane)};
}

}  // namespace

// LANE SOURCES

void Bench::set_lane_source(int lane, LaneSource source) {
  check_lane(lane);
  lane_sources_[size_t(lane)] = source;
}

void Bench::set_prbs_phase(int lane, int phase) {
  check_lane(lane);
  prbs_phases_[size_t(lane)] = ((phase % kPrbsPeriod) + kPrbsPeriod) % kPrbsPeriod;
}

void Bench::add_prbs_error(int lane, int64_t bit) {
  check_lane(lane);
  if (bit <= rx_edges_) throw Abort{"a PRBS error must be placed on a bit not launched yet"};
  prbs_errors_[size_t(lane)].insert(bit);
}

int Bench::prbs_errors_between(int lane, int64_t first_bit, int64_t end_bit) const {
  const std::set<int64_t>& errors = prbs_errors_[size_t(lane)];
  return int(std::distance(errors.lower_bound(first_bit), errors.lower_bound(end_bit)));
}

int Bench::prbs_bit(int lane, int64_t bit) const {
  const int64_t index = (bit + prbs_phases_[size_t(lane)]) % kPrbsPeriod;
  return sequence()[size_t(index)];
}

int Bench::lane_bit(int lane, int64_t bit) {
  switch (lane_sources_[size_t(lane)]) {
    case LaneSource::kPrbs: return prbs_bit(lane, bit) ^ int(prbs_errors_[size_t(lane)].count(bit));
    case LaneSource::kStuckLow: return 0;
    case LaneSource::kTraining: return (0xC >> (3 - (bit & 3))) & 1;
    default: return int(soc_word(bit >> 2) >> (4 * lane + 3 - (bit & 3))) & 1;
  }
}

uint32_t Bench::lane_snapshot() {
  write_ok(kControl, kControlSnapshot);
  const uint32_t count = read_ok(kCounters + kSnapshotCount);
  if (count == snapshots_seen_) fail("CONTROL.SNAPSHOT published no snapshot");
  snapshots_seen_ = count;
  return count;
}

std::vector<std::pair<std::string, Signal>> Bench::signals_matching(const std::string& pattern) const {
  if (!options_.probes) throw Abort{"this scenario needs the public signals of probes.vlt"};
  const std::regex expression(pattern);
  std::vector<std::pair<std::string, Signal>> found;
  for (const auto& entry : signals_)
    if (std::regex_search(entry.first, expression)) found.push_back(entry);
  std::sort(found.begin(), found.end(),
            [](const auto& left, const auto& right) { return left.first < right.first; });
  return found;
}

// LANE REGISTERS

void set_all_lanes(Bench& b, Bench::LaneSource source) {
  for (int lane = 0; lane < 8; ++lane) b.set_lane_source(lane, source);
}

void write_link_test(Bench& b, uint32_t value) {
  b.write_ok(kLinkTest, value);
  const uint32_t read = b.read_ok(kLinkTest);
  if (read != value) b.fail(say("LINK_TEST reads ", read, " after a write of ", value));
}

// EYE MODEL

TapClass tap_class(const Bench& b, int lane, int tap) {
  const Options& options = b.options();
  const double half = double(b.word_time()) / 4.0;
  const double delay = double(options.lane_skew_ps[size_t(lane)]) + double(tap) * double(options.tap_ps);
  const double into_bit = std::fmod(delay, half);
  const double window = double(options.jitter_ps / 2);
  const double low = std::min(into_bit, half - into_bit);
  if (low >= window + 1.5) return TapClass::kClean;
  if (low < window - 1.5) return TapClass::kRandom;
  return TapClass::kEither;
}

std::vector<TapWindow> windows_of(const std::vector<bool>& good) {
  std::vector<TapWindow> windows;
  for (int tap = 0; tap < int(good.size()); ++tap) {
    if (!good[size_t(tap)]) continue;
    if (windows.empty() || windows.back().last != tap - 1) windows.push_back({tap, tap});
    else windows.back().last = tap;
  }
  return windows;
}

std::vector<TapWindow> model_windows(const Bench& b, int lane) {
  std::vector<bool> good(128);
  for (int tap = 0; tap < 128; ++tap) good[size_t(tap)] = tap_class(b, lane, tap) != TapClass::kRandom;
  return windows_of(good);
}

int centred_clean_tap(const Bench& b, int lane, int near) {
  std::vector<bool> clean(128);
  for (int tap = 0; tap < 128; ++tap) clean[size_t(tap)] = tap_class(b, lane, tap) == TapClass::kClean;
  const std::vector<TapWindow> windows = windows_of(clean);
  if (windows.empty()) throw Abort{say("lane ", lane, " has no clean tap in the bench's eye model")};
  const TapWindow* chosen = &windows.front();
  for (const TapWindow& window : windows) {
    if (near >= window.first && near <= window.last) {
      chosen = &window;
      break;
    }
    if (window.width() > chosen->width()) chosen = &window;
  }
  return (chosen->first + chosen->last) / 2;
}

// CHECKER AND LANE REPORT PROBES

namespace {

// The lane number is the last digit group of a scope name.
int lane_of(const std::string& name) {
  static const std::regex digits(R"((\d+)\D*$)");
  std::smatch match;
  const std::string scope = name.substr(0, name.rfind('.'));
  if (!std::regex_search(scope, match, digits)) return -1;
  return std::stoi(match[1]);
}

std::array<Signal, 8> per_lane(Bench& b, const std::string& pattern, const char* what) {
  const auto found = b.signals_matching(pattern);
  std::array<Signal, 8> lanes{};
  std::array<bool, 8> seen{};
  std::string names;
  for (const auto& entry : found) {
    names += " " + entry.first;
    const int lane = lane_of(entry.first);
    if (lane < 0 || lane > 7 || seen[size_t(lane)]) throw Abort{say(what, ": cannot tell the lanes apart in", names)};
    seen[size_t(lane)] = true;
    lanes[size_t(lane)] = entry.second;
  }
  if (found.size() != 8) throw Abort{say(what, ": ", found.size(), " signals found, 8 expected (", names, " )")};
  return lanes;
}

}  // namespace

std::shared_ptr<LaneTrace> trace_lanes(Bench& b) {
  auto trace = std::make_shared<LaneTrace>();
  const Signal rx_sclk = b.signal("u_link_rx.rx_clk");
  const std::array<Signal, 8> locked = per_lane(b, R"(prbs\w*\.locked$)", "checker lock");
  const std::array<Signal, 8> errors = per_lane(b, R"(prbs\w*\.errors$)", "checker errors");
  const std::array<Signal, 8> request = per_lane(b, R"(monitor.*\.request$)", "lane report request");
  const std::array<Signal, 8> arrived = per_lane(b, R"(monitor.*\.target_valid$)", "lane report arrival");
  const std::array<Signal, 8> data = per_lane(b, R"(monitor.*\.target_data$)", "lane report data");
  const Signal snapshot = b.signal("u_ctrl.snapshot_request");

  struct Last {
    uint64_t clock = 0, snapshot = 0;
    std::array<uint64_t, 8> request{}, arrived{};
    std::array<size_t, 8> waiting{};   // first report of each lane not yet arrived
  };
  auto last = std::make_shared<Last>();
  Bench* bench = &b;
  b.watch([=] {
    LaneTrace& t = *trace;
    Last& previous = *last;
    const uint64_t clock = rx_sclk.value();
    const bool rising = clock && !previous.clock;
    previous.clock = clock;
    if (rising) ++t.rx_sclk_edges;
    for (size_t lane = 0; lane < 8; ++lane) {
      if (rising) {
        const bool is_locked = locked[lane].value() != 0;
        if (is_locked) {
          ++t.locked_nibbles[lane];
          t.checker_errors[lane] += int64_t(errors[lane].value());
        }
        if (is_locked != t.locked_now(int(lane))) {
          (is_locked ? t.lock_rises : t.lock_falls)[lane] += 1;
        }
      }
      const uint64_t load = request[lane].value();
      if (load && !previous.request[lane]) t.reports[lane].push_back({bench->rx_edges(), -1});
      previous.request[lane] = load;
      const uint64_t valid = arrived[lane].value();
      // Reports arrive in the order they were loaded, so the first one still
      // waiting is kept by index rather than searched for.
      std::vector<LaneTrace::Report>& reports = t.reports[lane];
      size_t& waiting = previous.waiting[lane];
      if (valid && !previous.arrived[lane] && waiting < reports.size()) {
        LaneTrace::Report& report = reports[waiting++];
        const uint64_t word = data[lane].value();
        report.arrival = bench->now();
        report.nibbles = int(word & 0xFF);
        report.errors = int((word >> 8) & 0xFF);
      }
      previous.arrived[lane] = valid;
    }
    const uint64_t request_now = snapshot.value();
    if (request_now && !previous.snapshot) t.snapshot_requests.push_back(bench->now());
    previous.snapshot = request_now;
    return false;
  });
  return trace;
}

}  // namespace top_bench
