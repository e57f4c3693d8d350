#include "Vwindow_path.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

namespace {

// FRAME AND TABLES
struct Frame {
    int width;
    int height;
    std::vector<uint8_t> luma, chroma, occluded;
    std::vector<int> flow_u, flow_v;    // 12-bit patterns
    uint8_t position[7][7];
    uint8_t range[512];
};

std::mt19937 generator(1u);

int draw(int low, int high) { return std::uniform_int_distribution<int>(low, high)(generator); }

Frame make_frame(int width, int height, int occlusion_percent) {
    Frame frame;
    frame.width = width;
    frame.height = height;
    const int count = width * height;
    frame.luma.resize(count);
    frame.chroma.resize(count);
    frame.occluded.resize(count);
    frame.flow_u.resize(count);
    frame.flow_v.resize(count);
    for (int y = 0; y < height; ++y) {
        // Chroma in runs with hard steps, so that the 4:2:2 partner of a column
        // differs strongly from its neighbours at both parities.
        int level = draw(0, 255);
        for (int x = 0; x < width; ++x) {
            if (draw(0, 3) == 0) level = draw(0, 1) ? 255 - draw(0, 8) : draw(0, 8);
            if (draw(0, 7) == 0) level = draw(0, 255);
            const int i = y * width + x;
            frame.luma[i] = static_cast<uint8_t>(draw(0, 3) == 0 ? draw(0, 1) * 255 : draw(0, 255));
            frame.chroma[i] = static_cast<uint8_t>(level);
            frame.occluded[i] = draw(0, 99) < occlusion_percent;
            frame.flow_u[i] = draw(0, 4095);
            frame.flow_v[i] = draw(0, 4095);
        }
    }
    for (int r = 0; r < 7; ++r)
        for (int j = 0; j < 7; ++j) frame.position[r][j] = static_cast<uint8_t>(draw(0, 255));
    frame.position[draw(0, 6)][draw(0, 6)] = 255;
    frame.position[draw(0, 6)][draw(0, 6)] = 0;
    for (int d = 0; d < 512; ++d) frame.range[d] = static_cast<uint8_t>(draw(0, 255));
    frame.range[0] = 255;
    frame.range[511] = static_cast<uint8_t>(draw(0, 255));
    return frame;
}

// REFERENCE
bool inside(const Frame& frame, int x, int y) {
    return x >= 0 && x < frame.width && y >= 0 && y < frame.height;
}

int cb_of(const Frame& frame, int x, int y) { return frame.chroma[y * frame.width + (x & ~1)]; }
int cr_of(const Frame& frame, int x, int y) { return frame.chroma[y * frame.width + (x | 1)]; }

int reference_weight(const Frame& frame, int xc, int yc, int r, int j) {
    const int x = xc - 3 + j;
    const int y = yc - 3 + r;
    if (!inside(frame, x, y) || frame.occluded[y * frame.width + x]) return 0;
    int d = std::abs(frame.luma[y * frame.width + x] - frame.luma[yc * frame.width + xc]) +
            std::abs(cb_of(frame, x, y) - cb_of(frame, xc, yc)) +
            std::abs(cr_of(frame, x, y) - cr_of(frame, xc, yc));
    if (d > 511) d = 511;
    return 1 + ((frame.position[r][j] * frame.range[d]) >> 8);
}

int reference_value(const Frame& frame, const std::vector<int>& values, int x, int y) {
    return inside(frame, x, y) ? values[y * frame.width + x] : 0;
}

// WIDE PORTS
template <class Wide>
uint32_t field(const Wide& wide, int lsb, int count) {
    uint32_t value = 0;
    for (int b = 0; b < count; ++b) {
        const int i = lsb + b;
        if ((wide[i / 32] >> (i % 32)) & 1u) value |= 1u << b;
    }
    return value;
}

// BENCH
struct Bench {
    Vwindow_path top;
    const Frame* frame = nullptr;
    uint64_t cycle = 0;
    uint64_t errors = 0;
    uint64_t windows = 0;
    uint64_t frame_windows = 0;
    int expected_row = 0;
    int expected_x = 0;
    bool previous_window = false;
    std::vector<std::vector<int>> history_u, history_v;   // last 7 output columns, newest first

    Bench() : history_u(7, std::vector<int>(7, 0)), history_v(7, std::vector<int>(7, 0)) {}

    void fail(const char* what, int row, int x, int detail, long got, long want) {
        if (errors < 20)
            std::printf("MISMATCH cycle %llu %s row %d x %d [%d]: got %ld want %ld\n",
                        static_cast<unsigned long long>(cycle), what, row, x, detail, got, want);
        ++errors;
    }

    void tick() {
        top.core_clk = 0;
        top.eval();
        top.core_clk = 1;
        top.eval();
        ++cycle;
        monitor();
    }

    void monitor() {
        history_u.pop_back();
        history_v.pop_back();
        std::vector<int> column_u(7), column_v(7);
        for (int r = 0; r < 7; ++r) {
            column_u[r] = static_cast<int>(field(top.col_u, 12 * r, 12));
            column_v[r] = static_cast<int>(field(top.col_v, 12 * r, 12));
        }
        history_u.insert(history_u.begin(), column_u);
        history_v.insert(history_v.begin(), column_v);

        const bool window = top.tag_window;
        if (!window) {
            if (previous_window && frame && expected_x != 0)
                fail("row ended early", expected_row, expected_x, 0, 0, 1);
            previous_window = false;
            return;
        }
        if (!frame) {
            fail("window outside a frame", 0, 0, 0, 1, 0);
            return;
        }
        const int row = top.tag_row;
        const int x = top.tag_x;
        if (row != expected_row || x != expected_x) {
            fail("window order", row, x, 0, row * 4096L + x, expected_row * 4096L + expected_x);
            expected_row = row;
            expected_x = x;
        }
        if (x > 0 && !previous_window) fail("gap inside row", row, x, 0, 0, 1);
        if (row >= 0 && row < frame->height && x >= 0 && x < frame->width) check_window(row, x);
        ++windows;
        ++frame_windows;
        previous_window = true;
        if (++expected_x == frame->width) {
            expected_x = 0;
            ++expected_row;
        }
    }

    void check_window(int row, int x) {
        int sum = 0;
        for (int r = 0; r < 7; ++r)
            for (int j = 0; j < 7; ++j) {
                const int got = static_cast<int>(field(top.weight, 8 * (7 * r + j), 8));
                const int want = reference_weight(*frame, x, row, r, j);
                sum += got;
                if (got != want) fail("weight", row, x, 7 * r + j, got, want);
            }
        if (sum > 12495) fail("weight sum", row, x, 0, sum, 12495);
        const int occluded = frame->occluded[row * frame->width + x];
        if (top.tag_occ != occluded) fail("tag_occ", row, x, 0, top.tag_occ, occluded);
        // Window k has column k+3 now and columns k+2 .. k-3 in the six cycles before.
        for (int age = 0; age < 7; ++age)
            for (int r = 0; r < 7; ++r) {
                const int column = x + 3 - age;
                const int image_row = row - 3 + r;
                const int want_u = reference_value(*frame, frame->flow_u, column, image_row);
                const int want_v = reference_value(*frame, frame->flow_v, column, image_row);
                if (history_u[age][r] != want_u) fail("col_u", row, x, 7 * age + r, history_u[age][r], want_u);
                if (history_v[age][r] != want_v) fail("col_v", row, x, 7 * age + r, history_v[age][r], want_v);
            }
    }

    void idle_inputs() {
        top.step_start = 0;
        top.smp_valid = 0;
        top.table_we = 0;
    }

    void drive_sample(int x, int c) {
        const int i = c * frame->width + x;
        top.smp_valid = 1;
        top.smp_x = x;
        top.smp_y = frame->luma[i];
        top.smp_c = frame->chroma[i];
        top.smp_u = frame->flow_u[i];
        top.smp_v = frame->flow_v[i];
        top.smp_occ = frame->occluded[i];
    }

    bool wait_idle() {
        for (int guard = 0; guard < 4000; ++guard) {
            if (!top.step_busy) return true;
            tick();
        }
        fail("step_busy stuck", expected_row, expected_x, 0, 1, 0);
        return false;
    }

    // With reset_step >= 0 the core is reset in the middle of that row step and
    // the frame is abandoned. No window may appear after the reset.
    bool run_frame(const Frame& next, int reset_step = -1) {
        frame = &next;
        frame_windows = 0;
        expected_row = 0;
        expected_x = 0;

        // configuration and range table
        idle_inputs();
        top.cfg_width = next.width;
        top.cfg_height = next.height;
        for (int w = 0; w < 13; ++w) top.cfg_position_weights[w] = 0;
        for (int r = 0; r < 7; ++r)
            for (int j = 0; j < 7; ++j)
                for (int b = 0; b < 8; ++b)
                    if ((next.position[r][j] >> b) & 1) {
                        const int i = 8 * (7 * r + j) + b;
                        top.cfg_position_weights[i / 32] |= 1u << (i % 32);
                    }
        for (int d = 0; d < 512; ++d) {
            top.table_we = 1;
            top.table_address = d;
            top.table_data = next.range[d];
            tick();
        }
        idle_inputs();
        for (int k = 0; k < 4; ++k) tick();

        // row steps
        for (int n = 0; n < next.height + 11; ++n) {
            const int c = n - 8;
            const int m = n - 11;
            const bool check = c >= 0 && c < next.height;
            const bool median = m >= 0 && m < next.height;
            if (check && draw(0, 5) == 0) {
                // A check step that never receives samples is replaced by the next step_start.
                top.step_start = 1;
                top.step_median_row = draw(0, 2047);
                top.step_median_active = 1;
                top.step_check_active = 1;
                tick();
                top.step_start = 0;
                for (int k = draw(0, 6); k > 0; --k) tick();
                if (!top.step_busy) fail("waiting step not busy", m, 0, 0, 0, 1);
            }
            top.step_start = 1;
            top.step_median_row = m & 0x7ff;
            top.step_median_active = median;
            top.step_check_active = check;
            const int delay = check ? (draw(0, 1) ? draw(0, 3) : draw(4, 40)) : 0;
            int x = 0;
            if (check && delay == 0) drive_sample(x++, c);
            tick();
            top.step_start = 0;
            top.smp_valid = 0;
            if (!median && !check && top.step_busy) fail("inactive step accepted", m, 0, 0, 1, 0);
            if (check) {
                for (int k = 1; k < delay; ++k) tick();
                const int stray = draw(1, next.width - 1);
                for (; x < next.width; ++x) {
                    drive_sample(x, c);
                    // A step_start during a running row must be ignored.
                    if (x == stray) {
                        top.step_start = 1;
                        top.step_median_row = draw(0, 2047);
                        top.step_median_active = 1;
                        top.step_check_active = draw(0, 1);
                    }
                    tick();
                    top.step_start = 0;
                    if (n == reset_step && x == next.width / 2) {
                        idle_inputs();
                        top.core_reset = 1;
                        frame = nullptr;
                        previous_window = false;
                        for (int k = 0; k < 3; ++k) tick();
                        top.core_reset = 0;
                        for (int k = 0; k < 40; ++k) tick();
                        if (top.step_busy) fail("busy after reset", m, 0, 0, 1, 0);
                        std::printf("frame %dx%d: reset in row step %d after %llu windows\n", next.width,
                                    next.height, n, static_cast<unsigned long long>(frame_windows));
                        return true;
                    }
                }
                top.smp_valid = 0;
            }
            if (!wait_idle()) return false;
            for (int k = draw(0, 12); k > 0; --k) tick();
        }
        for (int k = 0; k < 16; ++k) tick();
        frame = nullptr;

        const uint64_t want = static_cast<uint64_t>(next.width) * next.height;
        if (frame_windows != want) fail("window count", next.height, next.width, 0, static_cast<long>(frame_windows), static_cast<long>(want));
        std::printf("frame %dx%d: %llu windows checked\n", next.width, next.height,
                    static_cast<unsigned long long>(frame_windows));
        return true;
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 1 && argv[1][0] != '+') generator.seed(static_cast<unsigned>(std::strtoul(argv[1], nullptr, 0)));
    Bench bench;

    // reset
    bench.idle_inputs();
    bench.top.core_reset = 1;
    bench.top.cfg_width = 64;
    bench.top.cfg_height = 24;
    for (int k = 0; k < 8; ++k) bench.tick();
    bench.top.core_reset = 0;
    for (int k = 0; k < 4; ++k) bench.tick();

    // frames
    struct Run {
        Frame frame;
        int reset_step;
    };
    const Run runs[] = {
        {make_frame(64, 24, 25), -1},
        {make_frame(48, 16, 10), 14},
        {make_frame(48, 16, 10), -1},
        {make_frame(16, 16, 60), -1},
        {make_frame(64, 18, 0), -1},
    };
    uint64_t want = 0;
    for (const Run& run : runs) {
        const uint64_t before = bench.windows;
        if (!bench.run_frame(run.frame, run.reset_step)) break;
        want += run.reset_step < 0 ? static_cast<uint64_t>(run.frame.width) * run.frame.height : bench.windows - before;
    }

    bench.top.final();
    if (bench.windows == 0 || bench.windows != want) {
        std::printf("FAIL: %llu windows seen, %llu expected\n", static_cast<unsigned long long>(bench.windows),
                    static_cast<unsigned long long>(want));
        return 1;
    }
    if (bench.errors != 0) {
        std::printf("FAIL: %llu mismatches\n", static_cast<unsigned long long>(bench.errors));
        return 1;
    }
    std::printf("PASS: %llu windows, weights and value columns match\n", static_cast<unsigned long long>(bench.windows));
    return 0;
}
