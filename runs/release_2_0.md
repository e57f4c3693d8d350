# Release 2.0 attempts at reach 9

Two runs of `make release` (`scripts/release.sh`), each on a clean clone of
its commit with an empty build folder, on the 15-core development machine.
Both ended `FAILED` on place and route: every simulation stage, the netlist
smoke test, the routed crossing audit and coverage passed, but no seed met
every clock. Release 2.0 is therefore not made; release 1.0 (fb06772,
`runs/release_1_0.md`) stays the released image.

    Yosys 0.69+post (git sha1 v0.69)
    nextpnr-ecp5 0.11.1, Project Trellis ecppack 1.4-12-ge821bcb
    Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.11.7

## Stages of the second run (c4c6fdf)

| stage | result | wall |
|---|---|---|
| lint | pass | 39 s |
| synth | pass | 6 min 18 s |
| audit (pack on the real pins) | pass | 1 min 2 s |
| fourstate (Icarus, idle link) | pass | 1 min 37 s |
| fourstate_traffic (Icarus, one 64 x 16 frame) | pass, 16 packets as the model | 8 min 13 s |
| coverage (38 short scenarios) | pass, 95.9% of RTL lines (1,967 of 2,051) | 9 min 24 s |
| full_size (three scenarios side by side) | pass | 24 min 33 s |
| netlist_smoke (top_smoke on the synth_ecp5 netlist) | pass | 27 min 31 s |
| pnr (seeds 1 to 4 side by side) | **fail**, no seed meets every clock | 30 min 3 s |
| timing | **fail**, committed seed not met, 0 of 3 others | |
| routed_audit_seed1 to seed4 | pass, 518 checks each | |
| bitstream, floorplan tables | not run (see below) | |

The whole run took about 40 minutes. The bitstream stage of this release
script re-ran place and route of seed 1 when its configuration was missing
after the failed stage; the run was stopped there, after the routed audits,
and the script now fails that stage at once. No bitstream of the reach-9
design was packed in either run.

## Place and route

`scripts/pnr.sh` with `--placer static`, the pre-place script (gearing resets,
rx and tx reset synchronizers with their request flops, the six line-buffer
blocks and the framer's 16 output flops at fixed sites) and the post-route
path table. Maximum frequency in MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | release 1.0 (reach 8) |
|---|---|---|---|---|---|---|
| core_clk | 90 | **89.2** | **88.7** | **84.4** | 102.0 | 99.8 to 111.6 |
| rx_sclk | 150 | 161.2 | **141.5** | **146.2** | **130.5** | 166.3 to 188.9 |
| tx_sclk | 150 | 197.2 | 174.6 | 192.3 | 183.8 | 168.4 to 211.1 |
| reg_clk | 50 | 121.7 | 117.6 | 124.0 | 123.8 | 102.2 to 139.3 |
| route time | | 29 min 56 s | 23 min 44 s | 29 min 1 s | 24 min 14 s | |

    committed seed seed1: NOT met; other seeds passing: 0 of 3

nextpnr printed no hold violation on any seed. Utilisation (seed 2): 41,826
LUTs and 35,327 FFs of 83,640, 185 of 208 DP16KD, 60 of 156 MULT18X18D, 2 of
4 PLLs. Against release 1.0 the register, frame timing and supervision row
grew from 3,420 to 4,764 LUTs (the launch queue with widths, end markers and
its one-hot entry select), the delay and check row from 1,308 to 1,899 and the
backward store from 1,584 to 1,710; the other rows are unchanged.
`scripts/floorplan_report.py` gives the full table per unit.

The worst paths:

* core_clk, seeds 1 and 2 (11.20 and 11.27 ns, 8 LUT levels): the ingest's
  header fields through the in-line header test (row and frame compares) of
  the sequencer into the write enables of the launch queue. Seed 3 (11.85 ns):
  the row count of the frame through the cut decision into the frame counters.
  Seed 4 meets core_clk at 102.0 MHz.
* rx_sclk, every seed (6.21 to 7.66 ns, 9 to 10 LUT levels): inside the
  deframer, from the registered training-word test through the early-end and
  framing decisions to `due_valid`. The same logic reached 228.7 MHz out of
  context and 156 to 161 MHz in the four runs of `runs/pnr6_reset_requests.md`,
  so its margin in the device depends on placement.

## Routed crossings

The routed audit passed on all four seeds, 518 checks each, with the table of
paths from RESET_N and the PLL locks (`async_paths.tsv`). No asynchronous path
reaches rx_sclk or tx_sclk; the crossing that failed in release 1.0 now ends
in reg_clk.

## Simulation (second run)

* Three 1280 x 720 frames at 60 frame/s with a commit in the first: every word
  and every frame's statistics equal the model. Output offset over all 2,160
  rows 311.363 to 311.385 us (14.012 to 14.013 line times, spread 22.2 ns)
  against 355.6 us. Input link 3.5392 Gb/s (stated 3.54), output link
  1.7696 Gb/s (stated 1.77), 55.2993 Mpix/s in and out (stated 55.3).
* Two 1280 x 720 flow-limits frames: every word as the model, offsets 311.363
  to 311.385 us; each frame holds every reach-edge kind, for example frame 1
  with 153 and 222 landings exactly 9 rows up and down near the top edge, 232
  and 229 near the bottom, and 1,708 and 1,728 flows just past the reach.
* A default frame 16.3 us after RESET_N and the next frame: both as the model,
  offsets 311.359 to 311.382 us.
* The netlist smoke test passes, every word equal to the model.
* The four-state runs show no unknown control output, handshake, valid flag or
  lane output after reset.

## First attempt

The first run, of commit 2817c4a, passed the same simulation stages (95.9%
coverage) and the routed audit of all four seeds, and failed core_clk on
every seed:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90 | **83.5** | **89.2** | **67.9** | **90.0** (89.99) |
| rx_sclk | 150 | 161.1 | 167.4 | **149.4** | 155.2 |
| tx_sclk | 150 | 190.2 | 201.7 | 190.4 | 197.1 |
| reg_clk | 50 | 118.4 | 132.4 | 121.8 | 132.0 |

Every worst core_clk path began at the header fields of the ingest and ran
through the sequencer's frame-start test into the write enables of its launch
queue:

    seed 3, 14.72 ns: u_ingest.header_event (24,78) -> header_width_ok LUT -> 2.84 ns
        -> u_sequencer.new_frame LUT (80,87) -> row_overdue LUTs (64,86), (98,86)
        -> queue_end[6] CE LUTs (111,88), (68,89) -> 2.27 ns -> queue_frame[0] (113,90)

Carrying each row's width and a last-row flag in the launch command had made
the queue entries that a frame start writes depend on two sums (the head, the
launch of the same cycle and the kept or marked entry), decoded per entry
behind the frame-start test. Commit c4c6fdf registers the opening test in the
ingest and selects those entries from a one-hot copy of the head and its two
successors, with no change of function (unit_sequencer and the 39 CI scenarios
pass). That removed the frame-start chain from the worst paths of the second
run, which gained on seeds 1, 3 and 4 (core_clk 83.5, 67.9 and 90.0 MHz to
89.2, 84.4 and 102.0 MHz), but the in-line header test behind it is as deep,
and rx_sclk lost margin on three seeds with the changed placement.

## What was not done, and what comes next

* No seed meets every clock, so there is no reach-9 bitstream and no
  release 2.0. Two attempts have been made.
* The next attempt needs two changes. In the core, the row and frame compares
  of the in-line header test can be made in the ingest when the header is
  taken, against the sequencer's expected row and frame, with the header
  refused in the cycle after a missing-row decision or a frame start so that
  a stale compare cannot queue a row; the frame's row count can carry a
  registered non-zero flag for the cut decision. In the receive link, the
  deframer's decision logic (early end, framing, due_valid) should take its
  word tests one stage earlier so that it is a few LUT levels from registers.
* `doc/floorplan.rst` still shows the unit regions of the runs in
  `runs/pnr6_reset_requests.md`, not of a release-2.0 run.
