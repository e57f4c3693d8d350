# Fourth place and route: the sequencer's launch and frame-start paths

Five runs of `scripts/pnr.sh` with `--placer static`, seeds 1 to 4 side by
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
| 2a03599, overdue test registered, gearing reset flops | 114.7 | 105.3 | 114.5 | 106.1 |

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
puts it beside them.

## 2a03599

Every clock was met on every seed, core_clk with 17 to 27 percent to spare.
The worst core paths moved into the medians (seeds 1 and 3, 8.7 ns) and to the
FIFO read and the sequencer's hold timer (seeds 2 and 4, 9.4 to 9.5 ns). The
static placer did not put the new gearing flops beside their I/O cells,
though, and the routed audit failed seed 1:

| routed reg_clk -> sclk (ns) | seed 1 | seed 2 | seed 3 | seed 4 | bound |
|---|---|---|---|---|---|
| to rx_sclk | 3.44 | 5.75 | 2.47 | 6.65 | 6.67 |
| to tx_sclk | 7.62 | 2.57 | 6.36 | 2.57 | 6.67 |

    seed 1: u_clock_reset.tx_gear_reset (43,5) -> tx_data[3] IOL.LSR (126,89), 7.13 ns routing
    seed 4: u_clock_reset.rx_gear_reset (107,41) -> rx_data[7] IOL.LSR (0,83), 6.16 ns routing

Every value near the bound is the gearing reset, so the flow now fixes the two
flops before placement (`scripts/pnr_pre_place.py`: X2/Y65 beside bank 6 and
X124/Y84 beside bank 3, commit 07fe39f). The script stops nextpnr if a cell or
a site is missing. The release run of the final tree is recorded in
`runs/release_1_0.md`.
