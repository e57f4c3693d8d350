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
| `make release` | everything a release needs, from an empty build folder: lint, synthesis, pack and audit, four seeds side by side (a stage per seed that records met, missed clock or no result, and fails only on no result), the timing stage that applies the release rule (committed seed and at least one of the three others meet every clock, hold too, all four with a result) and also says whether all four met and each clock's lowest margin, the routed crossing audit of every seed, the bitstream, the full-size scenarios (three frames with a commit, two flow-limits frames, a frame right after RESET_N, a first frame before training and one of another width before the first apply, each followed by a default frame, and a frame time of PRBS-7 on every receive lane between one frame and two resumed frames), the netlist smoke test, both four-state runs, coverage with its 90% line target, the floorplan tables and the floorplan document. The last line is `release: every stage passed` or `release: FAILED` with the failed stages (`scripts/release.sh`, stage table and logs in `$BUILD/release`). `scripts/release.sh --recheck BUILD` keeps the tool stages' recorded results in that folder and runs every decision again. |
| `make full-frame` | one 1280x720 frame through the top-level testbench |
| `make full-frames` | three 1280x720 frames at 60 frame/s with a commit in the first, output offsets and link rates |
| `make full-link-test` | a 1280x720 frame, the receive test mode with PRBS-7 on every lane for one frame period, the exit and two frames resumed with no host action, with their output offsets |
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

Release 2.0 is commit e18e716, the first reach-9 image. Its `make release`
from a clean checkout is recorded in `runs/release_2_0.md`. Every clock was met
on the committed seed (core_clk with 1.3% to spare) and on two of the three
others; seed 3 missed core_clk at 77.6 MHz. That run's script ended `FAILED`
because its pnr stage then took the exit status of all four seeds.

## Release 2.1

Release 2.1 is commit 20f8698, at reach 9. Against release 2.0 it registers the
crossings between the pixel FIFO, the ingest and the sequencer and the
deframer's decisions for clock margin, keeps a frame whole with one setting when
its start races an apply (DR-30), keeps a kept row's error state and width when
two frame starts fall within the cut guard (DR-27), and reads 0x4D462109 in
IDENTIFICATION. One `make release` from a clean checkout of 20f8698, with an
empty build folder, made the figures of Status below; `runs/release_2_1.md` is
its record (stages, tool versions, the four-seed table beside releases 2.0 and
1.0, the lowest margin of each clock, worst paths, routed crossings,
utilisation per unit, bitstream size, wall times, and a later run that was
reverted). Every clock is met on all four seeds, hold too. Every stage passed
except the routed crossing audit of seed 3, which misses one bound by 0.20 ns
(known issue 1), so the script's last line is `release: FAILED
(routed_audit_seed3)`. The committed seed passes the audit. Commits after
20f8698 change documents, run records and the placement picture, and add and
revert one pre-place constraint.

Releases 1.0 (fb06772, reach 8) and 2.0 (e18e716) stay named with their
records. The hand-off documents are the pin and bank plan
(`doc/pin_plan.rst` with `constraints/mansard.lpf`), the clock and reset plan
(`doc/clocks_resets.rst`), the floorplan (`doc/floorplan.rst`, from the
release-2.1 run), the interface (`doc/interface.rst`), the timing budgets
(`doc/timing_budgets.rst`) and the specification (`doc/specification.rst`).

## Status

At reach 9, from the release run of commit 20f8698 unless another run is named:

* The whole function is built at full size: receive PHY and link with eye
  training, deskew, deframing and CRC, the pixel FIFO read on credits into the
  ingest, the 22-row backward store with bilinear fetch, the 10-row delay and
  round-trip check, the window store with 4:2:2 window registers, seven weight
  generators, two weighted medians, the three-row line buffer and transmit
  link with each row's width carried in its launch command, and the SPI
  register block with commit, apply and the apply guard.
* Every clock is met on all four seeds, with no relaxing option: core_clk
  108.1, 107.5, 92.2 and 108.8 MHz against 90 (lowest margin 2.4%, seed 3; the
  committed seed 20%), rx_sclk 164.6, 163.2, 193.9 and 176.2 MHz (lowest 8.8%)
  and tx_sclk 197.3, 203.4, 216.7 and 204.1 MHz (lowest 31.5%) against 150,
  reg_clk 108.6 to 129.6 MHz against 50. nextpnr printed no hold violation.
  Release 2.0 had 77.6 to 95.9 MHz on core_clk.
* The routed crossing audit (pins, I/O standards, frequencies, every crossing
  bound and every routed path from RESET_N and the PLL locks, 518 checks)
  passes on seeds 1, 2 and 4; seed 3 misses one bound (known issue 1).
* Three consecutive 1280x720 frames at 60 frame/s, with a commit of a new
  threshold, position weights and range table in the first: every word and
  every frame's statistics equal the model. The output offset of all 2,160
  rows is 311.374 to 311.396 us (14.01 line times, spread 22.2 ns) against the
  specification's 355.6 us. Measured over the run: 3.5392 Gb/s in, 1.7696 Gb/s
  out and 55.2993 Mpix/s, against the stated 3.54 Gb/s, 1.77 Gb/s and
  55.3 Mpix/s. Two full-size frames of the flow-limits scene, a default frame
  sent 16.3 us after RESET_N, and a first frame sent before the link has
  trained or at another width before the first apply (nothing is sent for
  either, as the specification says) followed by a default frame also equal
  the model.
* The smoke test passes on the synth_ecp5 netlist, every word equal to the
  model (two checks that need the RTL hierarchy left out, known issue 6).
* The four-state runs (Icarus) show no unknown control output, handshake,
  valid flag or lane output after reset, idle and with one frame.
* The 44 short scenarios cover 96.0% of the RTL's lines (2,104 of 2,191).
* The bitstream packs (1,428,153 bytes, compressed).
* Utilisation (seed 1): 41,731 LUTs and 36,228 FFs of 83,640, 185 of 208
  DP16KD, 60 of 156 MULT18X18D, 2 of 4 PLLs.

Outside the release run, each naming its own run:

* CI runs 46 top-level scenarios at reach 9, among them two frame starts
  within the cut guard, a frame start racing an idle apply, PLL_CORE and
  PLL_TX unlocks near a launch, core and tx resets 1.5 us after a frame's last
  launch and a snapshot in the cycle a frame's statistics arrive, and
  top_smoke at reach 8. Every SPI access of every scenario keeps the budget's
  timing, which the bench checks.
* Out of context, the ingest with the sequencer reaches 155.8 and 153.7 MHz
  against 120 MHz (`runs/ooc_core_control.md`), the pixel FIFO read side with
  the ingest 195.9 and 194.4 MHz (`runs/ooc_fifo_read.md`), the receive link
  228.9 and 225.9 MHz against 200 MHz (`runs/ooc_rx_link.md`), the check path
  136.3 and 133.4 MHz (`runs/ooc_check_reach9.md`) and the medians 127.9 and
  132.9 MHz (`runs/ooc_wmedian.md`).
* The commit soak (`make soak SEEDS="1 2 3"`) on 20f8698: 300 frames with 207
  commits aimed at every apply boundary, 24 frames with a bad CRC, every word
  and statistic as the model (`runs/commit_soak.md`). The all-SPI soak was not
  run on this RTL.
* A fresh review of the registered crossings found one fault (DR-30, an apply
  asked for just after a frame opened) and one wrong cycle bound in the
  interface (DR-29), both fixed with their tests.
* The model tests, the model's own checks, every unit testbench, the
  simulation models of the netlist run, the constraint audit and the release
  rule pass in CI, and each was seen to fail on planted faults. The four
  planted faults of `tests/faults/faults.tsv` are caught.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on the release
commit 20f8698 in 10 min 28 s and on commit df8b1a7, which adds this README and
the release record, in 10 min 57 s: 23 passed, 0 failed, and the one known
miss below. Later commits change only run records and this README.

## Known issues

Every missed target, failing test and unbuilt part, with its reason, and the
weaknesses found by tests, reviews and reasoning.

1. The routed crossing audit of seed 3 of the release run misses the 11.11 ns
   bound of PLL_CORE LOCK to the core_clk gate-enable synchronizer: 11.31 ns,
   0.20 ns over, so `make release` ends `FAILED (routed_audit_seed3)`. The
   committed seed takes 5.16 ns and seeds 2 and 4 7.79 and 5.53 ns. nextpnr
   does not time a path from a LOCK output, so it routes that net by length
   alone, and the route on seed 3 took a detour. Fixing the two synchronizer
   stages halfway to the PLL made the routes longer on every seed (7.41 to
   12.35 ns) and was reverted (`runs/release_2_1.md`). Other fixes (placing the
   gate near the PLL, or a LOCK net with fewer sinks) change the clocking and
   were not tried.
2. core_clk keeps 2.4% to spare on seed 3 of the release run (92.2 MHz); the
   other seeds have 19 to 21%. The path runs from the registered frame start
   through three LUT levels to a launch-queue entry's write enable, and the 16
   entries lie along one row across most of the array (9.91 ns of routing).
3. The tests of a launch offset above R+5 line periods fail and are listed as a
   known miss (`unit_sequencer_long_launch`). The core marks ready rows by
   parity, so LAUNCH_LINES accepts only R+5.
4. nextpnr 0.11 reports hold only as violations, so no hold slack figure exists.
5. The ECP5 input setup and hold, DELAYF tap step and ODDRX2F skew in the timing
   budgets are typed in as assumed figures and not confirmed against the data
   sheet. The DCCA is assumed to stop without a runt pulse.
6. The gate-level smoke test takes about 30 minutes and runs only at a
   release, not in CI. Only top_smoke runs on the netlist, without the register
   reset edge checks (no reset probes) and the simulation-only order checks of
   the window store, the check path and the sequencer. Its DP16KD and
   MULT18X18D models are checked against the RTL on synthesized test blocks in
   CI (`netlist_models`), and the DP16KD model is also the one under the link
   unit test.
7. Reach 8 remains a build option. CI lints it, runs the model tests and
   top_smoke on it, but it has not been placed and routed since release 1.0,
   and the other scenarios run at reach 9 only.
8. Once, while a receive fault that has since been fixed was present, the
   frames after a commit differed from the model in median values only. DR-30
   (an idle apply asked for just after a frame opened loaded T and the weights
   into that frame, now fixed) gives that symptom for a commit of weights
   only, but it was not shown to be the cause. The commit soak has not
   reproduced the mismatch before or after the fix (`runs/commit_soak.md`).
9. After a tx reset around the launch of row 0, the held row 0 leaves when the
   reset ends, up to a line period late, and the next rows may leave late
   until the transmitter catches up (DR-25); rows then leave off the fixed
   offset. When that reset begins between the launch and the transmitter's
   acceptance, the frame is sent but publishes no statistics.
10. A register access in the first core cycle after a core reset cannot be made
    from the pins (the release is itself an SPI write, and a PLL_CORE relock
    clears the SPI transaction). The unit testbench of the register block makes
    it for the core, rx and tx domains. From the pins it is made for the tx
    domain and the register reset.
11. A row whose last word reaches the line buffer in the cycle before its
    launch leaves invalid, because the launch reads the head entry one cycle
    ahead. Rows are complete about 0.55 line time before their launch.
12. The order of a frame's statistics (core_clk to reg_clk) ahead of its
    frame-end event (core to tx to reg) is derived in the specification, at
    least two reg_clk cycles, and not measured at the worst clock phases. A
    late arrival would publish the statistics one frame late.
13. The logic is 41,731 LUTs against the requirement's estimate of 50,300. The
    estimate is not a target, and nothing was added or removed to meet it.
14. The output offset spread over a run is one core cycle plus the transmit
    crossing, and the bench bounds it at 25.4 ns. Since the pixel FIFO read
    side runs on credits, the largest spread in the CI run of 20f8698 is 24.1 ns
    (top_rx_reset_near_launch), and 25.3 ns was seen once on the read-side
    change alone (top_clock_loss_near_launch), against 23.4 ns before, close
    to that bound.
15. After the head of the launch queue changes, the sequencer's due-time
    pipeline keeps keep_head and launch_due low for three cycles. This is safe
    because two frame starts are at least a row packet apart and only an end
    marker falls due that soon. A simulation-only check in line_sequencer
    stops a run when a row due within the cut guard, or a frame start that
    meets an end marker, falls in those cycles, and when the two flags differ
    from the same tests made on the head entry at any other time. It did not
    fire in unit_sequencer, top_scenarios or top_smoke_reach8 of daecc87, but
    it is not proven.
16. A push into the launch queue in the cycle in which its last entry leaves
    reads a stale due time and launches off its slot. This needs the row
    pushed a line earlier to have left already, so DL P must be below about
    1.125 P (the line period and the framing margin), which the register
    refuses. An equivalence bench saw it only with a launch offset below R+5
    line periods. At DL = R+5 the unit cases `queue_push_at_launch` and the
    scenario `top_queue_push_at_launch` push rows within two cycles either
    side of a launch, and every launch keeps one offset from S(m) + DL P. The
    unit case run at DL = 1 stopped on the head overdue check, and at DL = 2
    to 12 no sequencer check fired. It is not fixed.
17. The side-by-side equivalence benches of the sequencer's ahead selects
    (`runs/ooc_core_control.md`) and of the deframer's flags
    (`runs/ooc_rx_link.md`) need the old RTL as their reference, so they are
    described in the run records and not committed.
18. The receive link meets 200 MHz out of context before and after the
    deframer change; the deep `due_valid` logic appeared only in the full
    design's synthesis (9 LUT levels, now 2), so the out-of-context run does
    not show the cause it was added for.
19. A frame start near a launch is placed only against the last launch of a
    frame, at the minimum blanking. Two frame starts within the cut guard are
    placed at the top level on 16-wide frames only; the width case of DR-27
    is placed at the sequencer's unit level.
20. The commit-timing figures of the interface (E and L, from the start of row
    H-1 on the wire) were measured on short frames at P = 400. The number of
    idle applies at the nominal timing (33) and the last one's time are
    derived from them, not measured.
21. The status byte of an SPI write cut by a PLL_CORE unlock (0x00) is read
    from the interface's rule for an ignored access, which does not name that
    case outright. The SPI timing budget gives no hold time after the last SCK
    edge; the bench keeps a full SCK low time there.
22. `scripts/release.sh --recheck` takes the recorded results of the tool
    stages on trust and runs only the decisions again.
