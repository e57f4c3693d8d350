#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vprbs_check.h"
#include "link_test_common.h"
#include "verilated.h"

using linktest::Failures;

namespace {

// CHECKER RULE
constexpr int kSeedNibbles = 2;     // 8 bits give the first 7-bit seed
constexpr int kLockNibbles = 16;    // 64 bits
constexpr int kWindowNibbles = 64;  // 256 bits
constexpr int kErrorLimit = 16;
constexpr int kFirstLock = kSeedNibbles + kLockNibbles;  // first counted nibble after a seed begins

constexpr unsigned kTraining = 0xC;
constexpr unsigned kSyncFirst = 0x5;
constexpr unsigned kSyncLast = 0xA;

// One period of x^7 + x^6 + 1, b[n] = b[n-6] ^ b[n-7], from seven ones.
std::vector<int> make_period() {
    std::vector<int> bits(7, 1);
    while (bits.size() < 7 + 127)
        bits.push_back(bits[bits.size() - 6] ^ bits[bits.size() - 7]);
    return std::vector<int>(bits.begin() + 7, bits.end());
}

const std::vector<int>& period() {
    static const std::vector<int> bits = make_period();
    return bits;
}

int prbs_bit(long position) {
    return period()[size_t(((position % 127) + 127) % 127)];
}

struct Result {
    bool locked = false;
    int errors = 0;
    bool operator==(const Result& other) const { return locked == other.locked && errors == other.errors; }
};

// Rule of the specification, one nibble at a time.
class Reference {
public:
    Result step(bool enable, unsigned nibble) {
        if (!enable) {
            state_ = State::seed;
            received_ = 0;
            return {};
        }
        for (int bit = 3; bit >= 0; --bit)
            history_ = ((history_ << 1) | ((nibble >> bit) & 1u)) & 0x7Fu;
        if (received_ < 7)
            received_ += 4;

        if (state_ == State::seed) {
            if (received_ >= 7 && history_ != 0) {
                generator_ = history_;
                state_ = State::trial;
                run_ = 0;
            }
            return {};
        }

        int mismatches = __builtin_popcount(nibble ^ next_four());
        if (state_ == State::trial) {
            if (mismatches) {
                reseed();
            } else if (++run_ == kLockNibbles) {
                state_ = State::locked;
                position_ = 0;
                window_errors_ = 0;
            }
            return {};
        }

        if (history_ == 0) {
            reseed();
            return {};
        }
        window_errors_ += mismatches;
        if (window_errors_ >= kErrorLimit) {
            reseed();
        } else if (++position_ == kWindowNibbles) {
            position_ = 0;
            window_errors_ = 0;
        }
        return {true, mismatches};
    }

private:
    enum class State { seed, trial, locked };

    unsigned next_four() {
        unsigned value = 0;
        for (int bit = 0; bit < 4; ++bit) {
            unsigned next = ((generator_ >> 6) ^ (generator_ >> 5)) & 1u;
            generator_ = ((generator_ << 1) | next) & 0x7Fu;
            value = (value << 1) | next;
        }
        return value;
    }

    void reseed() {
        state_ = State::seed;
        received_ = 0;
    }

    State state_ = State::seed;
    unsigned history_ = 0;
    unsigned generator_ = 0;
    int received_ = 0;
    int run_ = 0;
    int position_ = 0;
    int window_errors_ = 0;
};

// STIMULUS
struct Stimulus {
    std::vector<int> enable;
    std::vector<unsigned> nibble;

    size_t size() const { return nibble.size(); }

    void add(unsigned value, bool on = true) {
        nibble.push_back(value & 0xFu);
        enable.push_back(on);
    }

    // PRBS nibbles from sequence position first, with the bits of flips inverted
    void add_prbs(long first, long count, const std::vector<long>& flips = {}) {
        size_t next_flip = 0;
        for (long index = 0; index < count; ++index) {
            unsigned value = 0;
            for (int bit = 0; bit < 4; ++bit) {
                long offset = 4 * index + bit;
                int sample = prbs_bit(first + offset);
                while (next_flip < flips.size() && flips[next_flip] < offset)
                    ++next_flip;
                if (next_flip < flips.size() && flips[next_flip] == offset)
                    sample ^= 1;
                value = (value << 1) | unsigned(sample);
            }
            add(value);
        }
    }

    void add_repeat(unsigned value, long count, bool on = true) {
        for (long index = 0; index < count; ++index)
            add(value, on);
    }
};

// DEVICE UNDER TEST
class Bench {
public:
    explicit Bench(Failures& failures) : failures_(failures), dut_(new Vprbs_check) {}
    ~Bench() { dut_->final(); }

    // Runs from reset and returns the result of every nibble, two edges on.
    std::vector<Result> run(const Stimulus& stimulus) {
        dut_->reset = 1;
        dut_->enable = 0;
        dut_->nibble = 0;
        for (int edge = 0; edge < 3; ++edge)
            tick();
        dut_->reset = 0;
        for (int edge = 0; edge < 3; ++edge)
            tick();

        std::vector<Result> observed;
        for (size_t index = 0; index < stimulus.size() + 1; ++index) {
            dut_->enable = index < stimulus.size() ? stimulus.enable[index] : 0;
            dut_->nibble = index < stimulus.size() ? stimulus.nibble[index] : 0;
            tick();
            observed.push_back({dut_->locked != 0, int(dut_->errors)});
        }
        return std::vector<Result>(observed.begin() + 1, observed.end());
    }

    // Every nibble against the reference, and errors 0 while not locked.
    std::vector<Result> run_checked(const std::string& name, const Stimulus& stimulus) {
        std::vector<Result> observed = run(stimulus);
        Reference reference;
        int reported = 0;
        for (size_t index = 0; index < stimulus.size(); ++index) {
            Result expected = reference.step(stimulus.enable[index] != 0, stimulus.nibble[index]);
            const Result& seen = observed[index];
            if (!seen.locked && seen.errors != 0)
                fail(name, "errors " + std::to_string(seen.errors) + " while not locked at nibble " +
                               std::to_string(index));
            if (!(seen == expected) && reported++ < 3)
                fail(name, "nibble " + std::to_string(index) + " (" + std::to_string(stimulus.nibble[index]) +
                               "): locked " + std::to_string(seen.locked) + " errors " +
                               std::to_string(seen.errors) + ", rule gives locked " +
                               std::to_string(expected.locked) + " errors " + std::to_string(expected.errors));
        }
        ++runs_;
        return observed;
    }

    void fail(const std::string& name, const std::string& what) {
        failures_.fail((name + ": " + what).c_str());
        ++failed_cases_[name.substr(0, name.find_last_not_of("0123456789_") + 1)];
    }

    void summary() const {
        for (const auto& item : failed_cases_)
            std::printf("failing case %s: %d failure(s)\n", item.first.c_str(), item.second);
    }

    void expect(bool condition, const std::string& name, const std::string& what) {
        ++checks_;
        if (!condition)
            fail(name, what);
    }

    int checks() const { return checks_; }
    int runs() const { return runs_; }

private:
    void tick() {
        dut_->clk = 1;
        dut_->eval();
        dut_->clk = 0;
        dut_->eval();
    }

    Failures& failures_;
    std::unique_ptr<Vprbs_check> dut_;
    int checks_ = 0;
    int runs_ = 0;
    std::map<std::string, int> failed_cases_;
};

long first_locked(const std::vector<Result>& observed, size_t from = 0) {
    for (size_t index = from; index < observed.size(); ++index)
        if (observed[index].locked)
            return long(index);
    return -1;
}

long first_unlocked(const std::vector<Result>& observed, size_t from) {
    for (size_t index = from; index < observed.size(); ++index)
        if (!observed[index].locked)
            return long(index);
    return -1;
}

bool never_locked(const std::vector<Result>& observed, size_t from, size_t to) {
    for (size_t index = from; index < to && index < observed.size(); ++index)
        if (observed[index].locked || observed[index].errors)
            return false;
    return true;
}

std::string text(long value) { return std::to_string(value); }

// First nibble from index from whose last seven bits in the stream are zero.
long first_zero_end(const Stimulus& stimulus, size_t from) {
    unsigned history = 0x7F;
    for (size_t index = 0; index < stimulus.size(); ++index) {
        history = ((history << 4) | stimulus.nibble[index]) & 0x7Fu;
        if (index >= from && history == 0)
            return long(index);
    }
    return -1;
}

// Bits of the nibble at sequence position first to flip for count errors.
// Zero bits go first, and a one is flipped only inside a run of ones, so the
// errors never add to a run of zeros.
std::vector<long> error_bits(long first, int count) {
    std::vector<long> bits;
    for (int bit = 0; bit < 4 && int(bits.size()) < count; ++bit)
        if (!prbs_bit(first + bit))
            bits.push_back(bit);
    for (int bit = 1; bit < 3 && int(bits.size()) < count; ++bit)
        if (prbs_bit(first + bit - 1) && prbs_bit(first + bit) && prbs_bit(first + bit + 1))
            bits.push_back(bit);
    return bits;
}

// LOCK AND THE LOCK RUN
void lock_positions(Bench& bench) {
    // Every start position of the period, so every phase against the nibble boundary.
    for (long start = 0; start < 127; ++start) {
        const std::string name = "lock_position_" + text(start);
        Stimulus stimulus;
        stimulus.add_prbs(start, 60);
        auto observed = bench.run_checked(name, stimulus);
        bench.expect(first_locked(observed) == kFirstLock, name,
                     "first locked nibble " + text(first_locked(observed)) + ", expected " + text(kFirstLock));
        bench.expect(first_unlocked(observed, kFirstLock) < 0, name, "lock lost on a clean sequence");
    }
}

void lock_run_exact(Bench& bench) {
    // One wrong bit in each nibble of the trial restarts the seed after it.
    for (long nibble = kSeedNibbles; nibble < kFirstLock; ++nibble) {
        for (int bit = 0; bit < 4; bit += 3) {
            const std::string name = "lock_run_error_" + text(nibble) + "_" + text(bit);
            Stimulus stimulus;
            stimulus.add_prbs(41 + nibble, 80, {4 * nibble + bit});
            auto observed = bench.run_checked(name, stimulus);
            long expected = nibble + 1 + kFirstLock;
            bench.expect(first_locked(observed) == expected, name,
                         "first locked nibble " + text(first_locked(observed)) + ", expected " + text(expected));
        }
    }

    // A sequence that stops one nibble short of the lock run never locks.
    Stimulus stimulus;
    stimulus.add_prbs(90, kFirstLock - 1);
    stimulus.add_repeat(kTraining, 40);
    auto observed = bench.run_checked("lock_run_short", stimulus);
    bench.expect(never_locked(observed, 0, observed.size()), "lock_run_short", "locked after 60 bits");
}

// LOCK LOSS
struct LossCase {
    const char* name;
    std::vector<long> offsets;  // nibble offsets from the first locked nibble, one error each
    int extra_bits;             // more errors in the last nibble of the list
    long loss;                  // offset of the nibble that loses lock, -1 for none
};

void lock_loss(Bench& bench) {
    std::vector<LossCase> cases;

    LossCase spread{"fifteen_per_window", {}, 0, -1};
    for (int error = 0; error < 15; ++error) {
        spread.offsets.push_back(3 + 4 * error);
        spread.offsets.push_back(kWindowNibbles + 1 + 4 * error);
    }
    cases.push_back(spread);

    LossCase limit{"sixteenth_error", {}, 0, -1};
    for (int error = 0; error < 16; ++error)
        limit.offsets.push_back(5 + 3 * error);
    limit.loss = limit.offsets.back();
    cases.push_back(limit);

    // Windows follow each other from the first locked nibble and do not slide.
    LossCase straddle{"straddle_two_windows", {}, 0, -1};
    for (int error = 0; error < 8; ++error) {
        straddle.offsets.push_back(kWindowNibbles - 8 + error);
        straddle.offsets.push_back(kWindowNibbles + error);
    }
    cases.push_back(straddle);

    LossCase last{"sixteenth_in_last_nibble", {}, 0, kWindowNibbles - 1};
    for (int error = 0; error < 15; ++error)
        last.offsets.push_back(10 + error);
    last.offsets.push_back(kWindowNibbles - 1);
    cases.push_back(last);

    LossCase next{"sixteenth_in_next_window", {}, 0, -1};
    for (int error = 0; error < 15; ++error)
        next.offsets.push_back(10 + error);
    next.offsets.push_back(kWindowNibbles);
    cases.push_back(next);

    LossCase third{"sixteenth_in_window_three", {}, 0, -1};
    for (int error = 0; error < 15; ++error)
        third.offsets.push_back(3 * kWindowNibbles + 2 * error);
    for (int error = 0; error < 16; ++error)
        third.offsets.push_back(4 * kWindowNibbles + 2 * error);
    third.loss = third.offsets.back();
    cases.push_back(third);

    LossCase several{"three_bits_past_the_limit", {}, 2, -1};
    for (int error = 0; error < 15; ++error)
        several.offsets.push_back(7 + error);
    several.loss = several.offsets.back();
    cases.push_back(several);

    const long start = 23;
    for (LossCase item : cases) {
        const std::string name = std::string("lock_loss_") + item.name;

        // The nibble with several errors moves on to one that has room for them.
        bool last_is_loss = item.loss == item.offsets.back();
        while (int(error_bits(start + 4 * (kFirstLock + item.offsets.back()), 1 + item.extra_bits).size()) <
               1 + item.extra_bits)
            ++item.offsets.back();
        if (last_is_loss)
            item.loss = item.offsets.back();

        std::vector<long> flips;
        for (size_t index = 0; index < item.offsets.size(); ++index) {
            long base = 4 * (kFirstLock + item.offsets[index]);
            int count = index + 1 == item.offsets.size() ? 1 + item.extra_bits : 1;
            std::vector<long> bits = error_bits(start + base, count);
            if (int(bits.size()) != count)
                bench.fail(name, "no " + text(count) + " safe error bits at nibble " + text(base / 4));
            for (long bit : bits)
                flips.push_back(base + bit);
        }
        std::sort(flips.begin(), flips.end());
        Stimulus stimulus;
        stimulus.add_prbs(start, kFirstLock + 6 * kWindowNibbles, flips);
        auto observed = bench.run_checked(name, stimulus);

        bench.expect(first_locked(observed) == kFirstLock, name, "no lock before the errors");
        long lost = first_unlocked(observed, kFirstLock);
        long expected = item.loss < 0 ? -1 : kFirstLock + item.loss;
        bench.expect(lost == (expected < 0 ? -1 : expected + 1), name,
                     "lock lost after nibble " + text(lost - 1) + ", expected " + text(expected));
        if (expected >= 0) {
            int last_errors = 1 + item.extra_bits;
            bench.expect(observed[size_t(expected)].locked && observed[size_t(expected)].errors == last_errors, name,
                         "the nibble that reaches the limit is not counted with its " + text(last_errors) +
                             " error(s)");
            long again = first_locked(observed, size_t(expected + 1));
            bench.expect(again == expected + 1 + kFirstLock, name,
                         "locked again at " + text(again) + ", expected " + text(expected + 1 + kFirstLock));
        }

        long counted = 0;
        for (long index = kFirstLock; index < (expected < 0 ? long(observed.size()) : expected + 1); ++index)
            counted += observed[size_t(index)].errors;
        long injected = long(item.offsets.size()) + item.extra_bits;
        bench.expect(counted == injected, name,
                     "counted " + text(counted) + " errors, injected " + text(injected));
    }
}

// BIT ERROR RATE 1e-3
void bit_error_rate(Bench& bench) {
    const std::string name = "ber_1e-3_random";
    const long nibbles = 500000;
    std::mt19937 random(31);
    std::bernoulli_distribution error(1e-3);
    std::vector<long> flips;
    for (long bit = 0; bit < 4 * nibbles; ++bit)
        if (error(random))
            flips.push_back(bit);

    Stimulus stimulus;
    stimulus.add_prbs(64, nibbles, flips);
    auto observed = bench.run_checked(name, stimulus);

    long lock = first_locked(observed);
    bench.expect(lock >= kFirstLock && lock < 200, name, "first lock at nibble " + text(lock));

    // Errors in the nibbles shown locked, and the cause of every lock loss.
    std::vector<int> injected_in(size_t(nibbles), 0);
    for (long bit : flips)
        ++injected_in[size_t(bit / 4)];
    long injected = 0;
    long counted = 0;
    long locked_nibbles = 0;
    long losses = 0;
    long window_losses = 0;
    for (size_t index = 0; index < observed.size(); ++index) {
        counted += observed[index].errors;
        locked_nibbles += observed[index].locked;
        if (observed[index].locked)
            injected += injected_in[index];
        if (index > 0 && observed[index - 1].locked && !observed[index].locked) {
            ++losses;
            window_losses += first_zero_end(stimulus, index) != long(index);
        }
    }
    long bits = 4 * locked_nibbles;
    bench.expect(counted == injected, name,
                 "counted " + text(counted) + " errors, injected " + text(injected) + " in locked nibbles");
    bench.expect(window_losses == 0, name, text(window_losses) + " lock losses by the error limit");
    long unlocked_after_lock = nibbles - lock - locked_nibbles;
    bench.expect(unlocked_after_lock <= losses * (kFirstLock + 4), name,
                 text(unlocked_after_lock) + " nibbles unlocked after " + text(losses) + " losses");
    long after_lock = 0;
    for (long bit : flips)
        after_lock += bit / 4 >= lock;
    std::printf("%s: %ld errors in %ld checked bits; %ld injected after the first lock, %ld of them in locked "
                "nibbles; %ld lock losses on seven zeros\n",
                name.c_str(), counted, bits, after_lock, injected, losses);
}

// One error at every bit of the period and every nibble phase. The zero
// rule drops lock where the error makes seven zeros at a nibble end.
void single_errors(Bench& bench) {
    const std::string name = "single_error";
    const long error_nibble = kFirstLock + 100;
    long losses = 0;
    long missed = 0;
    for (long phase = 0; phase < 4; ++phase) {
        for (long bit = 0; bit < 127; ++bit) {
            long start = bit - 4 * error_nibble - phase + 127 * 8;
            Stimulus stimulus;
            stimulus.add_prbs(start, error_nibble + 60, {4 * error_nibble + phase});
            auto observed = bench.run_checked(name + "_" + text(phase) + "_" + text(bit), stimulus);
            bool lost = first_unlocked(observed, kFirstLock) >= 0;
            losses += lost;
            missed += observed[size_t(error_nibble)].errors != 1;
            if (lost)
                bench.expect(first_zero_end(stimulus, kFirstLock) == first_unlocked(observed, kFirstLock), name,
                             "lock lost without seven zeros, bit " + text(bit) + " phase " + text(phase));
        }
    }
    std::printf("%s: 508 placements, %ld lock losses on seven zeros, %ld errors not counted\n", name.c_str(),
                losses, missed);
}

// TRAINING AND SYNC
void training_and_sync(Bench& bench) {
    const unsigned rotations[4] = {0xC, 0x6, 0x3, 0x9};
    for (unsigned rotation : rotations) {
        const std::string name = "training_" + text(rotation);
        Stimulus stimulus;
        stimulus.add_repeat(rotation, 20000);
        auto observed = bench.run_checked(name, stimulus);
        bench.expect(never_locked(observed, 0, observed.size()), name, "locked on training");
    }

    // Training with a sync pair, and training after it, at every gap length.
    std::mt19937 random(5);
    Stimulus gaps;
    for (int pair = 0; pair < 2000; ++pair) {
        gaps.add_repeat(kTraining, 8 + long(random() % 72));
        gaps.add(kSyncFirst);
        gaps.add(kSyncLast);
    }
    auto observed = bench.run_checked("training_with_sync", gaps);
    bench.expect(never_locked(observed, 0, observed.size()), "training_with_sync", "locked on training and sync");

    // The three nibbles in any order.
    Stimulus mixed;
    const unsigned choices[3] = {kTraining, kSyncFirst, kSyncLast};
    for (int index = 0; index < 100000; ++index)
        mixed.add(choices[random() % 3]);
    observed = bench.run_checked("training_sync_any_order", mixed);
    bench.expect(never_locked(observed, 0, observed.size()), "training_sync_any_order", "locked");
}

// ALL ZERO
void all_zero(Bench& bench) {
    Stimulus stuck;
    stuck.add_repeat(0x0, 20000);
    auto observed = bench.run_checked("stuck_low", stuck);
    bench.expect(never_locked(observed, 0, observed.size()), "stuck_low", "locked or counted on a stuck lane");

    // Zeros from the middle of a trial, then the sequence again.
    Stimulus trial;
    trial.add_prbs(3, 10);
    trial.add_repeat(0x0, 5000);
    trial.add_prbs(50, 100);
    observed = bench.run_checked("zeros_in_trial", trial);
    bench.expect(never_locked(observed, 0, 5010), "zeros_in_trial", "locked or counted in the zeros");
    bench.expect(first_locked(observed) >= 5010 + kSeedNibbles, "zeros_in_trial", "no lock after the zeros");

    // A zero-flow packet: training, sync and 10,000 zero nibbles.
    Stimulus packet;
    packet.add_repeat(kTraining, 200);
    packet.add(kSyncFirst);
    packet.add(kSyncLast);
    packet.add_repeat(0x0, 10000);
    packet.add_repeat(kTraining, 200);
    observed = bench.run_checked("zero_flow_packet", packet);
    bench.expect(never_locked(observed, 0, observed.size()), "zero_flow_packet", "locked or counted");

    // Zero runs while locked, starting at each bit of a nibble.
    const long lengths[] = {10, 11, 12, 13, 17, 40, 3000};
    for (int shift = 0; shift < 4; ++shift) {
        for (long length : lengths) {
            const std::string name = "zeros_while_locked_" + text(shift) + "_" + text(length);
            const long first_bit = 4 * (kFirstLock + 100) + shift;
            const long nibbles = kFirstLock + 100 + length / 4 + 200;
            Stimulus stimulus;
            stimulus.add_prbs(17, nibbles);
            std::vector<int> bits;
            for (long index = 0; index < nibbles; ++index)
                for (int bit = 3; bit >= 0; --bit)
                    bits.push_back((stimulus.nibble[size_t(index)] >> bit) & 1);
            for (long bit = first_bit; bit < first_bit + length; ++bit)
                bits[size_t(bit)] = 0;
            for (long index = 0; index < nibbles; ++index) {
                unsigned value = 0;
                for (int bit = 0; bit < 4; ++bit)
                    value = (value << 1) | unsigned(bits[size_t(4 * index + bit)]);
                stimulus.nibble[size_t(index)] = value;
            }
            observed = bench.run_checked(name, stimulus);

            long completing = first_zero_end(stimulus, kFirstLock);
            long run_end = (first_bit + length - 1) / 4;
            bench.expect(completing > kFirstLock && completing <= run_end, name,
                         "seven zeros end at nibble " + text(completing));
            if (completing <= kFirstLock || completing > run_end)
                continue;
            bench.expect(observed[size_t(completing - 1)].locked, name, "lock lost before the seventh zero");
            bench.expect(!observed[size_t(completing)].locked && observed[size_t(completing)].errors == 0, name,
                         "the nibble that completes seven zeros is counted");
            bench.expect(never_locked(observed, size_t(completing), size_t(run_end + 1)), name,
                         "locked or counted inside the zero run");
            bench.expect(first_locked(observed, size_t(completing)) > 0, name, "no lock after the zero run");
        }
    }
}

// ENABLE AND RESET
void enable_low(Bench& bench) {
    const long lengths[] = {1, 2, 50};
    for (long length : lengths) {
        const std::string name = "enable_low_locked_" + text(length);
        Stimulus stimulus;
        stimulus.add_prbs(8, 100);
        for (long index = 0; index < length; ++index)
            stimulus.add(stimulus.nibble.back() ^ 0xF, false);
        stimulus.add_prbs(8 + 4 * (100 + length), 100);
        auto observed = bench.run_checked(name, stimulus);
        bench.expect(observed[99].locked, name, "not locked before enable fell");
        bench.expect(never_locked(observed, 100, size_t(100 + length)), name, "locked while enable was low");
        long again = first_locked(observed, 100);
        bench.expect(again == 100 + length + kFirstLock, name,
                     "locked again at " + text(again) + ", expected " + text(100 + length + kFirstLock));
    }

    // enable low in the trial forgets the seed
    Stimulus trial;
    trial.add_prbs(70, 10);
    trial.add(0x0, false);
    trial.add_prbs(70 + 44, 60);
    auto observed = bench.run_checked("enable_low_in_trial", trial);
    bench.expect(first_locked(observed) == 11 + kFirstLock, "enable_low_in_trial",
                 "locked at " + text(first_locked(observed)) + ", expected " + text(11 + kFirstLock));
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Failures failures;
    Bench bench(failures);

    lock_positions(bench);
    lock_run_exact(bench);
    lock_loss(bench);
    single_errors(bench);
    bit_error_rate(bench);
    training_and_sync(bench);
    all_zero(bench);
    enable_low(bench);

    bench.summary();
    std::printf("%d runs, %d checks\n", bench.runs(), bench.checks());
    std::printf("%s: %d failure(s)\n", failures.count ? "FAILED" : "PASSED", failures.count);
    return failures.count ? 1 : 0;
}
