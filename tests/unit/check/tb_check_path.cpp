#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcheck_path.h"
#include "Vcheck_path___024root.h"
#include "verilated.h"

#ifndef REACH
#error "REACH must be defined to the parameter the model was built with"
#endif

static const int CHECK_LATENCY = 15;   // step_start to first sample

struct Pixel {
    int y, c, fu, fv, bu, bv;
};

static uint64_t pack(const Pixel& p)
{
    return (uint64_t)(p.y & 0xff) | (uint64_t)(p.c & 0xff) << 8 | (uint64_t)(p.fu & 0xfff) << 16 |
           (uint64_t)(p.fv & 0xfff) << 28 | (uint64_t)(p.bu & 0xfff) << 40 | (uint64_t)(p.bv & 0xfff) << 52;
}

static int sign12(unsigned v)
{
    v &= 0xfff;
    return v & 0x800 ? (int)v - 4096 : (int)v;
}

static int64_t floor_shift6(int64_t v)
{
    return v >= 0 ? v / 64 : -((-v + 63) / 64);
}

// REFERENCE

enum Cause { IN_FRAME, FAR, OUTSIDE };

struct Expect {
    Cause cause;
    int64_t error;   // squared round-trip error, IN_FRAME only
};

static Expect reference(const std::vector<Pixel>& frame, int width, int height, int x, int y)
{
    const Pixel& p = frame[y * width + x];
    if (std::abs(p.fv) > 8 * REACH)
        return {FAR, 0};
    int qx = 8 * x + p.fu;
    int qy = 8 * y + p.fv;
    if (qx < 0 || qx > 8 * (width - 1) || qy < 0 || qy > 8 * (height - 1))
        return {OUTSIDE, 0};

    int x0 = qx >> 3, ax = qx & 7, y0 = qy >> 3, ay = qy & 7;
    const int weight[4] = {(8 - ax) * (8 - ay), ax * (8 - ay), (8 - ax) * ay, ax * ay};
    const int column[4] = {x0, x0 + 1, x0, x0 + 1};
    const int row[4] = {y0, y0, y0 + 1, y0 + 1};
    int64_t sum_u = 32, sum_v = 32;
    for (int k = 0; k < 4; k++) {
        if (weight[k] == 0)
            continue;
        const Pixel& b = frame[row[k] * width + column[k]];
        sum_u += (int64_t)weight[k] * b.bu;
        sum_v += (int64_t)weight[k] * b.bv;
    }
    int64_t eu = p.fu + floor_shift6(sum_u);
    int64_t ev = p.fv + floor_shift6(sum_v);
    return {IN_FRAME, eu * eu + ev * ev};
}

// FRAME GENERATOR

static std::mt19937 rng(12345);

static int uniform(int low, int high)
{
    return std::uniform_int_distribution<int>(low, high)(rng);
}

static std::vector<Pixel> make_frame(int width, int height)
{
    std::vector<Pixel> frame(width * height);
    int field_u = uniform(-40, 40), field_v = uniform(-30, 30);
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            Pixel& p = frame[y * width + x];
            p.y = uniform(0, 255);
            p.c = uniform(0, 255);
            int kind = uniform(0, 9);
            if (kind < 5) {
                // coherent motion, mostly consistent
                p.fu = field_u + uniform(-3, 3);
                p.fv = field_v + uniform(-3, 3);
                p.bu = -field_u + uniform(-3, 3);
                p.bv = -field_v + uniform(-3, 3);
            } else if (kind < 7) {
                // any flow, any backward flow
                p.fu = uniform(-2048, 2047);
                p.fv = uniform(-80, 80);
                p.bu = uniform(-2048, 2047);
                p.bv = uniform(-2048, 2047);
            } else if (kind < 8) {
                // extreme backward values to stress the rounding
                p.fu = uniform(-20, 20);
                p.fv = uniform(-20, 20);
                p.bu = uniform(0, 1) ? -2048 : 2047;
                p.bv = uniform(0, 1) ? -2048 : 2047;
            } else {
                // vertical reach limits
                static const int limits[] = {8 * REACH, -8 * REACH, 8 * REACH + 1, -8 * REACH - 1,
                                             8 * REACH - 1, -8 * REACH + 1, 2047, -2048};
                p.fu = uniform(-16, 16);
                p.fv = limits[uniform(0, 7)];
                p.bu = uniform(-16, 16);
                p.bv = std::min(2047, std::max(-2048, -p.fv + uniform(-2, 2)));
            }
        }
    }

    // landings on and just beyond every frame edge
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            if (uniform(0, 5) != 0)
                continue;
            Pixel& p = frame[y * width + x];
            int target = uniform(0, 7);
            int step = uniform(0, 1);   // 0 on the edge, 1 one eighth beyond
            int dx = 0, dy = 0;
            if (target % 4 == 0) {
                dx = -8 * x - step;
            } else if (target % 4 == 1) {
                dx = 8 * (width - 1 - x) + step;
            } else if (target % 4 == 2) {
                dy = -8 * y - step;
            } else {
                dy = 8 * (height - 1 - y) + step;
            }
            if (target % 4 < 2) {
                if (dx < -2048 || dx > 2047)
                    continue;
                p.fu = dx;
                p.fv = uniform(-8 * REACH, 8 * REACH);
            } else {
                if (dy < -8 * REACH || dy > 8 * REACH)
                    continue;
                p.fv = dy;
                p.fu = uniform(-64, 64);
            }
        }
    }
    return frame;
}

// TEST BENCH

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vcheck_path> top;
    uint64_t cycle = 0;
    int64_t last_error = 0;       // round_trip seen one cycle before the output register

    // expectation of the running step
    bool expecting = false;
    uint64_t start_cycle = 0;
    int row = 0;
    int samples = 0;
    uint32_t threshold = 0;
    const std::vector<Pixel>* frame = nullptr;
    int width = 0, height = 0;

    int failures = 0;
    long checked = 0;
    long count[3] = {0, 0, 0};
    long occluded_by_error = 0, kept = 0;
    long on_edge[4] = {0, 0, 0, 0};
    long reach_exact = 0, reach_beyond = 0;

    void fail(const char* what, int x, long got, long want)
    {
        if (failures < 20)
            std::printf("FAIL cycle %llu row %d x %d: %s got %ld want %ld\n", (unsigned long long)cycle, row, x, what,
                        got, want);
        failures++;
    }

    void tick()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle++;
        if (cycle > 2000000) {
            std::printf("FAIL time-out at cycle %llu\n", (unsigned long long)cycle);
            std::exit(1);
        }
        monitor();
        last_error = top->rootp->check_path__DOT__check__DOT__round_trip;
    }

    void monitor()
    {
        if (!top->smp_valid) {
            if (expecting && samples > 0 && samples < width) {
                fail("gap in the sample stream", samples, 0, 1);
                expecting = false;
            }
            if (expecting && cycle >= start_cycle + CHECK_LATENCY && samples == 0) {
                fail("latency", 0, (long)(cycle - start_cycle), CHECK_LATENCY);
                expecting = false;
            }
            return;
        }
        if (!expecting) {
            fail("sample outside a step", top->smp_x, 1, 0);
            return;
        }
        int x = samples;
        if (x == 0 && cycle - start_cycle != CHECK_LATENCY)
            fail("latency", 0, (long)(cycle - start_cycle), CHECK_LATENCY);
        const Pixel& p = (*frame)[row * width + x];
        if ((int)top->smp_x != x)
            fail("smp_x", x, top->smp_x, x);
        if ((int)top->smp_y != p.y)
            fail("smp_y", x, top->smp_y, p.y);
        if ((int)top->smp_c != p.c)
            fail("smp_c", x, top->smp_c, p.c);
        if (sign12(top->smp_u) != p.fu)
            fail("smp_u", x, sign12(top->smp_u), p.fu);
        if (sign12(top->smp_v) != p.fv)
            fail("smp_v", x, sign12(top->smp_v), p.fv);

        Expect e = reference(*frame, width, height, x, row);
        bool want = e.cause != IN_FRAME || e.error > (int64_t)threshold;
        if ((bool)top->smp_occ != want)
            fail("smp_occ", x, top->smp_occ, want);
        if (e.cause == IN_FRAME && last_error != e.error)
            fail("round-trip error", x, (long)last_error, (long)e.error);

        checked++;
        count[e.cause]++;
        if (e.cause == IN_FRAME) {
            if (e.error > (int64_t)threshold)
                occluded_by_error++;
            else
                kept++;
            int qx = 8 * x + p.fu, qy = 8 * row + p.fv;
            on_edge[0] += qx == 0;
            on_edge[1] += qx == 8 * (width - 1);
            on_edge[2] += qy == 0;
            on_edge[3] += qy == 8 * (height - 1);
            reach_exact += std::abs(p.fv) == 8 * REACH;
        } else {
            reach_beyond += std::abs(p.fv) == 8 * REACH + 1;
        }

        samples++;
        if (samples == width)
            expecting = false;
    }
};

int main(int argc, char** argv)
{
    // order faults, each of which the order checks must stop
    bool early_write = false;   // next row before the step that frees its slot
    bool overtake = false;      // next row ahead of the read column
    bool back_clash = false;    // a row into a backward slot that the step reads
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--early-write"))
            early_write = true;
        else if (!std::strcmp(argv[i], "--overtake"))
            overtake = true;
        else if (!std::strcmp(argv[i], "--back-clash"))
            back_clash = true;
        else if (argv[i][0] != '+') {
            std::fprintf(stderr, "unknown option %s\n", argv[i]);
            return 2;
        }
    }

    Bench bench;
    bench.context.reset(new VerilatedContext);
    bench.context->commandArgs(argc, argv);
    bench.top.reset(new Vcheck_path(bench.context.get()));
    Vcheck_path& dut = *bench.top;

    dut.rst = 1;
    dut.ingest_valid = 0;
    dut.step_start = 0;
    for (int i = 0; i < 4; i++)
        bench.tick();
    dut.rst = 0;

    static const uint32_t thresholds[] = {0, 1, 16, 64, 256, 257, 4096, 65536, (1u << 26) - 1};
    static const int sizes[][2] = {{64, 24}, {40, 18}, {16, 16}, {1280, 16}, {64, 24}};

    for (const auto& size : sizes) {
        const int width = size[0], height = size[1];
        std::vector<Pixel> frame = make_frame(width, height);
        dut.cfg_width = width;
        dut.cfg_height = height;

        // row 0 goes in alone, then row n + 1 overlaps the step of row n - REACH
        for (int x = 0; x < width; x++) {
            dut.ingest_valid = 1;
            dut.ingest_x = x;
            dut.ingest_row = 0;
            dut.ingest_pixel = pack(frame[x]);
            bench.tick();
        }
        dut.ingest_valid = 0;

        for (int n = 0; n < height + REACH; n++) {
            int step_row = n - REACH;
            bool active = step_row >= 0 && step_row < height;

            while (dut.step_busy)
                bench.tick();
            for (int wait = uniform(0, 2); wait > 0; wait--)
                bench.tick();

            uint32_t threshold = thresholds[uniform(0, 8)];
            if (uniform(0, 3) == 0)
                threshold = uniform(0, 300);
            dut.cfg_threshold = threshold;

            bool early = early_write && n == REACH + 3;
            if (early) {
                // one column of row n + 1 a cycle before the step that frees its slot
                const Pixel& p = frame[(n + 1) * width];
                dut.ingest_valid = 1;
                dut.ingest_x = 0;
                dut.ingest_row = n + 1;
                dut.ingest_pixel = pack(p);
                bench.tick();
                dut.ingest_valid = 0;
            }

            dut.step_start = 1;
            dut.step_row = step_row & 0x7ff;
            dut.step_active = active;
            if (active) {
                bench.expecting = true;
                bench.start_cycle = bench.cycle;
                bench.row = step_row;
                bench.samples = 0;
                bench.threshold = threshold;
                bench.frame = &frame;
                bench.width = width;
                bench.height = height;
            }

            if ((overtake || back_clash) && n == REACH + 3) {
                int fault_row = overtake ? n + 1 : 0;
                int fault_x = overtake ? width - 1 : 0;
                dut.ingest_valid = 1;
                dut.ingest_x = fault_x;
                dut.ingest_row = fault_row;
                dut.ingest_pixel = pack(frame[fault_row * width + fault_x]);
                bench.tick();
                dut.step_start = 0;
                dut.ingest_valid = 0;
            }

            // next row from the step_start cycle on, with stalls
            int next = n + 1;
            if (next < height) {
                int x = 0;
                while (x < width) {
                    bool send = uniform(0, 9) != 0;
                    dut.ingest_valid = send;
                    dut.ingest_x = x;
                    dut.ingest_row = next;
                    dut.ingest_pixel = pack(frame[next * width + x]);
                    bench.tick();
                    dut.step_start = 0;
                    if (send)
                        x++;
                }
                dut.ingest_valid = 0;
            } else {
                bench.tick();
                dut.step_start = 0;
            }
        }

        while (dut.step_busy || bench.expecting)
            bench.tick();
        for (int i = 0; i < 20; i++)
            bench.tick();
    }

    std::printf("REACH %d: %ld samples, %ld far, %ld outside, %ld in frame (%ld kept, %ld over threshold)\n", REACH,
                bench.checked, bench.count[FAR], bench.count[OUTSIDE], bench.count[IN_FRAME], bench.kept,
                bench.occluded_by_error);
    std::printf("edge landings left %ld right %ld top %ld bottom %ld, |fv| = %d kept in %ld, |fv| = %d %ld\n",
                bench.on_edge[0], bench.on_edge[1], bench.on_edge[2], bench.on_edge[3], 8 * REACH, bench.reach_exact,
                8 * REACH + 1, bench.reach_beyond);

    // the run must have reached every case it claims to cover
    bool covered = bench.kept >= 50 && bench.occluded_by_error >= 50 && bench.count[FAR] >= 20 &&
                   bench.count[OUTSIDE] >= 20 && bench.reach_exact >= 5 && bench.reach_beyond >= 5;
    for (long edge : bench.on_edge)
        covered = covered && edge >= 3;
    if (!covered) {
        std::printf("FAIL coverage too thin\n");
        bench.failures++;
    }

    bench.top->final();
    if (bench.failures) {
        std::printf("FAIL %d mismatches\n", bench.failures);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
