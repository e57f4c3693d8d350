# One full 1280x720 frame through the real top level

`make full-frame` (tests/top/run_scenarios.sh --full, scenario top_full) on
commit 049c455, whose RTL is that of the release run c527f14. The testbench
drives the eight receive lanes bit by bit from `tests/cases/moving_objects_full.scene`
at 1280x720 with the default registers (line period 2,000 core cycles, launch
lines 13), receives the four transmit lanes, and compares every output word,
the output offset and the frame counters with the model.

    16634.923 us: frame 1 statistics match: occluded 7194 invalid 16 rows 720
    output offset 289.140 to 289.162 us (13.01 line times, spread 22.1 ns) over 720 rows
    PASS top_full (simulated 16969.2 us, wall 303.9 s)

| figure | value |
|---|---|
| rows compared | 720 of 720, every word equal to the model |
| output offset | 289.140 to 289.162 us, 13.01 line times |
| latency limit | 355.6 us (16 line times) |
| frame statistics | occluded 7,194, invalid 16, rows 720, equal to the model |
| simulated time | 16.97 ms |
| wall time | 303.9 s (Verilator, one thread) |

The same scenario on commit 287a0f2 took 347 s and gave an offset of 289.12 us.
The offset grew by about 21 ns when the transmit line buffer took its third row
slot, because the launch request now takes its slot one core cycle before it
crosses to the transmit clock.

The run covers one frame only. Errors, resets and clock loss are exercised on
short frames by the other scenarios.
