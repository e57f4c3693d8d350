# Release 2.1

Release 2.1 is commit 20f8698, the reach-9 image with the control crossings
registered for core_clk and rx_sclk margin, the frame-start race with an apply
fixed (DR-30), the kept-row fault of two close frame starts fixed (DR-27) and
IDENTIFICATION 0x4D462109. One `make release` (`scripts/release.sh`) ran on a
clean clone of 20f8698 with an empty build folder, on the 15-core development
machine, in 30 min 15 s. It met every clock on all four seeds, hold too, and
every stage passed except the routed crossing audit of seed 3, which missed
one bound by 0.20 ns on the untimed PLL_CORE LOCK route. The script therefore
ended `release: FAILED (routed_audit_seed3)`. The committed seed's audit
passed. A second run of a pre-place meant to fix that route made it longer on
every seed and was reverted (below).

    commit 20f8698af3f526027f9a77684ab19d10cda8cb38, working tree clean
    Yosys 0.69+post (git sha1 v0.69)
    nextpnr-ecp5 0.11.1, Project Trellis ecppack 1.4-12-ge821bcb
    Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.11.7

## Stages

| stage | result | wall |
|---|---|---|
| lint | pass | 52 s |
| synth | pass | 3 min 57 s |
| audit (pack on the real pins) | pass | 39 s |
| fourstate (Icarus, idle link) | pass | 1 min 2 s |
| fourstate_traffic (Icarus, one 64 x 16 frame) | pass | 5 min 28 s |
| coverage (44 short scenarios) | pass, 96.0% of RTL lines (2,104 of 2,191) | 7 min 38 s |
| full_size (five full-size scenarios, three side by side) | pass | 18 min 27 s |
| netlist_smoke (top_smoke on the synth_ecp5 netlist) | pass | 23 min 18 s |
| pnr_seed1 to pnr_seed4 (side by side) | every seed met every clock | 20 min 9 s |
| timing (release rule) | pass, committed seed and 3 of 3 others, all four met | |
| routed_audit_seed1, 2, 4 | pass, 518 checks each | |
| routed_audit_seed3 | **fail**, 2 of 518 checks | |
| bitstream (ecppack, seed 1) | pass, 1,428,153 bytes compressed | 3 s |
| floorplan tables and document | pass | 1 min 6 s |
| coverage_target (90% of lines) | pass | |

## Place and route

`scripts/pnr.sh` with `--placer static` and the same pre-place constraints as
release 2.0. The synthesized netlist was byte for byte the one of place and
route 9 (`runs/pnr9_ahead_selects.md`), and so were the results. Maximum
frequency in MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | lowest margin | release 2.0 | release 1.0 (reach 8) |
|---|---|---|---|---|---|---|---|---|
| core_clk | 90 | 108.1 | 107.5 | 92.2 | 108.8 | +2.4% (seed 3) | 91.2 / 94.6 / **77.6** / 95.9 | 99.8 to 111.6 |
| rx_sclk | 150 | 164.6 | 163.2 | 193.9 | 176.2 | +8.8% (seed 2) | 158.9 to 166.9 | 166.3 to 188.9 |
| tx_sclk | 150 | 197.3 | 203.4 | 216.7 | 204.1 | +31.5% (seed 1) | 199.3 to 222.8 | 168.4 to 211.1 |
| reg_clk | 50 | 121.1 | 108.6 | 128.1 | 129.6 | +117% (seed 2) | 115.1 to 127.6 | 102.2 to 139.3 |
| route time | | 20 min 2 s | 20 min 0 s | 18 min 20 s | 19 min 20 s | | | |

    committed seed seed1: met every clock
    other seeds meeting every clock: 3 of 3 (seed2, seed3, seed4)
    all four seeds met every clock
    timing: release rule met (committed seed and 3 of 3 others)

nextpnr printed no hold violation. The committed seed has 20% to spare on
core_clk, against 1.3% in release 2.0.

Worst path of each seed:

| seed | clock | delay | from, to |
|---|---|---|---|
| 1 | core_clk | 9.25 ns (7.56 routing) | sequencer handshake_busy -> head copy entry_row |
| 2 | core_clk | 9.30 ns (6.08 routing) | median weight pipe -> stage 6 adder tree |
| 3 | core_clk | 10.85 ns (9.91 routing) | sequencer packet_opens -> queue_end[6] write enable |
| 4 | core_clk | 9.19 ns (6.01 routing) | median stage 7 adder tree |
| 1, 2, 4 | rx_sclk | 5.68 to 6.13 ns (0.68 logic) | rx_reset flop -> receive counter crossing, pending reset |
| 3 | rx_sclk | 5.16 ns | deframer entry -> FIFO writer's error flag |
| 1, 4 | tx_sclk | 4.90 to 5.07 ns | transmit counter crossing |
| 2, 3 | tx_sclk | 4.61 to 4.92 ns | framer |

Seed 3's core_clk path is three LUT levels from the registered frame start to
a queue entry's write enable, across 16 entries that lie along row 81 from
X 12 to X 90:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sequencer.packet_opens_TRELLIS_FF_Q.Q
    Info:    routing  2.70  3.10 Net u_core.u_sequencer.frame_error_next_PFUMX_Z_C0[1] (25,67) -> (63,81)
    ...
    Info:    routing  3.40 10.85 Net u_core.u_sequencer.queue_row[6]_TRELLIS_FF_Q_CE_LUT4_D_Z (12,81) -> (90,81)
    Info: 0.94 ns logic, 9.91 ns routing

## Routed crossings

Seeds 1, 2 and 4 passed the routed audit, 518 checks each: every pin and I/O
standard, the frequencies, every crossing of the table in
`doc/clocks_resets.rst` within its bound, and every routed path from RESET_N
and the PLL locks within the bound of its end domain. Seed 3 missed one bound:

    FAIL: .../seed3/async_paths.tsv:13: u_clock_reset.core_pll_lock -> u_clock_reset.core_lock_stages_TRELLIS_FF_Q routed 11.31 ns, bound of async -> core_pll 11.11 ns
    FAIL: .../seed3/async_paths.tsv:14: u_clock_reset.core_pll_lock -> u_clock_reset.core_lock_stages_TRELLIS_FF_Q_1 routed 11.31 ns, bound of async -> core_pll 11.11 ns
    audit: 518 checks, 2 failures

PLL_CORE sits at X1/Y4. The two LOCK synchronizer stages of the core_clk gate
enable were placed beside the gate at X66/Y4 to X67/Y4 in every seed, and
nextpnr routes the LOCK net without timing it. The route to the stages took
4.56 ns (seed 1), 7.19 ns (seed 2), 10.71 ns (seed 3) and 4.93 ns (seed 4);
the audit adds 0.29 ns of LSR setup and 0.31 ns for the LUT.

## Simulation

* Three 1280 x 720 frames at 60 frame/s with a commit in the first: every word
  and every frame's statistics equal the model. Output offset over all 2,160
  rows 311.374 to 311.396 us (14.013 to 14.014 line times, spread 22.2 ns)
  against 355.6 us, 10 ns later than release 2.0 because the pixel FIFO read
  side adds one core cycle. Input link 3.5392 Gb/s (stated 3.54), output link
  1.7696 Gb/s (stated 1.77), 55.2993 Mpix/s in and out (stated 55.3).
* Two 1280 x 720 flow-limits frames, a default frame 16.3 us after RESET_N, a
  first frame sent before the link has trained and a first frame of another
  width before the first apply, each followed by a default frame: every word
  as the model, offsets 311.371 to 311.396 us.
* The netlist smoke test passes, every word equal to the model.
* The four-state runs show no unknown control output, handshake, valid flag or
  lane output after reset.
* Coverage: 2,104 of 2,191 RTL lines (96.0%) over the 44 short scenarios.

## Utilisation

Seed 1, from `scripts/floorplan_report.py`, with release 2.0 beside it (its
figures are from the earlier attribution of cells to units, which gave some
sequencer LUTs to the ingest row):

| requirement row | LUTs est. | LUTs | release 2.0 | FFs | RAMs est. | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| LVDS receive, deskew, deframe, CRC | 1,800 | 3,548 | 3,592 | 2,247 | 4 | 4 | 0 |
| backward-flow row store and bilinear fetch | 3,500 | 1,679 | 1,710 | 707 | 60 | 66 | 8 |
| flow and image delay, round-trip check | 900 | 1,661 | 1,891 | 1,740 | 45 | 50 | 2 |
| median window store | 1,500 | 1,078 | 1,095 | 2,778 | 30 | 30 | 0 |
| weight generators, 7 | 9,800 | 7,370 | 7,370 | 4,836 | 7 | 28 | 49 |
| weighted medians, 2 | 30,000 | 20,861 | 20,861 | 18,778 | 0 | 0 | 0 |
| output framing and LVDS transmit | 1,200 | 554 | 549 | 451 | 6 | 6 | 0 |
| register port, frame timing, counters, clock and reset | 1,600 | 4,980 | 4,784 | 4,691 | 0 | 1 | 1 |
| total | 50,300 | 41,731 | 41,852 | 36,228 | 152 | 185 | 60 |
| device | | 83,640 | | 83,640 | | 208 | 156 |

The sequencer is 3,023 LUTs and 2,155 FFs, the ingest 461 LUTs and 593 FFs
(four entry slots), the receive link 3,548 LUTs. 2 of 4 PLLs.

## Earlier and later runs

Place and route runs 7, 8 and 9 (`runs/pnr7_closure_probe.md`,
`runs/pnr8_merged_control.md`, `runs/pnr9_ahead_selects.md`) led to this RTL:
run 7 of the first registered crossings met every clock on all four seeds; run
8 of the merged changes missed core_clk on seed 3 (83.8 MHz) on the frame-start
cut into the queue write enables, which the selects formed a cycle ahead
removed; run 9 is this netlist. The out-of-context runs are in
`runs/ooc_core_control.md`, `runs/ooc_fifo_read.md` and `runs/ooc_rx_link.md`.

### Second run, feea30d (reverted)

Commit feea30d fixed the two gate-enable synchronizer stages halfway between
PLL_CORE and the gate (X34/Y4), to halve the untimed LOCK route. The RTL was
unchanged. Its `make release` (27 min 7 s) met every clock on all four seeds
(core_clk 101.2 / 109.5 / 98.5 / 105.4 MHz, rx_sclk 165.7 to 175.7, tx_sclk
194.2 to 224.6, reg_clk 122.6 to 128.1; every other stage passed), but the
LOCK routes grew on every seed instead of shrinking:

| LOCK to core_lock_stages, routed | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| beside the gate (20f8698) | 4.56 ns | 7.19 ns | 10.71 ns | 4.93 ns |
| at X34/Y4 (feea30d) | 8.72 ns | 8.02 ns | 12.35 ns | 7.41 ns |

Seed 3 missed the bound by 1.84 ns (12.95 ns) and the core_clk gate enable
beside the gate by 1.46 ns (12.57 ns). The route length is set by the tree that
the router builds for the LOCK net, which also reaches the core reset
synchronizer and the register block, not by the distance to the stages. The
constraint was reverted (commit 1bed7e8), so release 2.1 is 20f8698. Its
clock figures are seed-to-seed changes from moving two cells, not a property
of the constraint.

## Not met or not run

* The routed crossing audit of seed 3 misses the 11.11 ns bound of PLL_CORE
  LOCK to the core_clk gate-enable synchronizer by 0.20 ns, so the script's
  last line is `FAILED`. The committed seed passes it (5.16 ns). One fix was
  tried and failed; the cause (an untimed net whose route nextpnr does not
  weigh) is listed in the README's known issues.
* core_clk has 2.4% to spare on seed 3, on the sequencer's queue spread along
  one row.
* No hold slack figure: nextpnr reports hold only as violations (none).
