#include "Vseq_harness.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <limits>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <utility>
#include <vector>

#ifndef REACH
#error "REACH must be defined to the parameter the model was built with"
#endif

namespace {

constexpr int64_t NEVER = std::numeric_limits<int64_t>::max() / 4;
constexpr int TAIL_STEPS = REACH + 3;
constexpr int CUT_GUARD = 64;
constexpr int LAUNCH_OFFSET = 2;        // a request rises 0 to 2 cycles after S(m) + DL P
constexpr int LAUNCH_SPREAD = 1;        // and at the same offset for every row, give or take 1
constexpr int MARKER_DELAY = 16;        // an end marker waits at most for one handshake
constexpr int TAIL_TOLERANCE = 2;       // cycles either side of the line grid of step H-1
constexpr int STEP_SLACK = 16;          // a row step starts this soon once nothing blocks it
constexpr int HOLD_RELEASE = 32;        // ingest_hold falls this soon after the step starts
constexpr int RESET_APPLY = 32;
constexpr int FRAME_END_APPLY = 64;
constexpr int IDLE_APPLY = 1100;
constexpr int REPORT_LIMIT = 8;

struct Settings {
    int width = 64;
    int height = 24;
    int period = 400;
    int launch_lines = REACH + 5;

    int margin() const { return period / 8; }
    int row_time() const { return (12 * width + 40) / 10; }
    int step_length() const { return width + 84; }
    int busy_length() const { return width + 15; }
    int64_t launch_delay() const { return int64_t(launch_lines) * period; }
};

uint32_t mix(uint32_t value)
{
    value ^= value >> 16;
    value *= 0x7feb352dU;
    value ^= value >> 15;
    value *= 0x846ca68bU;
    value ^= value >> 16;
    return value;
}

int row_occluded(int frame, int row, int width)
{
    return int(mix(uint32_t(frame) * 7919U + uint32_t(row) * 31U + 1U) % uint32_t(width + 1));
}

int row_empty(int frame, int row, int width)
{
    return int(mix(uint32_t(frame) * 104729U + uint32_t(row) * 17U + 2U) % uint32_t(width + 1));
}

// STIMULUS
enum class Kind { Header, RowEnd, LinkError, FaultOn, FaultOff, ResetOn, ResetOff };

struct Event {
    int64_t time = 0;
    Kind kind = Kind::Header;
    int frame = 0;
    int row = 0;
    int count = 0;
    bool start = false;
    bool good = true;
};

enum class Defect { None, Missing, BadCrc, BadFrame, BadCount, StartFlag, BadRow };

struct FramePlan {
    int64_t begin = 0;
    int number = 0;
    int rows = -1;                      // rows sent, H when negative
    double period = 0.0;                // line time on the wire, P when zero
    int jitter = 2;
    int count = -1;                     // pixel count of every header, W when negative
    bool lose_first = false;            // row 0 packet lost
    std::map<int, int> shifts;          // extra delay of a row start
    std::map<int, Defect> defects;
};

struct FifoEntry {
    int64_t time;
    int kind;
    uint64_t data;
};

// RECORDS
struct StepRecord {
    int64_t time;
    int check_row;
    bool check_active;
    int median_row;
    bool median_active;
};

struct LaunchRecord {
    int64_t time;
    int row;
    int frame;
    bool valid;
    int width;                          // 0 for the end marker of a cut frame
    bool last;
    int64_t answer = NEVER;             // edge of the acknowledge
    bool sent = true;                   // launch_sent with the acknowledge

    bool same_fields(const LaunchRecord& other) const
    {
        return row == other.row && frame == other.frame && valid == other.valid && width == other.width &&
               last == other.last;
    }
};

struct StatRecord {
    int64_t time;
    int frame;
    uint32_t occluded;
    uint32_t invalid;
    int rows;
    int dropped;
};

struct PixelWrite {
    int64_t time;
    int row;
    int x;
    bool enabled;
};

struct ApplyWindow {
    int64_t request;
    int64_t last;                       // last edge with apply_busy high
    int64_t load = NEVER;               // edge at which the scalars load
};

// REFERENCE
struct ExpectedRow {
    int row;
    int64_t due;
    bool sent;
    bool valid;
};

struct ExpectedFrame {
    int number = 0;
    Settings settings;
    int64_t open = 0;
    int64_t end = NEVER;                // next frame start or reset
    int64_t cut = NEVER;
    int64_t reset = NEVER;
    std::vector<int64_t> slot;
    std::vector<int64_t> header;        // accepted header time per row, NEVER otherwise
    std::vector<int64_t> row_end;       // good row end per accepted row
    int64_t detection = NEVER;
    int error_slot = -1;
    std::vector<ExpectedRow> rows;

    bool good() const { return error_slot < 0 && cut == NEVER && reset == NEVER; }
    int slot_of(int64_t time) const
    {
        int k = 0;
        while (k + 1 < int(slot.size()) && slot[k + 1] <= time)
            ++k;
        return k;
    }
};

enum Level : uint8_t { HOLD = 1, ENABLE = 2, BUSY = 4, RESET = 8 };

class Bench {
public:
    explicit Bench(const Settings& settings, uint32_t seed = 1, bool fifo = false)
        : active_(settings), pending_(settings), fifo_mode_(fifo), random_(seed)
    {
        context_ = std::make_unique<VerilatedContext>();
        top_ = std::make_unique<Vseq_harness>(context_.get());
        history_.push_back({-1, settings});
        reset(0, 10);
    }

    ~Bench() { top_->final(); }

    Settings settings() const { return active_; }
    std::mt19937& random() { return random_; }
    void fixed_apply(int cycles) { fixed_apply_ = cycles; }
    void row_done_latency(int cycles) { row_done_latency_ = cycles; }
    void drop_row_done(int frame, int row) { dropped_.insert({frame, row}); }
    void ack_delay(int cycles) { ack_delay_ = cycles; }
    // Launches for which `unsent` holds are answered not sent. With `noise`
    // launch_sent is random while the acknowledge is low.
    void answer_unsent(std::function<bool(const LaunchRecord&)> unsent, bool noise)
    {
        unsent_ = std::move(unsent);
        sent_noise_ = noise;
    }
    void commit(const Settings& next)
    {
        pending_ = next;
        commit_waiting_ = true;
    }

    // STIMULUS
    std::vector<int64_t> frame(const FramePlan& plan);
    void header(int64_t time, int frame, int row, bool start, int count);
    void row_end(int64_t time, bool good);
    void link_error(int64_t time);
    void fault(int64_t from, int64_t to);
    void reset(int64_t from, int64_t to);
    void run(int64_t until);

    // CHECKS
    std::vector<ExpectedFrame> expect() const;
    void check_launches(const std::vector<ExpectedFrame>& frames);
    void check_steps(const std::vector<ExpectedFrame>& frames);
    void check_hold(const std::vector<ExpectedFrame>& frames);
    void check_enable(const std::vector<ExpectedFrame>& frames);
    void check_pixels(const std::vector<ExpectedFrame>& frames);
    void check_stats(const std::vector<ExpectedFrame>& frames);
    void check_applies(const std::vector<ExpectedFrame>& frames);
    void check_idle_applies(int64_t from, int64_t to);
    void check_all();

    void trace() const;
    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));
    const std::vector<std::string>& failures() const { return failures_; }
    const std::vector<LaunchRecord>& launches() const { return launches_; }
    const std::vector<LaunchRecord>& markers() const { return markers_; }
    const std::vector<StatRecord>& stats() const { return stats_; }
    const std::vector<int64_t>& apply_requests() const { return apply_requests_; }
    const std::vector<ApplyWindow>& apply_windows() const { return apply_windows_; }
    const std::vector<Event>& seen() const { return seen_; }

private:
    void edge();
    void observe(int64_t t);
    Settings settings_at(int64_t time) const;
    std::vector<Event> sorted_events() const;
    void build(ExpectedFrame& frame, const std::vector<Event>& events, size_t first) const;
    int apply_length();
    bool complete(const ExpectedFrame& frame, int row, int64_t due) const;
    bool level(int64_t t, uint8_t bit) const { return t >= 0 && t < int64_t(levels_.size()) && (levels_[t] & bit); }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vseq_harness> top_;
    Settings active_;
    Settings pending_;
    bool commit_waiting_ = false;
    bool fifo_mode_;
    std::mt19937 random_;
    int fixed_apply_ = 0;
    int row_done_latency_ = 0;
    std::set<std::pair<int, int>> dropped_;
    int64_t now_ = 0;

    std::vector<Event> events_;                 // reference times of the packet events
    std::multimap<int64_t, Event> drive_;       // pins of the direct event source
    std::vector<std::pair<int64_t, int64_t>> resets_;
    std::vector<std::pair<int64_t, int64_t>> faults_;
    std::vector<FifoEntry> fifo_plan_;
    std::deque<FifoEntry> fifo_;
    size_t fifo_next_ = 0;

    // ENVIRONMENT
    int64_t busy_until_ = -1;
    struct RowDone {
        int frame;
        int row;
    };
    std::map<int64_t, RowDone> row_done_due_;
    int step_frame_ = -1;
    bool ack_ = false;
    int64_t ack_change_ = NEVER;
    bool apply_active_ = false;
    int64_t apply_from_ = 0;
    int64_t apply_to_ = -1;
    int64_t config_edge_ = NEVER;
    int64_t load_edge_ = NEVER;                 // scalars of the running apply loaded
    bool last_request_ = false;
    LaunchRecord held_{};
    int ack_delay_ = 0;
    std::function<bool(const LaunchRecord&)> unsent_;
    bool sent_noise_ = false;
    bool held_sent_ = true;
    std::vector<LaunchRecord>* held_list_ = nullptr;

    // MONITORS
    std::vector<uint8_t> levels_;
    std::vector<StepRecord> steps_;
    std::vector<LaunchRecord> launches_;
    std::vector<LaunchRecord> markers_;
    std::vector<StatRecord> stats_;
    std::vector<int64_t> apply_requests_;
    std::vector<ApplyWindow> apply_windows_;
    std::vector<std::pair<int64_t, Settings>> history_;
    std::map<std::pair<int, int>, int64_t> row_done_time_;
    std::map<std::pair<int, int>, int64_t> median_step_;    // start of the step computing a row
    std::vector<Event> seen_;                   // events at the sequencer's ports
    std::vector<PixelWrite> pixels_;
    std::vector<std::string> failures_;
};

void Bench::fail(const char* format, ...)
{
    char text[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    failures_.emplace_back(text);
}

int Bench::apply_length()
{
    if (fixed_apply_ > 0)
        return fixed_apply_;
    return std::uniform_int_distribution<int>(20, 600)(random_);
}

Settings Bench::settings_at(int64_t time) const
{
    Settings found = history_.front().second;
    for (const auto& change : history_)
        if (change.first <= time)
            found = change.second;
    return found;
}

// STIMULUS
void Bench::header(int64_t time, int frame, int row, bool start, int count)
{
    Event event;
    event.time = time;
    event.kind = Kind::Header;
    event.frame = frame;
    event.row = row;
    event.start = start;
    event.count = count;
    if (!fifo_mode_) {
        events_.push_back(event);
        drive_.emplace(time, event);
        return;
    }

    // An entry readable at edge t reaches the sequencer at edge t + 1.
    event.time = time + 1;
    events_.push_back(event);
    uint64_t data = uint64_t(frame & 0xffff) | uint64_t(row & 0x7ff) << 16 | uint64_t(start) << 27 |
                    uint64_t(count & 0x7ff) << 28;
    fifo_plan_.push_back({time, 1, data});
}

void Bench::row_end(int64_t time, bool good)
{
    Event event;
    event.time = time;
    event.kind = Kind::RowEnd;
    event.good = good;
    if (!fifo_mode_) {
        events_.push_back(event);
        drive_.emplace(time, event);
        return;
    }
    event.time = time + 1;
    events_.push_back(event);
    fifo_plan_.push_back({time, 2, uint64_t(good)});
}

void Bench::link_error(int64_t time)
{
    Event event;
    event.time = time;
    event.kind = Kind::LinkError;
    if (!fifo_mode_) {
        events_.push_back(event);
        drive_.emplace(time, event);
        return;
    }
    event.time = time + 1;
    events_.push_back(event);
    fifo_plan_.push_back({time, 3, 0});
}

void Bench::fault(int64_t from, int64_t to)
{
    faults_.emplace_back(from, to);
    Event on;
    on.time = from;
    on.kind = Kind::FaultOn;
    events_.push_back(on);
    Event off = on;
    off.time = to;
    off.kind = Kind::FaultOff;
    events_.push_back(off);
}

void Bench::reset(int64_t from, int64_t to)
{
    resets_.emplace_back(from, to);
    Event on;
    on.time = from;
    on.kind = Kind::ResetOn;
    events_.push_back(on);
    Event off = on;
    off.time = to;
    off.kind = Kind::ResetOff;
    events_.push_back(off);
}

std::vector<int64_t> Bench::frame(const FramePlan& plan)
{
    const Settings s = settings_at(plan.begin);
    const int rows = plan.rows < 0 ? s.height : plan.rows;
    const double period = plan.period > 0.0 ? plan.period : double(s.period);
    const int count = plan.count < 0 ? s.width : plan.count;
    std::uniform_int_distribution<int> jitter(-plan.jitter, plan.jitter);
    std::vector<int64_t> starts(rows, NEVER);

    for (int k = 0; k < rows; ++k) {
        const auto found = plan.defects.find(k);
        const Defect defect = found == plan.defects.end() ? Defect::None : found->second;
        int offset = k == 0 || defect != Defect::None ? 0 : jitter(random_);
        if (plan.jitter == 0)
            offset = 0;
        const auto shift = plan.shifts.find(k);
        if (shift != plan.shifts.end())
            offset = shift->second;
        const int64_t start = plan.begin + int64_t(std::llround(k * period)) + offset;
        if (defect == Defect::Missing || (k == 0 && plan.lose_first))
            continue;
        starts[k] = start;

        int frame_number = plan.number;
        int row = k;
        bool flag = k == 0;
        int row_count = count;
        if (defect == Defect::BadFrame)
            frame_number = plan.number + 1;
        if (defect == Defect::BadCount)
            row_count = s.width + 2;
        if (defect == Defect::StartFlag)
            flag = true;
        if (defect == Defect::BadRow)
            row = k + 1;
        header(start, frame_number, row, flag, row_count);

        const int64_t end = start + s.row_time() + (plan.jitter ? int(random_() % 2) : 0);
        if (fifo_mode_) {
            for (int x = 0; x < count; ++x) {
                const uint64_t data = uint64_t(x) | uint64_t(k) << 16 | uint64_t(plan.number) << 32;
                fifo_plan_.push_back({start + 1 + (12 * x + 11) / 10, 0, data});
            }
        }
        row_end(end, defect != Defect::BadCrc);
    }
    return starts;
}

std::vector<Event> Bench::sorted_events() const
{
    std::vector<Event> events = events_;
    std::stable_sort(events.begin(), events.end(), [](const Event& a, const Event& b) { return a.time < b.time; });
    return events;
}

// SIMULATION
void Bench::run(int64_t until)
{
    std::stable_sort(fifo_plan_.begin() + fifo_next_, fifo_plan_.end(),
                     [](const FifoEntry& a, const FifoEntry& b) { return a.time < b.time; });
    while (now_ < until)
        edge();
}

void Bench::edge()
{
    const int64_t t = now_;
    Vseq_harness& top = *top_;

    // DIRECT EVENTS AND LEVELS
    top.direct = !fifo_mode_;
    top.event_header = 0;
    top.event_row_end = 0;
    top.event_link_error = 0;
    int pulses = 0;
    for (auto range = drive_.equal_range(t); range.first != range.second; ++range.first) {
        const Event& event = range.first->second;
        if (event.kind == Kind::Header) {
            top.event_header = 1;
            top.event_frame = event.frame;
            top.event_row = event.row;
            top.event_frame_start = event.start;
            top.event_count = event.count;
        } else if (event.kind == Kind::RowEnd) {
            top.event_row_end = 1;
            top.event_row_good = event.good;
        } else if (event.kind == Kind::LinkError) {
            top.event_link_error = 1;
        }
        ++pulses;
    }
    if (pulses > 1)
        fail("bench: %d packet events share edge %lld", pulses, (long long)t);

    bool in_reset = false;
    for (const auto& span : resets_)
        in_reset = in_reset || (t >= span.first && t < span.second);
    bool in_fault = false;
    for (const auto& span : faults_)
        in_fault = in_fault || (t >= span.first && t < span.second);
    top.reset = in_reset;
    top.link_fault = in_fault;

    // PIXEL FIFO
    while (fifo_next_ < fifo_plan_.size() && fifo_plan_[fifo_next_].time <= t)
        fifo_.push_back(fifo_plan_[fifo_next_++]);
    if (fifo_.size() > 1024)
        fail("bench: pixel FIFO holds %zu entries at edge %lld", fifo_.size(), (long long)t);
    top.fifo_valid = !fifo_.empty();
    if (!fifo_.empty()) {
        const FifoEntry& entry = fifo_.front();
        top.fifo_data[0] = uint32_t(entry.data);
        top.fifo_data[1] = uint32_t(entry.data >> 32);
        top.fifo_data[2] = uint32_t(entry.kind);
    }

    // ENVIRONMENT
    if (in_reset) {
        busy_until_ = -1;
        row_done_due_.clear();
        if (apply_active_) {
            apply_windows_.back().last = std::min(apply_windows_.back().last, t - 1);
            apply_active_ = false;
            config_edge_ = NEVER;
            load_edge_ = NEVER;
        }
    }
    top.steps_busy = t <= busy_until_;

    top.row_done_event = 0;
    const auto done = row_done_due_.find(t);
    if (done != row_done_due_.end()) {
        const RowDone& row = done->second;
        top.row_done_event = 1;
        top.row_done_row = row.row;
        top.row_done_occluded = row_occluded(row.frame, row.row, active_.width);
        top.row_done_empty = row_empty(row.frame, row.row, active_.width);
        row_done_time_[{row.frame, row.row}] = t;
        row_done_due_.erase(done);
    }

    if (t >= ack_change_) {
        ack_ = !ack_;
        ack_change_ = NEVER;
    }
    top.launch_ack = ack_;
    top.launch_sent = ack_ ? held_sent_ : !sent_noise_ || (random_() & 1);

    if (apply_active_ && t > apply_to_)
        apply_active_ = false;
    top.apply_busy = apply_active_ && t >= apply_from_ && t <= apply_to_;
    top.apply_loaded = t == load_edge_ + 1;
    if (t == config_edge_) {
        active_ = pending_;
        history_.push_back({t, active_});
        config_edge_ = NEVER;
    }

    top.cfg_width = active_.width;
    top.cfg_height = active_.height;
    top.cfg_line_period = active_.period;
    top.cfg_launch_lines = active_.launch_lines;

    // BEFORE THE EDGE
    top.clk = 0;
    top.eval();
    uint8_t bits = 0;
    if (top.ingest_hold)
        bits |= HOLD;
    if (top.ingest_enable)
        bits |= ENABLE;
    if (top.steps_busy)
        bits |= BUSY;
    if (in_reset)
        bits |= RESET;
    levels_.push_back(bits);
    if (top.seen_header) {
        Event event;
        event.time = t;
        event.kind = Kind::Header;
        event.frame = top.seen_frame;
        event.row = top.seen_row;
        event.start = top.seen_frame_start;
        event.count = top.seen_count;
        seen_.push_back(event);
        if (event.start && event.row == 0)
            step_frame_ = event.frame;
    }
    if (top.seen_row_end) {
        Event event;
        event.time = t;
        event.kind = Kind::RowEnd;
        event.good = top.seen_row_good;
        seen_.push_back(event);
    }
    const bool read = top.fifo_read;

    // EDGE
    top.clk = 1;
    top.eval();
    observe(t);
    if (read) {
        if (fifo_.empty())
            fail("bench: FIFO read while empty at edge %lld", (long long)t);
        else
            fifo_.pop_front();
    }
    ++now_;
}

void Bench::observe(int64_t t)
{
    Vseq_harness& top = *top_;
    const bool in_reset = level(t, RESET);

    if (in_reset && (top.step_start || top.launch_req || top.apply_request || top.stat_event))
        fail("port active in reset at edge %lld: step %d launch %d apply %d stat %d", (long long)t, top.step_start,
             top.launch_req, top.apply_request, top.stat_event);

    // STEPS
    if (top.step_start) {
        StepRecord step{t, top.step_check_row, bool(top.step_check_active), top.step_median_row,
                        bool(top.step_median_active)};
        if (level(t, BUSY))
            fail("step started at edge %lld while steps_busy", (long long)t);
        // A step that neither checks nor filters reads no setting, so it may
        // run during an apply.
        const bool reads_setting = step.check_active || step.median_active;
        if (reads_setting && top.apply_request)
            fail("step started at edge %lld together with an apply request", (long long)t);
        for (const ApplyWindow& window : apply_windows_)
            if (reads_setting && t >= window.request && t <= window.last)
                fail("step started at edge %lld inside the apply of edges %lld to %lld", (long long)t,
                     (long long)window.request, (long long)window.last);
        steps_.push_back(step);
        if (step.median_active && step_frame_ >= 0)
            median_step_.emplace(std::make_pair(step_frame_, step.median_row), t);
        busy_until_ = t + active_.busy_length();
        if (step.median_active && step_frame_ >= 0 && !dropped_.count({step_frame_, step.median_row})) {
            const int64_t due = t + (row_done_latency_ > 0 ? row_done_latency_ : active_.step_length());
            if (row_done_due_.count(due))
                fail("bench: two rows done at edge %lld", (long long)due);
            row_done_due_[due] = {step_frame_, step.median_row};
        }
    }

    // APPLY
    if (top.apply_request) {
        apply_requests_.push_back(t);
        if (!apply_active_ && !in_reset) {
            const int length = apply_length();
            apply_active_ = true;
            apply_from_ = t + 2;
            apply_to_ = t + 1 + length;
            apply_windows_.push_back({t, apply_to_});
            // The scalars load early in the apply, as cfg_apply loads them
            // ahead of the tables, and a waiting frame start goes then.
            load_edge_ = std::max(apply_from_, std::min(apply_from_ + 14, apply_to_ - 4));
            apply_windows_.back().load = load_edge_;
            if (commit_waiting_) {
                config_edge_ = load_edge_;
                commit_waiting_ = false;
            }
        }
    }

    // LAUNCH HANDSHAKE
    const LaunchRecord fields{t,           top.launch_row,        top.launch_frame, bool(top.launch_valid),
                              top.launch_width, bool(top.launch_last)};
    if (last_request_ && ack_ && held_list_ && !held_list_->empty()) {
        held_list_->back().answer = t;
        held_list_->back().sent = held_sent_;
    }
    if (top.launch_req && !last_request_) {
        held_ = fields;
        if (ack_)
            fail("launch request raised at edge %lld while the acknowledge is still high", (long long)t);
        held_list_ = fields.width == 0 ? &markers_ : &launches_;
        held_list_->push_back(held_);
        held_sent_ = !(unsent_ && unsent_(held_));
    } else if (top.launch_req && !fields.same_fields(held_)) {
        fail("launch fields changed at edge %lld while the request is high", (long long)t);
        held_ = {held_.time, fields.row, fields.frame, fields.valid, fields.width, fields.last};
    }
    last_request_ = top.launch_req;
    if (ack_change_ == NEVER) {
        const int delay = ack_delay_ > 0 ? ack_delay_ : 2 + int(random_() % 4);
        if (top.launch_req && !ack_)
            ack_change_ = t + delay;
        else if (!top.launch_req && ack_)
            ack_change_ = t + delay;
    }

    // STATISTICS
    if (top.stat_event)
        stats_.push_back({t, top.stat_frame, top.stat_occluded, top.stat_invalid, top.stat_rows, top.stat_dropped});

    // PIXEL WRITES
    if (top.ingest_valid)
        pixels_.push_back({t, top.ingest_row, top.ingest_x, bool(top.ingest_enable)});
}

// REFERENCE
std::vector<ExpectedFrame> Bench::expect() const
{
    const std::vector<Event> events = sorted_events();
    std::vector<ExpectedFrame> frames;
    std::vector<size_t> firsts;
    bool in_reset = false;

    for (size_t i = 0; i < events.size(); ++i) {
        const Event& event = events[i];
        if (event.kind == Kind::ResetOn) {
            in_reset = true;
            if (!frames.empty() && frames.back().end == NEVER) {
                frames.back().end = event.time;
                frames.back().reset = event.time;
            }
        } else if (event.kind == Kind::ResetOff) {
            in_reset = false;
        } else if (event.kind == Kind::Header && event.start && event.row == 0 && !in_reset) {
            // A frame start taken from the guard onwards, the request's own
            // edge, waits for the scalars of that apply.
            int64_t taken = event.time;
            for (const ApplyWindow& window : apply_windows_)
                if (fifo_mode_ && taken >= window.request && taken <= window.load + 1)
                    taken = window.load + 2;
            const Settings s = settings_at(taken);
            if (event.count != s.width)
                continue;
            if (!frames.empty() && frames.back().end == NEVER) {
                frames.back().end = event.time;
                frames.back().cut = event.time;
            }
            ExpectedFrame frame;
            frame.number = event.frame;
            frame.settings = s;
            frame.open = event.time;
            frames.push_back(frame);
            firsts.push_back(i);
        }
    }
    for (size_t f = 0; f < frames.size(); ++f)
        build(frames[f], events, firsts[f]);
    return frames;
}

void Bench::build(ExpectedFrame& frame, const std::vector<Event>& events, size_t first) const
{
    const Settings& s = frame.settings;
    const int64_t period = s.period;
    const int height = s.height;
    const int total = height + s.launch_lines + 4;
    frame.slot.assign(total, NEVER);
    frame.header.assign(height, NEVER);
    frame.row_end.assign(height, NEVER);
    frame.slot[0] = frame.open;
    frame.header[0] = frame.open;

    std::vector<const Event*> headers;
    std::vector<const Event*> others;
    for (size_t i = first + 1; i < events.size() && events[i].time < frame.end; ++i) {
        if (events[i].kind == Kind::Header)
            headers.push_back(&events[i]);
        else
            others.push_back(&events[i]);
    }

    int64_t detection = NEVER;
    auto detect = [&](int64_t time) { detection = std::min(detection, time); };

    // ROW STARTS
    size_t next = 0;
    for (int k = 1; k < height; ++k) {
        const int64_t limit = frame.slot[k - 1] + period + s.margin();
        if (next < headers.size() && headers[next]->time < limit) {
            const Event& h = *headers[next++];
            if (h.row == k && h.frame == frame.number && !h.start && h.count == s.width) {
                frame.slot[k] = h.time;
                frame.header[k] = h.time;
                continue;
            }
            frame.slot[k] = frame.slot[k - 1] + period;
            detect(frame.slot[k] + s.row_time());
            continue;
        }
        frame.slot[k] = frame.slot[k - 1] + period;
        detect(limit);
    }
    for (int k = height; k < total; ++k)
        frame.slot[k] = frame.slot[k - 1] + period;

    // ROW ENDS AND LINK ERRORS
    int current = 0;
    std::vector<const Event*> all;
    for (size_t i = first; i < events.size() && events[i].time < frame.end; ++i)
        all.push_back(&events[i]);
    for (const Event* event : all) {
        if (event->kind == Kind::Header) {
            current = -1;
            for (int k = 0; k < height; ++k)
                if (frame.header[k] == event->time)
                    current = k;
        } else if (event->kind == Kind::RowEnd) {
            if (current < 0)
                continue;
            if (!event->good)
                detect(event->time);
            else if (frame.row_end[current] == NEVER)
                frame.row_end[current] = event->time;
            current = -1;
        } else if (event->kind == Kind::LinkError || event->kind == Kind::FaultOn) {
            detect(event->time);
        }
    }

    // ERROR RULE
    const int64_t last_launch = frame.slot[height - 1] + s.launch_delay();
    if (detection < frame.end && detection < last_launch) {
        frame.detection = detection;
        frame.error_slot = frame.slot_of(detection);
    }

    for (int m = 0; m < height; ++m) {
        ExpectedRow row;
        row.row = m;
        row.due = frame.slot[m] + s.launch_delay();
        row.sent = row.due <= frame.cut + CUT_GUARD && row.due < frame.reset;
        row.valid = complete(frame, m, row.due) && (frame.error_slot < 0 || m + s.launch_lines <= frame.error_slot);
        frame.rows.push_back(row);
    }
}

// A row not complete when due leaves invalid. Completion follows the nominal
// row schedule and the environment's latency rather than the steps the unit
// issued, so a step that never ran still shows as a wrong launch.
bool Bench::complete(const ExpectedFrame& frame, int row, int64_t due) const
{
    const Settings& s = frame.settings;
    if (dropped_.count({frame.number, row}))
        return false;
    const int step = row + REACH + 3;
    int64_t start;
    if (step < s.height) {
        if (frame.row_end[step] == NEVER)
            return false;
        start = frame.row_end[step] + 1;
    } else {
        if (frame.row_end[s.height - 1] == NEVER)
            return false;
        start = frame.row_end[s.height - 1] + 1 + int64_t(step - s.height + 1) * s.period;
    }
    const int latency = row_done_latency_ > 0 ? row_done_latency_ : s.step_length();
    return start + latency < due;
}

// CHECKS
void Bench::check_launches(const std::vector<ExpectedFrame>& frames)
{
    std::map<std::pair<int, int>, const ExpectedRow*> wanted;
    std::map<int, const ExpectedFrame*> frame_of;
    for (const ExpectedFrame& frame : frames) {
        frame_of[frame.number] = &frame;
        for (const ExpectedRow& row : frame.rows)
            if (row.sent)
                wanted[{frame.number, row.row}] = &row;
    }

    std::set<std::pair<int, int>> seen;
    int64_t lowest = NEVER;
    int64_t highest = -NEVER;
    for (const LaunchRecord& launch : launches_) {
        const std::pair<int, int> key{launch.frame, launch.row};
        if (!seen.insert(key).second) {
            fail("frame %d row %d launched twice, again at edge %lld", launch.frame, launch.row,
                 (long long)launch.time);
            continue;
        }
        const auto found = wanted.find(key);
        if (found == wanted.end()) {
            fail("unexpected launch of frame %d row %d at edge %lld", launch.frame, launch.row, (long long)launch.time);
            continue;
        }
        const ExpectedRow& row = *found->second;
        const ExpectedFrame& frame = *frame_of[launch.frame];
        const bool last = row.row == frame.settings.height - 1 || launch.time > frame.cut;
        if (launch.width != frame.settings.width || launch.last != last)
            fail("frame %d row %d launched with width %d last %d, expected width %d last %d", launch.frame, launch.row,
                 launch.width, launch.last, frame.settings.width, last);
        const int64_t offset = launch.time - row.due;
        lowest = std::min(lowest, offset);
        highest = std::max(highest, offset);
        if (offset < 0 || offset > LAUNCH_OFFSET)
            fail("frame %d row %d launched at edge %lld, due at %lld (%+lld)", launch.frame, launch.row,
                 (long long)launch.time, (long long)row.due, (long long)offset);
        if (launch.valid != row.valid)
            fail("frame %d row %d launched %s, expected %s", launch.frame, launch.row,
                 launch.valid ? "valid" : "invalid", row.valid ? "valid" : "invalid");
        if (launch.valid) {
            const auto done = row_done_time_.find(key);
            if (done == row_done_time_.end() || done->second >= launch.time)
                fail("frame %d row %d launched valid before its row_done", launch.frame, launch.row);
            const auto writer = median_step_.find({launch.frame, launch.row + 2});
            if (writer != median_step_.end() && writer->second < launch.time)
                fail("frame %d row %d launched valid at edge %lld after the step writing row %d into its line buffer "
                     "bank started at %lld",
                     launch.frame, launch.row, (long long)launch.time, launch.row + 2, (long long)writer->second);
        }
    }
    if (highest - lowest > LAUNCH_SPREAD)
        fail("launch offsets from S(m) + DL P range from %lld to %lld cycles", (long long)lowest, (long long)highest);
    for (const auto& entry : wanted)
        if (!seen.count(entry.first) && entry.second->due < now_ - LAUNCH_OFFSET)
            fail("frame %d row %d never launched, due at edge %lld", entry.first.first, entry.first.second,
                 (long long)entry.second->due);

    // A frame cut before its last row, with no row launched after the cut,
    // ends with one marker.
    for (const ExpectedFrame& frame : frames) {
        if (frame.cut == NEVER || frame.reset != NEVER)
            continue;
        int before = 0;
        int after = 0;
        for (const LaunchRecord& launch : launches_)
            if (launch.frame == frame.number)
                ++(launch.time > frame.cut || launch.row == frame.settings.height - 1 ? after : before);
        int markers = 0;
        for (const LaunchRecord& marker : markers_) {
            if (marker.frame != frame.number)
                continue;
            ++markers;
            if (!marker.last || marker.time <= frame.cut || marker.time > frame.cut + MARKER_DELAY)
                fail("frame %d end marker at edge %lld with last %d, cut at %lld", frame.number,
                     (long long)marker.time, marker.last, (long long)frame.cut);
        }
        const int wanted_markers = before > 0 && after == 0 ? 1 : 0;
        if (markers != wanted_markers)
            fail("frame %d cut at edge %lld after %d launches and %d closing it: %d end markers, expected %d",
                 frame.number, (long long)frame.cut, before, after, markers, wanted_markers);
    }
    for (const LaunchRecord& marker : markers_)
        if (!frame_of.count(marker.frame) || frame_of[marker.frame]->cut == NEVER)
            fail("end marker for frame %d at edge %lld, which was not cut", marker.frame, (long long)marker.time);
}

void Bench::check_steps(const std::vector<ExpectedFrame>& frames)
{
    for (size_t f = 0; f < frames.size(); ++f) {
        const ExpectedFrame& frame = frames[f];
        const Settings& s = frame.settings;
        const int64_t until = f + 1 < frames.size() ? frames[f + 1].open : NEVER;
        std::vector<const StepRecord*> mine;
        for (const StepRecord& step : steps_)
            if (step.time > frame.open && step.time < until && step.time < frame.end)
                mine.push_back(&step);

        const int limit = s.height + TAIL_STEPS;
        if (int(mine.size()) > limit)
            fail("frame %d has %zu steps, at most %d allowed", frame.number, mine.size(), limit);
        for (int n = 0; n < int(mine.size()) && n < limit; ++n) {
            const StepRecord& step = *mine[n];
            const int check = n - REACH;
            const int median = n - REACH - 3;
            const bool check_active = check >= 0 && check < s.height;
            const bool median_active = median >= 0 && median < s.height;
            if (step.check_active != check_active || (check_active && step.check_row != check))
                fail("frame %d step %d at edge %lld: check row %d active %d, expected %d active %d", frame.number, n,
                     (long long)step.time, step.check_row, step.check_active, check, check_active);
            if (step.median_active != median_active || (median_active && step.median_row != median))
                fail("frame %d step %d at edge %lld: median row %d active %d, expected %d active %d", frame.number, n,
                     (long long)step.time, step.median_row, step.median_active, median, median_active);
            const bool early = n < s.height && (frame.row_end[n] != NEVER ? frame.row_end[n] >= step.time
                                                                           : step.time < frame.detection);
            if (early)
                fail("frame %d row step %d at edge %lld comes before its row end", frame.number, n,
                     (long long)step.time);
        }
        const int64_t last_tail = frame.slot[s.height - 1] + int64_t(TAIL_STEPS + 2) * s.period;
        if (!frame.good() || last_tail > now_)
            continue;

        if (int(mine.size()) != limit) {
            fail("good frame %d has %zu steps, expected %d", frame.number, mine.size(), limit);
            continue;
        }
        for (int n = 0; n < s.height; ++n) {
            int64_t ready = frame.row_end[n] + 1;
            if (n > 0)
                ready = std::max(ready, mine[n - 1]->time + s.busy_length() + 1);
            int64_t bound = ready + STEP_SLACK;
            for (bool moved = true; moved;) {
                moved = false;
                for (const ApplyWindow& window : apply_windows_)
                    if (window.request <= bound && window.last + STEP_SLACK > bound && window.last >= ready - 2) {
                        bound = window.last + STEP_SLACK;
                        moved = true;
                    }
            }
            if (mine[n]->time > bound)
                fail("frame %d row step %d at edge %lld, expected by %lld", frame.number, n, (long long)mine[n]->time,
                     (long long)bound);
        }
        const int64_t last_row = mine[s.height - 1]->time;
        for (int j = 1; j <= TAIL_STEPS; ++j) {
            const int64_t due = last_row + int64_t(j) * s.period;
            const int64_t time = mine[s.height - 1 + j]->time;
            if (std::llabs(time - due) > TAIL_TOLERANCE)
                fail("frame %d tail step %d at edge %lld, due at %lld", frame.number, s.height - 1 + j, (long long)time,
                     (long long)due);
        }
    }
}

void Bench::check_hold(const std::vector<ExpectedFrame>& frames)
{
    for (size_t f = 0; f < frames.size(); ++f) {
        const ExpectedFrame& frame = frames[f];
        if (!frame.good())
            continue;
        const int64_t until = f + 1 < frames.size() ? frames[f + 1].open : NEVER;
        std::vector<int64_t> ends;
        for (const Event& event : seen_)
            if (event.kind == Kind::RowEnd && event.good && event.time > frame.open - 1 && event.time < until)
                ends.push_back(event.time);
        std::vector<int64_t> starts;
        for (const StepRecord& step : steps_)
            if (step.time > frame.open && step.time < until)
                starts.push_back(step.time);

        const int rows = std::min<int>(frame.settings.height, std::min(ends.size(), starts.size()));
        for (int n = 0; n < rows; ++n) {
            const int64_t end = ends[n];
            const int64_t start = starts[n];
            for (int64_t t = end + 1; t <= start + 1; ++t)
                if (!level(t, HOLD)) {
                    fail("frame %d: ingest_hold low at edge %lld, after row end %d at %lld and before its step at %lld",
                         frame.number, (long long)t, n, (long long)end, (long long)start);
                    break;
                }
            const bool later_end = n + 1 < int(ends.size()) && ends[n + 1] <= start + HOLD_RELEASE;
            if (later_end)
                continue;
            bool released = false;
            for (int64_t t = start + 2; t <= start + HOLD_RELEASE && !released; ++t)
                released = !level(t, HOLD);
            if (!released)
                fail("frame %d: ingest_hold still high %d cycles after step %d started at edge %lld", frame.number,
                     HOLD_RELEASE, n, (long long)start);
        }
    }
}

void Bench::check_enable(const std::vector<ExpectedFrame>& frames)
{
    std::map<int64_t, std::pair<const ExpectedFrame*, int>> accepted;
    for (const ExpectedFrame& frame : frames)
        for (int k = 0; k < frame.settings.height; ++k)
            if (frame.header[k] != NEVER && frame.header[k] < frame.end)
                accepted[frame.header[k]] = {&frame, k};

    for (size_t i = 0; i < seen_.size(); ++i) {
        if (seen_[i].kind != Kind::Header)
            continue;
        const int64_t start = seen_[i].time;
        if (i + 1 >= seen_.size() || seen_[i + 1].kind != Kind::RowEnd)
            continue;
        const int64_t end = seen_[i + 1].time;
        const auto found = accepted.find(start);
        const ExpectedFrame* frame = found == accepted.end() ? nullptr : found->second.first;
        int reported = 0;
        for (int64_t t = start + 1; t < end && reported == 0; ++t) {
            // the level may follow an error or a reset two cycles late
            const int64_t change = frame ? std::min(frame->detection, frame->end) : NEVER;
            if (t >= change && t <= change + 2)
                continue;
            const bool wanted = frame && t < change;
            if (level(t, ENABLE) != wanted) {
                fail("ingest_enable %d at edge %lld in the pixels of header %d:%d seen at %lld, expected %d",
                     level(t, ENABLE), (long long)t, seen_[i].frame, seen_[i].row, (long long)start, wanted);
                ++reported;
            }
        }
    }
}

void Bench::check_pixels(const std::vector<ExpectedFrame>& frames)
{
    for (size_t f = 0; f < frames.size(); ++f) {
        const ExpectedFrame& frame = frames[f];
        const Settings& s = frame.settings;
        const int64_t until = std::min(frame.end, f + 1 < frames.size() ? frames[f + 1].open : NEVER);
        std::vector<int64_t> starts;
        for (const StepRecord& step : steps_)
            if (step.time > frame.open && step.time < until)
                starts.push_back(step.time);
        std::vector<int> written(s.height, 0);
        std::vector<int> next_x(s.height, 0);
        for (const PixelWrite& pixel : pixels_) {
            if (pixel.time <= frame.open || pixel.time >= until || !pixel.enabled)
                continue;
            if (pixel.row < 0 || pixel.row >= s.height) {
                fail("frame %d: enabled pixel write for row %d", frame.number, pixel.row);
                continue;
            }
            if (frame.detection != NEVER && pixel.time > frame.detection + 2 &&
                frame.header[pixel.row] > frame.detection)
                fail("frame %d: row %d pixel %d written at edge %lld after the error at %lld", frame.number, pixel.row,
                     pixel.x, (long long)pixel.time, (long long)frame.detection);
            if (pixel.row > 0) {
                const int before = pixel.row - 1;
                if (before >= int(starts.size()) || starts[before] + 2 > pixel.time) {
                    fail("frame %d: row %d pixel %d written at edge %lld before step %d has started", frame.number,
                         pixel.row, pixel.x, (long long)pixel.time, before);
                    continue;
                }
            }
            if (pixel.x != next_x[pixel.row])
                fail("frame %d: row %d pixel %d written out of order", frame.number, pixel.row, pixel.x);
            next_x[pixel.row] = pixel.x + 1;
            ++written[pixel.row];
        }
        for (int k = 0; k < s.height; ++k) {
            const bool good_row =
                frame.header[k] != NEVER && frame.header[k] < frame.detection && frame.header[k] < until;
            if (good_row && frame.row_end[k] != NEVER && written[k] != s.width)
                fail("frame %d: row %d has %d enabled pixel writes, expected %d", frame.number, k, written[k], s.width);
        }
    }
}

void Bench::check_stats(const std::vector<ExpectedFrame>& frames)
{
    std::set<int> matched;
    for (const ExpectedFrame& frame : frames) {
        const Settings& s = frame.settings;
        uint32_t occluded = 0;
        uint32_t invalid = 0;
        int rows = 0;
        int64_t last = -1;
        for (const LaunchRecord& launch : launches_) {
            if (launch.frame != frame.number)
                continue;
            ++rows;
            last = std::max(last, launch.time);
            if (launch.valid) {
                occluded += row_occluded(frame.number, launch.row, s.width);
                invalid += row_empty(frame.number, launch.row, s.width);
            } else {
                invalid += s.width;
            }
        }
        std::vector<const StatRecord*> mine;
        for (const StatRecord& stat : stats_)
            if (stat.frame == frame.number)
                mine.push_back(&stat);
        matched.insert(frame.number);

        if (frame.reset != NEVER) {
            if (!mine.empty())
                fail("frame %d was cut by a reset but published statistics", frame.number);
            continue;
        }

        // A row answered not sent before the frame closes blocks its
        // statistics. The frame closes with the launch of its last row, or a
        // cycle after the frame start that cut it when it ends with a marker.
        int64_t close = NEVER;
        for (const LaunchRecord& launch : launches_)
            if (launch.frame == frame.number && launch.last)
                close = std::min(close, launch.time);
        for (const LaunchRecord& marker : markers_)
            if (marker.frame == frame.number)
                close = std::min(close, frame.cut + 1);
        const LaunchRecord* unsent = nullptr;
        for (const LaunchRecord& launch : launches_)
            if (launch.frame == frame.number && !launch.last && !launch.sent && launch.answer <= close && !unsent)
                unsent = &launch;
        if (unsent) {
            if (!mine.empty())
                fail("frame %d published statistics at edge %lld after row %d was answered not sent at %lld",
                     frame.number, (long long)mine.front()->time, unsent->row, (long long)unsent->answer);
            continue;
        }
        if (rows == 0) {
            for (const StatRecord* stat : mine)
                if (stat->rows || stat->occluded || stat->invalid)
                    fail("frame %d sent no rows but published %d rows", frame.number, stat->rows);
            continue;
        }
        const bool finished = frame.cut != NEVER || frame.rows.back().due < now_ - 8;
        if (!finished)
            continue;
        if (mine.size() != 1) {
            fail("frame %d published %zu statistics events, expected 1", frame.number, mine.size());
            continue;
        }
        const StatRecord& stat = *mine.front();
        if (stat.time < last)
            fail("frame %d published statistics at edge %lld before its last launch at %lld", frame.number,
                 (long long)stat.time, (long long)last);
        if (stat.occluded != occluded || stat.invalid != invalid || stat.rows != rows || stat.dropped != 0)
            fail("frame %d statistics occluded %u invalid %u rows %d dropped %d, expected %u %u %d 0", frame.number,
                 stat.occluded, stat.invalid, stat.rows, stat.dropped, occluded, invalid, rows);
    }
    for (const StatRecord& stat : stats_)
        if (!matched.count(stat.frame))
            fail("statistics for frame %d, which never opened", stat.frame);
}

void Bench::check_applies(const std::vector<ExpectedFrame>& frames)
{
    auto requested = [&](int64_t from, int64_t to) {
        for (int64_t t : apply_requests_)
            if (t > from && t <= to)
                return true;
        return false;
    };
    for (const auto& span : resets_)
        if (span.second < now_ - RESET_APPLY && !requested(span.second - 1, span.second + RESET_APPLY))
            fail("no apply request within %d cycles of the reset ending at edge %lld", RESET_APPLY,
                 (long long)span.second);

    for (size_t f = 0; f < frames.size(); ++f) {
        const ExpectedFrame& frame = frames[f];
        const int64_t next_step = [&] {
            if (f + 1 >= frames.size())
                return NEVER;
            for (const StepRecord& step : steps_)
                if (step.time > frames[f + 1].open)
                    return step.time;
            return NEVER;
        }();
        if (frame.good()) {
            const auto done = row_done_time_.find({frame.number, frame.settings.height - 1});
            if (done == row_done_time_.end()) {
                if (frame.rows.back().due < now_)
                    fail("frame %d: row %d never done", frame.number, frame.settings.height - 1);
                continue;
            }
            if (!requested(done->second - 1, std::min(done->second + FRAME_END_APPLY, next_step)))
                fail("frame %d: no apply request within %d cycles of row %d done at edge %lld", frame.number,
                     FRAME_END_APPLY, frame.settings.height - 1, (long long)done->second);
        } else if (frame.detection != NEVER) {
            // A header error may be acted on anywhere in its slot, so the
            // request is only required after the slot has begun.
            const int64_t from = frame.slot[frame.error_slot];
            const int64_t bound = std::min(frame.detection + 4 * int64_t(frame.settings.period), next_step);
            if (bound < now_ && !requested(from, bound))
                fail("frame %d: no apply request after the error in slot %d (edge %lld) and before edge %lld",
                     frame.number, frame.error_slot, (long long)frame.detection, (long long)bound);
        }
    }
}

void Bench::check_idle_applies(int64_t from, int64_t to)
{
    int64_t last = from;
    for (int64_t t : apply_requests_) {
        if (t < from || t > to)
            continue;
        if (t - last > IDLE_APPLY)
            fail("no apply request while idle between edges %lld and %lld", (long long)last, (long long)t);
        last = t;
    }
    if (to - last > IDLE_APPLY)
        fail("no apply request while idle between edges %lld and %lld", (long long)last, (long long)to);
}

void Bench::trace() const
{
    for (const Event& event : seen_) {
        if (event.kind == Kind::Header)
            std::printf("  %8lld header frame %d row %d start %d count %d\n", (long long)event.time, event.frame,
                        event.row, event.start, event.count);
        else
            std::printf("  %8lld row end good %d\n", (long long)event.time, event.good);
    }
    for (const StepRecord& step : steps_)
        std::printf("  %8lld step check %d/%d median %d/%d\n", (long long)step.time, step.check_row, step.check_active,
                    step.median_row, step.median_active);
    for (const LaunchRecord& launch : launches_)
        std::printf("  %8lld launch frame %d row %d valid %d width %d last %d answer %lld sent %d\n",
                    (long long)launch.time, launch.frame, launch.row, launch.valid, launch.width, launch.last,
                    (long long)launch.answer, launch.sent);
    for (const LaunchRecord& marker : markers_)
        std::printf("  %8lld end marker frame %d\n", (long long)marker.time, marker.frame);
    for (const ApplyWindow& window : apply_windows_)
        std::printf("  %8lld apply to %lld\n", (long long)window.request, (long long)window.last);
    for (const StatRecord& stat : stats_)
        std::printf("  %8lld stat frame %d occluded %u invalid %u rows %d dropped %d\n", (long long)stat.time,
                    stat.frame, stat.occluded, stat.invalid, stat.rows, stat.dropped);
}

void Bench::check_all()
{
    if (std::getenv("SEQ_TRACE"))
        trace();
    const std::vector<ExpectedFrame> frames = expect();
    check_launches(frames);
    check_steps(frames);
    check_hold(frames);
    if (fifo_mode_)
        check_pixels(frames);
    else
        check_enable(frames);
    check_stats(frames);
    check_applies(frames);
}

// SCENARIOS
int64_t frame_length(const Settings& s, int blanking) { return int64_t(s.height + blanking) * s.period; }

int64_t settle(const Bench& bench, int64_t last_begin)
{
    const Settings s = bench.settings();
    return last_begin + int64_t(s.height + s.launch_lines + 4) * s.period;
}

void good_frames(Bench& bench, int64_t begin, int first_number, int count, int blanking)
{
    int64_t t = begin;
    for (int i = 0; i < count; ++i) {
        FramePlan plan;
        plan.begin = t;
        plan.number = first_number + i;
        bench.frame(plan);
        t += frame_length(bench.settings(), blanking);
    }
    bench.run(settle(bench, t - frame_length(bench.settings(), blanking)));
}

void test_nominal(Bench& bench)
{
    good_frames(bench, 1000, 100, 3, 16);
    bench.check_all();
}

void single_defect(Bench& bench, Defect defect, int row)
{
    FramePlan plan;
    plan.begin = 1000;
    plan.number = 300;
    plan.defects[row] = defect;
    bench.frame(plan);
    FramePlan next;
    next.begin = plan.begin + frame_length(bench.settings(), 16);
    next.number = 301;
    bench.frame(next);
    bench.run(settle(bench, next.begin));
    bench.check_all();
}

void link_error_in_slot(Bench& bench, int slot, bool fault)
{
    const Settings s = bench.settings();
    FramePlan plan;
    plan.begin = 1000;
    plan.number = 400;
    plan.jitter = 0;
    const int64_t time = plan.begin + int64_t(slot) * s.period + s.period / 2;
    if (fault) {
        plan.rows = std::min(s.height, slot + 1);
        bench.fault(time, time + 3 * s.period);
    } else {
        bench.link_error(time);
    }
    bench.frame(plan);
    FramePlan next;
    next.begin = plan.begin + frame_length(s, 16);
    next.number = 401;
    bench.frame(next);
    bench.run(settle(bench, next.begin));
    bench.check_all();
}

void frame_start_cut(Bench& bench, int64_t offset_from_last_launch, int mid_slot)
{
    const Settings s = bench.settings();
    FramePlan plan;
    plan.begin = 1000;
    plan.number = 500;
    plan.jitter = 0;
    FramePlan next;
    next.number = 501;
    if (mid_slot >= 0) {
        plan.rows = mid_slot + 1;
        next.begin = plan.begin + int64_t(mid_slot) * s.period + s.period / 2;
    } else {
        next.begin = plan.begin + int64_t(s.height - 1) * s.period + s.launch_delay() + offset_from_last_launch;
    }
    bench.frame(plan);
    bench.frame(next);
    bench.run(settle(bench, next.begin));
    bench.check_all();
}

// A commit during a frame, taken by its frame-end apply, and a second frame
// with the new setting. Its start follows the blanking of the new setting
// when `next_blanking` is set, else that of the old one.
void frame_end_commit(Bench& bench, const Settings& next, int number, bool next_blanking)
{
    bench.fixed_apply(40);
    FramePlan plan;
    plan.begin = 1000;
    plan.number = number;
    plan.jitter = 0;
    bench.frame(plan);
    bench.run(plan.begin + 2000);
    bench.commit(next);
    FramePlan after;
    after.begin = plan.begin + frame_length(next_blanking ? next : bench.settings(), 20);
    after.number = number + 1;
    bench.run(after.begin - 100);
    bench.frame(after);
    bench.run(after.begin + int64_t(next.height + next.launch_lines + 4) * next.period);
    bench.check_all();
}

// Two good frame starts within the guard of the launch of a frame's last row.
// The row keeps its own frame's error state and width, and the frame in
// between, which sends only its row 0, launches nothing. The frame before
// leaves its row H-1 in the odd line-buffer bank, so a frame whose steps stop
// early still finds a finished row of that number there.
void two_starts_in_guard(Bench& bench, int number, Defect kept_defect, Defect between_defect, int between_width)
{
    bench.fixed_apply(40);
    const Settings s = bench.settings();
    FramePlan good;
    good.begin = 1000;
    good.number = number;
    good.jitter = 0;
    bench.frame(good);

    FramePlan kept;
    kept.begin = good.begin + frame_length(s, 16);
    kept.number = number + 1;
    kept.jitter = 0;
    if (kept_defect != Defect::None)
        kept.defects[3] = kept_defect;
    const std::vector<int64_t> starts = bench.frame(kept);
    const int64_t due = starts.back() + s.launch_delay();
    if (between_width != s.width) {
        bench.run(kept.begin + 2 * int64_t(s.period));
        Settings next = s;
        next.width = between_width;
        bench.commit(next);
    }
    bench.run(due - 200);

    // Both headers come before the launch, and the second one after the row
    // end of the first packet.
    const Settings now = bench.settings();
    if (now.width != between_width)
        bench.fail("bench: width %d in force before the frame in between, expected %d", now.width, between_width);
    FramePlan between;
    between.begin = due - 62;
    between.number = number + 2;
    between.rows = 1;
    between.jitter = 0;
    if (between_defect != Defect::None)
        between.defects[0] = between_defect;
    bench.frame(between);
    FramePlan after;
    after.begin = between.begin + now.row_time() + 6;
    after.number = number + 3;
    after.jitter = 0;
    if (after.begin > due - 4)
        bench.fail("bench: second frame start %lld cycles before the launch", (long long)(due - after.begin));
    bench.frame(after);
    bench.run(settle(bench, after.begin));
    bench.check_all();
}

// A frame start reported by the ingest `offset` cycles before the cycle in
// which the first idle trigger after the reset falls (after it when negative),
// with a commit of a new width pending. A frame start reported up to two
// cycles after the trigger has been seen before the request and gets no
// apply. A later one waits in the ingest until the apply has loaded the new
// width and keeps its arrival time.
constexpr int64_t IDLE_TRIGGER = 1033;  // idle_timer reaches 1023 after the reset of edges 0 to 9
constexpr int HEADER_LATENCY = 2;       // FIFO entry readable to header event

void idle_apply_frame_start(Bench& bench, int offset, int number)
{
    bench.fixed_apply(40);
    bench.run(400);
    const Settings old = bench.settings();
    Settings next = old;
    next.width = 48;
    bench.commit(next);

    const int64_t report = IDLE_TRIGGER - offset;
    const bool waits = offset < -2;
    FramePlan plan;
    plan.begin = report - HEADER_LATENCY;
    plan.number = number;
    plan.jitter = 0;
    plan.count = waits ? next.width : old.width;
    bench.frame(plan);
    bench.run(settle(bench, plan.begin));
    bench.check_all();

    int64_t seen = NEVER;
    for (const Event& event : bench.seen())
        if (event.kind == Kind::Header && event.start && event.frame == number)
            seen = std::min(seen, event.time);
    if (!waits && seen != report)
        bench.fail("frame start seen at edge %lld, placed at %lld", (long long)seen, (long long)report);

    const int64_t last_row = plan.begin + int64_t(old.height - 1) * old.period;
    for (int64_t t : bench.apply_requests())
        if (!waits && t + 1 > report && t < last_row)
            bench.fail("apply asked at edge %lld after the frame start seen at edge %lld", (long long)t,
                       (long long)seen);

    if (waits) {
        bool held = false;
        for (const ApplyWindow& window : bench.apply_windows())
            held = held || (window.request < report && seen > window.request + 2 && seen <= window.last);
        if (!held)
            bench.fail("frame start placed at edge %lld and seen at %lld did not wait for the apply",
                       (long long)report, (long long)seen);
    }

    const int width = waits ? next.width : old.width;
    int rows = 0;
    for (const LaunchRecord& launch : bench.launches()) {
        if (launch.frame != number)
            continue;
        ++rows;
        if (launch.width != width || !launch.valid)
            bench.fail("frame %d row %d launched with width %d valid %d, expected width %d valid", number, launch.row,
                       launch.width, launch.valid, width);
    }
    if (rows != old.height)
        bench.fail("frame %d launched %d rows, expected %d", number, rows, old.height);
}

// Fourteen frames with random defects, link errors, faults and blanking.
// With `unsent_one_in` above zero, about one launch in that many is answered
// not sent, launch_sent is random between answers, and the blanking may be
// short enough for the next frame start to cut the tail of a frame.
void random_mix(Bench& bench, int unsent_one_in)
{
    const Settings s = bench.settings();
    std::mt19937& random = bench.random();
    auto pick = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    if (unsent_one_in > 0) {
        auto answers = std::make_shared<std::mt19937>(random());
        bench.answer_unsent([answers, unsent_one_in](const LaunchRecord&) { return (*answers)() % unsent_one_in == 0; },
                            true);
    }
    int64_t t = 1000;
    int64_t last_begin = t;
    for (int i = 0; i < 14; ++i) {
        FramePlan plan;
        plan.begin = t;
        plan.number = 900 + i;
        plan.period = s.period * (1.0 + pick(-10, 10) * 0.0001);
        const int kind = pick(0, 9);
        int blanking = pick(unsent_one_in > 0 ? 4 : s.launch_lines - 1, 20);
        if (kind == 1)
            plan.defects[pick(0, s.height - 1)] = Defect::BadCrc;
        else if (kind == 2)
            plan.defects[pick(1, s.height - 1)] = Defect::Missing;
        else if (kind == 3)
            plan.defects[pick(1, s.height - 1)] = Defect(pick(int(Defect::BadFrame), int(Defect::BadRow)));
        else if (kind == 4 || kind == 5) {
            const int slot = pick(0, s.height + s.launch_lines + 1);
            const int64_t time = t + int64_t(slot) * s.period + pick(s.period / 5, 4 * s.period / 5);
            if (kind == 4) {
                bench.link_error(time);
            } else {
                const int64_t length = pick(100, 3 * s.period);
                bench.fault(time, time + length);
                plan.rows = std::min(s.height, slot + 1);
                blanking = std::max<int>(blanking, slot + 5 - s.height);
            }
        }
        bench.frame(plan);
        last_begin = t;
        t += frame_length(s, blanking) + pick(-2, 2);
    }
    bench.run(settle(bench, last_begin));
    bench.check_all();
}

// LAUNCHES NOT SENT
void expect_published(Bench& bench, int frame, bool wanted)
{
    int events = 0;
    for (const StatRecord& stat : bench.stats())
        events += stat.frame == frame;
    if (events != (wanted ? 1 : 0))
        bench.fail("frame %d published %d statistics events, expected %d", frame, events, wanted ? 1 : 0);
}

const LaunchRecord* find_launch(Bench& bench, int frame, int row)
{
    for (const LaunchRecord& launch : bench.launches())
        if (launch.frame == frame && launch.row == row)
            return &launch;
    bench.fail("bench: frame %d row %d was not launched", frame, row);
    return nullptr;
}

// Frame `number` with its row `row` answered not sent, then a frame with
// every row sent. launch_sent is random between answers.
void unsent_row(Bench& bench, int number, int row, bool blocks)
{
    bench.answer_unsent(
        [number, row](const LaunchRecord& launch) { return launch.frame == number && launch.row == row; }, true);
    good_frames(bench, 1000, number, 2, 16);
    bench.check_all();
    const LaunchRecord* launch = find_launch(bench, number, row);
    if (launch && (launch->sent || launch->answer == NEVER))
        bench.fail("bench: frame %d row %d was not answered as not sent", number, row);
    expect_published(bench, number, !blocks);
    expect_published(bench, number + 1, true);
}

// PUSHES AGAINST LAUNCHES
// Rows DL and later of each frame start -4 to +4 cycles off the line grid, so
// that their pushes into the launch queue fall around the launch of the row
// DL before them. Each frame after the first starts -4 to +3 cycles from the
// launch of the last row of the frame before, when the queue drains to that
// row. Every launch must leave at one and the same offset from S(m) + DL P.
// At DL = R + 5 the queue still holds the row pushed a line earlier, so a
// push never meets the last entry leaving.
void push_at_launch(Bench& bench, int number)
{
    const Settings s = bench.settings();
    const int frames = 8;
    int64_t begin = 1000;
    int64_t last_begin = begin;
    for (int f = 0; f < frames; ++f) {
        FramePlan plan;
        plan.begin = begin;
        plan.number = number + f;
        plan.jitter = 0;
        for (int k = s.launch_lines; k < s.height; ++k)
            plan.shifts[k] = (k + f) % 9 - 4;
        const std::vector<int64_t> starts = bench.frame(plan);
        last_begin = begin;
        begin = starts.back() + s.launch_delay() + f - 4;
    }
    bench.run(settle(bench, last_begin));
    bench.check_all();

    const std::vector<ExpectedFrame> expected = bench.expect();
    std::map<int64_t, std::pair<int, int>> offsets;
    for (const LaunchRecord& launch : bench.launches())
        for (const ExpectedFrame& frame : expected)
            if (frame.number == launch.frame && launch.row < int(frame.rows.size()))
                offsets.emplace(launch.time - frame.rows[launch.row].due, std::make_pair(launch.frame, launch.row));
    if (offsets.size() != 1)
        for (const auto& offset : offsets)
            bench.fail("frame %d row %d leaves %lld cycles after S(m) + DL P, and the launches take %zu offsets",
                       offset.second.first, offset.second.second, (long long)offset.first, offsets.size());

    // A header seen at edge t is pushed, or opens its frame, in the cycle
    // that ends at edge t + 1, and a launch seen at edge t moved the head in
    // the cycle that ends at edge t.
    std::set<int64_t> push_distances;
    std::set<int64_t> start_distances;
    for (const Event& event : bench.seen()) {
        if (event.kind != Kind::Header)
            continue;
        for (const LaunchRecord& launch : bench.launches()) {
            const int64_t distance = event.time + 1 - launch.time;
            if (std::llabs(distance) > 4)
                continue;
            if (!event.start)
                push_distances.insert(distance);
            else if (launch.last)
                start_distances.insert(distance);
        }
    }
    for (int64_t distance = -2; distance <= 2; ++distance) {
        if (!push_distances.count(distance))
            bench.fail("bench: no row pushed %+lld cycles from a head move", (long long)distance);
        if (!start_distances.count(distance))
            bench.fail("bench: no frame start %+lld cycles from the launch of a last row", (long long)distance);
    }
}

struct Test {
    std::string name;
    std::function<void(Bench&)> body;
    Settings settings;
    bool fifo = false;
    uint32_t seed = 1;
};

std::vector<Test> tests()
{
    std::vector<Test> list;
    const Settings base;
    const int height = base.height;
    const int lines = base.launch_lines;
    auto add = [&](const std::string& name, std::function<void(Bench&)> body, Settings s = Settings(),
                   bool fifo = false, uint32_t seed = 1) {
        const std::string prefix = REACH == 8 ? "" : "reach" + std::to_string(REACH) + "_";
        list.push_back({prefix + name, std::move(body), s, fifo, seed});
    };

    // NOMINAL TIMING
    add("nominal_frames", test_nominal);

    for (int lines = base.launch_lines + 1; lines <= 15; ++lines) {
        Settings s = base;
        s.launch_lines = lines;
        add("launch_lines_" + std::to_string(lines), [](Bench& bench) {
            good_frames(bench, 1000, 110, 2, 16);
            bench.check_all();
        }, s);
    }

    add("line_period_drift", [](Bench& bench) {
        const Settings s = bench.settings();
        FramePlan slow;
        slow.begin = 1000;
        slow.number = 120;
        slow.period = s.period * 1.001;
        bench.frame(slow);
        FramePlan fast;
        fast.begin = slow.begin + frame_length(s, 16);
        fast.number = 121;
        fast.period = s.period * 0.999;
        bench.frame(fast);
        bench.run(settle(bench, fast.begin));
        bench.check_all();
    });

    add("queue_push_at_launch", [](Bench& bench) { push_at_launch(bench, 170); });
    add("fifo_queue_push_at_launch", [](Bench& bench) { push_at_launch(bench, 180); }, Settings(), true);

    add("minimum_blanking", [](Bench& bench) {
        const Settings s = bench.settings();
        int64_t t = 1000;
        for (int i = 0; i < 3; ++i) {
            FramePlan plan;
            plan.begin = t;
            plan.number = 130 + i;
            const std::vector<int64_t> starts = bench.frame(plan);
            t = starts.back() + s.launch_delay();
        }
        bench.run(settle(bench, t));
        bench.check_all();
    });

    {
        Settings s;
        s.width = 1280;
        s.height = 720;
        s.period = 2000;
        add("default_size", [](Bench& bench) {
            const Settings s = bench.settings();
            FramePlan plan;
            plan.begin = 1000;
            plan.number = 140;
            bench.frame(plan);
            FramePlan next = plan;
            next.begin = plan.begin + frame_length(s, 30);
            next.number = 141;
            next.rows = 20;
            bench.frame(next);
            bench.run(next.begin + 30 * int64_t(s.period));
            bench.check_all();
        }, s);
    }

    for (int lines = base.launch_lines + 1; lines <= 15; ++lines) {
        Settings s;
        s.width = 1280;
        s.height = 720;
        s.period = 2000;
        s.launch_lines = lines;
        add("default_size_launch_lines_" + std::to_string(lines), [](Bench& bench) {
            good_frames(bench, 1000, 150, 1, 30);
            bench.check_all();
        }, s);
    }

    // ERROR RULE
    for (int row : {0, 5, lines - 1, lines, height - 1})
        add("crc_row_" + std::to_string(row), [row](Bench& bench) { single_defect(bench, Defect::BadCrc, row); });
    for (int row : {1, lines + 1, height - 1})
        add("missing_row_" + std::to_string(row), [row](Bench& bench) { single_defect(bench, Defect::Missing, row); });
    add("header_frame_number_row_9", [](Bench& bench) { single_defect(bench, Defect::BadFrame, 9); });
    add("header_count_row_16", [](Bench& bench) { single_defect(bench, Defect::BadCount, 16); });
    add("header_start_flag_row_7", [](Bench& bench) { single_defect(bench, Defect::StartFlag, 7); });
    add("header_row_number_row_20", [](Bench& bench) { single_defect(bench, Defect::BadRow, 20); });

    // FRAMING MARGIN
    for (int side : {-1, 1}) {
        add(side < 0 ? "header_inside_margin_row_6" : "header_after_margin_row_6", [side](Bench& bench) {
            const Settings s = bench.settings();
            FramePlan plan;
            plan.begin = 1000;
            plan.number = 310;
            plan.jitter = 0;
            plan.shifts[6] = s.margin() + 10 * side;
            bench.frame(plan);
            FramePlan next;
            next.begin = plan.begin + frame_length(s, 16);
            next.number = 311;
            bench.frame(next);
            bench.run(settle(bench, next.begin));
            bench.check_all();
        });
    }
    for (int slot : {3, 17, height + 2, height + lines - 2, height + lines - 1})
        add("link_error_slot_" + std::to_string(slot),
            [slot](Bench& bench) { link_error_in_slot(bench, slot, false); });
    for (int slot : {10, height + 4})
        add("link_fault_slot_" + std::to_string(slot), [slot](Bench& bench) { link_error_in_slot(bench, slot, true); });

    // FRAME STARTS
    add("frame_start_cut_mid", [](Bench& bench) { frame_start_cut(bench, 0, 17); });
    add("frame_start_cut_guard", [](Bench& bench) { frame_start_cut(bench, -30, -1); });
    add("frame_start_cut_outside_guard", [](Bench& bench) { frame_start_cut(bench, -120, -1); });
    // Around the launch of row H-2: in the cycle before it, in its cycle, and
    // after it with the handshake still busy when the end marker is due.
    for (int offset = -1; offset <= 4; ++offset)
        add("frame_start_cut_at_launch_" + std::to_string(offset + 1),
            [offset](Bench& bench) { frame_start_cut(bench, offset - bench.settings().period, -1); });

    // Two frame starts inside the guard of the launch of row 8 of a frame
    // whose missing row 8 + DL - 1 invalidates row 8. The setting applied
    // after that error narrows the frames that follow, so the kept row must
    // leave invalid and at the width of its own frame.
    add("frame_start_twice_in_guard", [](Bench& bench) {
        const Settings s = bench.settings();
        const int row = 8;
        bench.fixed_apply(40);
        FramePlan first;
        first.begin = 1000;
        first.number = 520;
        first.jitter = 0;
        first.rows = row + s.launch_lines - 1;
        bench.frame(first);
        bench.run(first.begin + 2000);
        Settings narrow = s;
        narrow.width = 48;
        bench.commit(narrow);
        const int64_t due = first.begin + int64_t(row) * s.period + s.launch_delay();
        bench.run(due - 40);
        if (bench.settings().width != narrow.width)
            bench.fail("the narrower setting was not applied before edge %lld", (long long)(due - 40));
        bench.header(due - 30, 521, 0, true, narrow.width);
        FramePlan third;
        third.begin = due - 10;
        third.number = 522;
        bench.frame(third);
        bench.run(settle(bench, third.begin));
        bench.check_all();
        bool kept = false;
        for (const LaunchRecord& launch : bench.launches())
            kept = kept || (launch.frame == first.number && launch.row == row);
        if (!kept)
            bench.fail("row %d of frame %d was not launched", row, first.number);
    });

    // The same two frame starts in the middle of a frame, which then ends
    // with a marker, and a frame in between that sends and publishes nothing.
    add("frame_start_twice_mid_frame", [](Bench& bench) {
        const Settings s = bench.settings();
        FramePlan first;
        first.begin = 1000;
        first.number = 530;
        first.jitter = 0;
        first.rows = 18;
        bench.frame(first);
        const int64_t cut = first.begin + 17 * int64_t(s.period) + s.period / 2;
        bench.header(cut, 531, 0, true, s.width);
        FramePlan third;
        third.begin = cut + 20;
        third.number = 532;
        bench.frame(third);
        bench.run(settle(bench, third.begin));
        bench.check_all();
    });

    add("lost_row0_header", [](Bench& bench) {
        FramePlan lost;
        lost.begin = 1000;
        lost.number = 600;
        lost.lose_first = true;
        bench.frame(lost);
        FramePlan next;
        next.begin = lost.begin + frame_length(bench.settings(), 16);
        next.number = 601;
        bench.frame(next);
        bench.run(settle(bench, next.begin));
        bench.check_all();
        if (bench.launches().empty() || bench.launches().front().frame != 601)
            bench.fail("frame 600 without its row 0 header sent rows");
    });

    add("frame_start_bad_count", [](Bench& bench) {
        const Settings s = bench.settings();
        FramePlan wrong;
        wrong.begin = 1000;
        wrong.number = 610;
        wrong.count = s.width - 2;
        bench.frame(wrong);
        FramePlan next;
        next.begin = wrong.begin + frame_length(s, 16);
        next.number = 611;
        bench.frame(next);
        bench.run(settle(bench, next.begin));
        bench.check_all();
    });

    // RESETS
    add("reset_first_cycle", [](Bench& bench) {
        bench.fixed_apply(600);
        bench.reset(200, 230);
        FramePlan plan;
        plan.begin = 230;
        plan.number = 700;
        bench.frame(plan);
        bench.run(settle(bench, plan.begin));
        bench.check_all();
    });

    add("reset_mid_frame", [](Bench& bench) {
        const Settings s = bench.settings();
        FramePlan plan;
        plan.begin = 1000;
        plan.number = 710;
        plan.rows = 16;
        plan.jitter = 0;
        bench.frame(plan);
        const int64_t from = plan.begin + 15 * int64_t(s.period) + s.period / 2;
        const int64_t to = from + 40;
        bench.reset(from, to);
        FramePlan next;
        next.begin = to;
        next.number = 711;
        bench.frame(next);
        bench.run(settle(bench, next.begin));
        bench.check_all();
    });

    add("reset_during_launch", [](Bench& bench) {
        const Settings s = bench.settings();
        FramePlan plan;
        plan.begin = 1000;
        plan.number = 720;
        plan.rows = 16;
        plan.jitter = 0;
        bench.frame(plan);
        const int64_t from = plan.begin + 15 * int64_t(s.period) + 2;
        bench.reset(from, from + 40);
        FramePlan next;
        next.begin = from + 40 + 3 * s.period;
        next.number = 721;
        bench.frame(next);
        bench.run(settle(bench, next.begin));
        bench.check_all();
    });

    // ROW COMPLETION
    add("late_row_done", [](Bench& bench) {
        const Settings s = bench.settings();
        bench.row_done_latency(3 * s.period);
        good_frames(bench, 1000, 730, 1, 20);
        bench.check_all();
        for (const LaunchRecord& launch : bench.launches())
            if (launch.valid)
                bench.fail("row %d launched valid although its row_done came after its launch", launch.row);
    });

    add("missing_row_done", [](Bench& bench) {
        bench.drop_row_done(741, 5);
        bench.drop_row_done(741, 6);
        good_frames(bench, 1000, 740, 2, 16);
        bench.check_all();
        int valid = 0;
        for (const LaunchRecord& launch : bench.launches())
            valid += launch.frame == 741 && launch.valid;
        if (valid != bench.settings().height - 2)
            bench.fail("frame 741 launched %d valid rows, expected %d", valid, bench.settings().height - 2);
    });

    // APPLY
    add("idle_apply", [](Bench& bench) {
        bench.run(6000);
        bench.check_idle_applies(10, 6000);
        FramePlan plan;
        plan.begin = 6000;
        plan.number = 800;
        bench.frame(plan);
        const int64_t last = plan.begin + int64_t(bench.settings().height - 1) * bench.settings().period +
                             bench.settings().launch_delay();
        bench.run(last + 5000);
        bench.check_idle_applies(last + 50, last + 5000);
        bench.check_all();
    });

    add("frame_end_commit_line_period", [](Bench& bench) {
        Settings next = bench.settings();
        next.period = 420;
        frame_end_commit(bench, next, 810, true);
    });

    add("frame_end_commit_width", [](Bench& bench) {
        Settings next = bench.settings();
        next.width = 48;
        frame_end_commit(bench, next, 812, false);
    });

    add("frame_end_commit_height", [](Bench& bench) {
        Settings next = bench.settings();
        next.height = 16;
        frame_end_commit(bench, next, 815, false);
    });

    add("error_commit_line_period", [](Bench& bench) {
        Settings next = bench.settings();
        next.period = 440;
        bench.fixed_apply(40);
        FramePlan plan;
        plan.begin = 1000;
        plan.number = 820;
        plan.jitter = 0;
        plan.defects[5] = Defect::BadCrc;
        bench.frame(plan);
        bench.run(plan.begin + 2000);
        bench.commit(next);
        bench.run(plan.begin + frame_length(bench.settings(), 20));
        FramePlan after;
        after.begin = plan.begin + frame_length(bench.settings(), 20);
        after.number = 821;
        bench.frame(after);
        bench.run(after.begin + int64_t(next.height + next.launch_lines + 4) * next.period);
        bench.check_all();
    });

    // LAUNCHES NOT SENT
    add("launch_unsent_row", [](Bench& bench) { unsent_row(bench, 1600, 5, true); });
    add("launch_unsent_row_0", [](Bench& bench) { unsent_row(bench, 1605, 0, true); });
    // The sequencer cannot see this answer, so the frame publishes here.
    add("launch_unsent_last_row", [height](Bench& bench) { unsent_row(bench, 1610, height - 1, false); });

    // A row launched just before a frame start that cuts its frame with an
    // end marker, answered not sent after the cut has closed the frame. The
    // marker is answered not sent as well.
    add("launch_unsent_before_cut", [](Bench& bench) {
        const Settings s = bench.settings();
        const int row = 5;
        bench.ack_delay(5);
        bench.answer_unsent([row](const LaunchRecord& launch) {
            return launch.frame == 1620 && (launch.row == row || launch.width == 0);
        }, true);
        FramePlan first;
        first.begin = 1000;
        first.number = 1620;
        first.jitter = 0;
        first.rows = row + s.launch_lines;
        bench.frame(first);
        FramePlan next;
        next.begin = first.begin + int64_t(row) * s.period + s.launch_delay() + LAUNCH_OFFSET;
        next.number = 1621;
        bench.frame(next);
        bench.run(settle(bench, next.begin));
        bench.check_all();
        const LaunchRecord* launch = find_launch(bench, 1620, row);
        int64_t closed = NEVER;
        for (const StatRecord& stat : bench.stats())
            if (stat.frame == 1620)
                closed = stat.time;
        if (launch && (launch->sent || launch->answer <= closed))
            bench.fail("bench: row %d answered at edge %lld, sent %d, the frame closed at %lld", row,
                       (long long)launch->answer, launch->sent, (long long)closed);
        if (bench.markers().size() != 1)
            bench.fail("bench: %zu end markers, expected 1", bench.markers().size());
        expect_published(bench, 1620, true);
        expect_published(bench, 1621, true);
    });

    // The same for a row kept by a frame start in the guard, which leaves as
    // the frame's last launch.
    add("launch_unsent_kept_row", [height](Bench& bench) {
        bench.answer_unsent([height](const LaunchRecord& launch) {
            return launch.frame == 500 && launch.row == height - 1;
        }, true);
        frame_start_cut(bench, -30, -1);
        const LaunchRecord* launch = find_launch(bench, 500, height - 1);
        if (launch && (!launch->last || launch->sent))
            bench.fail("bench: row %d launched with last %d and answered sent %d", height - 1, launch->last,
                       launch->sent);
        expect_published(bench, 500, true);
        expect_published(bench, 501, true);
    });

    for (uint32_t seed : {21u, 22u})
        add("random_mix_unsent_" + std::to_string(seed), [](Bench& bench) { random_mix(bench, 40); }, base, false,
            seed);

    // RANDOM MIX
    for (uint32_t seed : {11u, 12u, 13u, 14u})
        add("random_mix_" + std::to_string(seed), [](Bench& bench) { random_mix(bench, 0); }, base, false, seed);

    // INGEST AND PIXEL FIFO
    add("fifo_nominal", [](Bench& bench) {
        good_frames(bench, 1000, 1000, 2, 16);
        bench.check_all();
    }, base, true);

    add("fifo_crc_error", [](Bench& bench) {
        single_defect(bench, Defect::BadCrc, 6);
    }, base, true);

    add("fifo_reset_first_cycle", [](Bench& bench) {
        bench.fixed_apply(600);
        bench.reset(200, 230);
        FramePlan plan;
        plan.begin = 230;
        plan.number = 1010;
        bench.frame(plan);
        bench.run(settle(bench, plan.begin));
        bench.check_all();
    }, base, true);

    {
        Settings s = base;
        s.period = 200;
        add("fifo_apply_stall_short_line", [](Bench& bench) {
            bench.fixed_apply(600);
            bench.reset(200, 230);
            FramePlan plan;
            plan.begin = 230;
            plan.number = 1020;
            plan.jitter = 0;
            bench.frame(plan);
            FramePlan next;
            next.begin = plan.begin + frame_length(bench.settings(), 20);
            next.number = 1021;
            bench.frame(next);
            bench.run(settle(bench, next.begin));
            bench.check_all();
        }, s, true);
    }

    // FRAME START AGAINST THE IDLE APPLY
    for (int offset = 4; offset >= -4; --offset) {
        const std::string name = offset >= 0 ? "idle_apply_frame_start_before_" + std::to_string(offset)
                                             : "idle_apply_frame_start_after_" + std::to_string(-offset);
        add(name, [offset](Bench& bench) {
            idle_apply_frame_start(bench, offset, 1200 + 2 * (offset + 4));
        }, base, true);
    }

    // TWO FRAME STARTS IN THE GUARD
    {
        Settings s = base;
        s.width = 16;
        s.height = 16;
        add("two_starts_in_guard_invalid_row", [](Bench& bench) {
            two_starts_in_guard(bench, 1100, Defect::BadCrc, Defect::None, 16);
        }, s);
        add("two_starts_in_guard_valid_row", [](Bench& bench) {
            two_starts_in_guard(bench, 1110, Defect::None, Defect::BadCrc, 16);
        }, s);
        add("two_starts_in_guard_width", [](Bench& bench) {
            two_starts_in_guard(bench, 1120, Defect::BadCrc, Defect::None, 32);
        }, s);
        add("fifo_two_starts_in_guard_invalid_row", [](Bench& bench) {
            two_starts_in_guard(bench, 1130, Defect::BadCrc, Defect::None, 16);
        }, s, true);
    }

    return list;
}

bool run_test(const Test& test)
{
    Bench bench(test.settings, test.seed, test.fifo);
    test.body(bench);
    const auto& failures = bench.failures();
    for (size_t i = 0; i < failures.size() && i < size_t(REPORT_LIMIT); ++i)
        std::printf("    %s\n", failures[i].c_str());
    if (failures.size() > size_t(REPORT_LIMIT))
        std::printf("    ... %zu more\n", failures.size() - REPORT_LIMIT);
    std::printf("%s %s\n", failures.empty() ? "PASS" : "FAIL", test.name.c_str());
    std::fflush(stdout);
    return failures.empty();
}

}  // namespace

int main(int argc, char** argv)
{
    const std::vector<Test> list = tests();
    if (argc > 1 && std::strcmp(argv[1], "--list") == 0) {
        for (const Test& test : list)
            std::printf("%s\n", test.name.c_str());
        return 0;
    }

    int passed = 0;
    int failed = 0;
    for (const Test& test : list) {
        if (argc > 1) {
            bool wanted = false;
            for (int i = 1; i < argc; ++i)
                wanted = wanted || test.name == argv[i];
            if (!wanted)
                continue;
        }
        (run_test(test) ? passed : failed)++;
    }
    if (passed + failed == 0) {
        std::printf("FAIL no test matched\n");
        return 1;
    }
    return failed == 0 ? 0 : 1;
}
