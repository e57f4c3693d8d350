# Place and route 11: the link test logic in the whole design

Four seeds side by side of the RTL with the receive and transmit test modes,
the lane monitors, the register block's lane figures and the frame watchdog,
each run as `make pnr SEED=n` (nextpnr-ecp5 0.11.1, static placer, the
committed LPF, no relaxing option). The release-2.1 RTL had met every clock
on all four seeds (runs/pnr9_ahead_selects.md).

| run | RTL | seed | core_clk | rx_sclk | tx_sclk | reg_clk |
|---|---|---|---|---|---|---|
| 1 | 6f113ae | 1 | 97.96 | 192.86 | **144.70** | 90.92 |
| | | 2 | **87.98** | 196.62 | 161.21 | 94.58 |
| | | 3 | 102.84 | 210.53 | **112.94** | 98.43 |
| | | 4 | 99.11 | 193.24 | 160.54 | 87.57 |
| 3 | cc05656 | 1 | **79.45** | 198.57 | 164.10 | 97.33 |
| | | 2 | 106.79 | 203.29 | **130.07** | 88.72 |
| | | 3 | 112.91 | 191.90 | 178.79 | 94.99 |
| | | 4 | 100.99 | 209.95 | 181.06 | 99.98 |
| 4 | 1bf713e | 1 | **88.39** | 205.09 | 175.16 | 101.39 |
| | | 2 | 105.76 | 205.00 | 159.08 | 104.72 |
| | | 3 | 112.47 | 198.85 | 174.37 | 96.64 |
| | | 4 | 108.39 | 190.73 | 176.87 | 97.53 |

Targets are 90, 150, 150 and 50 MHz. No seed had a hold violation. rx_sclk,
the clock with the least margin after core_clk in release 2.1, kept 28% or
more on every seed: the lane monitors and their report crossings sit beside
the lanes as planned, and no rx_sclk path in these runs ends in the new
logic.

## Run 1

Seed 3's tx_sclk path ran from the framer through the launch accept and start
into the clock enable of the framer's new test_mode flop, 7.56 ns of routing:

    Info:      logic  0.18  4.42 Source u_link_tx.accept_LUT4_Z.F
    Info:    routing  1.25  5.68 Net u_link_tx.accept (67,71) -> (58,68)
    Info:      logic  0.18  5.86 Source u_link_tx.framer.start_LUT4_Z.F
    Info:    routing  2.33  8.18 Net u_link_tx.start (58,68) -> (100,72)
    Info:      setup  0.00  8.85 Source u_link_tx.framer.test_mode_TRELLIS_FF_Q.CE

Seed 1's ended at a framer flop that drives the tx count crossing and was
placed beside it in the register block, 91 columns from the framer (3.90 ns
on one net). Seed 2's core_clk path was the ingest's header logic through the
sequencer's ingest hold, three long routes (9.86 ns of routing), a release-2.1
path.

Fixes (aa202d3): the test mode switches on a registered change flag, and the
four tx count events pass a register in the register block before the
crossing. The PLL_CORE lock flop of runs/pnr10_lock_and_queue.md was merged
before run 3, and its queue write copies were reverted there.

## Run 2

Lost: the four seeds were started together on a synthesis that had not been
made, each ran synthesis into the same file, and two read a half-written
netlist. The run was stopped; later runs make the netlist first.

## Run 3

Seed 1 (the committed seed) missed core_clk. The window unit's busy flag is
an OR of its state flops, and it reached the sequencer's step start and the
clock enable of `step_next` over three units:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_window.drain_TRELLIS_FF_Q_2.Q
    Info:    routing  1.77  3.23 Net u_core.u_window.tail_go_LUT4_C_D[3] (97,29) -> (72,31)
    Info:    routing  3.67  7.86 Net u_core.u_sequencer.apply_wanted_LUT4_B_Z[3] (66,31) -> (33,71)
    Info:    routing  3.32 11.89 Net u_core.u_sequencer.packet_row_good_LUT4_B_Z_LUT4_D_Z[4] (33,71) -> (86,87)
    Info:      setup  0.00 12.59 Source u_core.u_sequencer.step_next_TRELLIS_FF_Q_1.CE
    Info: 1.48 ns logic, 11.11 ns routing

Seed 2 missed tx_sclk: the launch accept was placed 45 columns from the
framer, beside the acknowledge and sent flops that cross to the core, and
start came back to the framer (6.39 ns of routing). The routed audit of seeds
2 and 3 also failed on the core_clk to tx_sclk crossing (8.33 and 7.28 ns
against 6.67 ns), from the held launch row through the row-0 test and start
into the clock enables of the framer's launch fields. The PLL_CORE LOCK net
now has one sink, 1.52 to 1.73 ns on all four seeds against 11.11 ns.

Fixes (1bf713e):
- The sequencer registers the units' busy flag, and a step start holds off
  the next for two cycles until the registered flag shows the unit busy.
- The acknowledge and the sent flag leave the transmitter through a register
  of their own, the row-0 test of the held launch is a register behind a third
  request flop, and the framer's launch fields follow the held launch while
  nothing is pending, so start drives one flag instead of 45 clock enables.

## Run 4

tx_sclk met on every seed (159.1 to 176.9 MHz), and the routed audit passed
on all four (494 checks each), the core_clk to tx_sclk crossing included.
Seeds 2 to 4 met every clock. Seed 1 missed core_clk at 88.39 MHz on the
ingest path that run 1 showed on seed 2: the take decision was placed
beside the header field registers that feed the sequencer, 80 columns from
the entry register whose enables it drives through advance:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_ingest.entry_TRELLIS_FF_Q_65.Q
    Info:    routing  3.35  3.74 Net u_core.u_ingest.entry[65] (22,63) -> (102,63)
    Info:    routing  1.93  7.91 Net u_core.u_sequencer.ingest_hold_LUT4_B_Z_PFUMX_BLUT_Z[1] (101,57) -> (69,65)
    Info:    routing  3.22 11.31 Net u_core.u_ingest.advance (69,65) -> (14,76)
    Info:      setup  0.00 11.31 Source u_core.u_ingest.entry_TRELLIS_FF_Q_54.CE
    Info: 1.32 ns logic, 9.99 ns routing

Fix (4d0aa74): the header fields load from the entry whenever it holds a
header, the same values in the cycle of header_event, which is the only cycle
in which the sequencer copies them, so take no longer reaches their enables.
The release run is the next place and route of this RTL.
