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
    void add_prbs(long first, long count, std::vector<long> flips = {}) {
        std::sort(flips.begin(), flips.end());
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
    for (const LossCase& item : cases) {
        const std::string name = std::string("lock_loss_") + item.name;

        std::vector<long> flips;
        for (size_t index = 0; index < item.offsets.size(); ++index) {
            long base = 4 * (kFirstLock + item.offsets[index]);
            int count = index + 1 == item.offsets.size() ? 1 + item.extra_bits : 1;
            for (int bit = 0; bit < count; ++bit)
                flips.push_back(base + 1 + bit);
        }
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

    bench.expect(lock < 0 || first_unlocked(observed, size_t(lock)) < 0, name,
                 "lock lost at nibble " + text(lock < 0 ? -1 : first_unlocked(observed, size_t(lock))));

    long injected = 0;
    for (long bit : flips)
        injected += bit / 4 >= lock;
    long counted = 0;
    long locked_nibbles = 0;
    for (const Result& result : observed) {
        counted += result.errors;
        locked_nibbles += result.locked;
    }
    long bits = 4 * locked_nibbles;
    bench.expect(counted == injected, name,
                 "counted " + text(counted) + " errors, injected " + text(injected) + " while locked");
    bench.expect(bits == 4 * (nibbles - lock), name,
                 "checked bits " + text(bits) + ", expected " + text(4 * (nibbles - lock)));
    std::printf("%s: %ld errors in %ld checked bits, %ld injected in %ld bits, %ld of them after the first lock\n",
                name.c_str(), counted, bits, long(flips.size()), 4 * nibbles, injected);
}

// One error at every bit of the period and every nibble phase, each counted
// with no loss of lock.
void single_errors(Bench& bench) {
    const std::string name = "single_error";
    const long error_nibble = kFirstLock + 100;
    long counted = 0;
    for (long phase = 0; phase < 4; ++phase) {
        for (long bit = 0; bit < 127; ++bit) {
            const std::string run = name + "_" + text(phase) + "_" + text(bit);
            long start = bit - 4 * error_nibble - phase + 127 * 8;
            Stimulus stimulus;
            stimulus.add_prbs(start, error_nibble + 60, {4 * error_nibble + phase});
            auto observed = bench.run_checked(run, stimulus);
            counted += observed[size_t(error_nibble)].errors;
            bench.expect(first_unlocked(observed, kFirstLock) < 0, run, "lock lost after one error");
            bench.expect(observed[size_t(error_nibble)].errors == 1, run, "the error is not counted");
        }
    }
    std::printf("%s: 508 placements, %ld errors counted\n", name.c_str(), counted);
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

    // Zero runs while locked, starting at each bit of a nibble. The zeros
    // count as errors where the sequence has ones, until the error limit
    // ends the lock, and the lane does not lock again inside the run.
    const long lengths[] = {10, 11, 12, 13, 17, 40, 3000};
    const long run_nibble = kFirstLock + 100;
    for (int shift = 0; shift < 4; ++shift) {
        for (long length : lengths) {
            const std::string name = "zeros_while_locked_" + text(shift) + "_" + text(length);
            const long first_bit = 4 * run_nibble + shift;
            const long last_bit = first_bit + length - 1;
            const long nibbles = run_nibble + length / 4 + 200;
            Stimulus stimulus;
            stimulus.add_prbs(17, nibbles);
            std::vector<int> injected(size_t(nibbles), 0);
            for (long index = 0; index < nibbles; ++index) {
                for (int bit = 0; bit < 4; ++bit) {
                    long position = 4 * index + bit;
                    unsigned mask = 8u >> bit;
                    if (position >= first_bit && position <= last_bit && (stimulus.nibble[size_t(index)] & mask)) {
                        stimulus.nibble[size_t(index)] &= ~mask;
                        ++injected[size_t(index)];
                    }
                }
            }
            observed = bench.run_checked(name, stimulus);

            long run_end = last_bit / 4;
            long lost = first_unlocked(observed, kFirstLock);
            long counted = 0;
            long total = 0;
            bool exact = true;
            for (long index = run_nibble; index <= run_end; ++index) {
                total += injected[size_t(index)];
                if (observed[size_t(index)].locked) {
                    counted += observed[size_t(index)].errors;
                    exact = exact && observed[size_t(index)].errors == injected[size_t(index)];
                }
            }
            bench.expect(exact, name, "a locked nibble of the run counted other than its errors");
            if (total < kErrorLimit) {
                bench.expect(lost < 0, name, "lock lost after " + text(total) + " errors");
            } else {
                bench.expect(lost > run_nibble && lost <= run_end + 1, name,
                             "lock lost at nibble " + text(lost) + ", run " + text(run_nibble) + " to " +
                                 text(run_end));
                bench.expect(counted >= kErrorLimit && counted - observed[size_t(lost - 1)].errors < kErrorLimit,
                             name, "lock lost after " + text(counted) + " counted errors");
                if (lost > 0)
                    bench.expect(never_locked(observed, size_t(lost), size_t(run_end + 1)), name,
                                 "locked or counted inside the zero run after the loss");
                bench.expect(first_locked(observed, size_t(run_end + 1)) > run_end, name,
                             "no lock after the zero run");
            }
        }
    }
}

// Zero runs from every nibble of a window, every start bit and every phase of
// the sequence. Windows restart every 64 nibbles whatever the errors, so a run
// that crosses a window start needs up to 16 more errors before lock is lost.
// The worst case is 15 errors in the old window and 15 in the new one before
// a nibble of four errors.
constexpr long kQuietNibbles = 19;   // 76 bits
constexpr int kQuietErrors = 2 * (kErrorLimit - 1) + 4;

void zeros_at_window_positions(Bench& bench) {
    const long window_start = kFirstLock + 2 * kWindowNibbles;
    const long zero_nibbles = 200;
    long longest = 0;
    long most_errors = 0;
    long fewest_errors = 4 * zero_nibbles;
    for (long position = 0; position < kWindowNibbles; ++position) {
        const std::string name = "zeros_at_window_position_" + text(position);
        const long run_nibble = window_start + position;
        for (int shift = 0; shift < 4; ++shift) {
            for (long phase = 0; phase < 127; ++phase) {
                const long nibbles = run_nibble + zero_nibbles + 20;
                Stimulus stimulus;
                stimulus.add_prbs(phase, nibbles);
                const long first_bit = 4 * run_nibble + shift;
                const long last_bit = 4 * (run_nibble + zero_nibbles) - 1;
                for (long bit = first_bit; bit <= last_bit; ++bit)
                    stimulus.nibble[size_t(bit / 4)] &= ~(8u >> (bit % 4));
                auto observed = bench.run_checked(name, stimulus);

                const std::string where = "shift " + text(shift) + " phase " + text(phase) + ": ";
                long lost = first_unlocked(observed, kFirstLock);
                if (lost < run_nibble) {
                    bench.expect(false, name, where + "lock lost at nibble " + text(lost) + " before the run");
                    continue;
                }
                long counted = 0;
                for (long index = run_nibble; index < lost; ++index)
                    counted += observed[size_t(index)].errors;
                longest = std::max(longest, lost - run_nibble);
                most_errors = std::max(most_errors, counted);
                fewest_errors = std::min(fewest_errors, counted);

                bench.expect(lost - run_nibble <= kQuietNibbles, name,
                             where + "locked for " + text(lost - run_nibble) + " nibbles of the run");
                bench.expect(counted >= kErrorLimit && counted <= kQuietErrors, name,
                             where + text(counted) + " errors counted before the loss");
                bench.expect(never_locked(observed, size_t(lost), size_t(run_nibble + zero_nibbles)), name,
                             where + "locked or counted on the zeros after the loss");
            }
        }
    }

    // The bounds above are the worst case, and some run reaches them.
    bench.expect(longest == kQuietNibbles, "zeros_at_window_position",
                 "longest locked part of a run " + text(longest) + " nibbles, expected " + text(kQuietNibbles));
    bench.expect(most_errors == kQuietErrors, "zeros_at_window_position",
                 "most errors counted " + text(most_errors) + ", expected " + text(kQuietErrors));
    std::printf("zeros_at_window_position: 32,512 runs, locked for at most %ld nibbles of a run, "
                "%ld to %ld errors counted\n",
                longest, fewest_errors, most_errors);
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
    zeros_at_window_positions(bench);
    enable_low(bench);

    bench.summary();
    std::printf("%d runs, %d checks\n", bench.runs(), bench.checks());
    std::printf("%s: %d failure(s)\n", failures.count ? "FAILED" : "PASSED", failures.count);
    return failures.count ? 1 : 0;
}
