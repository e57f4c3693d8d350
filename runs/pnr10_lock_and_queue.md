# Place and route 10: the PLL_CORE lock flop and the queue write enables

Four seeds of the RTL of commit 47fcfcf: release 2.1 with PLL_CORE LOCK driving
a single lock flop fixed beside the PLL (e8b2ede). Copies of the frame-start
flag for the launch queue's write enables (9233116) were placed and routed as
well, made the four seeds worse, and were reverted. The run was made on the
tree of e8b2ede with the sequencer of release 2.1, which is the tree of
47fcfcf. Same flow as release 2.1 (`make pnr SEED=n`, static placer, the
pre-place script with one more cell), four seeds side by side. Maximum
frequency in MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | release 2.1 |
|---|---|---|---|---|---|---|
| core_clk | 90 | 112.4 | 111.2 | 103.0 | 110.0 | 108.1 / 107.5 / 92.2 / 108.8 |
| rx_sclk | 150 | 171.6 | **154.6** | 176.6 | 169.3 | 164.6 / 163.2 / 193.9 / 176.2 |
| tx_sclk | 150 | 189.9 | 199.8 | 200.9 | 200.1 | 197.3 / 203.4 / 216.7 / 204.1 |
| reg_clk | 50 | 129.1 | 125.0 | 141.2 | 131.8 | 121.1 / 108.6 / 128.1 / 129.6 |
| core_pll | 90 | 332.2 | 332.2 | 334.7 | 288.9 | 546.4 / 542.3 / 532.5 / 645.2 |
| reg_pll | 50 | 654.5 | 533.6 | 636.9 | 531.3 | 530.2 / 645.2 / 533.6 / 546.4 |
| route time | | 19 min 28 s | 20 min 23 s | 21 min 10 s | 21 min 34 s | |

Every clock was met on all four seeds, with no hold violation, and
`scripts/timing_report.py` finds the release rule met. The lowest margins are
core_clk +14.5% (seed 3, against +2.4% in release 2.1) and rx_sclk +3.0%
(seed 2, against +8.8%). The routed audit (`scripts/audit_constraints.py
--require-routed` with each seed's log and `async_paths.tsv`, as the release
script calls it) passed on every seed, 494 checks each, where seed 3 of
release 2.1 failed it. 41,757 LUTs and 36,229 FFs (release 2.1: 41,731 and
36,228).

## PLL_CORE LOCK

LOCK was the data or asynchronous clear of 13 flops: the gate synchronizers of
core_clk and reg_clk beside the gates near X66/Y4, the core reset
synchronizer, and the unlock flops and lock status of the register block.
nextpnr does not time a route from LOCK, so the router's tree over these loads
set the delay, and on seed 3 the branch to the core_clk synchronizer took
11.31 ns against 11.11 ns. Fixing that synchronizer halfway (feea30d) made the
tree longer on every seed.

LOCK now drives only the lock flop `core_unlocked` at X2/Y5, beside PLL_CORE at
X1/Y4. It is set by a low LOCK and cleared on the first core_pll edge after
LOCK rises, and everything that used LOCK takes its output. The long routes
are the flop's own: timed in core_pll to the two core_clk synchronizer
stages, and reported by nextpnr as crossings from core_pll to core_clk,
reg_pll and reg_clk, which the audit checks against the receiving period. The
core_clk enable is cleared by the last stage of its synchronizer, beside the
gate.

Routed LOCK paths (`async_paths.tsv`, route plus 0.31 ns a LUT and 0.29 ns of
LSR setup) in ns, release 2.1 against this run:

| LOCK load | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_reset | 7.10 | 7.03 | 8.20 | 6.11 |
| core_reset_sync.stages | 6.56 | 6.87 | 8.20 | 6.11 |
| core_reset_sync.stages_1 | 6.56 | 6.87 | 8.30 | 6.11 |
| u_ctrl.pll_core_sync.meta | 5.43 | 5.70 | 7.37 | 5.11 |
| core_clock_enable | 7.96 | 5.52 | 10.96 | 5.30 |
| core_lock_stages | 7.79 | 5.16 | **11.31** | 5.53 |
| core_lock_stages_1 | 7.79 | 5.16 | **11.31** | 5.53 |
| reg_clock_enable | 7.77 | 5.14 | 10.96 | 5.32 |
| reg_lock_stages | 7.77 | 5.14 | 11.12 | 5.53 |
| reg_lock_stages_1 | 7.77 | 5.14 | 11.12 | 5.53 |
| u_ctrl.spi_unlock_stage | 6.19 | 6.47 | 7.56 | 5.59 |
| u_ctrl.unlock_capture | 6.60 | 6.47 | 7.56 | 5.60 |
| u_ctrl.spi_reset | 6.37 | 6.26 | 7.58 | 4.91 |
| core_unlocked, the only load now | 1.57 | 1.51 | 1.51 | 1.70 |

The routes from the lock flop, from nextpnr's cross-domain summary, in ns:

| crossing (bound) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_pll -> core_clk (11.11) | 6.97 | 7.25 | 7.92 | 6.10 |
| core_pll -> reg_clk (20) | 5.95 | 5.93 | 7.26 | 5.66 |
| core_pll -> reg_pll, posedge and negedge (20) | 3.11 | 3.54 | 3.35 | 3.53 |

The longest is the core reset synchronizer on seed 3:

    Info:   clk-skew  0.60  0.60 Net  (2,5) -> (83,69)
    Info:   clk-to-q  0.40  1.00 Source u_clock_reset.core_unlocked_TRELLIS_FF_Q.Q
    Info:    routing  6.21  7.21 Net pll_core_unlocked (2,5) -> (83,69)
    Info:      logic  0.18  7.39 Source u_clock_reset.core_reset_sync.reset_in_LUT4_Z.F
    Info:    routing  0.24  7.63 Net u_clock_reset.core_reset_sync.reset_in (83,69) -> (83,69)
    Info:      setup  0.29  7.92 Source u_clock_reset.core_reset_sync.stages_TRELLIS_FF_Q.LSR

core_pll (289 to 335 MHz, 532 to 645 before) is now limited by the enable's
clear beside the gate, a posedge to negedge path of 1.3 to 2.0 ns.

### First version, 823d5d6

The first version cleared every load, the core_clk enable too, from the
inverted flop output. Its four seeds took LOCK to 1.51 to 1.73 ns and passed
the audit, but seed 3 failed core_pll at 70.5 MHz and wrote no configuration
(seeds 1, 2 and 4: 96.9, 106.6 and 111.9 MHz). core_pll reaches the fabric on
general routing, and the half-cycle path from the corner to the gate ran
through an inverter LUT that yosys shared with the register block's clears:

    Info:   clk-skew -3.69 -3.69 Net u_clock_reset.core_pll_out (2,5) -> (78,18)
    Info:   clk-to-q  0.40 -3.29 Source u_clock_reset.core_locked_TRELLIS_FF_Q.Q
    Info:    routing  4.72  1.43 Net u_clock_reset.core_locked (2,5) -> (82,38)
    Info:      logic  0.18  1.61 Source u_ctrl.pll_core_unlocked_LUT4_Z.F
    Info:    routing  1.51  3.12 Net pll_core_unlocked (82,38) -> (78,18)
    Info:      setup  0.29  3.40 Source u_clock_reset.core_clock_enable_TRELLIS_FF_Q.LSR

e8b2ede makes the flop active high, so no clear needs an inverter, and clears
the enable from its own last stage.

A variant with the lock flop on the 25 MHz reference clock was built and not
committed. It opened the gates 40 to 44 ns later after a relock, and
top_pll_core_unlock_near_launch then failed: an unlock 7.6 core cycles after a
launch reset the transmitter just after it had started the packet (`packet at
859.561 us cut before its header`). Its place and route was stopped.

## core_clk and the queue write enables

Seed 3 of release 2.1 reached a queue entry's write enable from the registered
frame start through three LUTs strung along row 81, where the 16 entries lie:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sequencer.packet_opens_TRELLIS_FF_Q.Q
    Info:    routing  2.70  3.10 Net u_core.u_sequencer.frame_error_next_PFUMX_Z_C0[1] (25,67) -> (63,81)
    Info:    routing  1.02  4.30 Net u_core.u_sequencer.push_pending_LUT4_D_10_Z[1] (63,81) -> (79,81)
    Info:    routing  2.78  7.26 Net u_core.u_sequencer.queue_old[6]_LUT4_D_Z_LUT4_C_Z[0] (79,81) -> (12,81)
    Info:    routing  3.40 10.85 Net u_core.u_sequencer.queue_row[6]_TRELLIS_FF_Q_CE_LUT4_D_Z (12,81) -> (90,81)
    Info: 0.94 ns logic, 9.91 ns routing

Commit 9233116 gave each group of four entries its own kept copy of the
frame-start flag, registered the pushed entry one-hot and the entries a frame
start writes as one vector. In the synthesized netlist the enables of the due
time, frame and end flag were then one LUT from flops, against three before.
Its four seeds (tree of e8b2ede) met every clock, but core_clk was worse than
without the copies:

| | seed 1 | seed 2 | seed 3 | seed 4 | lowest |
|---|---|---|---|---|---|
| core_clk, release 2.1 (MHz) | 108.1 | 107.5 | 92.2 | 108.8 | +2.4% |
| core_clk, with the copies (e8b2ede) | **91.1** | 105.1 | 104.7 | 110.7 | +1.3% |
| core_clk, without them (47fcfcf) | 112.4 | 111.2 | 103.0 | 110.0 | +14.5% |
| queue write enable (ns), release 2.1 | 6.22 | 6.22 | **10.85** | 6.25 | |
| queue write enable, with the copies | 6.37 | 5.30 | 5.58 | 5.49 | |
| queue write enable, without them | 6.55 | 6.47 | 7.57 | 6.55 | |

The enable figures are the latest arrival at a CE pin of a queue entry in
each seed's `report.json`. With the copies, seed 1 was limited by a chain from
the sequencer's apply guard through the ingest's hold to a header register's
enable, which crossed between the sequencer at X107 and the ingest at X46 to
X50 twice:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sequencer.apply_guard_TRELLIS_FF_Q.Q
    Info:    routing  2.91  3.30 Net u_core.apply_guard (107,41) -> (46,41)
    ...
    Info:    routing  3.44  8.22 Net u_core.u_sequencer.ingest_hold_LUT4_B_Z_PFUMX_BLUT_Z_LUT4_D_Z[2] (47,41) -> (109,55)
    Info:      logic  0.18  8.40 Source u_core.u_ingest.in_row_TRELLIS_FF_Q_DI_LUT4_C_1.F
    Info:    routing  2.57 10.97 Net u_core.u_ingest.in_row_TRELLIS_FF_Q_DI_LUT4_C_1_Z (109,55) -> (50,55)
    Info: 1.43 ns logic, 9.54 ns routing

That path does not pass the queue. The copies shortened the queue enables by
about 1 ns on every seed, but in neither run does a queue enable limit
core_clk, and without the copies the 10.85 ns path of release 2.1 did not
recur (7.57 ns at most). The copies were reverted (47fcfcf). Without them
seed 3 is limited by the head entry copy, 9.71 ns, from the handshake flag
placed at X103 to the sequencer at X8:

    Info:   clk-to-q  0.40  0.40 Source u_core.u_sequencer.handshake_busy_TRELLIS_FF_Q.Q
    Info:    routing  4.30  4.69 Net u_link_tx.acknowledge_sync_TRELLIS_FF_DI_Q[1] (103,87) -> (8,90)
    ...
    Info:      setup  0.00  9.71 Source u_core.u_sequencer.head_bank_TRELLIS_FF_Q.M
    Info: 1.79 ns logic, 7.91 ns routing

Seeds 1, 2 and 4 are limited by the median adder trees (8.90 to 9.10 ns).
Four seeds a run are too few to call a 12 MHz difference on one seed a
property of either RTL.

## Simulation

On 47fcfcf: the clocking check, the 45 CI top-level scenarios with their
planted expectations (the four PLL_CORE unlock scenarios among them),
unit_sequencer (launch_lines_14 and 15 left out), lint and fourstate. On
e8b2ede with the copies: the same, plus lint at reach 8, fourstate_traffic,
synth and pack with the audit, and the audit self-test. In the clocking check
the core_clk gate now opens on the third falling edge of core_pll after LOCK
rises in the model, one later than before, and the reg_clk gate as before.

## Not checked

* The floorplan template (`scripts/floorplan_template.rst`) and the document
  generated from it still list four pre-placed groups, without the lock flop.
* The unlock chain as a whole (LOCK, lock flop, synchronizer stage, enable) has
  no bound. Each hop is checked, LOCK to the flop in the audit, the rest as
  timed paths and crossings.
* The route from each gate enable to its DCCA CE is not timed or reported.
* No release run: netlist smoke, full-size scenarios, coverage, bitstream and
  floorplan tables were not run on this RTL.
