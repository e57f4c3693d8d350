// Smoke test of wmedian_pair against a direct evaluation of the lower
// weighted median, one window per clock as the window path streams them.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vwmedian_pair.h"
#include "Vwmedian_pair___024root.h"
#include "verilated.h"

namespace {

constexpr int kRows = 7;
constexpr int kCols = 7;
constexpr int kSamples = kRows * kCols;
constexpr int kValueMin = -2048;
constexpr int kValueMax = 2047;

struct Window {
    int u[kSamples];
    int v[kSamples];
    int w[kSamples];
    uint32_t tag;
};

struct Result {
    int u, v;
    bool nonempty;
    bool tie;  // 2 * (weight <= median) == Wsum for u or v
};

// Smallest m in -2048..2047 with 2 * (weight of samples <= m) >= Wsum,
// found by scanning every value. Zero when the weights sum to zero.
int lower_median(const int* value, const int* weight, int wsum, bool* tie) {
    if (wsum == 0)
        return 0;
    static int at[kValueMax - kValueMin + 1];
    std::memset(at, 0, sizeof at);
    for (int i = 0; i < kSamples; ++i)
        at[value[i] - kValueMin] += weight[i];
    int below = 0;
    for (int m = kValueMin; m <= kValueMax; ++m) {
        below += at[m - kValueMin];
        if (2 * below >= wsum) {
            *tie = *tie || 2 * below == wsum;
            return m;
        }
    }
    std::fprintf(stderr, "reference: no median found\n");
    std::exit(2);
}

Result reference(const Window& win) {
    int wsum = 0;
    for (int i = 0; i < kSamples; ++i)
        wsum += win.w[i];
    bool tie = false;
    int u = lower_median(win.u, win.w, wsum, &tie);
    int v = lower_median(win.v, win.w, wsum, &tie);
    return {u, v, wsum > 0, tie};
}

// VALUE COLUMNS
class ColumnSource {
public:
    explicit ColumnSource(std::mt19937_64& rng) : rng_(rng) {}

    void next(int* u, int* v) {
        if (left_ == 0)
            pick_mode();
        --left_;
        for (int r = 0; r < kRows; ++r) {
            u[r] = draw();
            v[r] = draw();
        }
    }

private:
    int uniform(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng_); }

    void pick_mode() {
        mode_ = uniform(0, 5);
        left_ = uniform(1, 400);
        centre_ = uniform(kValueMin, kValueMax);
        spread_ = uniform(0, 40);
        set_.clear();
        int count = uniform(1, 5);
        for (int i = 0; i < count; ++i)
            set_.push_back(uniform(kValueMin, kValueMax));
    }

    int draw() {
        static const int extremes[] = {kValueMin, kValueMax, -1, 0, 1, kValueMin + 1, kValueMax - 1};
        switch (mode_) {
        case 0:
            return uniform(kValueMin, kValueMax);
        case 1:  // few distinct values, many repeats
            return set_[uniform(0, static_cast<int>(set_.size()) - 1)];
        case 2:
            return extremes[uniform(0, 6)];
        case 3: {  // smooth flow around a centre
            int x = centre_ + uniform(-spread_, spread_);
            return x < kValueMin ? kValueMin : (x > kValueMax ? kValueMax : x);
        }
        case 4:
            return centre_;
        default:  // one extreme or the other
            return uniform(0, 1) ? kValueMin : kValueMax;
        }
    }

    std::mt19937_64& rng_;
    int mode_ = 0, left_ = 0, centre_ = 0, spread_ = 0;
    std::vector<int> set_;
};

// WINDOW WEIGHTS
void draw_weights(std::mt19937_64& rng, int* w) {
    auto uniform = [&](int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); };
    int mode = uniform(0, 9);
    for (int i = 0; i < kSamples; ++i) {
        switch (mode) {
        case 0: w[i] = uniform(0, 255); break;
        case 1: w[i] = uniform(0, 1) ? uniform(0, 255) : 0; break;
        case 2: w[i] = 0; break;
        case 3: w[i] = 255; break;
        case 4: w[i] = uniform(0, 2); break;             // exact ties of 2 * below with Wsum
        case 5: w[i] = uniform(0, 9) ? 0 : uniform(1, 255); break;
        case 6: w[i] = uniform(0, 1) ? 255 : 1; break;
        default: w[i] = 1 + uniform(0, 254); break;
        }
    }
    if (mode == 7) {  // a single nonzero sample
        for (int i = 0; i < kSamples; ++i)
            w[i] = 0;
        w[uniform(0, kSamples - 1)] = uniform(1, 255);
    }
    if (mode == 8) {  // columns outside the frame at a row end
        int first = uniform(0, 3), last = uniform(3, 6);
        for (int r = 0; r < kRows; ++r)
            for (int j = 0; j < kCols; ++j)
                if (j < first || j > last)
                    w[kCols * r + j] = 0;
    }
}

int sext12(uint32_t x) { return static_cast<int>((x & 0xfff) ^ 0x800) - 0x800; }

void put_field(uint32_t* words, int lsb, int width, uint32_t value) {
    for (int i = 0; i < width; ++i) {
        int bit = lsb + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1)
            words[bit / 32] |= mask;
        else
            words[bit / 32] &= ~mask;
    }
}

}  // namespace

int main(int argc, char** argv) {
    long windows = 200000;
    uint64_t seed = 1;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("--windows=", 0) == 0)
            windows = std::strtol(arg.c_str() + 10, nullptr, 10);
        else if (arg.rfind("--seed=", 0) == 0)
            seed = std::strtoull(arg.c_str() + 7, nullptr, 10);
        else if (arg.rfind("+verilator", 0) != 0) {
            std::fprintf(stderr, "unknown argument %s\n", arg.c_str());
            return 2;
        }
    }

    Verilated::commandArgs(argc, argv);
    Vwmedian_pair dut;
    const int latency = Vwmedian_pair___024root::wmedian_pair__DOT__LATENCY;
    const int tag_bits = Vwmedian_pair___024root::wmedian_pair__DOT__TAG_W;
    const uint32_t tag_mask = tag_bits >= 32 ? 0xffffffffu : ((1u << tag_bits) - 1);

    std::mt19937_64 rng(seed);
    ColumnSource source(rng);

    // Column c of the stream enters in cycle c. The window of cycle t is
    // centred on column t - 3 and spans columns t - 6 .. t.
    std::deque<std::vector<int>> recent_u, recent_v;
    std::deque<Window> in_flight;
    long checked = 0, mismatches = 0, empty = 0, ties = 0, lowest = 0, highest = 0;
    const long warmup = kCols - 1;
    const long cycles = windows + warmup + latency - 1;

    dut.clk = 0;
    dut.eval();

    for (long t = 0; t < cycles; ++t) {
        std::vector<int> cu(kRows), cv(kRows);
        source.next(cu.data(), cv.data());
        recent_u.push_back(cu);
        recent_v.push_back(cv);
        if (recent_u.size() > kCols) {
            recent_u.pop_front();
            recent_v.pop_front();
        }

        Window win;
        draw_weights(rng, win.w);
        win.tag = static_cast<uint32_t>(rng()) & tag_mask;
        for (int r = 0; r < kRows; ++r)
            for (int j = 0; j < kCols; ++j) {
                int age = kCols - 1 - j;
                bool known = static_cast<int>(recent_u.size()) > age;
                win.u[kCols * r + j] = known ? recent_u[recent_u.size() - 1 - age][r] : 0;
                win.v[kCols * r + j] = known ? recent_v[recent_v.size() - 1 - age][r] : 0;
            }

        for (int r = 0; r < kRows; ++r) {
            put_field(dut.col_u.data(), 12 * r, 12, static_cast<uint32_t>(cu[r]) & 0xfff);
            put_field(dut.col_v.data(), 12 * r, 12, static_cast<uint32_t>(cv[r]) & 0xfff);
        }
        for (int i = 0; i < kSamples; ++i)
            put_field(dut.weight.data(), 8 * i, 8, static_cast<uint32_t>(win.w[i]));
        dut.tag = win.tag;

        dut.clk = 1;
        dut.eval();
        dut.clk = 0;
        dut.eval();

        // The result of the window driven in cycle t is on the outputs in
        // cycle t + latency, after the clock edge that ends cycle t + latency - 1.
        in_flight.push_back(win);
        if (static_cast<long>(in_flight.size()) < latency)
            continue;
        Window done = in_flight.front();
        in_flight.pop_front();
        long done_cycle = t - latency + 1;
        if (done_cycle < warmup)
            continue;

        Result want = reference(done);
        int got_u = sext12(dut.out_u);
        int got_v = sext12(dut.out_v);
        bool got_nonempty = dut.out_nonempty;
        uint32_t got_tag = dut.out_tag;
        ++checked;
        empty += !want.nonempty;
        ties += want.tie;
        lowest += want.nonempty && (want.u == kValueMin || want.v == kValueMin);
        highest += want.u == kValueMax || want.v == kValueMax;
        if (got_u != want.u || got_v != want.v || got_nonempty != want.nonempty || got_tag != done.tag) {
            if (mismatches < 10) {
                std::printf("MISMATCH window %ld: u %d/%d v %d/%d nonempty %d/%d tag %x/%x\n",
                            done_cycle, got_u, want.u, got_v, want.v, got_nonempty, want.nonempty,
                            got_tag, done.tag);
                std::printf("  w:");
                for (int i = 0; i < kSamples; ++i)
                    std::printf(" %d", done.w[i]);
                std::printf("\n  u:");
                for (int i = 0; i < kSamples; ++i)
                    std::printf(" %d", done.u[i]);
                std::printf("\n");
            }
            ++mismatches;
        }
    }

    dut.final();
    std::printf("wmedian_pair: latency %d, seed %llu, %ld windows checked, %ld mismatches\n", latency,
                static_cast<unsigned long long>(seed), checked, mismatches);
    std::printf("  %ld empty, %ld with an exact tie, %ld with a median of -2048, %ld with 2047\n", empty, ties,
                lowest, highest);
    if (checked != windows) {
        std::printf("FAIL: %ld windows checked, %ld asked for\n", checked, windows);
        return 1;
    }
    if (mismatches) {
        std::printf("FAIL\n");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
