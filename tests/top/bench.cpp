#include "bench.h"

#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cmath>
#include <cstdio>
#include <regex>

#include "Vmansard_top.h"
#include "scene.h"
#include "verilated.h"
#include "verilated_cov.h"
#include "verilated_syms.h"

namespace top_bench {

namespace {

constexpr double kPi = 3.14159265358979323846;

// Nominal half periods in picoseconds
constexpr double kClk25Half = 20000.0;
constexpr double kTxEdgeHalf = 20000.0 / 12.0;     // 300 MHz
constexpr double kCoreHalf = 20000.0 * 5.0 / 18.0;  // 90 MHz
constexpr double kRegHalf = 10000.0;                // 50 MHz
constexpr double kRxHalf = 1e6 / 600.0;             // 300 MHz forwarded clock

// The lane pattern 1100 of training followed by the two sync nibbles 0101 and 1010.
constexpr uint16_t kSyncPattern = 0xC5A;

int64_t picoseconds(double time) { return int64_t(std::llround(time)); }

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

}  // namespace

// SET-UP

Bench::Bench(const Options& options) : options_(options), random_(options.seed) {
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(options.random_init ? 2 : 0);
  context_->randSeed(int(options.seed & 0x7fffffff));
  context_->fatalOnError(false);
  top_ = std::make_unique<Vmansard_top>(context_.get(), "mansard_top");
  staged_ = design_config();

  top_->clk25 = 0;
  top_->reset_n = 0;
  top_->rx_clk = 0;
  top_->rx_data = 0;
  top_->spi_sck = 0;
  top_->spi_cs_n = 1;
  top_->spi_mosi = 0;
  top_->eval();
  build_probes();

  const double oscillator = 1.0 + options.oscillator_ppm * 1e-6;
  clk25_.half_ps = kClk25Half * oscillator;
  pll_tx_.half_ps = kTxEdgeHalf * oscillator;
  pll_core_op_.half_ps = kCoreHalf * oscillator;
  pll_core_os_.half_ps = kRegHalf * oscillator;
  clk25_.next = 10000.0;
  pll_tx_.next = 700.0;
  pll_core_op_.next = 1000.0;
  pll_core_os_.next = 1000.0;
  rx_clk_.next = 1300.0;
}

Bench::~Bench() {
#if VM_COVERAGE
  if (!options_.coverage_file.empty()) context_->coveragep()->write(options_.coverage_file.c_str());
#endif
}

void Bench::build_probes() {
  // A flattened netlist may spell the hierarchy with escaped names, so the
  // names are matched loosely.
  static const std::regex lane_pattern(R"(lanes\W*(\d))");
  for (const auto& entry : *context_->scopeNameMap()) {
    const std::string scope = entry.first;
    const VerilatedVarNameMap* variables = entry.second->varsp();
    if (!variables) continue;
    for (const auto& variable : *variables) {
      const std::string name = variable.first;
      uint8_t* data = static_cast<uint8_t*>(variable.second.datap());
      signals_.push_back({scope + "." + name, Signal{data, int(variable.second.vltype())}});
      if (variable.second.vltype() != VLVT_UINT8) continue;
      const bool tx_pll = scope.size() >= 6 && scope.compare(scope.size() - 6, 6, "pll_tx") == 0;
      const bool core_pll = scope.size() >= 8 && scope.compare(scope.size() - 8, 8, "pll_core") == 0;
      std::smatch lane;
      if (tx_pll && name == "clkop_drive") pll_tx_drive_ = data;
      if (core_pll && name == "clkop_drive") pll_core_op_drive_ = data;
      if (core_pll && name == "clkos_drive") pll_core_os_drive_ = data;
      if (core_pll && name == "force_unlock") pll_core_unlock_ = data;
      if (tx_pll && name == "force_unlock") pll_tx_unlock_ = data;
      if (name == "irq_active") irq_probe_ = data;
      if (name == "taps" && std::regex_search(scope, lane, lane_pattern)) taps_[std::stoi(lane[1])] = data;
      if (name == "core_reset" || name == "rx_reset" || name == "tx_reset" || name == "reg_reset") {
        if (scope.find("clock_reset") != std::string::npos || scope.find("u_clock_reset") != std::string::npos)
          reset_probes_[name.substr(0, name.find('_'))] = data;
      }
    }
  }

  // A bench without its clock drivers or eye model cannot run at all.
  std::string missing;
  if (!pll_tx_drive_) missing += " pll_tx.clkop_drive";
  if (!pll_core_op_drive_) missing += " pll_core.clkop_drive";
  if (!pll_core_os_drive_) missing += " pll_core.clkos_drive";
  if (!pll_core_unlock_) missing += " pll_core.force_unlock";
  if (!pll_tx_unlock_) missing += " pll_tx.force_unlock";
  for (int lane = 0; lane < 8; ++lane)
    if (!taps_[lane]) missing += format(" lanes[%d].taps", lane);
  if (!missing.empty()) throw Abort{"public model signals not found:" + missing};
}

// SIMULATION CONTROL

void Bench::fail(const std::string& message) {
  ++failures_;
  if (failures_ <= 40) std::printf("  error at %.3f us: %s\n", now_ / 1e6, message.c_str());
  if (failures_ == 40) std::printf("  further errors not shown\n");
}

void Bench::note(const std::string& message) { std::printf("  %.3f us: %s\n", now_ / 1e6, message.c_str()); }

void Bench::at(int64_t time, std::function<void()> action) {
  if (time < now_) {
    fail(format("action scheduled in the past (%.3f us)", time / 1e6));
    time = now_;
  }
  actions_.emplace(time, std::move(action));
}

void Bench::at_line(int64_t line, int64_t offset, std::function<void()> action) {
  watch([this, line, offset, action] {
    if (current_line() < line) return false;
    at(line_time(line) + offset, action);
    return true;
  });
}

void Bench::wait_line(int64_t line, int64_t offset) {
  const std::string what = format("SoC line %" PRId64, line);
  run_until([&] { return current_line() >= line; }, now_ + (line - current_line() + 4) * 2 * line_time_ps(),
            what.c_str());
  if (offset > 0) run_for(line_time(line) + offset - now_);
}

void Bench::watch(std::function<bool()> condition) { watchers_.push_back(std::move(condition)); }

int64_t Bench::next_event() const {
  int64_t next = std::min({picoseconds(clk25_.next), picoseconds(pll_tx_.next), picoseconds(pll_core_op_.next),
                           picoseconds(pll_core_os_.next), picoseconds(rx_clk_.next), spi_next_});
  if (!actions_.empty()) next = std::min(next, actions_.begin()->first);
  return next;
}

void Bench::step() {
  const int64_t time = next_event();
  now_ = time;

  if (picoseconds(clk25_.next) == time) {
    clk25_.level = !clk25_.level;
    top_->clk25 = clk25_.level;
    clk25_.next += clk25_.half_ps;
  }
  if (picoseconds(pll_tx_.next) == time) {
    pll_tx_.level = !pll_tx_.level;
    *pll_tx_drive_ = pll_tx_.level;
    pll_tx_.next += pll_tx_.half_ps;
  }
  if (picoseconds(pll_core_op_.next) == time) {
    pll_core_op_.level = !pll_core_op_.level;
    *pll_core_op_drive_ = pll_core_op_.level;
    pll_core_op_.next += pll_core_op_.half_ps;
  }
  if (picoseconds(pll_core_os_.next) == time) {
    pll_core_os_.level = !pll_core_os_.level;
    *pll_core_os_drive_ = pll_core_os_.level;
    pll_core_os_.next += pll_core_os_.half_ps;
  }
  if (picoseconds(rx_clk_.next) == time) rx_edge();
  if (spi_next_ == time) spi_event();
  while (!actions_.empty() && actions_.begin()->first == time) {
    auto action = std::move(actions_.begin()->second);
    actions_.erase(actions_.begin());
    action();
  }
  spi_pin_check();

  context_->time(uint64_t(now_));
  top_->eval();
  if (context_->gotFinish()) throw Abort{"the design stopped the simulation ($stop or $finish)"};
  tx_observe();

  if (spi_waiting_gate_ && spi_transfer_.gate()) {
    spi_waiting_gate_ = false;
    spi_next_ = now_ + 1;
  }
  for (auto watcher = watchers_.begin(); watcher != watchers_.end();) {
    if ((*watcher)())
      watcher = watchers_.erase(watcher);
    else
      ++watcher;
  }
}

bool Bench::run_until(const std::function<bool()>& done, int64_t deadline, const char* what) {
  while (!done()) {
    if (now_ >= options_.time_limit) throw Abort{format("simulated time limit reached while waiting for %s", what)};
    if (now_ >= deadline) throw Abort{format("time-out waiting for %s", what)};
    step();
  }
  return true;
}

void Bench::run_for(int64_t duration) {
  const int64_t end = now_ + duration;
  if (end > options_.time_limit) throw Abort{"simulated time limit reached"};
  while (next_event() <= end) step();
  now_ = end;
}

// BOARD

void Bench::set_reset_pin(bool asserted) { top_->reset_n = asserted ? 0 : 1; }

void Bench::set_pll_core_unlock(bool unlock) { *pll_core_unlock_ = unlock; }

void Bench::set_pll_tx_unlock(bool unlock) { *pll_tx_unlock_ = unlock; }

void Bench::stop_rx_clock() { rx_stop_pending_ = true; }

void Bench::start_rx_clock() { rx_start_pending_ = true; }

bool Bench::irq_asserted() const {
  if (!irq_probe_) throw Abort{"interrupt probe not found"};
  return *irq_probe_ != 0;
}

int Bench::lane_taps(int lane) const { return *taps_[lane]; }

bool Bench::reset_probe(const char* domain) const {
  if (!options_.probes) throw Abort{"this scenario needs the reset probes"};
  auto probe = reset_probes_.find(domain);
  if (probe == reset_probes_.end()) throw Abort{format("reset probe %s not found", domain)};
  return *probe->second != 0;
}

uint64_t Signal::value() const {
  switch (type) {
    case VLVT_UINT8: return *static_cast<const uint8_t*>(data);
    case VLVT_UINT16: return *static_cast<const uint16_t*>(data);
    case VLVT_UINT32: return *static_cast<const uint32_t*>(data);
    case VLVT_UINT64: return *static_cast<const uint64_t*>(data);
    default: throw Abort{"signal of an unsupported width"};
  }
}

Signal Bench::signal(const std::string& path) const {
  if (!options_.probes) throw Abort{"this scenario needs the public signals of probes.vlt"};
  const Signal* found = nullptr;
  for (const auto& entry : signals_) {
    const std::string& name = entry.first;
    if (name.size() < path.size() || name.compare(name.size() - path.size(), path.size(), path) != 0) continue;
    if (name.size() > path.size() && name[name.size() - path.size() - 1] != '.') continue;
    if (found) throw Abort{"signal " + path + " is not unique"};
    found = &entry.second;
  }
  if (!found) throw Abort{"signal " + path + " not found, see probes.vlt"};
  if (found->type != VLVT_UINT8 && found->type != VLVT_UINT16 && found->type != VLVT_UINT32 &&
      found->type != VLVT_UINT64)
    throw Abort{"signal " + path + " is wider than 64 bits"};
  return *found;
}

// CLOCK PREDICTION

int64_t Bench::rising_edge_after(const std::string& clock, int64_t time) const {
  const Clock* source = clock == "reg" ? &pll_core_os_ : clock == "core" ? &pll_core_op_
                        : clock == "tx_pll" ? &pll_tx_ : nullptr;
  if (!source) throw Abort{"no clock " + clock + " to predict"};
  if (time < now_) throw Abort{"clock edges can only be predicted from now on"};
  // The next toggle rises when the level is low now.
  const double period = 2 * source->half_ps;
  double edge = source->level ? source->next + source->half_ps : source->next;
  if (picoseconds(edge) <= time) edge += std::floor((double(time) - edge) / period) * period;
  while (picoseconds(edge) <= time) edge += period;
  return picoseconds(edge);
}

int64_t Bench::clock_period(const std::string& clock) const {
  if (clock == "reg") return picoseconds(2 * pll_core_os_.half_ps);
  if (clock == "core") return picoseconds(2 * pll_core_op_.half_ps);
  if (clock == "tx_pll") return picoseconds(2 * pll_tx_.half_ps);
  throw Abort{"no clock " + clock};
}

int64_t Bench::rx_edge_time(int64_t edge) const {
  if (edge < rx_edges_ - 63) throw Abort{"receive clock edge too old to look up"};
  if (edge < rx_edges_) return rx_edge_times_[edge & 63];
  return picoseconds(rx_clk_.next + double(edge - rx_edges_) * rx_half_ps(now_));
}

int64_t Bench::word_time() const { return picoseconds(4 * rx_half_ps(now_)); }

void Bench::power_up() {
  set_reset_pin(true);
  run_for(3 * kUs);
  if (!options_.probes) {
    note("register reset edge checks not run, no reset probes");
    set_reset_pin(false);
    run_for(10 * kUs);
    check_identification(spi_read(kIdentification), "after power-up");
    return;
  }

  // A transfer already open when the register reset ends is ignored, and one
  // whose CS_N falls a reg_clk period after the end is served.
  SpiTransfer open;
  open.command = 0x02;
  open.address = kIrqEnable;
  open.data = 0x7F;
  open.gate_bit = 12;
  open.gate = [this] { return !reset_probe("reg"); };
  const int64_t start = now_;
  at(start + 2000 * kNs, [this] { set_reset_pin(false); });
  const SpiResult ignored = spi(open, start);
  if (ignored.status != 0) fail(format("transfer open across the register reset answered 0x%02x", ignored.status));

  set_reset_pin(true);
  run_for(2 * kUs);
  set_reset_pin(false);
  run_until([&] { return !reset_probe("reg"); }, now_ + 20 * kUs, "the register reset to end");
  check_identification(spi_read_after(kIdentification, picoseconds(2 * pll_core_os_.half_ps) + 100),
                       "one reg_clk period after the register reset");
  const SpiResult irq_enable = spi_read(kIrqEnable);
  if (irq_enable.status != kSpiOk || irq_enable.data != 0x4)
    fail(format("IRQ enable reads 0x%x after the ignored write", irq_enable.data));
}

// A design of another reach or release than the bench's would be checked
// against the wrong model rows or rules, so the run stops at once.
void Bench::check_identification(const SpiResult& identification, const char* when) {
  if (identification.status != kSpiOk || (identification.data >> 16) != 0x4D46) {
    fail(format("identification read %s: 0x%08x status 0x%02x", when, identification.data, identification.status));
    return;
  }
  const uint32_t release = (identification.data >> 8) & 0xFF;
  const uint32_t reach = identification.data & 0xFF;
  if (reach != uint32_t(kReach))
    throw Abort{format("identification reads 0x%08x, reach %u, but the bench is built for reach %d",
                       identification.data, reach, kReach)};
  if (release != kRelease)
    throw Abort{format("identification reads 0x%08x, release byte 0x%02x, but the bench is built for 0x%02x "
                       "(release %u.%u)",
                       identification.data, release, kRelease, kRelease >> 4, kRelease & 0xF)};
  note(format("identification 0x%08x, release %u.%u, reach %d", identification.data, release >> 4, release & 0xF,
              kReach));
}

mansard::Config design_config() {
  mansard::Config config;
  config.reach = kReach;
  config.launch_lines = kReach + 5;
  return config;
}

// RECEIVE CLOCK AND WIRE

double Bench::rx_half_ps(int64_t time) const {
  double ppm = options_.rx_ppm;
  if (options_.rx_swing_period_us > 0)
    ppm += options_.rx_swing_ppm * std::sin(2.0 * kPi * (time / 1e6) / options_.rx_swing_period_us);
  return kRxHalf * (1.0 + ppm * 1e-6);
}

void Bench::rx_edge() {
  const int64_t edge = rx_edges_;
  const bool rising = (edge & 1) == 0;
  rx_edge_times_[edge & 63] = now_;

  if (rx_stop_pending_ && !rising) {
    rx_stop_pending_ = false;
    rx_enabled_ = false;
    top_->rx_clk = 0;
    top_->rx_data = 0;
  }
  if (rx_start_pending_ && rising) {
    rx_start_pending_ = false;
    rx_enabled_ = true;
  }

  // line start times on the SoC side, recorded whether the clock is driven or not
  while (grid_word_ >= 0 && 4 * (grid_word_ + line_offset(stamp_line_)) == edge) {
    line_times_.push_back(now_);
    ++stamp_line_;
  }
  if (injected_word_ >= 0 && 4 * injected_word_ == edge) injected_start_ = now_;
  if ((edge & 3) == 0) tally_rx_word(edge >> 2);

  if (rx_enabled_) {
    // Each lane shows the bit launched before its sampling instant, moved
    // back by the lane skew and the DELAYF setting. Near a bit boundary the
    // sample is either neighbour at random.
    const double half = rx_half_ps(now_);
    const int64_t window = options_.jitter_ps / 2;
    uint8_t data = 0;
    for (int lane = 0; lane < 8; ++lane) {
      const int64_t instant = now_ - options_.lane_skew_ps[lane] - int64_t(*taps_[lane]) * options_.tap_ps;
      int64_t bit = edge;
      while (bit > edge - 60 && bit > 0 && rx_edge_times_[bit & 63] > instant) --bit;
      const int64_t start = rx_edge_times_[bit & 63];
      const int64_t end = bit < edge ? rx_edge_times_[(bit + 1) & 63] : now_ + picoseconds(half);
      int64_t chosen = bit;
      if (instant - start < window && (random_() & 1)) chosen = bit - 1;
      if (end - instant < window && (random_() & 1)) chosen = bit + 1;
      int value = 0;
      if (chosen >= 0 && lane_sources_[size_t(lane)] != LaneSource::kSoc) value = lane_bit(lane, chosen);
      else if (chosen >= 0) value = (soc_word(chosen >> 2) >> (4 * lane + 3 - (chosen & 3))) & 1;
      data |= uint8_t(value << lane);
    }
    top_->rx_data = data;
    top_->rx_clk = rising;
  }

  ++rx_edges_;
  rx_clk_.next += rx_half_ps(now_);
}

// SOC SOURCE

// Line starts fall on whole words, so a line period of a fractional word count
// alternates between its two neighbours.
int64_t Bench::line_offset(int64_t line) const {
  const LinePeriod& period = period_of_line(line);
  return period.first_offset + int64_t(std::llround(double(line - period.first_line) * period.words)) +
         (line >= delay_line_ ? delay_words_ : 0);
}

const Bench::LinePeriod& Bench::period_of_line(int64_t line) const {
  auto period = line_periods_.end() - 1;
  while (period != line_periods_.begin() && period->first_line > line) --period;
  return *period;
}

void Bench::set_line_period_from(int64_t line, int line_period) {
  const LinePeriod& before = period_of_line(line);
  const int64_t offset = before.first_offset + int64_t(std::llround(double(line - before.first_line) * before.words));
  if (grid_word_ < 0 || line < next_line_ || line <= line_periods_.back().first_line ||
      grid_word_ + offset <= soc_base_ + int64_t(soc_words_.size()))
    throw Abort{format("the line period cannot change at line %lld any more", (long long)line)};
  line_periods_.push_back({line, offset, line_period * 150.0 / 90.0});
}

void Bench::delay_lines_from(int64_t line, int64_t words) {
  if (grid_word_ < 0 || line < next_line_ || grid_word_ + line_offset(line) <= soc_base_ + int64_t(soc_words_.size()) ||
      delay_line_ != INT64_MAX || words < 0)
    throw Abort{format("line %lld cannot be moved any more", (long long)line)};
  delay_line_ = line;
  delay_words_ = words;
}

uint32_t Bench::soc_word(int64_t index) {
  if (index < soc_base_) return kTrainingWord;
  if (index >= soc_base_ + int64_t(soc_words_.size())) soc_generate(index);
  while (soc_words_.size() > 512 && soc_base_ + 256 < index) {
    soc_words_.pop_front();
    ++soc_base_;
  }
  return soc_words_[size_t(index - soc_base_)];
}

void Bench::soc_generate(int64_t until_word) {
  while (soc_base_ + int64_t(soc_words_.size()) <= until_word) {
    const int64_t word = soc_base_ + int64_t(soc_words_.size());
    if (grid_word_ < 0 || word < grid_word_) {
      soc_words_.push_back(kTrainingWord);
      continue;
    }
    // A row may be sent off its line start (FramePlan::row_shift).
    const int64_t line_start = grid_word_ + line_offset(next_line_) + shift_of_line(next_line_);
    if (word < line_start) {
      soc_words_.push_back(kTrainingWord);
      continue;
    }
    if (word > line_start) throw Abort{"SoC line grid overrun"};

    auto row = line_rows_.find(next_line_);
    ++next_line_;
    if (row == line_rows_.end()) {
      soc_words_.push_back(kTrainingWord);
      continue;
    }
    const FramePlan& plan = frames_[row->second.first];
    const int y = row->second.second;
    const auto fault = plan.faults.find(y);
    const RowFault kind = fault == plan.faults.end() ? RowFault::kNone : fault->second;
    if (kind == RowFault::kMissing) {
      soc_words_.push_back(kTrainingWord);
      continue;
    }
    std::vector<uint32_t> packet =
        mansard::encode_rx_packet(plan.config, plan.number, y, &plan.pixels[size_t(y) * plan.config.width]);
    if (kind == RowFault::kCrc) packet[4 + 2 * (plan.config.width / 3)] ^= 0x00010000u;
    if (kind == RowFault::kStartFlag) {
      packet[2] |= 1u << 27;
      packet.back() = mansard::crc32_words(packet.data() + 2, packet.size() - 3);
    }
    if (double(packet.size()) + 16 > period_of_line(next_line_ - 1).words)
      throw Abort{"packet does not fit in the line period"};
    rx_launches_.push_back({word, int(packet.size()), plan.config.width, &rx_tally_[plan.number]});
    soc_words_.insert(soc_words_.end(), packet.begin(), packet.end());
  }
}

void Bench::start_line_grid(int line_period, int64_t delay) {
  line_periods_.assign(1, {0, 0, line_period * 150.0 / 90.0});
  const int64_t generated_end = soc_base_ + int64_t(soc_words_.size());
  const int64_t delay_words = delay / picoseconds(8 * kRxHalf) + 1;
  grid_word_ = std::max(generated_end, rx_edges_ / 4 + 4) + delay_words;
  next_line_ = 0;
  stamp_line_ = 0;
  line_times_.clear();
}

int64_t Bench::line_time_ps() const {
  return picoseconds(period_of_line(std::max<int64_t>(current_line(), 0)).words * 4 * rx_half_ps(now_));
}

int64_t Bench::current_line() const {
  if (grid_word_ < 0) return -1;
  return int64_t(line_times_.size()) - 1;
}

int64_t Bench::line_time(int64_t line) const {
  if (line >= 0 && line < int64_t(line_times_.size())) return line_times_[size_t(line)];
  const double half = rx_half_ps(now_);
  const int64_t start_bit = 4 * (grid_word_ + line_offset(line));
  return now_ + picoseconds(double(start_bit - rx_edges_) * half);
}

int Bench::shift_of_line(int64_t line) const {
  auto row = line_rows_.find(line);
  if (row == line_rows_.end()) return 0;
  const FramePlan& plan = frames_[row->second.first];
  auto shift = plan.row_shift.find(row->second.second);
  return shift == plan.row_shift.end() ? 0 : shift->second;
}

void Bench::set_row_shift(size_t index, int row, int words) {
  FramePlan& plan = frames_[index];
  const int64_t line = plan.first_line + row;
  const int64_t start = grid_word_ + line_offset(line) + std::min(words, shift_of_line(line));
  if (grid_word_ < 0 || line < next_line_ || start < soc_base_ + int64_t(soc_words_.size()) + 8)
    throw Abort{format("row %d of frame %u is sent already, too late to move it", row, plan.number)};
  if (std::abs(words) > int(period_of_line(line).words / 4)) throw Abort{"row shift larger than a quarter line"};
  plan.row_shift[row] = words;
}

int64_t Bench::row_send_time(const FramePlan& plan, int row) const {
  // A missing row starts one line period after the row before, as the core
  // predicts it, so it takes that row's shift.
  int shifted = row;
  while (shifted > 0) {
    auto fault = plan.faults.find(shifted);
    if (fault == plan.faults.end() || fault->second != RowFault::kMissing) break;
    --shifted;
  }
  auto shift = plan.row_shift.find(shifted);
  const int64_t words = shift == plan.row_shift.end() ? 0 : shift->second;
  return line_time(plan.first_line + row) + words * word_time();
}

FramePlan& Bench::queue_frame(uint16_t number, const mansard::Config& config, std::vector<mansard::Pixel> pixels,
                              int blank_lines, std::map<int, RowFault> faults) {
  FramePlan plan;
  plan.number = number;
  plan.config = config;
  plan.pixels = std::move(pixels);
  plan.blank_lines = blank_lines;
  plan.faults = std::move(faults);
  plan.first_line = std::max(next_free_line_, current_line() + 3);
  plan.errors.next_frame_slot = config.height + blank_lines + 1;
  for (int y = 0; y < config.height; ++y) line_rows_[plan.first_line + y] = {frames_.size(), y};
  next_free_line_ = plan.first_line + config.height + blank_lines;

  // reach cases near the frame edges
  note("frame " + std::to_string(number) + " reach edges: " +
       mansard::format_counts(mansard::reach_edge_counts(config, plan.pixels.data())));

  frames_.push_back(std::move(plan));
  return frames_.back();
}

void Bench::inject_packet_now(const std::vector<uint32_t>& words) {
  const int64_t first = rx_edges_ / 4 + 2;
  soc_word(first + int64_t(words.size()) + 2);
  for (size_t index = 0; index < words.size() + 2; ++index) {
    if (soc_words_[size_t(first - soc_base_) + index] != kTrainingWord) {
      fail("injected packet would overlap a scheduled packet");
      return;
    }
  }
  for (size_t index = 0; index < words.size(); ++index) soc_words_[size_t(first - soc_base_) + index] = words[index];
  injected_word_ = first;
}

// TRANSMIT RECEIVER

void Bench::tx_observe() {
  const uint8_t clock = top_->tx_clk;
  if (clock != tx_clk_last_) {
    tx_column(tx_data_last_, tx_toggle_time_);
    tx_toggle_time_ = now_;
    tx_clk_last_ = clock;
  }
  tx_data_last_ = top_->tx_data & 0xF;
}

void Bench::tx_column(unsigned column, int64_t start) {
  if (tx_prbs_.recording()) tx_prbs_.take(column, start);
  tx_bit_times_[tx_bits_ & 15] = start;
  ++tx_bits_;
  for (int lane = 0; lane < 4; ++lane)
    tx_shift_[lane] = uint16_t(((tx_shift_[lane] << 1) | ((column >> lane) & 1)) & 0xFFF);

  if (!tx_in_packet_) {
    for (int lane = 0; lane < 4; ++lane)
      if (tx_shift_[lane] != kSyncPattern) return;
    tx_in_packet_ = true;
    tx_packet_ = OutputPacket();
    tx_packet_.start = tx_bit_times_[(tx_bits_ - 8) & 15];
    tx_nibble_bits_ = 0;
    tx_high_half_ = false;
    tx_expected_words_ = 3 + staged_.width;
    return;
  }

  if (++tx_nibble_bits_ < 4) return;
  tx_nibble_bits_ = 0;
  uint32_t half = 0;
  for (int lane = 0; lane < 4; ++lane) half |= uint32_t(tx_shift_[lane] & 0xF) << (4 * lane);
  if (!tx_high_half_) {
    tx_word_ = half;
    tx_high_half_ = true;
    return;
  }
  tx_high_half_ = false;
  tx_word_ |= half << 16;

  // The first header word fixes the length. An output word is never the
  // training word, so one inside a packet means the packet was cut.
  if (tx_word_ == kTrainingWord && int(tx_packet_.words.size()) + 1 < tx_expected_words_) {
    finish_packet(false);
    return;
  }
  tx_packet_.words.push_back(tx_word_);
  if (tx_packet_.words.size() == 2) {
    const int count = int(tx_word_ & 0x7FF);
    if (count >= 16 && count <= 1280) tx_expected_words_ = 3 + count;
  }
  if (int(tx_packet_.words.size()) == tx_expected_words_) finish_packet(true);
}

void Bench::finish_packet(bool complete) {
  tx_in_packet_ = false;
  OutputPacket& packet = tx_packet_;
  packet.complete = complete;
  if (!packet.words.empty()) {
    packet.frame = uint16_t(packet.words[0] & 0xFFFF);
    packet.row = int((packet.words[0] >> 16) & 0x7FF);
    packet.frame_start = (packet.words[0] >> 27) & 1;
  }
  if (packet.words.size() >= 2) packet.count = int(packet.words[1] & 0x7FF);
  if (complete) {
    const size_t body = packet.words.size() - 1;
    packet.crc_ok = mansard::crc32_words(packet.words.data(), body) == packet.words[body];
  }
  tally_tx_packet(packet);
  if (options_.verbose) {
    auto row = line_rows_.end();
    for (auto entry = line_rows_.begin(); entry != line_rows_.end(); ++entry)
      if (frames_[entry->second.first].number == packet.frame && entry->second.second == packet.row) row = entry;
    const double offset = row == line_rows_.end() ? 0.0 : (packet.start - line_time(row->first)) / 1e3;
    note(format("packet frame %u row %d%s%s, offset %.1f ns", packet.frame, packet.row, complete ? "" : " cut",
                packet.crc_ok ? "" : " bad CRC", offset));
  }
  packets_.push_back(packet);
}

// LINK TALLIES

// Counts one receive word as its first bit goes on the wire, at rx_clk edge
// 4 x word.
// A word that passes while the receive clock is stopped is not counted.
void Bench::tally_rx_word(int64_t word) {
  if (!rx_enabled_) return;
  soc_word(word);  // the packet that starts here is generated by now
  while (!rx_launches_.empty() && rx_launches_.front().word + rx_launches_.front().words <= word)
    rx_launches_.pop_front();
  if (rx_launches_.empty() || word < rx_launches_.front().word) return;
  const RxLaunch& packet = rx_launches_.front();
  LinkTally& tally = *packet.tally;
  const int64_t position = word - packet.word;
  if (position == 0) {
    ++tally.packets;
    if (tally.first_start < 0) tally.first_start = now_;
    tally.last_start = now_;
  }
  // two sync words and two header words, then two words a pixel, then the CRC
  ++tally.words;
  if (position >= 4 && position < 4 + 2 * int64_t(packet.pixels)) ++tally.payload_words;
  if (position == packet.words - 1) tally.pixels += packet.pixels;
}

// The receiver drops the sync word, so it is added back to the wire count.
// The payload follows the two header words and ends before the CRC.
void Bench::tally_tx_packet(const OutputPacket& packet) {
  if (packet.words.empty()) return;
  LinkTally& tally = tx_tally_[packet.frame];
  ++tally.packets;
  if (tally.first_start < 0) tally.first_start = packet.start;
  tally.last_start = packet.start;
  const int64_t words = int64_t(packet.words.size());
  tally.words += 1 + words;
  tally.payload_words += std::max<int64_t>(0, packet.complete ? words - 3 : words - 2);
  if (packet.complete && packet.crc_ok) tally.pixels += packet.count;
}

const OutputPacket* Bench::find_packet(uint16_t frame, int row) const {
  for (auto packet = packets_.rbegin(); packet != packets_.rend(); ++packet)
    if (packet->frame == frame && packet->row == row && !packet->words.empty()) return &*packet;
  return nullptr;
}

// DESIGN PROBES AND STAGING BACKDOOR

void* Bench::design_variable(const std::string& scope_end, const std::string& name) const {
  for (const auto& entry : *context_->scopeNameMap()) {
    const std::string scope = entry.first;
    if (scope.size() < scope_end.size() || scope.compare(scope.size() - scope_end.size(), scope_end.size(), scope_end))
      continue;
    const VerilatedVarNameMap* variables = entry.second->varsp();
    if (!variables) continue;
    auto variable = variables->find(name.c_str());
    if (variable != variables->end()) return variable->second.datap();
  }
  throw Abort{"public design variable " + scope_end + "." + name + " not found"};
}

void Bench::stage_backdoor(int memory_address, uint8_t value) {
  if (!staging_memory_) staging_memory_ = static_cast<uint8_t*>(design_variable("table_block", "memory"));
  const bool staging_bank = (memory_address >= 0 && memory_address < 512) || (memory_address >= 1024 && memory_address < 1024 + 49);
  if (!staging_bank) throw Abort{format("backdoor write outside the staging banks (0x%03x)", memory_address)};
  staging_memory_[memory_address] = value;
}

// HOST PORT

SpiResult Bench::spi(const SpiTransfer& transfer, int64_t start) {
  if (spi_busy_) throw Abort{"SPI transfer started while another runs"};
  if (start < 0) start = std::max(now_, spi_idle_from_);
  if (start < spi_idle_from_ || start < now_) throw Abort{"SPI transfer cannot start at the planned time"};
  spi_transfer_ = transfer;
  spi_result_ = SpiResult();
  spi_out_ = (uint64_t(transfer.command) << 56) | (uint64_t(transfer.address) << 40) | (uint64_t(transfer.data) << 8);
  spi_in_ = 0;
  spi_bit_ = 0;
  spi_phase_ = 0;
  spi_busy_ = true;
  spi_next_ = start;
  run_until([&] { return !spi_busy_; }, start + 1000 * kUs, "an SPI transfer");
  return spi_result_;
}

void Bench::spi_event() {
  const int64_t half = int64_t(options_.sck_half_ns) * kNs;
  switch (spi_phase_) {
    case 0:
      top_->spi_cs_n = 0;
      top_->spi_mosi = (spi_out_ >> 63) & 1;
      spi_phase_ = 1;
      spi_next_ = now_ + half;
      break;
    case 1:
      if (spi_bit_ == spi_transfer_.gate_bit && spi_transfer_.gate) {
        spi_transfer_.gate_bit = -1;
        if (!spi_transfer_.gate()) {
          spi_waiting_gate_ = true;
          spi_next_ = kNever;
          break;
        }
      }
      spi_in_ = (spi_in_ << 1) | (top_->spi_miso & 1);
      top_->spi_sck = 1;
      if (spi_bit_ == 23) spi_result_.address_time = now_;
      spi_phase_ = 2;
      spi_next_ = now_ + half;
      break;
    case 2:
      top_->spi_sck = 0;
      ++spi_bit_;
      if (spi_bit_ == spi_transfer_.bits) {
        spi_phase_ = 3;
      } else {
        top_->spi_mosi = (spi_out_ >> (63 - spi_bit_)) & 1;
        spi_phase_ = 1;
      }
      spi_next_ = now_ + half;
      break;
    default:
      top_->spi_cs_n = 1;
      top_->spi_mosi = 0;
      spi_in_ <<= (64 - spi_transfer_.bits);
      spi_result_.data = uint32_t(spi_in_ >> 8);
      spi_result_.status = uint8_t(spi_in_ & 0xFF);
      spi_busy_ = false;
      spi_idle_from_ = now_ + kSpiSelectHighMin;
      spi_next_ = kNever;
      break;
  }
}

// Every edge on the SPI pins is checked against the host port budget,
// whoever drives it, so a timed access cannot shorten a figure unnoticed.
void Bench::spi_pin_check() {
  SpiPins& pins = spi_pins_;
  const uint8_t select_n = top_->spi_cs_n & 1;
  const uint8_t sck = top_->spi_sck & 1;
  const uint8_t mosi = top_->spi_mosi & 1;
  auto check = [this](bool met, const char* what, int64_t time, int64_t limit) {
    if (!met) fail(format("SPI timing: %s %.1f ns, the budget allows %.1f ns", what, time / 1e3, limit / 1e3));
  };

  if (select_n != pins.select_n) {
    if (sck) fail("SPI timing: CS_N changes while SCK is high");
    if (!select_n) {
      ++spi_accesses_;
      if (pins.select_rise >= 0)
        check(now_ - pins.select_rise >= kSpiSelectHighMin, "CS_N high for", now_ - pins.select_rise,
              kSpiSelectHighMin);
      pins.select_fall = now_;
      pins.first_rise = true;
    } else {
      if (!pins.first_rise)
        check(now_ - pins.sck_fall >= kSpiHalfMin, "last SCK fall to CS_N rise", now_ - pins.sck_fall, kSpiHalfMin);
      pins.select_rise = now_;
    }
    pins.select_n = select_n;
  }

  if (sck != pins.sck) {
    if (pins.select_n) fail("SPI timing: SCK toggles while CS_N is high");
    if (sck) {
      if (pins.first_rise) {
        check(now_ - pins.select_fall >= kSpiSelectSetupMin, "CS_N fall to the first SCK rise",
              now_ - pins.select_fall, kSpiSelectSetupMin);
      } else {
        check(now_ - pins.sck_fall >= kSpiHalfMin, "SCK low for", now_ - pins.sck_fall, kSpiHalfMin);
        check(now_ - pins.sck_rise >= kSpiPeriodMin, "SCK period", now_ - pins.sck_rise, kSpiPeriodMin);
      }
      if (pins.mosi_change >= 0)
        check(now_ - pins.mosi_change >= kSpiMosiSetupMin, "MOSI setup", now_ - pins.mosi_change, kSpiMosiSetupMin);
      pins.sck_rise = now_;
      pins.first_rise = false;
    } else {
      check(now_ - pins.sck_rise >= kSpiHalfMin, "SCK high for", now_ - pins.sck_rise, kSpiHalfMin);
      if (pins.sck_fall > pins.select_fall)
        check(now_ - pins.sck_fall >= kSpiPeriodMin, "SCK period", now_ - pins.sck_fall, kSpiPeriodMin);
      pins.sck_fall = now_;
    }
    pins.sck = sck;
  }

  if (mosi != pins.mosi) {
    if (pins.sck)
      check(now_ - pins.sck_rise >= kSpiMosiHoldMin, "MOSI hold", now_ - pins.sck_rise, kSpiMosiHoldMin);
    pins.mosi_change = now_;
    pins.mosi = mosi;
  }
}

SpiResult Bench::spi_read(uint16_t address) {
  SpiTransfer transfer;
  transfer.command = 0x03;
  transfer.address = address;
  return spi(transfer);
}

SpiResult Bench::spi_read_after(uint16_t address, int64_t delay) {
  SpiTransfer transfer;
  transfer.command = 0x03;
  transfer.address = address;
  return spi(transfer, now_ + delay);
}

SpiResult Bench::spi_write(uint16_t address, uint32_t value) {
  SpiTransfer transfer;
  transfer.command = 0x02;
  transfer.address = address;
  transfer.data = value;
  return spi(transfer);
}

SpiResult Bench::spi_read_at(uint16_t address, int64_t address_time) {
  SpiTransfer transfer;
  transfer.command = 0x03;
  transfer.address = address;
  return spi(transfer, address_time - 47 * int64_t(options_.sck_half_ns) * kNs);
}

SpiResult Bench::spi_write_at(uint16_t address, uint32_t value, int64_t data_time) {
  const int64_t half = int64_t(options_.sck_half_ns) * kNs;
  const int64_t start = data_time - 111 * half;
  if (start < std::max(now_, spi_idle_from_))
    throw Abort{format("timed write of 0x%04x cannot start in time (%.3f us late)", address,
                       (std::max(now_, spi_idle_from_) - start) / 1e6)};
  SpiTransfer transfer;
  transfer.command = 0x02;
  transfer.address = address;
  transfer.data = value;
  return spi(transfer, start);
}

uint32_t Bench::read_ok(uint16_t address) {
  const SpiResult result = spi_read(address);
  if (result.status != kSpiOk) fail(format("read of 0x%04x answered status 0x%02x", address, result.status));
  return result.data;
}

void Bench::write_ok(uint16_t address, uint32_t value) {
  const SpiResult result = spi_write(address, value);
  if (result.status != kSpiOk)
    fail(format("write of 0x%x to 0x%04x answered status 0x%02x", value, address, result.status));
}

void Bench::wait_status(uint32_t mask, uint32_t value, int64_t timeout, const char* what) {
  const int64_t deadline = now_ + timeout;
  while (true) {
    const SpiResult status = spi_read(kStatus);
    if (status.status == kSpiOk && (status.data & mask) == value) return;
    if (now_ >= deadline) throw Abort{format("time-out waiting for %s (status 0x%08x)", what, status.data)};
  }
}

void Bench::stage_tables(const mansard::Config& config) {
  for (int index = 0; index < 49; ++index)
    if (config.ws[index / 7][index % 7] != staged_.ws[index / 7][index % 7])
      write_ok(uint16_t(kPositionWeights + index), config.ws[index / 7][index % 7]);
  for (int distance = 0; distance < 512; ++distance)
    if (config.wr[distance] != staged_.wr[distance])
      write_ok(uint16_t(kRangeTable + distance), config.wr[distance]);
  staged_ = config;
}

void Bench::stage(const mansard::Config& config) {
  if (config.threshold != staged_.threshold) write_ok(kThreshold, config.threshold);
  stage_tables(config);
}

void Bench::configure(const mansard::Config& config, int line_period) {
  wait_status(kStatusCommitPending, 0, 200 * kUs, "the configuration port to be free");
  write_ok(kWidth, uint32_t(config.width));
  write_ok(kHeight, uint32_t(config.height));
  write_ok(kLinePeriod, uint32_t(line_period));
  write_ok(kLaunchLines, uint32_t(config.launch_lines));
  write_ok(kThreshold, config.threshold);
  stage_tables(config);
  write_ok(kControl, kControlCommit);

  // With the link idle no core frame end comes, so a core reset applies the commit.
  write_ok(kControl, kControlCoreReset);
  write_ok(kControl, 0);
  wait_status(kStatusCommitPending, 0, 200 * kUs, "the commit to be applied");
  snapshots_seen_ = read_ok(kCounters + kSnapshotCount);
}

void Bench::registers_reset() {
  staged_ = design_config();
  snapshots_seen_ = 0;
}

// CHECKS

std::vector<mansard::SentRow> expected_rows(const FramePlan& plan, mansard::FrameStats* stats) {
  if (!plan.opens) {
    if (stats) *stats = mansard::FrameStats();
    return {};
  }
  std::vector<uint32_t> refined(plan.pixels.size());
  mansard::refine_frame(plan.config, plan.pixels.data(), refined.data());
  return mansard::output_rows(plan.config, plan.number, refined.data(), plan.errors, stats);
}

// Model rows with the rows of FramePlan::either_valid taken as they arrived:
// an arrived row in its invalid form replaces the computed one. The
// comparison then fails on any other difference.
std::vector<mansard::SentRow> Bench::resolved_rows(const FramePlan& plan, mansard::FrameStats* stats) const {
  std::vector<mansard::SentRow> rows = expected_rows(plan, stats);
  if (plan.either_valid.empty()) return rows;
  mansard::FrameStats counts;
  for (mansard::SentRow& row : rows) {
    if (plan.either_valid.count(row.row)) {
      const OutputPacket* packet = find_packet(plan.number, row.row);
      const std::vector<uint32_t> zeros(row.words.size(), 0u);
      const std::vector<uint32_t> invalid = mansard::encode_tx_packet(plan.config, plan.number, row.row, zeros.data());
      if (packet && std::equal(invalid.begin() + 1, invalid.end(), packet->words.begin(), packet->words.end()))
        row.words = zeros;
    }
    for (uint32_t word : row.words) {
      counts.occluded += (word >> 24) & 1;
      counts.invalid += ((word >> 25) & 1) ^ 1;
    }
    counts.rows_sent += 1;
  }
  if (stats) *stats = counts;
  return rows;
}

void Bench::check_frame_stats(size_t frame_index) {
  FramePlan plan = frames_[frame_index];
  mansard::FrameStats stats;
  resolved_rows(plan, &stats);

  if (options_.plant == "stats") stats.occluded += 1;

  const uint32_t count = read_ok(kCounters + kSnapshotCount);
  const uint32_t frame = read_ok(kCounters + kStatFrame);
  const uint32_t occluded = read_ok(kCounters + kStatOccluded);
  const uint32_t invalid = read_ok(kCounters + kStatInvalid);
  const uint32_t rows = read_ok(kCounters + kStatRows);
  const uint32_t dropped = read_ok(kCounters + kStatDropped);

  // The set is whole only if no snapshot came between the two sequence reads.
  if (read_ok(kCounters + kSnapshotCount) != count)
    fail(format("frame %u statistics were replaced while the bench read them", plan.number));
  if (count != snapshots_seen_ + 1)
    fail(format("frame %u: snapshot count %u, expected %u", plan.number, count, snapshots_seen_ + 1));
  snapshots_seen_ = count;
  for (const mansard::Config& alternative : plan.alternatives) {
    if (occluded == stats.occluded && invalid == stats.invalid) break;
    plan.config = alternative;
    resolved_rows(plan, &stats);
  }
  if (frame != plan.number || occluded != stats.occluded || invalid != stats.invalid || rows != stats.rows_sent ||
      dropped != 0)
    fail(format("frame %u statistics: frame %u occluded %u invalid %u rows %u dropped %u, model frame %u occluded %u "
                "invalid %u rows %u dropped 0",
                plan.number, frame, occluded, invalid, rows, dropped, plan.number, stats.occluded, stats.invalid,
                stats.rows_sent));
  else
    note(format("frame %u statistics match: occluded %u invalid %u rows %u", plan.number, occluded, invalid, rows));
}

// Publishes a snapshot and compares the cumulative counters.
void Bench::check_counters(const std::map<int, uint32_t>& expected) {
  write_ok(kControl, kControlSnapshot);
  const uint32_t count = read_ok(kCounters + kSnapshotCount);
  if (count != snapshots_seen_ + 1) fail(format("snapshot count %u after a requested snapshot, expected %u", count,
                                                snapshots_seen_ + 1));
  snapshots_seen_ = count;
  static const char* const names[] = {"SNAPSHOT_SEQUENCE", "INPUT_FRAMES", "CRC_ERRORS", "FRAMING_ERRORS",
                                      "CLOCK_LOSSES", "OUTPUT_FRAMES", "OUTPUT_ROWS"};
  for (const auto& counter : expected) {
    const uint32_t value = read_ok(uint16_t(kCounters + counter.first));
    const uint32_t wanted = counter.second + (options_.plant == "stats" ? 1 : 0);
    if (value != wanted)
      fail(format("%s reads %u, expected %u", names[counter.first], value, wanted));
  }
}

bool Bench::matches_model(const FramePlan& plan, const std::vector<mansard::SentRow>& rows,
                          const std::map<std::pair<uint16_t, int>, const OutputPacket*>& received) const {
  for (const mansard::SentRow& row : rows) {
    auto found = received.find({plan.number, row.row});
    if (found == received.end()) return false;
    const std::vector<uint32_t> model = mansard::encode_tx_packet(plan.config, plan.number, row.row, row.words.data());
    if (!std::equal(model.begin() + 1, model.end(), found->second->words.begin(), found->second->words.end()))
      return false;
  }
  return true;
}

void Bench::check_outputs() {
  std::map<uint16_t, size_t> plan_of;
  for (size_t index = 0; index < frames_.size(); ++index) plan_of[frames_[index].number] = index;

  // every packet belongs to a planned frame and is well formed
  std::map<std::pair<uint16_t, int>, const OutputPacket*> received;
  for (const OutputPacket& packet : packets_) {
    if (packet.words.empty()) {
      fail(format("packet at %.3f us cut before its header", packet.start / 1e6));
      continue;
    }
    auto plan = plan_of.find(packet.frame);
    if (plan == plan_of.end()) {
      fail(format("packet of unknown frame %u row %d at %.3f us", packet.frame, packet.row, packet.start / 1e6));
      continue;
    }
    if (!received.emplace(std::make_pair(packet.frame, packet.row), &packet).second)
      fail(format("frame %u row %d sent twice", packet.frame, packet.row));
  }

  std::vector<double> offsets;
  std::vector<std::string> offset_rows;
  for (const FramePlan& listed : frames_) {
    FramePlan plan = listed;
    mansard::FrameStats stats;
    std::vector<mansard::SentRow> rows = resolved_rows(plan, &stats);

    // With alternative settings the frame must match one of them in every row.
    for (const mansard::Config& alternative : listed.alternatives) {
      if (matches_model(plan, rows, received)) break;
      plan.config = alternative;
      rows = resolved_rows(plan, &stats);
    }
    if (!listed.alternatives.empty() && !matches_model(plan, rows, received)) {
      fail(format("frame %u matches none of its possible settings", plan.number));
      plan = listed;
      rows = resolved_rows(plan, &stats);
    }
    std::set<int> expected_set;
    for (const mansard::SentRow& row : rows) expected_set.insert(row.row);

    for (const auto& entry : received) {
      if (entry.first.first != plan.number) continue;
      if (!expected_set.count(entry.first.second))
        fail(format("frame %u row %d was sent but must not be", plan.number, entry.first.second));
    }

    int mismatched_rows = 0;
    std::vector<int> missing;
    for (const mansard::SentRow& row : rows) {
      auto found = received.find({plan.number, row.row});
      if (found == received.end()) {
        if (!plan.may_be_cut.count(row.row)) missing.push_back(row.row);
        continue;
      }
      const OutputPacket& packet = *found->second;
      // The model packet starts with the sync word, which the receiver drops.
      const std::vector<uint32_t> model =
          mansard::encode_tx_packet(plan.config, plan.number, row.row, row.words.data());
      std::vector<uint32_t> expected(model.begin() + 1, model.end());
      if (options_.plant == "word" && &listed == &frames_.front() && row.row == 0) expected[2] ^= 1;
      // A cut packet is short or, when the gearing reset filled it with
      // zeros, has a bad CRC. Only its header is checked.
      if (!packet.complete || (!packet.crc_ok && plan.may_be_cut.count(row.row))) {
        if (!plan.may_be_cut.count(row.row)) fail(format("frame %u row %d arrived cut", plan.number, row.row));
        if (packet.words.size() >= 2 && (packet.words[0] != expected[0] || packet.words[1] != expected[1]))
          fail(format("frame %u row %d (cut) has a wrong header", plan.number, row.row));
        continue;
      }
      if (packet.frame_start != (row.row == 0) || (packet.words[0] >> 28) != 0 || (packet.words[1] >> 11) != 0 ||
          packet.count != plan.config.width)
        fail(format("frame %u row %d header 0x%08x 0x%08x", plan.number, row.row, packet.words[0], packet.words[1]));
      if (!packet.crc_ok) fail(format("frame %u row %d has a bad CRC", plan.number, row.row));
      if (packet.words != expected) {
        ++mismatched_rows;
        if (mismatched_rows <= 4) {
          int shown = 0;
          for (size_t index = 2; index < std::min(packet.words.size(), expected.size()) - 1; ++index) {
            if (packet.words[index] == expected[index]) continue;
            if (shown++ < 3)
              fail(format("frame %u row %d x %zu: 0x%08x, model 0x%08x", plan.number, row.row, index - 2,
                          packet.words[index], expected[index]));
          }
          if (shown == 0) fail(format("frame %u row %d differs from the model in framing", plan.number, row.row));
        }
      }
      if (!plan.offset_exempt.count(row.row)) {
        offsets.push_back(double(packet.start - row_send_time(plan, row.row)));
        if (options_.plant == "offset" && offsets.size() == 1) offsets.back() += 3.0 * double(line_time_ps());
        offset_rows.push_back(format("frame %u row %d", plan.number, row.row));
      }
    }
    if (mismatched_rows > 0) fail(format("frame %u: %d rows differ from the model", plan.number, mismatched_rows));
    if (!missing.empty())
      fail(format("frame %u: %zu of %zu rows not sent, first row %d, last row %d", plan.number, missing.size(),
                  rows.size(), missing.front(), missing.back()));
  }

  // Every row leaves at one offset from its input row. The spread allows one
  // core cycle at the crossing into the core and two tx_sclk cycles at the
  // launch crossing and the word phase of the framer, and 1 ns for rounding.
  if (offsets.empty()) {
    if (no_frames_expected_ && frames_.empty() && packets_.empty()) return;
    fail("no output rows to measure the offset on");
    return;
  }
  const auto range = std::minmax_element(offsets.begin(), offsets.end());
  const double line = double(line_time_ps());
  const double core_cycle = 2 * kCoreHalf;
  const double tx_sclk_cycle = 4 * kTxEdgeHalf;
  const double tolerance = core_cycle + 2 * tx_sclk_cycle + 1000.0;
  std::printf("  output offset %.3f to %.3f us (%.2f line times, spread %.1f ns) over %zu rows\n", *range.first / 1e6,
              *range.second / 1e6, *range.second / line, (*range.second - *range.first) / 1e3, offsets.size());
  if (*range.second - *range.first > tolerance) {
    fail(format("output offset spread %.1f ns exceeds %.1f ns", (*range.second - *range.first) / 1e3,
                tolerance / 1e3));
    std::vector<double> sorted = offsets;
    std::sort(sorted.begin(), sorted.end());
    const double median = sorted[sorted.size() / 2];
    for (size_t index = 0; index < offsets.size(); ++index)
      if (std::fabs(offsets[index] - median) > tolerance / 2)
        fail(format("%s leaves %+.1f ns from the median offset", offset_rows[index].c_str(),
                    (offsets[index] - median) / 1e3));
  }
  if (*range.second >= 16 * line) fail("output offset reaches the 16-line limit");
}

bool Bench::finish() {
  check_outputs();
  note(format("SPI timing checked on %" PRId64 " accesses", spi_accesses_));
  return failures_ == 0;
}

}  // namespace top_bench
