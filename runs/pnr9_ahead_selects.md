# Place and route 9: cut selects a cycle ahead and the apply guard

Four seeds of the RTL of commit e1961f2 (an integration of the sequencer's
cut selects and head copy formed a cycle ahead with the apply guard; the
release RTL 20f8698 has the same RTL text). Same flow as runs 7 and 8.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | run 8 |
|---|---|---|---|---|---|---|
| core_clk | 90 | 108.1 | 107.5 | 92.2 | 108.8 | 112.0 / 99.9 / **83.8** / 112.7 |
| rx_sclk | 150 | 164.6 | 163.2 | 194.0 | 176.2 | 163.7 / 169.7 / 197.7 / 170.7 |
| tx_sclk | 150 | 197.3 | 203.4 | 216.7 | 204.1 | 167.4 / 185.6 / 206.4 / 197.0 |
| reg_clk | 50 | 121.1 | 108.6 | 128.1 | 129.6 | 117.9 / 114.3 / 131.1 / 129.0 |
| route time | | 20 min 47 s | 20 min 16 s | 19 min 4 s | 19 min 43 s | |

Every clock was met on all four seeds, with no hold violation. 41,731 LUTs and
36,228 FFs.

## Worst core_clk paths

| seed | delay | from, to |
|---|---|---|
| 1 | 9.25 ns (7.56 routing) | handshake_busy -> head copy entry_row |
| 2 | 9.30 ns | median weight pipe -> stage 6 adder tree |
| 3 | 10.85 ns (9.91 routing) | packet_opens -> queue_end[6] write enable |
| 4 | 9.19 ns | median stage 7 adder tree |

Seed 3 keeps 2.4% of margin. Its path is now three LUT levels from one flop,
but the 16 queue entries lie along row 81 from x 12 to x 90, and the frame
start reaches an entry's enable over three long routes:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sequencer.packet_opens_TRELLIS_FF_Q.Q
    Info:    routing  2.70  3.10 Net u_core.u_sequencer.frame_error_next_PFUMX_Z_C0[1] (25,67) -> (63,81)
    ...
    Info:    routing  2.78  7.26 Net u_core.u_sequencer.queue_old[6]_LUT4_D_Z_LUT4_C_Z[0] (79,81) -> (12,81)
    ...
    Info:    routing  3.40 10.85 Net u_core.u_sequencer.queue_row[6]_TRELLIS_FF_Q_CE_LUT4_D_Z (12,81) -> (90,81)
    Info: 0.94 ns logic, 9.91 ns routing

rx_sclk ends at the receive counter crossing's pending flops, reset from the
rx reset flop (5.68 to 6.13 ns, 0.68 ns of logic), except on seed 3 (the
FIFO writer's error flag, 5.16 ns).

## What followed

The release run builds this RTL. The spread of the queue along one row is the
next cause to take out if core_clk margin is needed on every seed: the frame
start could be registered once more per group of entries, or the queue could
be kept in one region.
