# Place and route 7: registered crossings between the control units

A four-seed probe of the first registered versions of the sequencer, the
pixel FIFO read side with the ingest, and the deframer (the RTL of the three
changes before their later commits: the sequencer's registered packet events,
due-time pipeline and hold flop; the FIFO read side on credits with four
ingest slots; the deframer decisions from flops formed a cycle ahead).
`scripts/pnr.sh` as in release 2.0, `--placer static`, synthesis with
`-nowidelut` as before.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | release 2.0 (e18e716) |
|---|---|---|---|---|---|---|
| core_clk | 90 | 97.8 | 113.0 | 104.6 | 106.7 | 91.2 / 94.6 / **77.6** / 95.9 |
| rx_sclk | 150 | 187.0 | 167.3 | 157.6 | 168.1 | 165.6 / 159.6 / 158.9 / 166.9 |
| tx_sclk | 150 | 206.5 | 182.6 | 186.5 | 172.1 | 199.3 / 205.6 / 222.8 / 213.1 |
| reg_clk | 50 | 100.8 | 125.2 | 125.4 | 127.8 | 121.4 / 119.1 / 127.6 / 115.1 |
| route time | | 21 min 56 s | 25 min 7 s | 22 min 4 s | 26 min 22 s | |

    committed seed seed1: met; other seeds passing: 3 of 3

Every clock was met on all four seeds, with no hold violation. Utilisation
42,462 LUTs (TRELLIS_COMB) and 36,026 FFs against 41,852 and 35,327 in
release 2.0, the same 185 DP16KD and 60 multipliers.

## Worst paths

| seed | clock | delay | from, to |
|---|---|---|---|
| 1 | core_clk | 10.23 ns (8.39 routing) | sequencer packet_header -> queue_due write enable |
| 2 | core_clk | 8.85 ns | median stage 7 -> stage 8 adder inputs |
| 3 | core_clk | 9.56 ns (8.07 routing) | ingest entry kind -> ingest load enable |
| 4 | core_clk | 9.37 ns | launch_blocked -> queue_due write enable |
| 3 | rx_sclk | 6.34 ns (5.04 routing) | rx counter crossing pending -> pending enable |
| 4 | rx_sclk | 5.95 ns | rx_reset flop -> rx counter crossing pending reset |
| 4 | tx_sclk | 5.81 ns | tx counter crossing pending -> pending enable |

    Info:   clk-to-q  0.40  0.40 Source u_ctrl.rx_counts.pending_TRELLIS_FF_Q_10.Q
    Info:    routing  1.21  1.61 Net u_ctrl.rx_counts.pending[8] (106,38) -> (110,33)
    ...
    Info:    routing  1.10  6.34 Net u_link_rx.deframe.stat_crc_error_TRELLIS_FF_DI_Q_LUT4_C_Z (109,33) -> (106,38)
    Info:      setup  0.00  6.34 Source u_ctrl.rx_counts.pending_TRELLIS_FF_Q_10.CE
    Info: 1.31 ns logic, 5.04 ns routing

The sequencer-to-ingest routes of release 2.0 (nets of 3.39 and 3.08 ns in
one cycle) are gone: where the two units still meet, the path starts at a
flop of one and ends at a flop of the other. The deframer's decisions no
longer limit rx_sclk. The receive and transmit counter crossings now do: a
load needed the OR of 24 pending bits, the quiet count compare and the
handshake state before the pending enables, five LUT levels in the register
block's corner of the array.

## What followed

* The counter crossings keep `any_pending` and `quiet_done` as flops equal to
  the tests they replace, so a load is one LUT level from flops. A random
  testbench in the ctrl unit run checks both equalities every cycle.
* The sequencer's in-line header and launch-blocked paths into the queue
  write enables (seeds 1 and 4) were cut by the later sequencer commit that
  writes the queue from flops.
