# Release 1.0

One `make release` (`scripts/release.sh`) on a clean clone of commit fb06772,
with `build/` a link to an empty folder, on the 15-core development machine.
The working tree was clean. The long simulations ran beside the four
place-and-route seeds, so the wall times below are those of a loaded machine.

    Yosys 0.69+post (git sha1 v0.69)
    nextpnr-ecp5 0.11.1, Project Trellis ecppack 1.4-12-ge821bcb
    Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.11.7

## Stages

| stage | result | wall |
|---|---|---|
| lint (`verilator --lint-only -Wall`) | pass | 36 s |
| synth (yosys synth_ecp5) | pass | 5 min 12 s |
| audit (nextpnr pack on the real pins, 413 checks) | pass | 1 min 10 s |
| fourstate (Icarus, idle link) | pass | 1 min 23 s |
| fourstate_traffic (Icarus, one 64 x 16 frame) | pass, 16 packets as the model | 8 min 10 s |
| coverage (25 short scenarios) | pass, 95.2% of RTL lines | 8 min 42 s |
| full_frames (three 1280 x 720 frames) | pass | 25 min 29 s |
| pnr (seeds 1 to 4 side by side) | pass | 26 min 45 s |
| netlist_smoke (top_smoke on the synth_ecp5 netlist) | pass | 38 min 52 s |
| timing (four-seed table) | pass, committed seed and 3 of 3 others met | |
| routed_audit_seed1 | **fail**, one crossing 50 ps over its bound | |
| routed_audit_seed2 to seed4 | pass, 461 checks each | |
| bitstream (ecppack, seed 1) | pass, 1,373,244 bytes compressed | 6 s |
| floorplan tables (`scripts/floorplan_report.py`) | pass | 35 s |

The whole run took 47 min 11 s and ended `release: FAILED` because of the
routed audit of seed 1. Every other stage passed.

## Place and route

`scripts/pnr.sh` with `--placer static` and the pre-place script
`scripts/pnr_pre_place.py` (the two gearing reset flops and the six transmit
line-buffer blocks at fixed sites, `doc/floorplan.rst`), no other nextpnr
option. Maximum frequency in MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90 | 111.6 | 99.8 | 103.1 | 109.1 |
| rx_sclk | 150 | 166.3 | 187.2 | 188.9 | 187.4 |
| tx_sclk | 150 | 168.4 | 195.5 | 211.1 | 196.8 |
| reg_clk | 50 | 102.2 | 135.9 | 139.3 | 131.5 |
| route time | | 25 min 17 s | 26 min 40 s | 24 min 19 s | 25 min 6 s |

    committed seed seed1: met; other seeds passing: 3 of 3

nextpnr printed no hold violation on any seed. It reports hold only as
violations, so there is no hold slack figure.

The worst core_clk paths are spread over the datapath, no longer in the
sequencer: in the medians on seeds 1 and 4 (8.96 and 9.17 ns), in the
backward store on seed 2 (10.02 ns, block RAM output to a register) and in the
pixel FIFO read on seed 3 (9.70 ns).

## Routed crossings

Every crossing of the table in `doc/clocks_resets.rst` was within its bound on
seeds 2 to 4. Seed 1 missed one:

    FAIL: crossing async -> rx_sclk routed 6.72 ns, bound 6.67 ns
    reset_n$tr_io (80,0) -> u_clock_reset.rx_reset_sync.reset_in LUT (33,68), 5.57 ns routing
        -> rx_reset LSR (33,64), 0.68 ns routing

| routed async -> rx_sclk (ns) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| this run | 6.72 | 4.16 | 5.49 | 4.53 |
| first attempt, fefb8f0 | 6.03 | 4.58 | 6.31 | 3.95 |

The path is the asynchronous assertion of the receive reset by RESET_N. Its
pin is in bank 1 at the top of the array and the receive logic sits on the
left, so the route crosses most of the die (115 tiles on seed 1), and over the
runs it has measured 3.6 to 6.7 ns. The reset is released through the
synchronizer, so the miss does not reach the function, but the bound is not
met and stays in the known issues. A fix for the next release is to assert the
receive synchronizer from a reg_clk flop fixed beside it, so that the long
route falls in the reg_clk domain (20 ns).

The gearing reset crossings that had failed before measured 1.86 to 2.84 ns
(reg_clk to rx_sclk) and 1.47 to 1.66 ns (reg_clk to tx_sclk).

## First attempt

The first release run, of commit fefb8f0 (same RTL), met core_clk on every
seed (113.8, 106.6, 114.4 and 116.8 MHz) but failed tx_sclk on the committed
seed, 145.73 MHz against 150 MHz:

    u_link_tx.framer.delayed_kind (56,15) -> ... -> tx_half (94,76), 4.60 ns net

The six line-buffer blocks and the framer had been placed at the top of the
array (Y 5 to 25), away from bank 3. The core writes the line buffer across a
clock crossing that the placer does not time, so nothing held it near the
pins. Commit fb06772 fixes the blocks in the block-RAM row beside bank 3. The
first attempt's simulations passed as in this run; its netlist stage was
stopped when the fix was made.

In this run the blocks sit at X107 to X118 in row Y82, but the framer of seed 1
still lies near the top right (median tile X109/Y21, 60 rows from its pins).
Its packet-end events feed the transmit counters of the register block at the
top of the array, which may be what holds it there; that was not checked.
tx_sclk was met on every seed (168.4 to 211.1 MHz), with the
least margin on seed 1, so the transmit margin still depends on the seed.

## Simulation

* Three consecutive 1280 x 720 frames at 60 frame/s with a commit in the first
  frame: every word and the statistics of every frame equal the model. Output
  offset over all 2,160 rows 289.140 to 289.162 us (13.012 to 13.013 line
  times, spread 22.1 ns) against the specification's 355.6 us. Measured over
  the run: input link 3.5392 Gb/s (stated 3.54), output link 1.7696 Gb/s
  (stated 1.77), 55.2993 Mpix/s in and out (stated 55.3). Simulated 50.4 ms.
  The rates are 60 ppm above nominal because the bench's SoC clock runs 60 ppm
  fast.
* The 25 short scenarios cover 1,914 of 2,010 RTL lines (95.2%).
* Four-state runs: no control output, handshake, valid flag or lane output is
  unknown from reset, idle and with one frame through both links; the frame's
  16 packets equal the model, and IRQ_N with its pull-up is high when released.
* The synth_ecp5 netlist runs top_smoke with every word equal to the model
  (yosys cell models read from the installation, the project's DP16KD and
  MULT18X18D models, the primitive models of `sim/ecp5`). Left out and named in
  its log: the register reset edge checks (no reset probes in a netlist) and
  the simulation-only order checks of the window store and the check path.

## Utilisation

Seed 1, from `scripts/floorplan_report.py` (a LUT is a placed logic cell, a
CCU2C counts as two):

| requirement row | LUTs est. | LUTs | FFs | RAMs est. | DP16KD | mult. est. | MULT18X18D |
|---|---|---|---|---|---|---|---|
| LVDS receive, deskew, deframe, CRC | 1,800 | 3,595 | 2,137 | 4 | 4 | 0 | 0 |
| backward-flow row store and bilinear fetch | 3,500 | 1,584 | 707 | 60 | 60 | 8 | 8 |
| flow and image delay, round-trip check | 900 | 1,308 | 1,461 | 45 | 45 | 2 | 2 |
| median window store | 1,500 | 1,068 | 2,778 | 30 | 30 | 0 | 0 |
| weight generators, 7 | 9,800 | 7,370 | 4,836 | 7 | 28 | 77 | 49 |
| weighted medians, 2 | 30,000 | 20,861 | 18,778 | 0 | 0 | 0 | 0 |
| output framing and LVDS transmit | 1,200 | 537 | 447 | 6 | 6 | 0 | 0 |
| register port, frame timing, counters, clock and reset | 1,600 | 3,420 | 3,130 | 0 | 1 | 0 | 1 |
| total | 50,300 | 39,743 | 34,274 | 152 | 174 | 87 | 60 |
| device | | 83,640 | 83,640 | | 208 | | 156 |

The large differences:

* Receive, twice the estimate: the eight lane trainers (eye search with DELAYF
  and word alignment) take about 300 LUTs each.
* Backward store, under half: the row store and the bilinear weights are in
  the 60 block RAMs and 8 multipliers, which leaves little fabric logic.
* Weight generators: four block RAMs each instead of one, because seven
  lookups a cycle need four dual-port copies of the range table (21 blocks
  more in all), and seven multipliers each instead of eleven.
* Medians, 70%: the carry-chain comparator trees are smaller than estimated.
  They hold 18,778 of the 34,274 flip-flops.
* Register port and control, twice the estimate: the sequencer (launch queue
  and 32-bit frame statistics) and the register block with its staging and
  committed tables.

Two PLLs of 4, 2 ECLKSYNCB, 2 CLKDIVF, 5 DCCA, 13 IOLOGIC and 21 I/O pins.

## Not run or not met

* Routed audit of seed 1: async -> rx_sclk 6.72 ns against 6.67 ns (above).
* nextpnr gives no hold slack figure, only the absence of violations.
* The data-sheet figures of the timing budgets stay assumed.
* No run at the nine-row reach of the next release.
