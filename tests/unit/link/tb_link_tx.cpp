#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <utility>

#include "Vlink_tx.h"
#include "link_test_common.h"
#include "verilated.h"

using linktest::Failures;

namespace {

// A launch that races a mode request takes the fate its answer gives.
enum class Fate { sent, cut, dropped, either };

struct Expected {
    int frame = 0;
    int row = 0;
    bool valid = true;
    bool last = false;
    bool marker = false;            // end marker, width 0, no packet
    bool mode = false;              // the test mode starts here, a PRBS run follows
    bool inside = false;            // the mode is requested while the packet before it is on the wire
    size_t requested_at = 0;        // half at which the mode was requested
    Fate fate = Fate::sent;
    std::vector<uint32_t> words;   // output words as they should leave
};

struct Step {
    enum Op { write_row, write_behind, launch, end_marker, wait, core_reset, tx_reset, width, test } op;
    int row = 0;
    int frame = 0;
    bool valid = true;
    Fate fate = Fate::sent;
    int count = 0;
    bool last = false;
    bool held = false;              // the request must be raised while the transmitter is in reset
};

class TxBench {
public:
    TxBench(bool plant_crc, bool plant_prbs) : plant_crc_(plant_crc), plant_prbs_(plant_prbs), rng_(777) {}

    void write_row(int row) { steps_.push_back({Step::write_row, row, 0, true, Fate::sent, 0}); }
    // Written by the core while the following steps run, one word a cycle.
    void write_behind(int row) { steps_.push_back({Step::write_behind, row, 0, true, Fate::sent, 0}); }
    void launch(int row, int frame, bool valid, Fate fate, bool last = false) {
        steps_.push_back({Step::launch, row, frame, valid, fate, 0, last});
    }
    // A launch raised into a transmitter in reset. It must wait for the reset
    // to end and for the rows written behind it.
    void launch_held(int row, int frame) {
        steps_.push_back({Step::launch, row, frame, true, Fate::sent, 0, false, true});
    }
    void end_marker(int frame, Fate fate) { steps_.push_back({Step::end_marker, 0, frame, false, fate, 0, true}); }
    void wait(int cycles) { steps_.push_back({Step::wait, 0, 0, true, Fate::sent, cycles}); }
    void core_reset(int cycles) { steps_.push_back({Step::core_reset, 0, 0, true, Fate::sent, cycles}); }
    void tx_reset(int cycles = 4) { steps_.push_back({Step::tx_reset, 0, 0, true, Fate::sent, cycles}); }
    void width(int count) { steps_.push_back({Step::width, 0, 0, true, Fate::sent, count}); }
    // Raise or drop the test mode request after a delay of core cycles, while
    // the following steps go on. inside: a packet is expected on the wire then.
    void test(bool on, int delay = 0, bool inside = false) {
        steps_.push_back({Step::test, 0, 0, on, Fate::sent, delay, inside});
    }

    // RUN
    void run() {
        top_.reset(new Vlink_tx);
        top_->core_clk = 0;
        top_->tx_clk = 0;
        top_->core_reset = 1;
        top_->tx_reset = 1;
        top_->eval();

        const uint64_t tx_period = 6666, core_period = 11111;
        uint64_t tx_next = tx_period, core_next = 2345;
        bool tx_high = false, core_high = false;
        long tx_cycle = 0, core_cycle = 0;
        while (step_ < steps_.size() || tail_ < 3000) {
            if (step_ >= steps_.size())
                ++tail_;
            if (tx_cycle > 2000000) {
                failures_.fail("bench did not finish");
                break;
            }
            uint64_t now = std::min(tx_next, core_next);
            if (tx_next == now) {
                if (!tx_high)
                    tx_rise(tx_cycle++);
                else
                    top_->tx_clk = 0;
                tx_high = !tx_high;
                tx_next += tx_period / 2;
                top_->eval();
            }
            if (core_next == now) {
                if (!core_high)
                    core_rise(core_cycle++);
                else
                    top_->core_clk = 0;
                core_high = !core_high;
                core_next += core_period / 2;
                top_->eval();
            }
        }
        top_->final();
    }

    void tx_rise(long cycle) {
        top_->tx_reset = cycle < 3 || tx_reset_left_ > 0;
        if (tx_reset_left_ > 0)
            --tx_reset_left_;
        top_->tx_clk = 1;
        top_->eval();
        halves_.push_back(top_->tx_half);
        if (top_->tx_packet_end) {
            ended_rows_.push_back(top_->tx_packet_row);
            ends_ += "P" + std::to_string(top_->tx_packet_row);
        }
        if (top_->tx_frame_end)
            ends_ += "E";
        if (top_->tx_frame_unsent)
            ++unsent_;
    }

    void core_rise(long cycle) {
        top_->lb_we = 0;
        top_->core_reset = cycle < 3 || core_reset_left_ > 0;
        if (core_reset_left_ > 0) {
            --core_reset_left_;
            top_->launch_req = 0;
        } else if (cycle >= 3 && step_ < steps_.size()) {
            advance();
        }
        if (test_delay_ >= 0 && test_delay_-- == 0)
            request_test();
        if (!top_->lb_we && !behind_.empty()) {
            write_word(behind_.front(), behind_x_);
            if (++behind_x_ == width_) {
                behind_.pop_front();
                behind_x_ = 0;
            }
        }
        top_->core_clk = 1;
        top_->eval();
    }

    void advance() {
        Step& step = steps_[step_];
        switch (step.op) {
        case Step::write_row:
            write_word(step.row, phase_);
            if (++phase_ == width_)
                next();
            break;
        case Step::write_behind:
            behind_.push_back(step.row);
            next();
            break;
        case Step::launch:
        case Step::end_marker:
            if (++timer_ > 20000) {
                failures_.fail("launch handshake timed out");
                top_->launch_req = 0;
                next();
            } else if (phase_ == 0 && !top_->launch_ack) {
                const bool marker = step.op == Step::end_marker;
                if (step.held && tx_reset_left_ == 0)
                    failures_.fail(("launch of row " + std::to_string(step.row) + " raised after the tx reset").c_str());
                top_->launch_req = 1;
                top_->launch_row = step.row;
                top_->launch_frame = step.frame;
                top_->launch_valid = step.valid;
                top_->launch_width = marker ? 0 : width_;
                top_->launch_last = step.last;
                Expected expected;
                expected.frame = step.frame;
                expected.row = step.row;
                expected.valid = step.valid;
                expected.last = step.last;
                expected.marker = marker;
                expected.fate = step.fate;
                for (int x = 0; x < width_ && !marker; ++x)
                    expected.words.push_back(step.valid ? mirror_[step.row & 1][x] : 0u);
                launch_index_ = expected_.size();
                mode_requested_ = top_->tx_test_request;
                expected_.push_back(expected);
                phase_ = 1;
            } else if (phase_ == 1 && top_->launch_ack) {
                if (step.held && (tx_reset_left_ > 0 || !behind_.empty()))
                    failures_.fail(("launch of row " + std::to_string(step.row) +
                                    " taken before the reset ended and the rows behind it were written").c_str());
                answer(step);
                // Width and last-row flag are held only while the request is
                // high, so they change here to catch a late sample.
                top_->launch_req = 0;
                top_->launch_width = 3;
                top_->launch_last = !step.last;
                phase_ = 2;
            } else if (phase_ == 2 && !top_->launch_ack) {
                next();
            }
            break;
        case Step::wait:
            if (++phase_ >= step.count)
                next();
            break;
        case Step::core_reset:
            core_reset_left_ = step.count;
            top_->core_reset = 1;
            top_->launch_req = 0;
            next();
            break;
        case Step::tx_reset:
            tx_reset_left_ = step.count;
            // The reset ends the PRBS run and a new one starts from the seeds.
            if (test_on_) {
                test_inside_ = false;
                request_test();
            }
            next();
            break;
        case Step::width:
            width_ = step.count;
            next();
            break;
        case Step::test:
            test_on_ = step.valid;
            test_inside_ = step.last;
            test_delay_ = step.count;
            next();
            break;
        }
    }

    // A launch is answered sent exactly when it starts a packet or an end
    // marker. One not sent is answered as soon as the request crosses.
    void answer(const Step& step) {
        char text[160];
        Expected& expected = expected_[launch_index_];
        const bool sent = top_->launch_sent;
        if (step.fate == Fate::either) {
            expected.fate = sent ? Fate::sent : Fate::dropped;
            ++raced_[sent];
            // Started before the mode requested ahead of it took effect, so
            // its packet leaves first.
            if (sent && mode_requested_ && expected_[launch_index_ - 1].mode) {
                std::swap(expected_[launch_index_ - 1], expected_[launch_index_]);
                --launch_index_;
            }
        } else if (sent != (step.fate != Fate::dropped)) {
            std::snprintf(text, sizeof text, "frame %d row %d answered %s", step.frame, step.row,
                          sent ? "sent" : "not sent");
            failures_.fail(text);
        }
        if (!sent && timer_ > 12) {
            std::snprintf(text, sizeof text, "frame %d row %d not sent but answered after %d cycles", step.frame,
                          step.row, timer_);
            failures_.fail(text);
        }
        if (!sent && step.last)
            ++unsent_expected_;
    }

    // The bench keeps one copy of the newest row of each parity, as the core
    // addresses the line buffer.
    void write_word(int row, int x) {
        const int bank = row & 1;
        if (x == 0)
            mirror_[bank].assign(1280, 0);
        const uint32_t word = rng_() & 0x3FFFFFFu;
        mirror_[bank][x] = word;
        top_->lb_we = 1;
        top_->lb_bank = bank;
        top_->lb_x = x;
        top_->lb_word = word;
    }

    void request_test() {
        top_->tx_test_request = test_on_;
        if (!test_on_)
            return;
        Expected expected;
        expected.mode = true;
        expected.inside = test_inside_;
        expected.requested_at = halves_.size();
        expected_.push_back(expected);
    }

    void next() {
        ++step_;
        phase_ = 0;
        timer_ = 0;
    }

    // CHECK
    std::vector<uint16_t> packet_halves(const Expected& expected) const {
        std::vector<uint32_t> words;
        words.push_back(0xAAAA5555u);
        words.push_back(static_cast<uint32_t>(expected.frame) | (static_cast<uint32_t>(expected.row) << 16) |
                        (expected.row == 0 ? 1u << 27 : 0u));
        words.push_back(static_cast<uint32_t>(expected.words.size()));
        words.insert(words.end(), expected.words.begin(), expected.words.end());
        words.push_back(linktest::crc32_words(words, 1, words.size() - 1, plant_crc_ ? 0u : 0xFFFFFFFFu));
        std::vector<uint16_t> halves;
        for (uint32_t word : words) {
            halves.push_back(word & 0xFFFF);
            halves.push_back(word >> 16);
        }
        return halves;
    }

    // A PRBS run starts from the lane seeds (7'h7F shifted right by the lane,
    // bit 6 first) and goes on while every lane bit is the xor of the lane
    // bits six and seven before it. Returns the run length in halves, 0 after
    // a failure.
    size_t prbs_run(size_t position) {
        char text[200];
        if (plant_prbs_ && !planted_ && position + 40 < halves_.size()) {
            halves_[position + 40] ^= 1u << 4;
            planted_ = true;
        }
        if (position + 2 > halves_.size()) {
            failures_.fail("no PRBS run after a mode request");
            return 0;
        }
        for (int lane = 0; lane < 4; ++lane) {
            const uint32_t seed = 0x7Fu >> lane;
            const uint32_t first = (((halves_[position] >> (4 * lane)) & 0xFu) << 3) |
                                   ((halves_[position + 1] >> (4 * lane + 1)) & 0x7u);
            if (first != seed) {
                std::snprintf(text, sizeof text, "PRBS run at half %zu lane %d starts with %02x, seed %02x", position,
                              lane, first, seed);
                failures_.fail(text);
                return 0;
            }
        }
        uint32_t history[4] = {};
        size_t length = 0;
        for (; position + length < halves_.size(); ++length) {
            uint32_t next[4];
            bool good = true;
            for (int lane = 0; lane < 4; ++lane) {
                next[lane] = history[lane];
                for (int bit = 3; bit >= 0; --bit) {
                    const uint32_t value = (halves_[position + length] >> (4 * lane + bit)) & 1u;
                    if (4 * length + 3 - bit >= 7 && value != (((next[lane] >> 5) ^ (next[lane] >> 6)) & 1u))
                        good = false;
                    next[lane] = ((next[lane] << 1) | value) & 0x7Fu;
                }
            }
            if (!good)
                break;
            std::copy(next, next + 4, history);
        }
        if (length < 64) {
            std::snprintf(text, sizeof text, "PRBS run at half %zu ends after %zu halves", position, length);
            failures_.fail(text);
            return 0;
        }
        return length;
    }

    int check() {
        char text[200];
        size_t position = 0;
        int sent = 0;
        std::vector<int> sent_rows;
        std::string ends;
        size_t packet_end = 0;
        int runs = 0;
        for (const Expected& expected : expected_) {
            if (expected.mode) {
                while (position < halves_.size() && halves_[position] == 0xCCCC)
                    ++position;
                if (expected.inside && expected.requested_at >= packet_end) {
                    std::snprintf(text, sizeof text, "mode requested at half %zu, not inside the packet ending at %zu",
                                  expected.requested_at, packet_end);
                    failures_.fail(text);
                }
                const size_t length = prbs_run(position);
                if (length == 0)
                    return failures_.count;
                std::printf("PRBS run of %zu halves from half %zu, requested at half %zu\n", length, position,
                            expected.requested_at);
                position += length;
                ++runs;
                continue;
            }
            if (expected.fate == Fate::sent && expected.marker)
                ends += "E";
            if (expected.fate == Fate::dropped || expected.marker)
                continue;
            // training up to the sync
            while (position + 1 < halves_.size() && !(halves_[position] == 0x5555 && halves_[position + 1] == 0xAAAA)) {
                if (halves_[position] != 0xCCCC) {
                    std::snprintf(text, sizeof text, "half %zu is %04x between packets", position, halves_[position]);
                    failures_.fail(text);
                    return failures_.count;
                }
                ++position;
            }
            if (position + 1 >= halves_.size()) {
                std::snprintf(text, sizeof text, "frame %d row %d never sent", expected.frame, expected.row);
                failures_.fail(text);
                return failures_.count;
            }
            std::vector<uint16_t> want = packet_halves(expected);
            size_t matched = 0;
            while (matched < want.size() && position + matched < halves_.size() &&
                   halves_[position + matched] == want[matched])
                ++matched;
            if (expected.fate == Fate::sent) {
                if (matched != want.size()) {
                    std::snprintf(text, sizeof text, "frame %d row %d differs at half %zu of %zu (%04x, want %04x)",
                                  expected.frame, expected.row, matched, want.size(),
                                  position + matched < halves_.size() ? halves_[position + matched] : 0,
                                  want[matched]);
                    failures_.fail(text);
                    return failures_.count;
                }
                ++sent;
                packet_end = position + want.size();
                sent_rows.push_back(expected.row);
                ends += "P" + std::to_string(expected.row) + (expected.last ? "E" : "");
                std::printf("frame %d row %d sent, %zu words, %s\n", expected.frame, expected.row,
                            expected.words.size(), expected.valid ? "valid" : "invalid");
            } else {
                if (matched == want.size() || matched < 2) {
                    std::snprintf(text, sizeof text, "frame %d row %d should have been cut, matched %zu of %zu",
                                  expected.frame, expected.row, matched, want.size());
                    failures_.fail(text);
                }
                std::printf("frame %d row %d cut after %zu of %zu halves\n", expected.frame, expected.row, matched,
                            want.size());
            }
            position += matched;
        }
        for (; position < halves_.size(); ++position)
            if (halves_[position] != 0xCCCC) {
                std::snprintf(text, sizeof text, "half %zu is %04x after the last packet", position,
                              halves_[position]);
                failures_.fail(text);
                break;
            }
        if (sent_rows != ended_rows_) {
            std::snprintf(text, sizeof text, "%zu packet end pulses for %zu packets sent", ended_rows_.size(),
                          sent_rows.size());
            failures_.fail(text);
        }
        if (ends != ends_) {
            std::snprintf(text, sizeof text, "packet and frame ends %s, expected %s", ends_.c_str(), ends.c_str());
            failures_.fail(text);
        }
        if (unsent_ != unsent_expected_) {
            std::snprintf(text, sizeof text, "%d unsent frame pulses, expected %d", unsent_, unsent_expected_);
            failures_.fail(text);
        }
        if (raced_[0] == 0 || raced_[1] == 0) {
            std::snprintf(text, sizeof text, "racing launches: %d sent and %d not sent, both must occur", raced_[1],
                          raced_[0]);
            failures_.fail(text);
        }
        std::printf("%d packets sent, %zu launches and mode entries, %zu halves captured, ends %s\n", sent,
                    expected_.size(), halves_.size(), ends_.c_str());
        std::printf("%d PRBS runs, %d unsent frame pulses, racing launches %d sent and %d not\n", runs, unsent_,
                    raced_[1], raced_[0]);
        return failures_.count;
    }

    Failures failures_;

private:
    bool plant_crc_;
    bool plant_prbs_;
    bool planted_ = false;
    std::mt19937 rng_;
    std::unique_ptr<Vlink_tx> top_;
    std::vector<Step> steps_;
    size_t step_ = 0;
    int phase_ = 0;
    int timer_ = 0;
    long tail_ = 0;
    int width_ = 32;
    int core_reset_left_ = 0;
    int tx_reset_left_ = 0;
    std::deque<int> behind_;        // rows written behind the running steps
    int behind_x_ = 0;
    std::vector<uint32_t> mirror_[2];
    std::vector<Expected> expected_;
    std::vector<uint16_t> halves_;
    std::vector<int> ended_rows_;
    std::string ends_;              // P<row> at each packet end, E at each frame end
    size_t launch_index_ = 0;       // expected entry of the launch in its handshake
    bool mode_requested_ = false;   // the mode was requested when the launch was raised
    bool test_on_ = false;
    bool test_inside_ = false;
    int test_delay_ = -1;           // core cycles until the mode request changes
    int unsent_ = 0;                // tx_frame_unsent pulses
    int unsent_expected_ = 0;
    int raced_[2] = {};             // racing launches not sent and sent
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    bool plant_crc = false;
    bool plant_prbs = false;
    for (int i = 1; i < argc; ++i) {
        if (std::string(argv[i]) == "--plant-crc")
            plant_crc = true;
        if (std::string(argv[i]) == "--plant-prbs")
            plant_prbs = true;
    }

    TxBench bench(plant_crc, plant_prbs);
    if (!linktest::crc32_self_check())
        bench.failures_.fail("reference CRC-32 check value");

    // AFTER POWER-UP ONLY ROW 0 STARTS A FRAME
    bench.wait(20);
    bench.write_row(1);
    bench.launch(1, 4, true, Fate::dropped);
    bench.write_row(0);
    bench.launch(0, 5, true, Fate::sent);
    bench.write_row(1);
    bench.launch(1, 5, true, Fate::sent);

    // INVALID ROW, THEN A LAUNCH WHILE A PACKET IS IN FLIGHT
    bench.write_row(2);
    bench.launch(2, 5, false, Fate::sent);
    bench.write_row(3);
    bench.launch(3, 5, true, Fate::sent);
    bench.launch(4, 5, true, Fate::sent);

    // FULL WIDTH
    bench.wait(400);
    bench.width(1280);
    bench.write_row(5);
    bench.launch(5, 5, true, Fate::sent);
    bench.write_row(6);
    bench.launch(6, 5, true, Fate::sent);

    // TX RESET MID-PACKET
    bench.write_row(7);
    bench.wait(1600);
    bench.launch(7, 5, true, Fate::cut);
    bench.wait(700);
    bench.tx_reset();
    bench.wait(50);
    bench.launch(8, 5, true, Fate::dropped);
    bench.width(40);
    bench.write_row(0);
    bench.launch(0, 6, true, Fate::sent);
    bench.write_row(1);
    bench.launch(1, 6, true, Fate::sent);

    // CORE RESET MID-PACKET
    bench.wait(200);
    bench.write_row(2);
    bench.launch(2, 6, true, Fate::cut);
    bench.wait(20);
    bench.core_reset(5);
    bench.wait(50);
    bench.write_row(3);
    bench.launch(3, 6, true, Fate::dropped);
    bench.end_marker(6, Fate::dropped);
    bench.write_row(0);
    bench.launch(0, 7, true, Fate::sent);
    bench.launch(1, 7, false, Fate::sent, true);

    // END MARKERS, WITH A PACKET IN FLIGHT AND WITH THE FRAMER IDLE
    bench.width(24);
    bench.write_row(0);
    bench.launch(0, 8, true, Fate::sent);
    bench.end_marker(8, Fate::sent);
    bench.wait(200);
    bench.write_row(0);
    bench.launch(0, 9, true, Fate::sent);
    bench.wait(200);
    bench.end_marker(9, Fate::sent);

    // LAUNCH HELD ACROSS A TX RESET, A ROW OF THE SAME PARITY WRITTEN MEANWHILE
    // The held row 0 must come from its own slot, not from row 2, which the
    // core writes into the newest even slot while the launch waits.
    bench.width(40);
    bench.wait(200);
    bench.tx_reset(600);
    bench.wait(20);
    bench.write_row(0);
    bench.write_behind(1);
    bench.write_behind(2);
    bench.launch_held(0, 10);
    bench.launch(1, 10, true, Fate::sent);
    bench.launch(2, 10, true, Fate::sent);
    bench.write_row(3);
    bench.launch(3, 10, true, Fate::sent, true);

    // TEST MODE REQUESTED WHILE A PACKET LEAVES
    // The packet leaves whole, then the PRBS run. Every launch in the mode is
    // answered not sent, and the last row and the end marker give an unsent
    // frame pulse each.
    bench.width(1280);
    bench.write_row(0);
    bench.launch(0, 11, true, Fate::sent);
    bench.test(true, 0, true);
    bench.wait(1800);
    bench.width(24);
    bench.write_row(1);
    bench.launch(1, 11, true, Fate::dropped);
    bench.launch(2, 11, true, Fate::dropped);
    bench.launch(3, 11, true, Fate::dropped, true);
    bench.end_marker(11, Fate::dropped);
    bench.write_row(0);
    bench.launch(0, 12, true, Fate::dropped);
    bench.wait(100);

    // TX RESET IN THE MODE
    bench.tx_reset(10);
    bench.wait(50);
    bench.launch(0, 12, true, Fate::dropped);
    bench.launch(1, 12, true, Fate::dropped, true);
    bench.wait(100);

    // AFTER THE EXIT ONLY ROW 0 STARTS A FRAME
    bench.test(false);
    bench.wait(40);
    bench.launch(1, 12, true, Fate::dropped);
    bench.write_row(0);
    bench.launch(0, 13, true, Fate::sent);
    bench.write_row(1);
    bench.launch(1, 13, true, Fate::sent, true);

    // MODE REQUEST AGAINST A ROW-0 LAUNCH
    // The request goes from four core cycles ahead of the launch to four
    // behind it. Whichever the transmitter takes first, the answer must agree
    // with the wire, and a PRBS run must follow any packet it started.
    bench.width(16);
    bench.wait(100);
    for (int delay = -3; delay < 6; ++delay) {
        bench.write_row(0);
        if (delay < 0) {
            bench.test(true);
            bench.wait(-delay);
        } else {
            bench.test(true, delay);
        }
        bench.launch(0, 20 + delay, true, Fate::either);
        bench.wait(200);
        bench.test(false);
        bench.wait(40);
    }

    bench.run();
    int count = bench.check();
    std::printf("%s: %d failure(s)\n", count ? "FAILED" : "PASSED", count);
    return count ? 1 : 0;
}
