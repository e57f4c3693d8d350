#include <cmath>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <string>

#include "Vlink_rx.h"
#include "link_test_common.h"
#include "verilated.h"

using linktest::Failures;

namespace {

// PHYSICAL MODEL
constexpr int kLanes = 8;
constexpr double kTapsPerBit = 1666.7 / 25.0;  // 600 Mb/s bit time over the assumed 25 ps DELAYF step
constexpr int kPhyLag = 2;                      // IDDRX2F pipeline in rx_sclk cycles
constexpr size_t kReaderSlots = 4;              // the ingest's slots, the FIFO's credits
constexpr long kDrainCycles = 2000;             // rx_sclk cycles without reader stalls after the stall
constexpr long kLine = 3333;                    // rx_sclk cycles per line time
constexpr long kFirstSlot = 1500;

enum class Expect { good, bad_crc, error, missing, maybe, maybe_restart };

const char* expect_name(Expect e) {
    switch (e) {
    case Expect::good: return "good";
    case Expect::bad_crc: return "bad_crc";
    case Expect::error: return "error";
    case Expect::missing: return "missing";
    case Expect::maybe: return "maybe";
    case Expect::maybe_restart: return "maybe_restart";
    }
    return "?";
}

struct Packet {
    int frame = 0;
    int row = 0;
    int count = 0;
    bool frame_start = false;
    std::vector<uint64_t> pixels;
    Expect expect = Expect::good;
    long start = 0;
};

struct Change {
    int crc_xor = 0;
    int flip_word = -1;      // pixel word index whose bit 7 is flipped after the CRC
    int drop_words = 0;      // pixel words left out, the CRC follows early
    int extra_words = 0;     // words inserted before the CRC
    int header_count = -1;   // pixel count sent in header 1 when not the real one
    int late_lane = -1;      // lane sent late by late_words
    int late_words = 0;
};

struct Lane {
    int skew_bits = 0;
    double centre = 0;
    double half_width = 0;
    int tap = 0;
    int align = 0;
    bool move_before = false;
    std::deque<int> pipe;
};

struct Item {
    enum Kind { entry, core_reset, rx_reset } kind;
    unsigned entry_kind = 0;
    uint64_t data = 0;
};

class RxBench {
public:
    explicit RxBench(bool plant_crc) : plant_crc_(plant_crc), rng_(12345) {
        const int skews[kLanes] = {0, 3, 5, 11, 7, 1, 9, 10};
        const double centres[kLanes] = {40, 75, 20, 100, 55, 30, 90, 64};
        const double widths[kLanes] = {20, 16, 22, 18, 24, 15, 19, 21};
        for (int lane = 0; lane < kLanes; ++lane) {
            lanes_[lane].skew_bits = skews[lane];
            lanes_[lane].centre = centres[lane];
            lanes_[lane].half_width = widths[lane];
        }
    }

    // STREAM
    void add_packet(int frame, int row, int count, Expect expect, const Change& change = Change()) {
        Packet packet;
        packet.frame = frame;
        packet.row = row;
        packet.count = count;
        packet.frame_start = row == 0;
        packet.expect = expect;
        packet.start = kFirstSlot + slot_ * kLine;
        ++slot_;
        for (int x = 0; x < count; ++x) {
            uint64_t pixel = (static_cast<uint64_t>(rng_()) << 32) ^ rng_();
            packet.pixels.push_back(pixel);
        }

        std::vector<uint32_t> words;
        words.push_back(0x55555555u);
        words.push_back(0xAAAAAAAAu);
        words.push_back(static_cast<uint32_t>(frame & 0xFFFF) | (static_cast<uint32_t>(row) << 16) |
                        (packet.frame_start ? 1u << 27 : 0u));
        words.push_back(static_cast<uint32_t>(change.header_count >= 0 ? change.header_count : count));
        for (uint64_t pixel : packet.pixels) {
            words.push_back(static_cast<uint32_t>(pixel));
            words.push_back(static_cast<uint32_t>(pixel >> 32));
        }
        uint32_t crc = linktest::crc32_words(words, 2, words.size() - 2, plant_crc_ ? 0u : 0xFFFFFFFFu);
        crc ^= static_cast<uint32_t>(change.crc_xor);
        if (change.flip_word >= 0)
            words[4 + change.flip_word] ^= 0x80u;
        for (int i = 0; i < change.drop_words; ++i)
            words.pop_back();
        for (int i = 0; i < change.extra_words; ++i)
            words.push_back(0x12345678u + i);
        words.push_back(crc);

        for (int lane = 0; lane < kLanes; ++lane) {
            long base = packet.start + (lane == change.late_lane ? change.late_words : 0);
            std::vector<uint8_t>& stream = nibbles_[lane];
            if (stream.size() < base + words.size() + 8)
                stream.resize(base + words.size() + 8, 0xC);
            for (size_t i = 0; i < words.size(); ++i)
                stream[base + i] = (words[i] >> (4 * lane)) & 0xF;
        }
        packets_.push_back(packet);
    }

    void skip_slots(int count) { slot_ += count; }
    long slot_start(int slot) const { return kFirstSlot + slot * kLine; }
    int slot() const { return slot_; }

    int serial_bit(int lane, long index) const {
        long word = index >= 0 ? index / 4 : (index - 3) / 4;
        int position = static_cast<int>(index - 4 * word);
        const std::vector<uint8_t>& stream = nibbles_[lane];
        int nibble = (word >= 0 && word < static_cast<long>(stream.size())) ? stream[word] : 0xC;
        return (nibble >> (3 - position)) & 1;
    }

    int phy_nibble(int lane, long cycle) {
        Lane& state = lanes_[lane];
        double phase = (state.tap - state.centre) / kTapsPerBit;
        long eye = std::lround(phase);
        double off_centre = std::fabs(phase - eye) * kTapsPerBit;
        long first = 4 * cycle + state.align - state.skew_bits - eye;
        int value = 0;
        for (int m = 0; m < 4; ++m)
            value = (value << 1) | serial_bit(lane, first + m);
        if (off_centre > state.half_width)
            for (int m = 0; m < 4; ++m)
                if (rng_() % 4 == 0)
                    value ^= 1 << m;
        return value;
    }

    // RUN
    void run(long end_cycle) {
        top_.reset(new Vlink_rx);
        top_->rx_clk = 0;
        top_->core_clk = 0;
        top_->rx_reset = 1;
        top_->core_reset = 1;
        top_->fifo_credit = 0;
        top_->rx_nibble = 0xCCCCCCCCu;
        top_->eval();

        const uint64_t rx_period = 6666, core_period = 11111;
        uint64_t rx_next = rx_period, core_next = 1234;
        bool rx_high = false, core_high = false;
        long rx_cycle = 0;
        while (rx_cycle < end_cycle) {
            uint64_t now = std::min(rx_next, core_next);
            if (rx_next == now) {
                if (!rx_high)
                    rx_rise(rx_cycle++);
                else
                    top_->rx_clk = 0;
                rx_high = !rx_high;
                rx_next += rx_period / 2;
                top_->eval();
            }
            if (core_next == now) {
                if (!core_high)
                    core_rise(rx_cycle);
                else
                    top_->core_clk = 0;
                core_high = !core_high;
                core_next += core_period / 2;
                top_->eval();
            }
        }
        top_->final();
    }

    void rx_rise(long cycle) {
        top_->rx_reset = cycle < 4 || (cycle >= rx_reset_at_ && cycle < rx_reset_at_ + 4);
        if (cycle == rx_reset_at_)
            log_.push_back({Item::rx_reset, 0, 0});

        uint32_t word = 0;
        for (int lane = 0; lane < kLanes; ++lane) {
            Lane& state = lanes_[lane];
            state.pipe.push_back(phy_nibble(lane, cycle));
            while (static_cast<int>(state.pipe.size()) > kPhyLag + 1)
                state.pipe.pop_front();
            word |= static_cast<uint32_t>(state.pipe.front()) << (4 * lane);
        }
        top_->rx_nibble = word;
        top_->rx_clk = 1;
        top_->eval();

        // DELAYF and ALIGNWD
        for (int lane = 0; lane < kLanes; ++lane) {
            Lane& state = lanes_[lane];
            if (!((top_->dly_loadn >> lane) & 1))
                state.tap = 0;
            bool move = (top_->dly_move >> lane) & 1;
            if (state.move_before && !move) {
                if ((top_->dly_direction >> lane) & 1)
                    state.tap = std::max(0, state.tap - 1);
                else
                    state.tap = std::min(127, state.tap + 1);
            }
            state.move_before = move;
            if ((top_->align_word >> lane) & 1)
                state.align = (state.align + 1) % 4;
        }

        if (cycle == drift_at_)
            lanes_[drift_lane_].centre += drift_taps_;

        if (top_->link_trained && first_trained_ < 0) {
            first_trained_ = cycle;
            for (int lane = 0; lane < kLanes; ++lane) {
                trained_taps_[lane] = lanes_[lane].tap;
                trained_centres_[lane] = lanes_[lane].centre;
            }
        }
        if (top_->stat_overflow)
            ++overflows_;
        rx_cycle_ = cycle;
    }

    // The reader stands for the ingest: it holds the pushed entries in its
    // four credited slots, moves at most one on each edge and returns the
    // credit one cycle later, from a register. Its slots are cleared with
    // the FIFO's read side.
    void core_rise(long rx_cycle) {
        bool draining = rx_cycle >= stall_to_ && rx_cycle < stall_to_ + kDrainCycles;
        bool stall = !draining && ((rx_cycle >= stall_from_ && rx_cycle < stall_to_) || rng_() % 4 == 0);
        bool reset = rx_cycle >= core_reset_at_ && rx_cycle < core_reset_at_ + 10;
        if (reset && !core_reset_logged_) {
            log_.push_back({Item::core_reset, 0, 0});
            core_reset_logged_ = true;
        }
        if (draining) {
            ++drain_cycles_;
            if (top_->fifo_valid && !drain_gap_) {
                if (drain_pushes_ == 0)
                    drain_start_ = drain_cycles_;
                ++drain_pushes_;
            } else if (drain_pushes_ > 0) {
                drain_gap_ = true;
            }
        }
        top_->fifo_credit = credit_ && !top_->fifo_in_reset;
        credit_ = false;
        if (top_->fifo_in_reset) {
            saw_fifo_in_reset_ = true;
            held_.clear();
        } else {
            if (top_->fifo_valid)
                held_.push_back({Item::entry, top_->fifo_data[2] & 3u,
                                 (static_cast<uint64_t>(top_->fifo_data[1]) << 32) | top_->fifo_data[0]});
            held_most_ = std::max(held_most_, held_.size());
            if (!held_.empty() && !stall && !reset) {
                log_.push_back(held_.front());
                held_.pop_front();
                credit_ = true;
            }
        }
        top_->core_reset = reset || rx_cycle < 2;
        top_->core_clk = 1;
        top_->eval();
    }

    // CHECK
    struct Record {
        int packet = -1;            // index into packets_, -1 for a lone error entry
        int frame = 0, row = 0, count = 0;
        bool frame_start = false;
        std::vector<uint64_t> pixels;
        enum End { row_end, link_error, cut } end = cut;
        bool crc_ok = false;
        unsigned cause = 0;
    };

    int check(Failures& failures) {
        char text[256];

        // parse the entries
        std::vector<Record> records;
        Record* open = nullptr;
        for (const Item& item : log_) {
            if (item.kind != Item::entry) {
                if (open)
                    open = nullptr;
                records.push_back(Record());
                records.back().end = Record::cut;
                records.back().cause = 99;
                continue;
            }
            if (item.entry_kind == 1) {
                if (open) {
                    std::snprintf(text, sizeof text, "header of frame %d row %d not closed", open->frame, open->row);
                    failures.fail(text);
                }
                records.push_back(Record());
                open = &records.back();
                open->frame = item.data & 0xFFFF;
                open->row = (item.data >> 16) & 0x7FF;
                open->frame_start = (item.data >> 27) & 1;
                open->count = (item.data >> 28) & 0x7FF;
                if (item.data >> 39)
                    failures.fail("header entry has bits above 38 set");
                for (size_t i = 0; i < packets_.size(); ++i)
                    if (packets_[i].frame == open->frame && packets_[i].row == open->row)
                        open->packet = static_cast<int>(i);
                if (open->packet < 0) {
                    std::snprintf(text, sizeof text, "header of unknown frame %d row %d", open->frame, open->row);
                    failures.fail(text);
                }
            } else if (item.entry_kind == 0) {
                if (!open)
                    failures.fail("pixel entry outside a packet");
                else
                    open->pixels.push_back(item.data);
            } else if (item.entry_kind == 2) {
                if (!open) {
                    failures.fail("row end outside a packet");
                } else {
                    open->end = Record::row_end;
                    open->crc_ok = item.data & 1;
                    if (item.data >> 1)
                        failures.fail("row end entry has bits above 0 set");
                    open = nullptr;
                }
            } else {
                if (item.data >> 2)
                    failures.fail("link error entry has bits above 1 set");
                if (open) {
                    open->end = Record::link_error;
                    open->cause = item.data & 3;
                    open = nullptr;
                } else {
                    records.push_back(Record());
                    records.back().end = Record::link_error;
                    records.back().cause = item.data & 3;
                }
            }
        }

        // packets in order, each at most once, contents exact when the CRC passed
        std::vector<const Record*> by_packet(packets_.size(), nullptr);
        int last_packet = -1;
        int first_after_reset = 0;
        for (const Record& record : records) {
            if (record.cause == 99) {
                first_after_reset = 1;
                continue;
            }
            if (record.packet < 0)
                continue;
            const Packet& packet = packets_[record.packet];
            if (first_after_reset && !record.frame_start) {
                std::snprintf(text, sizeof text, "first packet after a reset is frame %d row %d, not a frame start",
                              record.frame, record.row);
                failures.fail(text);
            }
            first_after_reset = 0;
            if (record.packet <= last_packet) {
                std::snprintf(text, sizeof text, "frame %d row %d out of order or repeated", record.frame, record.row);
                failures.fail(text);
            }
            last_packet = record.packet;
            by_packet[record.packet] = &record;
            if (record.count != packet.count || record.frame_start != packet.frame_start) {
                std::snprintf(text, sizeof text, "frame %d row %d header fields differ", record.frame, record.row);
                failures.fail(text);
            }
            if (record.end == Record::row_end) {
                if (static_cast<int>(record.pixels.size()) != packet.count) {
                    std::snprintf(text, sizeof text, "frame %d row %d has %zu pixels, not %d", record.frame,
                                  record.row, record.pixels.size(), packet.count);
                    failures.fail(text);
                } else if (record.crc_ok && record.pixels != packet.pixels) {
                    std::snprintf(text, sizeof text, "frame %d row %d pixels differ with crc_ok", record.frame,
                                  record.row);
                    failures.fail(text);
                }
            }
        }

        // expectations per packet
        int good = 0;
        for (size_t i = 0; i < packets_.size(); ++i) {
            const Packet& packet = packets_[i];
            const Record* record = by_packet[i];
            const char* got = !record                           ? "missing"
                              : record->end == Record::cut      ? "cut"
                              : record->end == Record::link_error ? "error"
                              : record->crc_ok                  ? "good"
                                                                : "bad_crc";
            bool ok = true;
            switch (packet.expect) {
            case Expect::good: ok = std::strcmp(got, "good") == 0; break;
            case Expect::bad_crc: ok = std::strcmp(got, "bad_crc") == 0; break;
            case Expect::error: ok = std::strcmp(got, "error") == 0 || std::strcmp(got, "missing") == 0; break;
            case Expect::missing: ok = std::strcmp(got, "missing") == 0; break;
            case Expect::maybe:
            case Expect::maybe_restart: ok = std::strcmp(got, "bad_crc") != 0; break;
            }
            if (std::strcmp(got, "good") == 0)
                ++good;
            if (verbose_)
                std::printf("frame %d row %2d count %4d expect %-13s got %s\n", packet.frame, packet.row,
                            packet.count, expect_name(packet.expect), got);
            if (!ok) {
                std::snprintf(text, sizeof text, "frame %d row %d expected %s, got %s", packet.frame, packet.row,
                              expect_name(packet.expect), got);
                failures.fail(text);
            }
        }

        // lone error entries sit between packets that may cause them, and every
        // packet expected to fail is reported
        std::vector<int> framing_near(packets_.size(), 0);
        int previous = -1;
        for (size_t r = 0; r < records.size(); ++r) {
            const Record& record = records[r];
            if (record.packet >= 0) {
                previous = record.packet;
                if (record.end == Record::link_error && record.cause == 0)
                    ++framing_near[record.packet];
                continue;
            }
            if (record.cause == 99)
                continue;
            int next = static_cast<int>(packets_.size());
            for (size_t s = r + 1; s < records.size(); ++s)
                if (records[s].packet >= 0) {
                    next = records[s].packet;
                    break;
                }
            bool explained = false;
            for (int p = previous + 1; p <= next && p < static_cast<int>(packets_.size()); ++p) {
                Expect e = packets_[p].expect;
                if (record.cause == 0 && (e == Expect::error || e == Expect::maybe)) {
                    explained = true;
                    ++framing_near[p];
                }
                if (record.cause == 1 && e == Expect::maybe_restart)
                    explained = true;
            }
            if (record.cause == 1)
                ++restarts_;
            if (!explained) {
                std::snprintf(text, sizeof text, "unexplained link error cause %u between packets %d and %d",
                              record.cause, previous, next);
                failures.fail(text);
            }
        }
        for (size_t i = 0; i < packets_.size(); ++i)
            if (packets_[i].expect == Expect::error && framing_near[i] == 0) {
                std::snprintf(text, sizeof text, "frame %d row %d gave no framing error", packets_[i].frame,
                              packets_[i].row);
                failures.fail(text);
            }

        // training
        std::printf("link trained at rx cycle %ld (%.2f line times)\n", first_trained_,
                    first_trained_ / static_cast<double>(kLine));
        if (first_trained_ < 0 || first_trained_ > 5 * kLine)
            failures.fail("link not trained within 5 line times under full-width traffic");
        for (int lane = 0; lane < kLanes; ++lane) {
            double phase = (trained_taps_[lane] - trained_centres_[lane]) / kTapsPerBit;
            double off_centre = std::fabs(phase - std::lround(phase)) * kTapsPerBit;
            std::printf("lane %d tap %3d eye centre %5.1f off centre %4.1f taps\n", lane, trained_taps_[lane],
                        trained_centres_[lane], off_centre);
            if (off_centre > 8.0) {
                std::snprintf(text, sizeof text, "lane %d settled %.1f taps from its eye centre", lane, off_centre);
                failures.fail(text);
            }
        }
        if (expect_restart_ && restarts_ == 0)
            failures.fail("lane drift gave no link restart entry");
        if (expect_overflow_ && overflows_ == 0)
            failures.fail("reader stall gave no overflow");
        if (core_reset_at_ < (1L << 40) && !saw_fifo_in_reset_)
            failures.fail("fifo_in_reset never seen");
        if (held_most_ > kReaderSlots) {
            std::snprintf(text, sizeof text, "reader held %zu entries, more than its %zu credits", held_most_,
                          kReaderSlots);
            failures.fail(text);
        }
        std::printf("after the stall: first push in core cycle %ld, then %ld in consecutive cycles\n",
                    drain_start_, drain_pushes_);
        if (expect_overflow_ && (drain_start_ > 5 || drain_pushes_ < 1000))
            failures.fail("backlog not drained at one entry a core cycle");
        std::printf("%zu packets sent, %d good, %d restart entries, %d overflow pulses, %zu log items\n",
                    packets_.size(), good, restarts_, overflows_, log_.size());
        return failures.count;
    }

    // scenario knobs
    long rx_reset_at_ = 1L << 40;
    long core_reset_at_ = 1L << 40;
    long stall_from_ = 1L << 40, stall_to_ = 0;
    long drift_at_ = -1;
    int drift_lane_ = 0;
    double drift_taps_ = 0;
    bool expect_restart_ = false;
    bool expect_overflow_ = false;
    bool verbose_ = false;

private:
    bool plant_crc_;
    std::mt19937 rng_;
    std::unique_ptr<Vlink_rx> top_;
    Lane lanes_[kLanes];
    std::vector<uint8_t> nibbles_[kLanes];
    std::vector<Packet> packets_;
    std::vector<Item> log_;
    int slot_ = 0;
    long rx_cycle_ = 0;
    long first_trained_ = -1;
    int trained_taps_[kLanes] = {};
    double trained_centres_[kLanes] = {};
    int restarts_ = 0;
    int overflows_ = 0;
    bool core_reset_logged_ = false;
    bool saw_fifo_in_reset_ = false;
    std::deque<Item> held_;
    size_t held_most_ = 0;
    bool credit_ = false;
    long drain_cycles_ = 0, drain_pushes_ = 0, drain_start_ = -1;
    bool drain_gap_ = false;
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    bool plant_crc = false;
    for (int i = 1; i < argc; ++i)
        if (std::string(argv[i]) == "--plant-crc")
            plant_crc = true;

    Failures failures;
    if (!linktest::crc32_self_check())
        failures.fail("reference CRC-32 check value");

    RxBench bench(plant_crc);
    for (int i = 1; i < argc; ++i)
        if (std::string(argv[i]) == "--verbose")
            bench.verbose_ = true;

    // FULL WIDTH FROM COLD: the lanes train in the gaps
    for (int row = 0; row < 6; ++row)
        bench.add_packet(10, row, 1280, Expect::missing);
    for (int row = 0; row < 6; ++row)
        bench.add_packet(11, row, 1280, Expect::good);

    // GOOD AND BAD PACKETS
    Change change;
    bench.add_packet(12, 0, 64, Expect::good);
    change = Change(); change.crc_xor = 1;
    bench.add_packet(12, 1, 64, Expect::bad_crc, change);
    bench.add_packet(12, 2, 64, Expect::good);
    change = Change(); change.flip_word = 17;
    bench.add_packet(12, 3, 64, Expect::bad_crc, change);
    change = Change(); change.drop_words = 6;
    bench.add_packet(12, 4, 64, Expect::error, change);
    bench.add_packet(12, 5, 64, Expect::good);
    change = Change(); change.drop_words = 118;
    bench.add_packet(12, 6, 64, Expect::error, change);
    bench.add_packet(12, 7, 64, Expect::good);
    change = Change(); change.extra_words = 2;
    bench.add_packet(12, 8, 64, Expect::error, change);
    bench.add_packet(12, 9, 64, Expect::good);
    change = Change(); change.header_count = 1300;
    bench.add_packet(12, 10, 64, Expect::error, change);
    bench.add_packet(12, 11, 64, Expect::good);
    change = Change(); change.late_lane = 5; change.late_words = 4;
    bench.add_packet(12, 12, 64, Expect::error, change);
    bench.add_packet(12, 13, 64, Expect::good);
    change = Change(); change.drop_words = 900;
    bench.add_packet(12, 14, 1280, Expect::error, change);
    bench.add_packet(12, 15, 1280, Expect::good);

    // LANE DRIFT: lane 2 leaves its eye and retrains
    bench.add_packet(13, 0, 64, Expect::good);
    bench.add_packet(13, 1, 64, Expect::good);
    bench.drift_at_ = bench.slot_start(bench.slot()) - 400;
    bench.drift_lane_ = 2;
    bench.drift_taps_ = 30;
    bench.expect_restart_ = true;
    for (int row = 2; row < 6; ++row)
        bench.add_packet(13, row, 64, Expect::maybe_restart);
    for (int row = 6; row < 9; ++row)
        bench.add_packet(13, row, 64, Expect::good);

    // READER STALL: overflow drops the rest of a packet
    bench.add_packet(14, 0, 1280, Expect::good);
    bench.stall_from_ = bench.slot_start(bench.slot());
    bench.stall_to_ = bench.slot_start(bench.slot() + 1) + 1000;
    bench.expect_overflow_ = true;
    bench.add_packet(14, 1, 1280, Expect::error);
    bench.add_packet(14, 2, 1280, Expect::maybe);
    bench.add_packet(14, 3, 1280, Expect::good);

    // CORE RESET MID-PACKET: input resumes at the next frame start
    bench.add_packet(15, 0, 1280, Expect::good);
    bench.core_reset_at_ = bench.slot_start(bench.slot()) + 1200;
    bench.add_packet(15, 1, 1280, Expect::maybe);
    bench.add_packet(15, 2, 1280, Expect::missing);
    bench.add_packet(15, 3, 1280, Expect::missing);
    for (int row = 0; row < 3; ++row)
        bench.add_packet(16, row, 1280, Expect::good);

    // RX RESET MID-PACKET: the lanes retrain from cold
    bench.add_packet(17, 0, 64, Expect::good);
    bench.rx_reset_at_ = bench.slot_start(bench.slot()) + 80;
    bench.add_packet(17, 1, 64, Expect::maybe);
    for (int row = 2; row < 8; ++row)
        bench.add_packet(17, row, 64, Expect::missing);
    for (int row = 0; row < 4; ++row)
        bench.add_packet(18, row, 64, Expect::good);

    // LANE DELAYS CHANGE: the first packet with new delays is good
    change = Change(); change.late_lane = 0; change.late_words = 2;
    bench.add_packet(19, 0, 64, Expect::good, change);
    bench.add_packet(19, 1, 64, Expect::good);
    change = Change(); change.late_lane = 5; change.late_words = 1;
    bench.add_packet(19, 2, 64, Expect::good, change);
    bench.add_packet(19, 3, 64, Expect::good);

    bench.run(bench.slot_start(bench.slot() + 1));
    int count = bench.check(failures);
    std::printf("%s: %d failure(s)\n", count ? "FAILED" : "PASSED", count);
    return count ? 1 : 0;
}
