# mansard-of

Production image of the flow-refinement FPGA on the front-camera board. The SoC
sends the image, the forward flow and the backward flow of every pixel
(1280x720, 60 frame/s) over eight LVDS lanes at 600 Mb/s. The FPGA marks
occluded pixels by a round-trip check, replaces each forward flow by the
weighted median of the unoccluded flows in its 7x7 window, and returns a 32-bit
word per pixel over four lanes. The device is the LFE5U-85F-8BG554 (grade 8,
CABGA554), with a 90 MHz datapath. The image is built with a vertical reach of
9 rows (a pixel is also occluded when it lands more than 9 rows away), and
each row leaves about 311.4 us after its input. Release 1.0 was built at a
reach of 8, which stays a build option (`make ... REACH=8`).

| document | contents |
|---|---|
| doc/specification.rst | function and arithmetic, row schedule, launch offset, error rule, resets, sizes |
| doc/interface.rst | ports, both link formats, SPI transaction, register map |
| doc/pin_plan.rst | every port with its ball, bank, VCCIO and I/O standard |
| doc/clocks_resets.rst | PLLs, edge clocks, resets, start-up, clock-domain crossings |
| doc/timing_budgets.rst | receive, transmit and SPI budgets |
| doc/floorplan.rst | unit placement, block RAM and multiplier sites, fixed sites, per-unit utilisation, core_clk paths |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| model/README.rst | bit-exact C++ model, scene generator and file formats |
| tests/top/README.md | top-level testbench, its scenarios, the commit soak and the netlist run |
| tests/fourstate/README.md | four-state runs of the top level, idle and with one frame |
| runs/ | records of the runs that decided something |

## Build and test

The tools are yosys (0.69, with synth_ecp5), nextpnr-ecp5 (0.11) with ecppack
and the Trellis database, Verilator 5, Icarus Verilog, g++ and Python 3 with
docutils. `.ci/run` installs whatever of these is missing from Debian's
packages and then runs the test command:

    make test

It runs every check of `tests/checks.list`, six at a time, and ends with a line
`N passed, N failed`. A check listed as a known miss must still fail, and is
reported as such. The checks are:

| check | what it runs |
|---|---|
| lint, lint_reach8 | `verilator --lint-only -Wall` of the whole top level with the primitive models, at reach 9 and at reach 8, each with the reach given as a sized and as an unsized literal |
| docs | every reStructuredText document renders without warnings |
| model_self, model_tests, model_tests_reach8 | the model's own checks on every scene case, and the independent model tests with their random and directed frames at reach 9 and at reach 8 (the tests written for one reach set it themselves) |
| unit_median, unit_check, unit_window, unit_link, unit_ctrl, unit_sequencer | unit testbenches |
| timing_rule | the release rule of the timing stage on constructed seed results, among them a committed seed that misses |
| clocking | the clock and reset unit with both PHYs looped back through the primitive models, with clock loss and return and each PLL unlock (Icarus) |
| fourstate | the whole top level under Icarus from power-up: no control output or handshake stays unknown after the resets end |
| fourstate_traffic | the same with one 64 x 16 frame through both links: no control, handshake, valid or lane signal unknown, every packet as the model, IRQ_N with its pull-up |
| netlist_models | the DP16KD and MULT18X18D simulation models that the netlist run uses, against the RTL's inferred memories and multipliers on synthesized test blocks |
| audit_selftest, audit_committed | the constraint audit on changed copies of the LPF, and on the committed LPF |
| top_scenarios | 46 scenarios of the top-level testbench on short or narrow frames, among them a 40-frame commit soak, a 16 x 720 frame, frame starts, resets and PLL unlocks near a launch, two frame starts within the cut guard, a frame start racing an idle apply, resets after a frame's last launch, a snapshot in the cycle its statistics arrive, and a tx reset between two launches, and its planted expectations |
| top_smoke_reach8 | top_smoke with the design and the testbench built at reach 8 |
| synth_pack_audit | yosys synth_ecp5 of the whole design, nextpnr pack on the real pins, and the audit of the packed clocks |
| faults | the planted faults of `tests/faults/faults.tsv`, each of which its check must catch |

`make test` builds into `build/` (CI uses `build-ci/`). `build/` may be a link
to a cache folder. The synthesis stage redoes itself when the content of its
inputs or the reach changes, not their dates.

The vertical reach is a build option, `REACH=9` (the default) or `REACH=8`. It
reaches lint, synthesis (`chparam` on `mansard_top`) and the top-level
testbench, which builds each reach into a folder of its own and stops at
power-up when IDENTIFICATION gives another reach, for example
`make synth REACH=8` or `REACH=8 tests/top/run_scenarios.sh top_smoke`.

Other targets:

| target | what it runs |
|---|---|
| `make synth` | yosys synth_ecp5 of `mansard_top`, with the utilisation |
| `make pnr SEED=n` | nextpnr-ecp5 on the real pins, seed n, with no relaxing option |
| `make release` | everything a release needs, from an empty build folder: lint, synthesis, pack and audit, four seeds side by side (a stage per seed that records met, missed clock or no result, and fails only on no result), the timing stage that applies the release rule (committed seed and at least one of the three others meet every clock, hold too, all four with a result) and also says whether all four met and each clock's lowest margin, the routed crossing audit of every seed, the bitstream, the full-size scenarios (three frames with a commit, two flow-limits frames, a frame right after RESET_N, and a first frame before training and one of another width before the first apply, each followed by a default frame), the netlist smoke test, both four-state runs, coverage with its 90% line target, the floorplan tables and the floorplan document. The last line is `release: every stage passed` or `release: FAILED` with the failed stages (`scripts/release.sh`, stage table and logs in `$BUILD/release`). `scripts/release.sh --recheck BUILD` keeps the tool stages' recorded results in that folder and runs every decision again. |
| `make full-frame` | one 1280x720 frame through the top-level testbench |
| `make full-frames` | three 1280x720 frames at 60 frame/s with a commit in the first, output offsets and link rates |
| `make flow-limits-full` | two 1280x720 frames of the flow-limits scene, flows at and past the reach near both frame edges |
| `make netlist-smoke` | top_smoke on the synth_ecp5 netlist with the yosys cell models (about 25 minutes) |
| `make soak SEEDS="1 2 3 4"` | the commit soak, 100 short frames a seed |
| `make soak-spi SEEDS="1 2 3"` | the commit soak with every table entry written over SPI, 400 short frames a seed |
| `make fourstate-traffic` | the four-state run with one frame |
| `make ooc` | out-of-context timing of the weighted medians and of the ingest with the sequencer at 120 MHz, and of the receive link at 200 MHz |
| `make model` | the model library and its tools |

## Release 1.0

Release 1.0 is commit fb06772, built at a reach of 8. One `make release` from
a clean checkout of that commit, with an empty build folder, is recorded in
`runs/release_1_0.md` (stages, tool versions, the four-seed table, report
lines, utilisation per unit, bitstream size, wall times). Every stage passed
except the routed crossing audit of the committed seed, which missed one
bound by 50 ps (RESET_N to the receive reset synchronizer, since fixed), so
that run ended `FAILED`. It stays the released image.

The hand-off documents are the pin and bank plan (`doc/pin_plan.rst` with
`constraints/mansard.lpf`), the clock and reset plan (`doc/clocks_resets.rst`),
the floorplan (`doc/floorplan.rst`), the interface (`doc/interface.rst`), the
timing budgets (`doc/timing_budgets.rst`) and the specification
(`doc/specification.rst`).

## Release 2.0

Release 2.0 is commit e18e716, the reach-9 image. One `make release` from a
clean checkout of that commit, with an empty build folder, made the figures of
Status below; `runs/release_2_0.md` is its record (stages, tool versions, the
four-seed table beside release 1.0, routed crossings, utilisation per unit
beside the estimates and beside release 1.0, bitstream size, wall times, the
two earlier runs and their fixes). Every clock is met on the committed seed
and on two of the three others, and every other stage passed. The script's
last line is `release: FAILED` only because its pnr stage reports seed 3,
which misses core_clk (known issue 1). Commits after e18e716 change documents,
run records, the placement picture, a comment of the testbench, and the model
tests, which CI now also runs at reach 8.

The hand-off documents are those listed under Release 1.0, updated for reach
9, with the floorplan taken from this run.

## Status

At reach 9, from the release run of commit e18e716 unless another run is named:

* The whole function is built at full size: receive PHY and link with eye
  training, deskew, deframing and CRC, the 22-row backward store with bilinear
  fetch, the 10-row delay and round-trip check, the window store with 4:2:2
  window registers, seven weight generators, two weighted medians, the
  three-row line buffer and transmit link with each row's width carried in its
  launch command, and the SPI register block with commit and apply.
* Every clock is met on the committed seed (1) and on seeds 2 and 4, with no
  relaxing option: core_clk 91.2, 94.6 and 95.9 MHz against 90, rx_sclk 165.6,
  159.6 and 166.9 MHz and tx_sclk 199.3, 205.6 and 213.1 MHz against 150,
  reg_clk 115.1 to 121.4 MHz against 50. Seed 3 misses core_clk at 77.6 MHz
  (rx_sclk 158.9, tx_sclk 222.8). nextpnr printed no hold violation.
* The routed crossing audit (pins, I/O standards, frequencies, every crossing
  bound and every routed path from RESET_N and the PLL locks, 518 checks)
  passes on all four seeds. The rx and tx reset synchronizers are asserted
  from reg_clk request flops fixed beside them, and no asynchronous path
  reaches a link clock. The framer's output register is fixed beside the
  transmit lanes, and the transmit link lies beside bank 3.
* Three consecutive 1280x720 frames at 60 frame/s, with a commit of a new
  threshold, position weights and range table in the first: every word and
  every frame's statistics equal the model. The output offset of all 2,160
  rows is 311.363 to 311.385 us (14.01 line times, spread 22.2 ns) against the
  specification's 355.6 us. Measured over the run: 3.5392 Gb/s in, 1.7696 Gb/s
  out and 55.2993 Mpix/s, against the stated 3.54 Gb/s, 1.77 Gb/s and
  55.3 Mpix/s. Two full-size frames of the flow-limits scene (flows at and
  just past the reach, landings exactly 9 rows away near both edges) and a
  default frame sent 16.3 us after RESET_N also equal the model.
* The smoke test passes on the synth_ecp5 netlist, every word equal to the
  model (two checks that need the RTL hierarchy left out, known issue 5).
* The four-state runs (Icarus) show no unknown control output, handshake,
  valid flag or lane output after reset, idle and with one frame.
* The 38 short scenarios cover 95.9% of the RTL's lines (1,972 of 2,056).
* The bitstream packs (1,429,945 bytes, compressed).
* Utilisation (seed 1): 41,852 LUTs and 35,327 FFs of 83,640, 185 of 208
  DP16KD, 60 of 156 MULT18X18D, 2 of 4 PLLs.

Outside the release run, each naming its own run:

* CI runs 39 top-level scenarios at reach 9 (among them per-frame width,
  height and line period commits at the last moment, frames cut by a frame
  start, CRC errors on rows 13 and 719, frame starts and every domain reset
  within 0.1 line time of a launch, and a tx reset between two launches) and
  top_smoke at reach 8.
* The commit soak on the release RTL (commit 2dac285) ran 300 frames with 208
  commits over three seeds, and its all-SPI mode 400 frames with 3 whole
  commits on one seed, every word as the model; before the launch command
  change the all-SPI mode ran 1,600 frames with 12 whole commits over four
  seeds (`runs/commit_soak.md`). top_full (one 1280x720 frame) passed on the
  same commit, offsets 311.363 to 311.385 us.
* The check path at reach 9 reaches 136.3 and 133.4 MHz out of context against
  120 MHz (`runs/ooc_check_reach9.md`). The medians reach 127.9 and 132.9 MHz
  (`runs/ooc_wmedian.md`, unchanged RTL).
* The model tests, the model's own checks, every unit testbench, the
  simulation models of the netlist run and the constraint audit pass in CI, and
  each was seen to fail on planted faults. The four planted faults of
  `tests/faults/faults.tsv` are caught.

CI (`.ci/run` in a fresh clone of commit eed3a3d, the release RTL with
documents, records and the reach-8 model-test check added, with an empty HOME)
took 11 min 4 s on this machine: 22 passed, 0 failed, and the one known miss
below.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. Seed 3 of the release run misses core_clk (77.6 MHz against 90), and the
   committed seed meets it with 1.3% to spare (91.2 MHz). The release rule
   (committed seed and at least one of three others) is met, with seeds 2 and
   4 at 94.6 and 95.9 MHz. The worst core_clk paths are mostly routing between
   the sequencer and the ingest, which exchange packet events, the hold and the
   frame state every cycle; on seed 3 the placer pulled them across the array
   (nets of 3.39 and 3.08 ns). Two earlier release runs missed core_clk on
   every seed, and their fixes are in `runs/release_2_0.md`. The release
   script's pnr stage fails whenever any seed misses a clock, so its last line
   reads `FAILED` although its timing stage, which applies the rule, passes.
2. The tests of a launch offset above R+5 line periods fail and are listed as a
   known miss (`unit_sequencer_long_launch`). The core marks ready rows by
   parity, so LAUNCH_LINES accepts only R+5.
3. nextpnr 0.11 reports hold only as violations, so no hold slack figure exists.
4. The ECP5 input setup and hold, DELAYF tap step and ODDRX2F skew in the timing
   budgets are typed in as assumed figures and not confirmed against the data
   sheet. The DCCA is assumed to stop without a runt pulse.
5. The gate-level smoke test takes about 30 minutes and runs only at a
   release, not in CI. Only top_smoke runs on the netlist, without the register
   reset edge checks (no reset probes) and the simulation-only order checks of
   the window store, the check path and the sequencer's head copy. Its DP16KD
   and MULT18X18D models are checked against the RTL on synthesized test blocks
   in CI (`netlist_models`), and the DP16KD model is also the one under the
   link unit test.
6. Reach 8 remains a build option. CI lints it, runs the model tests and
   top_smoke on it, but it has not been placed and routed since release 1.0,
   and the other scenarios run at reach 9 only.
7. A first frame that starts before the link has trained, or with another
   width than the default, before the first apply after RESET_N, is not sent
   by the specification but is not tested. A default frame 16.3 us after
   RESET_N is (top_reset_pin_early_frame, full size, release only).
8. The link unit testbench does not write a same-parity row while a launch is
   held across a transmitter reset. Only the top-level scenario top_reset_tx
   covers that case.
9. Once, while a receive fault that has since been fixed was present, the
   frames after a commit differed from the model in median values only. Its
   cause was not established, and the commit soak has not reproduced it
   (`runs/commit_soak.md`, reach 8 and reach 9, with and without the testbench
   backdoor for the table bulk). The all-SPI soak makes only about three
   commits a seed, so it covers few commit times.
10. A PLL_CORE or PLL_TX unlock within 0.1 line time of a launch is not
    placed by any scenario. The unlock resets its domain as the soft reset
    does, which is placed there. The frame start near a launch is placed only
    against the last launch of a frame, at the minimum blanking.
11. After a tx reset around the launch of row 0, the held row 0 leaves when the
    reset ends, up to a line period late, and the next rows may leave late
    until the transmitter catches up (DR-25); rows then leave off the fixed
    offset. When that reset begins between the launch and the transmitter's
    acceptance, the frame is sent but publishes no statistics.
12. Two good frame starts within 64 core cycles of a launch, possible only on
    frames of about 50 pixels or less, can send the kept row of the first frame
    with the error flag and width of the frame in between (DR-27). Not fixed.
13. A register access in the first core cycle after a core reset cannot be made
    from the pins (the release is itself an SPI write, and a PLL_CORE relock
    clears the SPI transaction). The unit testbench of the register block makes
    it for the core, rx and tx domains. From the pins it is made for the tx
    domain and the register reset.
14. A row whose last word reaches the line buffer in the cycle before its launch
    leaves invalid, because the launch reads the head entry one cycle ahead.
    Rows are complete about 0.55 line time before their launch.
15. The order of a frame's statistics (core_clk to reg_clk) ahead of its
    frame-end event (core to tx to reg) is derived in the specification, at
    least two reg_clk cycles, and not measured at the worst clock phases. A
    late arrival would publish the statistics one frame late.
16. The testbench leaves CS_N high for 80 ns between SPI accesses, below the
    100 ns of the SPI timing budget; only the all-SPI soak keeps 100 ns.
    top_settings_line_period commits P = 380 while the bench's SoC keeps a
    line of 400 core cycles, inside the framing margin but outside the input
    tolerance of the specification.
17. `line_sequencer.v` lints clean at a sized reach only because lint passes
    the reach as an unsized literal (`-GREACH='sdN`); sized, five width
    warnings appear.
18. The logic is 41,852 LUTs against the requirement's estimate of 50,300. The
    estimate is not a target, and nothing was added or removed to meet it.
