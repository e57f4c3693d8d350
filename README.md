# mansard-of

Production image of the flow-refinement FPGA on the front-camera board. The SoC
sends the image, the forward flow and the backward flow of every pixel
(1280x720, 60 frame/s) over eight LVDS lanes at 600 Mb/s. The FPGA marks
occluded pixels by a round-trip check, replaces each forward flow by the
weighted median of the unoccluded flows in its 7x7 window, and returns a 32-bit
word per pixel over four lanes. The device is the LFE5U-85F-8BG554 (grade 8,
CABGA554), with a 90 MHz datapath.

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
| lint, lint_reach8 | `verilator --lint-only -Wall` of the whole top level with the primitive models, at reach 9 and at reach 8 |
| docs | every reStructuredText document renders without warnings |
| model_self, model_tests | the model's own checks on every scene case, and the independent model tests (they take no reach, and one run covers their reach 8 and reach 9 cases) |
| unit_median, unit_check, unit_window, unit_link, unit_ctrl, unit_sequencer | unit testbenches |
| clocking | the clock and reset unit with both PHYs looped back through the primitive models, with clock loss and return and each PLL unlock (Icarus) |
| fourstate | the whole top level under Icarus from power-up: no control output or handshake stays unknown after the resets end |
| fourstate_traffic | the same with one 64 x 16 frame through both links: no control, handshake, valid or lane signal unknown, every packet as the model, IRQ_N with its pull-up |
| netlist_models | the DP16KD and MULT18X18D simulation models that the netlist run uses, against the RTL's inferred memories and multipliers on synthesized test blocks |
| audit_selftest, audit_committed | the constraint audit on changed copies of the LPF, and on the committed LPF |
| top_scenarios | the 39 scenarios of the top-level testbench on short or narrow frames, among them a 40-frame commit soak, a 16 x 720 frame, frame starts and resets near a launch and a tx reset between two launches, and its planted expectations |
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
| `make release` | everything a release needs, from an empty build folder: lint, synthesis, pack and audit, four seeds side by side with the timing table, the routed crossing audit of every seed, the bitstream, the full-size scenarios (three frames with a commit, two flow-limits frames, a frame right after RESET_N), the netlist smoke test, both four-state runs, coverage and the floorplan tables (`scripts/release.sh`, stage table in `$BUILD/release`) |
| `make full-frame` | one 1280x720 frame through the top-level testbench |
| `make full-frames` | three 1280x720 frames at 60 frame/s with a commit in the first, output offsets and link rates |
| `make flow-limits-full` | two 1280x720 frames of the flow-limits scene, flows at and past the reach near both frame edges |
| `make netlist-smoke` | top_smoke on the synth_ecp5 netlist with the yosys cell models (about 25 minutes) |
| `make soak SEEDS="1 2 3 4"` | the commit soak, 100 short frames a seed |
| `make soak-spi SEEDS="1 2 3"` | the commit soak with every table entry written over SPI, 400 short frames a seed |
| `make fourstate-traffic` | the four-state run with one frame |
| `make ooc` | out-of-context timing of the weighted medians at 120 MHz |
| `make model` | the model library and its tools |

## Release 1.0

Release 1.0 is commit fb06772. One `make release` from a clean checkout of
that commit, with an empty build folder, made the figures of Status below;
`runs/release_1_0.md` is its record (stages, tool versions, the four-seed
table, report lines, utilisation per unit, bitstream size, wall times). Every
stage passed except the routed crossing audit of the committed seed, which
missed one bound by 50 ps (known issue 3), so the run ended `FAILED`. Commits
after it change documents, run records, the placement picture and one
testbench helper shared between scenarios, with every check kept.

The hand-off documents are the pin and bank plan (`doc/pin_plan.rst` with
`constraints/mansard.lpf`), the clock and reset plan (`doc/clocks_resets.rst`),
the floorplan (`doc/floorplan.rst`), the interface (`doc/interface.rst`), the
timing budgets (`doc/timing_budgets.rst`) and the specification
(`doc/specification.rst`).

## Status

Met in the release run:

* The whole function is built at full size: receive PHY and link with eye
  training, deskew, deframing and CRC, the 20-row backward store with bilinear
  fetch, the delay and round-trip check, the window store with 4:2:2 window
  registers, seven weight generators, two weighted medians, the three-row line
  buffer and transmit link, and the SPI register block with commit and apply.
* Every clock is met on the committed seed (1) and on all three other seeds,
  with no relaxing option: core_clk 111.6, 99.8, 103.1 and 109.1 MHz against
  90 MHz, rx_sclk 166.3 to 188.9 MHz and tx_sclk 168.4 to 211.1 MHz against
  150 MHz, reg_clk 102.2 to 139.3 MHz against 50 MHz. nextpnr printed no hold
  violation on any seed. The flow fixes eight cells before placement (two
  gearing reset flops and the six transmit line-buffer blocks,
  `doc/floorplan.rst`).
* The routed crossing audit (every pin, I/O standard, frequency and crossing
  bound, 461 checks) passes on seeds 2, 3 and 4. On seed 1 one crossing misses
  its bound (known issue 3).
* Three consecutive 1280x720 frames at 60 frame/s, with a commit of a new
  threshold, position weights and range table in the first, run through the
  real top level in Verilator, and every word and every frame's statistics
  equal the model. The output offset of all 2,160 rows is 289.140 to 289.162 us
  (13.01 line times, spread 22.1 ns) against the specification's 355.6 us.
  Measured over the run: 3.5392 Gb/s in, 1.7696 Gb/s out and 55.2993 Mpix/s,
  against the stated 3.54 Gb/s, 1.77 Gb/s and 55.3 Mpix/s (`runs/full_frames.md`
  describes the scenario).
* The smoke test passes on the synth_ecp5 netlist, every word equal to the
  model (two checks that need the RTL hierarchy left out, known issue 6).
* The four-state runs (Icarus) show no unknown control output, handshake,
  valid flag or lane output after reset, with the link idle and with one frame
  through both links, and IRQ_N released high with its pull-up.
* The 25 short-frame scenarios of the top-level testbench pass, among them
  each domain's reset in mid-traffic (RESET_N, core, rx, tx, PLL_CORE and
  PLL_TX unlocks), register accesses in the first cycle after the resets, a
  frame start in the first core cycle after a core reset, CRC errors, missing
  rows and clock loss within a few core cycles of a launch, a 40-frame commit
  soak and drifting clocks. They cover 95.2% of the RTL's lines (1,914 of
  2,010).
* The bitstream packs (1,373,244 bytes, compressed).
* Utilisation (seed 1): 39,743 LUTs and 34,274 FFs of 83,640, 174 of 208
  DP16KD, 60 of 156 MULT18X18D, 2 of 4 PLLs. `runs/release_1_0.md` and
  `doc/floorplan.rst` give every unit beside the requirement's estimate.

Outside the release run, each naming its own run:

* The commit soak ran 600 frames with 426 commits over six seeds, every word as
  the model, on the release RTL (`make soak` on commit ddd796a) and before on
  the RTL of c527f14 (`runs/commit_soak.md`).
* The model tests (45), the model's own checks, every unit testbench and the
  constraint audit pass in CI, and each was seen to fail on planted faults. The
  four planted faults of `tests/faults/faults.tsv` are caught.
* Out of context the medians reach 127.9 and 132.9 MHz against 120 MHz
  (`runs/ooc_wmedian.md`), the check path 140.9 MHz, the window path 157 and
  160 MHz, the receive fabric 228.7 and 238.8 MHz and the transmit fabric
  269.9 and 241.7 MHz against 200 MHz (runs of earlier commits whose RTL of
  these units is unchanged).

CI (`.ci/run` in a fresh clone of commit ddd796a, with an empty HOME) took
8 min 8 s on this machine: 18 passed, 0 failed, and the one known miss below.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. The transmit margin depends on the seed. The line-buffer blocks are fixed
   beside bank 3, but on seed 1 the framer still lies 60 rows from its pins,
   and tx_sclk reaches 168.4 MHz there against 150 MHz. In the first release
   attempt the same placement failed at 145.7 MHz (`runs/release_1_0.md`).
   core_clk has 11 to 24 percent to spare on the release seeds.
2. The tests of a launch offset above R+5 line periods fail and are listed as a
   known miss (`unit_sequencer_long_launch`). The core marks ready rows by
   parity, so LAUNCH_LINES accepts only R+5.
3. The routed audit of the committed seed misses one crossing bound: RESET_N
   to the receive reset synchronizer (asynchronous assertion) routes in
   6.72 ns against one rx_sclk period, 6.67 ns. The RESET_N pin is in bank 1 at
   the top of the array and the receive logic on the left, and this path has
   measured 3.6 to 6.7 ns over all runs. The reset is released through the
   synchronizer, so the function is not affected, but the bound is not met.
   The planned fix is to assert the receive synchronizer from a reg_clk flop
   fixed beside it. The routed crossings are checked only at a release, not
   in CI.
4. nextpnr 0.11 reports hold only as violations, so no hold slack figure exists.
5. The ECP5 input setup and hold, DELAYF tap step and ODDRX2F skew in the timing
   budgets are typed in as assumed figures and not confirmed against the data
   sheet. The DCCA is assumed to stop without a runt pulse.
6. The gate-level smoke test takes 25 to 40 minutes and runs only at a
   release, not in CI. Only top_smoke runs on the netlist, without the register
   reset edge checks (no reset probes) and the simulation-only order checks of
   the window store and the check path. The project's DP16KD and MULT18X18D
   models stand in for the cells that yosys installs as blackboxes, and were
   compared with the RTL on synthesized test blocks only
   (`scripts/netlist_check_models.sh`, not in CI).
7. After RESET_N the first configuration apply waits for the default tables
   (about 22.6 us), and nothing else can be committed before it, so a frame
   that starts earlier is judged against the defaults (1280 x 720 at
   P = 2,000). top_reset_pin_early_frame starts such a frame 0.5 us after the
   link has trained (16.3 us after RESET_N): its header waits 6.3 us for the
   apply, and both it and the next frame equal the model at the usual output
   offset, with no host write. A late row 1 at the smallest line period cannot
   occur, because that line period cannot be committed yet. The scenario is
   full size and not in CI, and a first frame that starts before the link has
   trained, or with another width, is not sent by the specification but is
   not tested.
8. The nine-row reach of the next release is parameterized and the check path
   builds and passes its tests at reach 9, but no run of the whole design was
   made at reach 9.
9. The link unit testbench does not write a same-parity row while a launch is
   held across a transmitter reset. Only the top-level scenario top_reset_tx
   covers that case.
10. Once, while a receive fault that has since been fixed was present, the
    frames after a commit differed from the model in median values only. Its
    cause was not established, and the commit soak has not reproduced it
    (`runs/commit_soak.md`). With commits placed at the last moment a commit
    reaches the next frame and just after it, every word matched the model in
    600 frames with 426 commits over six seeds at reach 8, on the release RTL
    and on the RTL before it, and in 300 frames with 208 commits over three
    seeds at reach 9. That soak writes the bulk of each table through a
    testbench backdoor into the staging memory. Its all-SPI mode, which writes
    every entry of every setting over SPI at 5 MHz, made 12 whole commits in
    1,600 frames over four seeds at reach 9, with the same result.
11. A PLL_CORE or PLL_TX unlock within 0.1 line time of a launch is not
    tested. The unlock resets its domain as the soft reset does, and good
    frame starts and the core, tx, rx and register resets are placed on both
    sides of a launch by the scenarios of `tests/top/scenarios_edges.cpp`,
    with the outcomes of the specification (Frame starts and resets near a
    launch). The frame start is placed only against the last launch of a
    frame, at the minimum blanking.
12. A register access in the first core cycle after a core reset cannot be made
    from the pins (the release is itself an SPI write, and a PLL_CORE relock
    clears the SPI transaction). The unit testbench of the register block makes
    it for the core, rx and tx domains. From the pins it is made for the tx
    domain and the register reset.
13. A row whose last word reaches the line buffer in the cycle before its launch
    leaves invalid, because the launch reads the head entry one cycle ahead.
    Rows are complete about 0.55 line time before their launch.
14. The logic is 39,743 LUTs against the requirement's estimate of
    50,300. The estimate is not a target, and nothing was added or removed to
    meet it. `doc/floorplan.rst` compares every unit with its estimate.
