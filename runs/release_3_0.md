# Release 3.0

Release 3.0 is commit c9b5eaf at reach 9: release 2.1 with the receive and
transmit link test modes, the lane reports and eye scan, the frame watchdog,
the PLL_CORE lock flop and the closure changes of `runs/pnr11_link_test.md`.
IDENTIFICATION reads 0x4D463009. One `make release` from a clean clone of
c9b5eaf, with an empty build folder, ran for 47 min 43 s and ended
`release: every stage passed`.

    commit c9b5eaf9fa793b80e5825782d9fc8e6386a8b827
    working tree clean
    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5 -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Project Trellis ecppack Version 1.4-12-ge821bcb
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    g++ (Debian 12.4.0-5) 12.4.0
    Python 3.11.7

A first start of the same run on 7f48c46 was stopped after 12 minutes, before
any stage had failed, because the full-size link test took 85 minutes in the
testbench (its lane trace searched every report at each arrival); c9b5eaf
changes only that bench function.

## Stages

| stage | result | wall |
|---|---|---|
| lint | pass | 1 min 5 s |
| synth | pass | 5 min 30 s |
| audit (pack on the real pins) | pass | 56 s |
| fourstate (Icarus, idle link) | pass | 1 min 19 s |
| fourstate_traffic (Icarus, one 64 x 16 frame) | pass | 5 min 45 s |
| coverage (short scenarios) | pass, 97.2% of RTL lines (2,401 of 2,469) | 13 min 20 s |
| full_size (six full-size scenarios, four side by side) | pass | 38 min 17 s |
| netlist_smoke (top_smoke on the synth_ecp5 netlist) | pass | 26 min 14 s |
| pnr_seed1 to pnr_seed4 (side by side) | every seed met every clock | 31 min 0 s |
| timing (release rule) | pass, committed seed and 3 of 3 others, all four met | |
| routed_audit_seed1 to 4 | pass, 494 checks each | |
| bitstream (ecppack, seed 1) | pass, 1,510,527 bytes compressed | 4 s |
| floorplan tables and document | pass | 1 min 31 s |
| coverage_target (90% of lines) | pass | |

## Place and route

`scripts/pnr.sh` with `--placer static`, the committed LPF, the pre-place
constraints of release 2.1 and the PLL_CORE lock flop at X2/Y5. Maximum
frequency in MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | lowest margin | release 2.1 | release 2.0 | release 1.0 (reach 8) |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90 | 104.6 | 108.9 | 107.5 | 108.0 | +16.2% (seed 1) | 108.1 / 107.5 / 92.2 / 108.8 | 91.2 / 94.6 / **77.6** / 95.9 | 99.8 to 111.6 |
| rx_sclk | 150 | 192.0 | 202.7 | 206.6 | 217.5 | +28.0% (seed 1) | 164.6 / 163.2 / 193.9 / 176.2 | 158.9 to 166.9 | 166.3 to 188.9 |
| tx_sclk | 150 | 200.3 | 163.4 | 175.4 | 166.4 | +8.9% (seed 2) | 197.3 / 203.4 / 216.7 / 204.1 | 199.3 to 222.8 | 168.4 to 211.1 |
| reg_clk | 50 | 89.2 | 95.1 | 83.8 | 92.7 | +67.6% (seed 3) | 121.1 / 108.6 / 128.1 / 129.6 | 115.1 to 127.6 | 102.2 to 139.3 |
| route time | | 27 min 27 s | 25 min 40 s | 30 min 50 s | 25 min 47 s | | | | |

    committed seed seed1: met every clock
    other seeds meeting every clock: 3 of 3 (seed2, seed3, seed4)
    all four seeds met every clock
    timing: release rule met (committed seed and 3 of 3 others)

nextpnr printed no hold violation. Against release 2.1 the lowest core_clk
margin rose from 2.4% to 16.2% and rx_sclk from 8.8% to 28.0%. tx_sclk fell
from 31.5% to 8.9%: the link test adds the transmit mode switch, the sent flag
and the unsent-frame event to the framer's neighbourhood, and the launch
answer crosses through one more register. The run times are longer than in
release 2.1 because other work shared the machine.

Worst path of each seed:

| seed | clock | delay | from, to |
|---|---|---|---|
| 1 | core_clk | 9.56 ns (8.34 routing) | sequencer rows_counted -> cut_marks -> frame_closes -> rows_counted reset |
| 2, 3 | core_clk | 9.18, 9.30 ns | median stage 9 adder tree |
| 4 | core_clk | 9.26 ns (4.75 logic) | backward store block RAM -> row slot select |
| 1, 2 | tx_sclk | 4.99, 6.12 ns | framer next_kind -> staging |
| 3, 4 | tx_sclk | 5.70, 6.01 ns | tx reset flop -> framer reset |
| 1 to 4 | rx_sclk | 4.60 to 5.21 ns | deframer entry -> FIFO writer |

Seed 1's core_clk path is a loop of the sequencer's frame close through
three LUTs spread over 39 columns:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sequencer.rows_counted_TRELLIS_FF_Q.Q
    Info:    routing  1.42  1.82 Net u_link_tx.acknowledge_sync_TRELLIS_FF_DI_Q[2] (112,59) -> (112,33)
    Info:    routing  2.45  4.45 Net u_core.u_sequencer.cut_marks (112,33) -> (96,59)
    Info:    routing  2.00  6.62 Net u_core.u_sequencer.frame_closes (96,59) -> (73,69)
    Info:    routing  2.47  9.27 Net u_core.u_sequencer.count_rows_TRELLIS_FF_Q_LSR (73,69) -> (112,59)
    Info:      setup  0.29  9.56 Source u_core.u_sequencer.rows_counted_TRELLIS_FF_Q.LSR
    Info: 1.22 ns logic, 8.34 ns routing

No rx_sclk path of any seed ends in the lane checkers, the lane monitors or
their report crossings, which sit beside the lanes (DR-33).

## Routed crossings and the LOCK route

Every seed passed the routed audit, 494 checks each: every pin and I/O
standard, the frequencies, every crossing of the table in
`doc/clocks_resets.rst` within its bound (the new crossings of the link test
fall in the existing clock pairs reg_clk to rx_sclk, rx_sclk to reg_clk,
reg_clk to tx_sclk, tx_sclk to core_clk and tx_sclk to reg_clk), and every
routed path from RESET_N and both PLL locks within the bound of its end
domain. The PLL_CORE LOCK net now drives one flop, fixed beside the PLL:

| seed | LOCK to the lock flop | release 2.1, worst LOCK path |
|---|---|---|
| 1 | 1.52 ns | 7.96 ns |
| 2 | 1.51 ns | 7.03 ns |
| 3 | 1.52 ns | **11.31 ns** (bound 11.11 ns) |
| 4 | 1.52 ns | 6.11 ns |

The routes from the lock flop to its users are crossings from core_pll and
are checked with the rest (`runs/pnr10_lock_and_queue.md`).

## Simulation

* Three 1280 x 720 frames at 60 frame/s with a commit in the first: every word
  and every frame's statistics equal the model. Output offset over all 2,160
  rows 311.381 to 311.403 us (14.013 to 14.014 line times, spread 22.2 ns)
  against 355.6 us, 7 ns later than release 2.1 because the launch request
  passes a third flop at the transmitter. Input link 3.5392 Gb/s (stated
  3.54), output link 1.7696 Gb/s (stated 1.77), 55.2993 Mpix/s in and out
  (stated 55.3).
* The full-size link test: one 1280 x 720 frame, then the receive test mode
  with PRBS-7 on all eight lanes for 16.677 ms after every lane had locked
  (148.6 ns after the PRBS began), LANE_BITS 10,006,604 and LANE_ERRORS 0 on
  every lane, no CRC, framing or clock-loss count, then the exit and two
  frames with no host write: both equal the model, LANE_TRAININGS up by one on
  every lane, output offsets 311.381 to 311.403 us over their 1,440 rows.
* Two flow-limits frames, a default frame 16.3 us after RESET_N, a first frame
  before training and one of another width before the first apply, each
  followed by a default frame: every word as the model, offsets 311.377 to
  311.403 us.
* The netlist smoke test passes, every word equal to the model.
* The four-state runs show no unknown control output, handshake, valid flag or
  lane output after reset.
* Coverage: 2,401 of 2,469 RTL lines (97.2%) over the short scenarios.

## Utilisation

Seed 1, from `scripts/floorplan_report.py` (`doc/floorplan.rst`), with release
2.1 beside it:

| requirement row | LUTs est. | LUTs | release 2.1 | FFs | release 2.1 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| LVDS receive, deskew, deframe, CRC | 1,800 | 5,029 | 3,548 | 3,819 | 2,247 | 4 | 0 |
| backward-flow row store and bilinear fetch | 3,500 | 1,682 | 1,679 | 707 | 707 | 66 | 8 |
| flow and image delay, round-trip check | 900 | 1,680 | 1,661 | 1,740 | 1,740 | 50 | 2 |
| median window store | 1,500 | 1,078 | 1,078 | 2,778 | 2,778 | 30 | 0 |
| weight generators, 7 | 9,800 | 7,370 | 7,370 | 4,836 | 4,836 | 28 | 49 |
| weighted medians, 2 | 30,000 | 20,861 | 20,861 | 18,778 | 18,778 | 0 | 0 |
| output framing and LVDS transmit | 1,200 | 604 | 554 | 492 | 451 | 6 | 0 |
| register port, frame timing, counters, clock and reset | 1,600 | 8,097 | 4,980 | 7,553 | 4,691 | 1 | 1 |
| total | 50,300 | 46,401 | 41,731 | 40,703 | 36,228 | 185 | 60 |
| of which new against release 2.1 (link test, diagnostics, closure) | | 4,670 | | 4,475 | | 0 | 0 |
| device | | 83,640 | | 83,640 | | 208 | 156 |

The new logic is almost all the link test and diagnostics: in the receive row
the eight PRBS checkers, lane monitors and report crossings and the trainers'
hold and report (1,481 LUTs, 1,572 FFs), in the register row the lane
figures with their live and snapshot copies, the tap commands, the watchdog
and the new registers (3,117 LUTs, 2,862 FFs, with the sequencer's registered
busy flag and the lock flop), in the transmit row the PRBS generators and the
mode switch (50 LUTs, 41 FFs). The plan estimated about 1,500 LUTs and 2,500
FFs for the receive and register domains; the register block's two copies of
every lane figure make the difference. 2 of 4 PLLs.

## Placement

`runs/placement.png` is seed 1 (one pixel a tile, the colour of the unit of
each slice). `doc/floorplan.rst` is generated whole from this run.

## Earlier attempts

The link test RTL took four whole-design runs before this one
(`runs/pnr11_link_test.md`): tx_sclk missed on seeds 1 and 3 of the first
(the framer's new mode flag behind the launch start, and a framer flop pulled
to the count crossing), core_clk on seed 1 and tx_sclk on seed 2 of the third
(the units' busy flag into the sequencer's step start, and the launch accept
placed beside the crossing to the core), and core_clk on seed 1 of the fourth
(the ingest's take decision placed beside the header registers). Each cause
was fixed in the RTL, and the second run was lost to a synthesis race of our
own making. The LOCK route and the queue write copies were tried in
`runs/pnr10_lock_and_queue.md`; the copies were reverted.

## Not run or not met

Nothing failed. The commit soak and the all-SPI soak were not run on this
RTL. The out-of-context runs of the ingest with the sequencer and of the
receive link were not repeated after the closure changes of 1bf713e and
4d0aa74 (the transmit link was, `runs/ooc_tx_link.md`).
