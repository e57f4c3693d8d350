# Fourth place and route: the sequencer's launch and frame-start paths

Four runs of `scripts/pnr.sh` with `--placer static`, seeds 1 to 4 side by
side, no extra nextpnr option. Each followed an RTL change made for the reset
and configuration cases: a frame start that arrives right after a core reset
waits for the committed scalars and keeps its arrival time, and the frame
statistics are published at the end of the last packet.

| core_clk (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| c527f14, release 1 run, before the changes | 95.1 | 92.2 | 97.2 | 92.0 |
| ed5516e, header held after reset, time passed to the ingest | 59.0 | 87.1 | 99.9 | 93.6 |
| 3c9dc47, launch from registers | 107.8 | 100.6 | 105.6 | 87.9 |
| b964d37, width compare in the ingest | 100.3 | 93.2 | 99.8 | 103.9 |

The constraint is 90 MHz. The other clocks passed in every run, rx_sclk 156.5
to 203.6 MHz and tx_sclk 159.8 to 229.4 MHz against 150 MHz, reg_clk above 119
MHz against 50 MHz. nextpnr printed no hold violation.

## ed5516e

Every worst path ran from the launch queue head through the distributed-RAM
read of the head entry, the 32-bit due compare or the bank select, into the
enables of the launch, counter and statistics registers and the 32-bit
statistic adders:

    seed 1, 16.94 ns (3.16 logic, 13.78 routing): queue_head -> head_bank -> bank_empty -> count_occluded
        nets of 4.41 ns (16,84)->(113,85), 3.27 ns (111,79)->(32,79), 3.80 ns (32,79)->(120,80)
    seed 2, 11.48 ns: queue_head -> queue_due read -> 32-bit subtract -> count_invalid CE

The sequencer of seed 1 spread over 111 tiles of width. The change had made the
ingest, at the FIFO side of the core, read the sequencer's time counter, which
pulled the launch logic towards the receive side while its loads sit at the
transmit side. The same path had limited the release 1 run at 2 to 8 percent.

Fix (3c9dc47): the head entry, its due and keep flags and its bank figures are
registered one cycle ahead (due at `head_wait <= 1`, keep at `CUT_GUARD + 1`,
both cleared by a launch), so a launch and the counter adders start from
flip-flops and the launch times stay the same. The ingest counts its own copy
of the time.

## 3c9dc47

Seeds 1 to 3 met core_clk with 12 to 20 percent to spare. Seed 4 failed on a
path from `cfg_width` in `cfg_apply` to the width compare of the frame-start
test, which the placer had put beside the ingest, and back into the sequencer:

    seed 4, 11.37 ns (1.75 logic, 9.62 routing): cfg_width (95,53) -> (38,65) 3.10 ns -> (85,76) 2.96 ns -> new_frame -> bank write enable

Fix (b964d37): the ingest compares the header's pixel count with the width when
it takes the header and passes a registered `header_width_ok`.

## b964d37

Every seed met every clock. The worst core path of every seed now ran from the
row start time through the 32-bit overdue compare and the adder P + P/8 into the
step logic (10.0 to 10.7 ns). The routed audit failed one crossing on seed 2:

    FAIL: crossing reg_clk -> rx_sclk routed 6.68 ns, bound 6.67 ns
    u_clock_reset.rx_monitor.startup.gear_reset (84,21) -> rx_data[7] IOL.LSR (0,83), 6.18 ns routing

Fix (2a03599): the limit P + M - 1 is registered and the overdue test is made
one cycle ahead, cleared in a cycle that moves the row start, which gives the
same cycle as before (unit_sequencer and the near-launch scenarios, which place
a missing-row detection to the cycle, pass). Each gearing reset leaves from one
more flop whose only loads are the I/O cells and the divider, so that the placer
puts it beside them. The release run of the final RTL is the run of 2a03599's
successors and is recorded in `runs/release_1_0.md`.
