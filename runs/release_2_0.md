# Release 2.0

Release 2.0 is the reach-9 image, commit e18e716. It took three runs of
`make release` (`scripts/release.sh`), each on a clean clone of its commit with
an empty build folder, on the 15-core development machine. The first two
missed core_clk on every seed, and their fixes are described below. The third
run, of e18e716, met every clock on the committed seed and on two of the three
other seeds, and every other stage passed. The script still ended `release:
FAILED`, because its pnr stage takes the exit status of all four nextpnr runs
and seed 3 missed core_clk, which the release rule allows (committed seed and
at least one of three others).

    commit e18e716161c5188fdc0e134dcea98228534cecd1, working tree clean
    Yosys 0.69+post (git sha1 v0.69)
    nextpnr-ecp5 0.11.1, Project Trellis ecppack 1.4-12-ge821bcb
    Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.11.7

## Stages

| stage | result | wall |
|---|---|---|
| lint | pass | 36 s |
| synth | pass | 5 min 55 s |
| audit (pack on the real pins) | pass | 1 min 8 s |
| fourstate (Icarus, idle link) | pass | 1 min 14 s |
| fourstate_traffic (Icarus, one 64 x 16 frame) | pass, 16 packets as the model | 6 min 43 s |
| coverage (38 short scenarios) | pass, 95.9% of RTL lines (1,972 of 2,056) | 8 min 48 s |
| full_size (three full-size scenarios side by side) | pass | 22 min 20 s |
| netlist_smoke (top_smoke on the synth_ecp5 netlist) | pass | 26 min 22 s |
| pnr (seeds 1 to 4 side by side) | exit status 2: seed 3 missed core_clk | 24 min 44 s |
| timing (four-seed table) | pass, committed seed met, 2 of 3 others | |
| routed_audit_seed1 to seed4 | pass, 518 checks each | |
| bitstream (ecppack, seed 1) | pass, 1,429,945 bytes compressed | 5 s |
| floorplan tables | pass | 1 min 13 s |

The whole run took 35 min 43 s.

## Place and route

`scripts/pnr.sh` with `--placer static`, the pre-place script (gearing resets,
the rx and tx reset synchronizers with their request flops, the six
line-buffer blocks and the framer's 16 output flops at fixed sites) and the
post-route table of paths from RESET_N and the PLL locks. Maximum frequency in
MHz:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 | release 1.0 (reach 8) |
|---|---|---|---|---|---|---|
| core_clk | 90 | 91.2 | 94.6 | **77.6** | 95.9 | 99.8 to 111.6 |
| rx_sclk | 150 | 165.6 | 159.6 | 158.9 | 166.9 | 166.3 to 188.9 |
| tx_sclk | 150 | 199.3 | 205.6 | 222.8 | 213.1 | 168.4 to 211.1 |
| reg_clk | 50 | 121.4 | 119.1 | 127.6 | 115.1 | 102.2 to 139.3 |
| route time | | 21 min 35 s | 21 min 8 s | 17 min 41 s | 24 min 37 s | |

    committed seed seed1: met; other seeds passing: 2 of 3

nextpnr printed no hold violation on any seed. The core_clk margin is thin:
1.3% on the committed seed, 5 to 7% on seeds 2 and 4.

Worst paths:

* core_clk. Seed 1 (10.97 ns) inside the sequencer, from the queue head
  through the head-entry read and due-time compare into `launch_due`; seed 2
  (10.57 ns) the read side of the pixel FIFO; seed 4 (10.43 ns) from the
  sequencer's row-step count into the ingest's hold. Seed 3 (12.89 ns) runs
  from the queue head through the frame-active test and the input-error
  decision to the tail timer, with nets of 3.39 and 3.08 ns between the
  sequencer and the ingest, which the placer pulled across the array. Every
  one is mostly routing.
* rx_sclk. The deframer's decision logic, 5.99 to 6.27 ns on seeds 1, 2 and 4,
  from a lane's sync flag or a state flop to `due_valid`.

## Routed crossings

The routed audit passed on all four seeds, 518 checks each: every pin and I/O
standard, the frequencies, every crossing of the table in
`doc/clocks_resets.rst` within its bound, and every routed path from RESET_N
and the PLL locks (`async_paths.tsv`) within the bound of the domain it ends
in. No asynchronous path reaches rx_sclk or tx_sclk; the crossing that failed
in release 1.0 now ends in reg_clk.

## Simulation

* Three 1280 x 720 frames at 60 frame/s with a commit in the first: every word
  and every frame's statistics equal the model. Output offset over all 2,160
  rows 311.363 to 311.385 us (14.012 to 14.013 line times, spread 22.2 ns)
  against 355.6 us. Input link 3.5392 Gb/s (stated 3.54), output link
  1.7696 Gb/s (stated 1.77), 55.2993 Mpix/s in and out (stated 55.3).
* Two 1280 x 720 flow-limits frames: every word as the model, offsets 311.363
  to 311.385 us. Frame 1 holds every reach-edge kind, for example 153 and 222
  landings exactly 9 rows up and down near the top edge, 232 and 229 near the
  bottom, and 1,708 and 1,728 flows just past the reach.
* A default frame sent 16.3 us after RESET_N and the next frame: both as the
  model, offsets 311.359 to 311.382 us.
* The netlist smoke test passes, every word equal to the model.
* The four-state runs show no unknown control output, handshake, valid flag or
  lane output after reset.
* Coverage: 1,972 of 2,056 RTL lines (95.9%) over the 38 short scenarios.

## Utilisation

Seed 1, from `scripts/floorplan_report.py`:

| requirement row | LUTs est. | LUTs | release 1.0 | FFs | RAMs est. | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| LVDS receive, deskew, deframe, CRC | 1,800 | 3,592 | 3,595 | 2,134 | 4 | 4 | 0 |
| backward-flow row store and bilinear fetch | 3,500 | 1,710 | 1,584 | 703 | 60 | 66 | 8 |
| flow and image delay, round-trip check | 900 | 1,891 | 1,308 | 1,472 | 45 | 50 | 2 |
| median window store | 1,500 | 1,095 | 1,068 | 2,778 | 30 | 30 | 0 |
| weight generators, 7 | 9,800 | 7,370 | 7,370 | 4,836 | 7 | 28 | 49 |
| weighted medians, 2 | 30,000 | 20,861 | 20,861 | 18,778 | 0 | 0 | 0 |
| output framing and LVDS transmit | 1,200 | 549 | 537 | 449 | 6 | 6 | 0 |
| register port, frame timing, counters, clock and reset | 1,600 | 4,784 | 3,420 | 4,177 | 0 | 1 | 1 |
| total | 50,300 | 41,852 | 39,743 | 35,327 | 152 | 185 | 60 |
| device | | 83,640 | | 83,640 | | 208 | 156 |

Against release 1.0 the register, frame timing and supervision row grew by
1,364 LUTs (the launch queue with widths, end markers and its one-hot entry
select), the delay and check row, which holds the ingest, by 583, and the
backward store by 126 (22 row slots). Of the 583, the reach-9 build of the
release-1.0 RTL (`runs/pnr5_reach9_probe.md`) accounts for 154; the rest came
with the ingest's registered header tests. 2 of 4 PLLs.

## Earlier runs

### First run, 2817c4a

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

### Second run, c4c6fdf

The second run passed the same simulation stages and the routed audit, and no
seed met every clock:

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90 | **89.2** | **88.7** | **84.4** | 102.0 |
| rx_sclk | 150 | 161.2 | **141.5** | **146.2** | **130.5** |
| tx_sclk | 150 | 197.2 | 174.6 | 192.3 | 183.8 |
| reg_clk | 50 | 121.7 | 117.6 | 124.0 | 123.8 |

The frame-start chain was gone from the worst paths, but the in-line header
test behind it was as deep: seeds 1 and 2 (11.20 and 11.27 ns, 8 LUT levels)
ran from the ingest's header fields through the sequencer's row and frame
compares into the write enables of the launch queue, and seed 3 (11.85 ns)
from the frame's row count through the cut decision into the frame counters.
rx_sclk failed on three seeds in the deframer, 6.21 to 7.66 ns through 9 to
10 LUT levels from the registered training-word test through the early-end
and framing decisions to `due_valid`.

Commit e18e716 made three changes, each keeping the function: the ingest
compares a header's row and frame with the sequencer's expected ones when it
takes the header (the sequencer refuses the header in line in the cycle after
the expected values moved, because that compare saw the old values; the
specification states it); the frame's row count carries a registered non-zero
flag; and the deframer's training-word and count tests are one flop each, with
a flop for the early-end run length. unit_sequencer, unit_link, the 39 CI
scenarios and the four-state run passed before the release run.

The bitstream stage of the first two runs' script re-ran place and route of
seed 1 when its configuration was missing after a failed stage; those runs
were stopped there, and the stage now fails at once instead.

## Not met or not run

* Seed 3 misses core_clk (77.6 MHz), and the committed seed meets it with
  1.3% to spare. The core_clk paths are mostly routing between the sequencer
  and the ingest; the margin depends on where the placer puts the two.
* The pnr stage reports a failure whenever one seed misses a clock, so the
  script's last line is `release: FAILED` even when the timing stage, which
  applies the release rule, passes.
* No hold slack figure: nextpnr reports hold only as violations (none).
