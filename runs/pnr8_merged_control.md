# Place and route 8: the merged control changes

Four seeds of commit 2c074f7: the final sequencer of the timing change
(queue writes from flops, end markers waiting at the head, the DR-27 fix,
input errors decided from the ingest's flops), the pixel FIFO read side on
credits, both deframer steps and the registered counter-crossing flags.
Same flow as release 2.0 and run 7.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | run 7 |
|---|---|---|---|---|---|---|
| core_clk | 90 | 112.0 | 99.9 | **83.8** | 112.7 | 97.8 to 113.0 |
| rx_sclk | 150 | 163.7 | 169.7 | 197.7 | 170.7 | 157.6 to 187.0 |
| tx_sclk | 150 | 167.4 | 185.6 | 206.4 | 197.0 | 172.1 to 206.5 |
| reg_clk | 50 | 117.9 | 114.3 | 131.1 | 129.0 | 100.8 to 127.8 |
| route time | | 20 min 24 s | 19 min 43 s | 22 min 56 s | 22 min 8 s | |

    committed seed seed1: met every clock
    other seeds meeting every clock: 2 of 3 (seed2, seed4)
    not all four seeds met every clock: seed3 missed core_clk 83.75 MHz against 90.00 MHz

No hold violation. 41,657 LUTs and 36,161 FFs, 185 DP16KD, 60 multipliers.

## Seed 3

The miss is a frame-start cut inside the sequencer: keep_head, one flop,
gates the write enables of all 16 queue entries through the cut decision and
the one-hot row-0 select, and the placer spread the entries over 70 columns.

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sequencer.keep_head_TRELLIS_FF_Q.Q
    Info:    routing  3.30  3.69 Net u_core.u_sequencer.keep_head (45,78) -> (106,69)
    ...
    Info:    routing  2.15  7.40 Net u_core.u_sequencer.push_pending_LUT4_B_D_LUT4_D_Z_LUT4_Z_7_D[2] (112,69) -> (78,74)
    ...
    Info:    routing  1.12 11.94 Net u_core.u_sequencer.queue_old[11]_TRELLIS_FF_Q_CE (114,65) -> (114,49)
    Info: 1.48 ns logic, 10.47 ns routing

The other seeds end in the median trees (seed 1, 8.93 ns), the head-entry read
into head_ready (seed 2, 10.01 ns, 7.92 ns of it routing) and the backward
store's block RAM into the odd-row group select (seed 4, 8.87 ns). rx_sclk now
ends at the receive counter crossing's pending flops, reset from the rx reset
flop across the array (5.86 to 6.11 ns, 0.68 ns of logic); tx_sclk in the
transmit counter crossing and the framer (4.84 to 5.97 ns).

## What followed

The entry selects that the cut gates, and the head entry's row and kept flag,
are now flops formed a cycle ahead from the next values of the head select
and the cut flags, so each queue write enable is the frame start and one
select flop, and head_ready compares flops. An equivalence bench ran the old
and the new sequencer side by side (about 200 M cycles, outputs compared every
cycle); the out-of-context run rose from 135.8 and 137.9 MHz to 155.8 and
153.7 MHz (`runs/ooc_core_control.md`). Run 9 met every clock on all four
seeds (`runs/pnr9_ahead_selects.md`).
