#include <algorithm>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "bench.h"

namespace top_bench {

namespace {

constexpr int kSeedRun = 64;      // bits in a row that follow the recurrence
constexpr int kLossWindow = 64;
constexpr int kLossErrors = 8;    // in the last kLossWindow bits
constexpr int kTrainingRun = 6;   // bits in a row of the 1100 pattern

enum BitKind : uint8_t { kUnexplained = 0, kPacket, kTraining, kPrbs };

}  // namespace

void TxPrbsChecker::take(unsigned column, int64_t time) {
  if (planted_time_ >= 0 && time >= planted_time_) {
    column ^= 1u << planted_lane_;
    planted_done_ = time;
    planted_time_ = -1;
  }
  columns_.push_back(uint8_t(column & 0xF));
  times_.push_back(time);
}

TxLaneReport TxPrbsChecker::analyse(const std::vector<OutputPacket>& packets, int64_t from, int64_t to) const {
  TxLaneReport report;
  const int64_t first = std::lower_bound(times_.begin(), times_.end(), from) - times_.begin();
  const int64_t limit = std::lower_bound(times_.begin(), times_.end(), to) - times_.begin();
  const int64_t count = limit - first;
  if (count < 2 * kSeedRun) return report;
  auto bit_end = [&](int64_t index) {
    const int64_t at = first + index;
    if (at + 1 < int64_t(times_.size())) return times_[size_t(at + 1)];
    return times_[size_t(at)] + (times_[size_t(at)] - times_[size_t(at - 1)]);
  };

  // FORWARDED CLOCK
  // Every sample is taken at a tx_clk edge, so a clock lane that stops or
  // slows shows as a wide spacing.
  const double spacing = double(times_[size_t(limit - 1)] - times_[size_t(first)]) / double(count - 1);
  for (int64_t index = first + 1; index < limit; ++index)
    if (double(times_[size_t(index)] - times_[size_t(index - 1)]) > 1.5 * spacing)
      report.clock_gaps.push_back(times_[size_t(index)]);

  // PACKETS
  // The sync word and every collected word, eight bits a lane each.
  std::vector<uint8_t> shared(size_t(count), kUnexplained);
  std::vector<std::pair<int64_t, int64_t>> packet_bits;
  std::vector<const OutputPacket*> packet_of;
  for (const OutputPacket& packet : packets) {
    const int64_t begin = (std::lower_bound(times_.begin(), times_.end(), packet.start) - times_.begin()) - first;
    const int64_t end = begin + 8 * int64_t(packet.words.size() + 1);
    if (end <= 0 || begin >= count) continue;
    for (int64_t index = std::max<int64_t>(begin, 0); index < std::min(end, count); ++index)
      shared[size_t(index)] = kPacket;
    packet_bits.push_back({begin, end});
    packet_of.push_back(&packet);
  }

  std::vector<uint8_t> bits(static_cast<size_t>(count)), expected(static_cast<size_t>(count));
  for (int lane = 0; lane < 4; ++lane) {
    std::vector<uint8_t> kind = shared;
    for (int64_t index = 0; index < count; ++index) bits[size_t(index)] = (columns_[size_t(first + index)] >> lane) & 1;
    auto bit = [&](int64_t index) { return int(bits[size_t(index)]); };

    // PRBS-7 RUNS
    int consistent = 0;
    for (int64_t index = 7; index < count; ++index) {
      bool zero = true;
      for (int back = 1; back <= 7; ++back) zero = zero && bit(index - back) == 0;
      if (!zero && bit(index) == (bit(index - 6) ^ bit(index - 7)))
        ++consistent;
      else
        consistent = 0;
      if (consistent < kSeedRun) continue;

      const int64_t seed = index - kSeedRun - 6;
      for (int64_t at = seed; at <= index; ++at) expected[size_t(at)] = bits[size_t(at)];
      int64_t errors = 0;
      std::deque<int64_t> window;

      // forward from the seed, the generator on its own
      int64_t last = count - 1;
      for (int64_t at = index + 1; at < count; ++at) {
        expected[size_t(at)] = expected[size_t(at - 6)] ^ expected[size_t(at - 7)];
        while (!window.empty() && window.front() <= at - kLossWindow) window.pop_front();
        if (bit(at) == expected[size_t(at)]) continue;
        ++errors;
        window.push_back(at);
        if (int(window.size()) >= kLossErrors) {
          last = window.front() - 1;
          errors -= int64_t(window.size());
          break;
        }
      }

      // backward from the seed: b[n] = b[n+7] xor b[n+1]
      window.clear();
      int64_t begin = 0;
      for (int64_t at = seed - 1; at >= 0; --at) {
        expected[size_t(at)] = expected[size_t(at + 7)] ^ expected[size_t(at + 1)];
        while (!window.empty() && window.front() >= at + kLossWindow) window.pop_front();
        if (bit(at) == expected[size_t(at)]) continue;
        ++errors;
        window.push_back(at);
        if (int(window.size()) >= kLossErrors) {
          begin = window.front() + 1;
          errors -= int64_t(window.size());
          break;
        }
      }

      PrbsRun run;
      run.first = first + begin;
      run.last = first + last;
      run.start = times_[size_t(first + begin)];
      run.end = bit_end(last);
      run.errors = errors;
      report.runs[size_t(lane)].push_back(run);
      for (int64_t at = begin; at <= last; ++at)
        if (kind[size_t(at)] == kUnexplained) kind[size_t(at)] = kPrbs;
      for (size_t packet = 0; packet < packet_bits.size(); ++packet) {
        if (packet_bits[packet].second <= begin || packet_bits[packet].first > last) continue;
        const OutputPacket& reached = *packet_of[packet];
        report.overlaps.push_back("lane " + std::to_string(lane) + ": PRBS-7 run from " +
                                  std::to_string(run.start / 1e6) + " us reaches into the packet of frame " +
                                  std::to_string(reached.frame) + " row " + std::to_string(reached.row));
      }
      index = last + 7;
      consistent = 0;
    }

    // TRAINING
    // The pattern 1100 is exactly a stream in which every bit differs from
    // the bit two before it.
    int64_t stretch = 0;
    for (int64_t index = 2; index <= count; ++index) {
      if (index < count && bit(index) != bit(index - 2)) {
        ++stretch;
        continue;
      }
      if (stretch >= kTrainingRun)
        for (int64_t at = index - stretch - 2; at < index; ++at)
          if (kind[size_t(at)] == kUnexplained) kind[size_t(at)] = kTraining;
      stretch = 0;
    }

    // GAPS
    for (int64_t index = 0; index < count;) {
      if (kind[size_t(index)] != kUnexplained) {
        ++index;
        continue;
      }
      int64_t end = index;
      while (end < count && kind[size_t(end)] == kUnexplained) ++end;
      if (end - index <= kTxGapSlack)
        report.short_gaps += end - index;
      else
        report.gaps.push_back({lane, times_[size_t(first + index)], end - index});
      index = end;
    }
  }
  return report;
}

}  // namespace top_bench
