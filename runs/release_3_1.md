# Release 3.1

Release 3.1 is commit 9dc992e at reach 9: release 3.0 with four repairs.

* A frame start is a flagged header of row 0. The receive link took header
  bit 27 alone, so a good packet of row k > 0 with the flag counted in
  INPUT_FRAMES and restarted the frame watchdog, and the core let such a
  header cancel the apply after the input error.
* STATUS.RX_CLOCK_PRESENT is the supervisor's acceptance alone. A soft rx reset
  with the clock running read 0 there and held the watchdog.
* The rx_sclk to core_clk crossing (the pixel FIFO's Gray write pointer) is
  bounded at 6.67 ns, the shorter period, instead of 11.11 ns.
* The first flop of each SPI pin synchronizer is fixed under its pad, and the
  routed audit checks each pad-to-flop route against 4 ns and MOSI against
  SCK within 2 ns (the host port budget, SPI input routes).

IDENTIFICATION reads 0x4D463109. One `make release` from a clean clone of
9dc992e, with an empty build folder, ran for 47 min 25 s and ended
`release: every stage passed`.

    commit 9dc992e66bdf3d8ad21c0dd93062f8c1f4b07f49
    working tree clean
    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5 -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Project Trellis ecppack Version 1.4-12-ge821bcb
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    g++ (Debian 12.4.0-5) 12.4.0
    Python 3.11.7

The tests of the repairs (top_frame_start_flag_row, top_rx_reset_clock_present
and top_frame_start_flag_apply) fail on release 3.0's RTL and pass on this
one. A first release run on c0ad1d2, the same RTL, passed every stage with
the same figures below (nextpnr is deterministic for one netlist and seed),
but at that commit the register block's unit test still expected release
3.0's IDENTIFICATION and failed in CI; 83cc055 corrects the test and 9dc992e
adds the SPI flops to the floorplan template.

## Stages

| stage | result | wall |
|---|---|---|
| lint | pass | 40 s |
| synth | pass | 3 min 0 s |
| audit (pack on the real pins) | pass | 22 s |
| fourstate, fourstate_traffic (Icarus) | pass | 29 s, 2 min 29 s |
| coverage (short scenarios) | pass, 97.2% of RTL lines (2,402 of 2,470) | 8 min 13 s |
| full_size (six full-size scenarios, four side by side) | pass | 26 min 2 s |
| netlist_smoke (top_smoke on the synth_ecp5 netlist) | pass | 17 min 39 s |
| pnr_seed1 to pnr_seed4 (side by side) | every seed met every clock | 42 min 10 s (seed 1) |
| timing (release rule) | pass, committed seed and 3 of 3 others, all four met | |
| routed_audit_seed1 to 4 | pass, 516 checks each | |
| bitstream (ecppack, seed 1) | pass, 1,517,196 bytes compressed | 3 s |
| floorplan tables and document | pass | 52 s |
| coverage_target (90% of lines) | pass | |

## Place and route

`scripts/pnr.sh` with `--placer static`, the committed LPF and the pre-place
constraints of release 3.0 plus the three SPI flops. Maximum frequency in MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | lowest margin | release 3.0 |
|---|---|---|---|---|---|---|---|
| core_clk | 90 | 100.3 | 106.5 | 112.7 | 103.0 | +11.4% (seed 1) | 104.6 / 108.9 / 107.5 / 108.0 |
| rx_sclk | 150 | 176.0 | 188.7 | 174.6 | 168.9 | +12.6% (seed 4) | 192.0 / 202.7 / 206.6 / 217.5 |
| tx_sclk | 150 | 193.8 | 159.5 | 167.6 | 200.3 | +6.3% (seed 2) | 200.3 / 163.4 / 175.4 / 166.4 |
| reg_clk | 50 | 93.6 | 96.9 | 92.9 | 96.4 | +85.8% (seed 3) | 89.2 / 95.1 / 83.8 / 92.7 |
| nextpnr time | | 42 min 10 s | 13 min 56 s | 28 min 53 s | 13 min 40 s | | |

    committed seed seed1: met every clock
    other seeds meeting every clock: 3 of 3 (seed2, seed3, seed4)
    all four seeds met every clock
    timing: release rule met (committed seed and 3 of 3 others)

nextpnr printed no hold violation. The seeds ran beside the simulation
stages and a CI run, which explains the spread of their times. The repairs
add a flop and an 11-bit compare to the ingest's header fields and nothing to
the timed paths of the links, so the changes of margin against release 3.0
are seed-to-seed placement. The worst tx_sclk path (seed 2, 6.27 ns, 4.97 ns
of routing) is the framer's next_kind through the launch accept to the
accept's flop at X64, the launch accept placed beside the crossing from the
core as in `runs/pnr11_link_test.md`:

    Info:   clk-to-q  0.40  0.40 Source u_link_tx.framer.next_kind_TRELLIS_FF_Q_1.Q
    Info:    routing  1.46  2.76 Net u_link_tx.lb_read_LUT4_Z_B_LUT4_A_1_D_LUT4_Z_D[0] (114,73) -> (88,71)
    Info:    routing  1.48  4.42 Net u_link_tx.accept_LUT4_Z_C[3] (88,71) -> (62,69)
    Info:      setup  0.00  6.27 Source u_link_tx.start_LUT4_D_Z_TRELLIS_FF_CE.CE
    Info: 1.29 ns logic, 4.97 ns routing

Worst core_clk path of each seed (`doc/floorplan.rst`): seeds 1 and 3 in the
median adder trees (9.97 and 8.87 ns), seeds 2 and 4 from the check path's
delay block RAM (9.39 and 9.70 ns).

A four-seed run of the same RTL before the release byte changed (IDENTIFICATION
0x4D463009, build folder of the checkout) met every clock on all four seeds
too: core_clk 101.5 / 108.8 / 103.1 / 109.6, rx_sclk 178.7 / 186.3 / 171.2 /
171.5, tx_sclk 169.5 / 182.9 / 173.3 / 180.4 MHz, and its audit passed with the
same crossing and pin-route figures. It decided that the release could start.

## Routed crossings and pin routes

Every seed passed the routed audit, 516 checks each (494 in release 3.0, the
rest the SPI routes): every pin and I/O standard, the frequencies, every
crossing within its bound, every routed path from RESET_N, the SPI pins and
both PLL locks within the bound of its end domain, and the SPI routes against
the table of `doc/timing_budgets.rst`.

| seed | rx_sclk to core_clk (bound 6.67) | SCK pad to flop (4) | CS_N (4) | MOSI (4) | MOSI less SCK (2) | CS_N to MISO enable (10) | reg_clk to pins (10) | PLL_CORE LOCK to its flop (11.11) |
|---|---|---|---|---|---|---|---|---|
| 1 | 2.61 | 0.75 | 0.79 | 0.75 | +0.00 | 2.36 | 5.88 | 1.74 |
| 2 | 2.44 | 0.75 | 0.79 | 0.75 | +0.00 | 2.40 | 4.34 | 1.52 |
| 3 | 3.57 | 0.75 | 0.77 | 0.75 | +0.00 | 2.32 | 5.98 | 1.52 |
| 4 | 2.40 | 0.75 | 0.79 | 0.75 | +0.00 | 2.44 | 6.34 | 1.47 |

Figures in ns, bounds in parentheses.

The pad-to-flop figures are nextpnr's route delays from the pad cell's output.
The 1 ns of input buffer in the budget is assumed.

## Simulation

* Three 1280 x 720 frames at 60 frame/s with a commit in the first: every word
  and every frame's statistics equal the model. Output offset over all 2,160
  rows 311.381 to 311.403 us (spread 22.2 ns) against 355.6 us, as in release
  3.0. Input link 3.5392 Gb/s, output link 1.7696 Gb/s, 55.2993 Mpix/s in and
  out.
* The full-size link test, two flow-limits frames, a default frame after
  RESET_N, and the early and narrow first frames: every word as the model,
  offsets 311.377 to 311.403 us.
* The netlist smoke test passes, every word equal to the model.
* The four-state runs show no unknown control output, handshake, valid flag or
  lane output after reset.
* Coverage: 2,402 of 2,470 RTL lines (97.2%) over the short scenarios.

## Utilisation

Seed 1: 46,294 LUTs and 40,704 FFs of 83,640, 185 of 208 DP16KD, 60 of 156
MULT18X18D, 2 of 4 PLLs (release 3.0: 46,401 LUTs, 40,703 FFs). The rows are
in `doc/floorplan.rst`.

## Placement

`runs/placement.png` is seed 1. `doc/floorplan.rst` is generated from this run.

## Not run or not met

Nothing failed. The commit soak and the all-SPI soak were not run on this
RTL, and the out-of-context runs of the ingest with the sequencer were not
repeated for the row-zero flag.
