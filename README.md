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

For the production line and the field, the image also has a receive and a
transmit link test mode (PRBS-7 on every lane, with per-lane lock, error and
bit counts, host-set delay taps for an eye scan and a training report), and a
frame watchdog that raises an interrupt when good frames stop while the link
clock runs. The host procedures for a bit error rate run and an eye scan are
in the interface, section Link test.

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
| unit_link_test | the receive link in the test mode: checkers, lane reports, tap moves, the stuck lane |
| unit_prbs_check | the PRBS-7 lane checker against its specification: lock run, lock loss, a 1e-3 error rate counted exactly, training never locking, zero runs at every window position |
| timing_rule | the release rule of the timing stage on constructed seed results, among them a committed seed that misses |
| clocking | the clock and reset unit with both PHYs looped back through the primitive models, with clock loss and return and each PLL unlock (Icarus) |
| fourstate | the whole top level under Icarus from power-up: no control output or handshake stays unknown after the resets end |
| fourstate_traffic | the same with one 64 x 16 frame through both links: no control, handshake, valid or lane signal unknown, every packet as the model, IRQ_N with its pull-up |
| netlist_models | the DP16KD and MULT18X18D simulation models that the netlist run uses, against the RTL's inferred memories and multipliers on synthesized test blocks |
| audit_selftest, audit_committed | the constraint audit on changed copies of the LPF, and on the committed LPF |
| top_scenarios | 68 scenarios of the top-level testbench on short or narrow frames, among them a 40-frame commit soak, a 16 x 720 frame, frame starts, resets and PLL unlocks near a launch, two frame starts within the cut guard, a frame start racing an idle apply, resets after a frame's last launch, a snapshot in the cycle its statistics arrive, a tx reset between two launches, pushes into the launch queue around a launch, and 19 of the link test and the watchdog (entry and exit of both modes, exact error and bit counts, a stuck lane, a zero-flow frame, clock loss and soft reset in the mode, an eye scan, the mode racing a launch, snapshots in the mode, the first cycle after an rx reset), a frame-start flag on row 14 (INPUT_FRAMES, the watchdog and the error apply), a soft rx reset with the clock present, and its planted expectations |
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
| `make ooc` | out-of-context timing of the weighted medians and of the ingest with the sequencer at 120 MHz, and of the receive and transmit links at 200 MHz |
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
empty build folder, is recorded in `runs/release_2_1.md` (stages, tool
versions, the four-seed table beside releases 2.0 and 1.0, the lowest margin
of each clock, worst paths, routed crossings, utilisation per unit, bitstream
size, wall times, and a later run that was reverted). Every clock was met on
all four seeds, hold too. Every stage passed except the routed crossing audit
of seed 3, which missed the PLL_CORE LOCK bound by 0.20 ns, so that run ended
`release: FAILED (routed_audit_seed3)`. Release 3.0 removes that cause.

## Release 3.0

Release 3.0 is commit c9b5eaf, at reach 9. Against release 2.1 it adds the
receive and transmit link test modes (LINK_TEST), the per-lane checkers, lock
state, error and bit counts, host-set taps (LANE_TAP) and training reports of
the lane block, and the frame watchdog (FRAME_TIMEOUT, IRQ bit 7,
FRAME_TIMEOUTS), and reads 0x4D463009 in IDENTIFICATION. A host that never
writes the new registers sees release 2.1's behaviour. It also gives the
PLL_CORE LOCK net a single sink beside the PLL, and registers the units' busy
flag into the sequencer, the transmitter's launch answer and the ingest's
header fields for clock margin. For a production test station, the interface
(`doc/interface.rst`, section Link test) gives the sequence of a bit error
rate run of every receive lane and of an eye scan of one lane.

One `make release` from a clean checkout of c9b5eaf, with an empty build
folder, ended `release: every stage passed`; `runs/release_3_0.md` is its
record (stages, tool versions, the
four-seed table beside releases 2.1, 2.0 and 1.0, the lowest margin of each
clock, worst paths, routed crossings and the LOCK route, utilisation per unit
beside release 2.1 with the new logic, bitstream size, wall times and the
earlier attempts).

## Release 3.1

Release 3.1 is commit 9dc992e, at reach 9, and reads 0x4D463109 in
IDENTIFICATION. Against release 3.0 it takes a frame start only from a header
of row 0 with the frame-start flag, so a good packet of another row with the
flag no longer counts in INPUT_FRAMES, restarts the frame watchdog or cancels
the core's apply after the input error. STATUS.RX_CLOCK_PRESENT shows the
supervisor's acceptance alone, so a soft rx reset with the clock running no
longer reads 0 there or holds the watchdog. The pixel FIFO's Gray write
pointer is bounded at the rx_sclk period (6.67 ns) in the routed audit, and
the first flop of each SPI pin synchronizer is fixed under its pad, with its
route checked against the host port budget on every seed.

One `make release` from a clean checkout of 9dc992e, with an empty build
folder, made the figures of Status below and ended `release: every stage
passed`; `runs/release_3_1.md` is its record (stages, tool versions, the
four-seed table beside release 3.0, the routed crossing and pin-route
figures, worst paths, utilisation, bitstream size and wall times). A first
release run on c0ad1d2, with the same RTL, also passed every stage, but the
register block's unit test at that commit still expected release 3.0's
IDENTIFICATION, so CI failed there. Commits after 9dc992e change documents,
run records, the placement picture, the testbench and a script comment, and
no RTL.

Releases 3.0 (c9b5eaf), 2.1 (20f8698), 2.0 (e18e716) and 1.0 (fb06772, reach 8)
stay named with their records. The hand-off documents are the pin and bank
plan (`doc/pin_plan.rst` with `constraints/mansard.lpf`), the clock and reset
plan (`doc/clocks_resets.rst`), the floorplan (`doc/floorplan.rst`, from the
release-3.1 run), the interface (`doc/interface.rst`), the timing budgets
(`doc/timing_budgets.rst`) and the specification (`doc/specification.rst`).

## Status

At reach 9, from the release run of commit 9dc992e unless another run is named:

* The whole function is built at full size: receive PHY and link with eye
  training, deskew, deframing and CRC, the pixel FIFO read on credits into the
  ingest, the 22-row backward store with bilinear fetch, the 10-row delay and
  round-trip check, the window store with 4:2:2 window registers, seven weight
  generators, two weighted medians, the three-row line buffer and transmit
  link, the SPI register block with commit, apply and the apply guard, the
  receive and transmit link test modes with the lane block, and the frame
  watchdog.
* Every clock is met on all four seeds, with no relaxing option: core_clk
  100.3, 106.5, 112.7 and 103.0 MHz against 90 (lowest margin 11.4%, the
  committed seed), rx_sclk 176.0, 188.7, 174.6 and 168.9 MHz (lowest 12.6%)
  and tx_sclk 193.8, 159.5, 167.6 and 200.3 MHz (lowest 6.3%) against 150,
  reg_clk 92.9 to 96.9 MHz against 50. nextpnr printed no hold violation.
  Release 3.0 had 104.6 to 108.9 MHz on core_clk, 192.0 to 217.5 MHz on
  rx_sclk and 163.4 to 200.3 MHz on tx_sclk.
* The routed crossing audit (pins, I/O standards, frequencies, every crossing
  bound, every routed path from RESET_N, the SPI pins and the PLL locks, and
  the SPI pin routes, 516 checks) passes on all four seeds. The pixel FIFO's
  write pointer crosses into core_clk in 2.40 to 3.57 ns against 6.67 ns. SCK,
  CS_N and MOSI reach their first flops in 0.75 to 0.79 ns against 4 ns, MOSI
  within 0.01 ns of SCK against 2 ns. PLL_CORE LOCK reaches its one flop in
  1.47 to 1.74 ns against 11.11 ns.
* Three consecutive 1280x720 frames at 60 frame/s, with a commit of a new
  threshold, position weights and range table in the first: every word and
  every frame's statistics equal the model. The output offset of all 2,160
  rows is 311.381 to 311.403 us (14.01 line times, spread 22.2 ns) against the
  specification's 355.6 us. Measured over the run: 3.5392 Gb/s in, 1.7696 Gb/s
  out and 55.2993 Mpix/s, against the stated 3.54 Gb/s, 1.77 Gb/s and
  55.3 Mpix/s.
* The full-size link test: a 1280x720 frame, 16.7 ms of PRBS-7 on all eight
  receive lanes in the receive test mode (every lane locked, 10,006,604 bits
  and no error counted on each, no error counter moved), the exit, and two
  frames with no host action, equal to the model at 311.381 to 311.403 us,
  each lane's training count up by one. Two full-size frames of the
  flow-limits scene, a default frame sent 16.3 us after RESET_N, and a first
  frame sent before the link has trained or at another width before the first
  apply, each followed by a default frame, also equal the model.
* The smoke test passes on the synth_ecp5 netlist, every word equal to the
  model (two checks that need the RTL hierarchy left out, known issue 5).
* The four-state runs (Icarus) show no unknown control output, handshake,
  valid flag or lane output after reset, idle and with one frame.
* The short scenarios cover 97.2% of the RTL's lines (2,402 of 2,470).
* The bitstream packs (1,517,196 bytes, compressed).
* Utilisation (seed 1): 46,294 LUTs and 40,704 FFs of 83,640, 185 of 208
  DP16KD, 60 of 156 MULT18X18D, 2 of 4 PLLs.

Outside the release run, each naming its own run:

* CI runs 68 top-level scenarios at reach 9. Three of them fail on release
  3.0's RTL: a good packet of row 14 with the frame-start flag (INPUT_FRAMES 1,
  no watchdog restart, and the commit carried by the error apply when the
  header comes at its row's deadline) and a soft rx reset with the receive
  clock present (STATUS 0x047, the watchdog firing in the reset). 19 are on
  the link test and the watchdog (entry in mid-packet and in the blanking against the model with
  no error counter moving, exit and resume, exact error and bit counts at set
  error positions, a stuck-low lane and a zero-flow frame, a clock loss and a
  soft rx reset in the mode with the taps read back, an eye scan across 128
  taps against the bench's lane skew, PRBS outside the mode and training in
  it, transmit entry and exit around a launch and racing it in tx_sclk,
  snapshots in the transmit mode, both modes at once, the watchdog firing,
  held and quiet, and lane figures accessed at the edges of an rx reset), and
  top_smoke at reach 8. The unit testbenches of the PRBS checker (from its
  specification), the receive link in the test mode, the transmitter, the
  register block and the sequencer run with them.
* Out of context, the receive link with the checkers and lane monitors
  reaches 234.1 and 229.1 MHz against 200 MHz (`runs/ooc_rx_link_test.md`),
  the transmit link 235.5 and 238.6 MHz against 200 MHz
  (`runs/ooc_tx_link.md`), the ingest with the sequencer 155.8 and 153.7 MHz
  against 120 MHz on the release-2.1 RTL (`runs/ooc_core_control.md`), the
  check path 136.3 and 133.4 MHz (`runs/ooc_check_reach9.md`) and the medians
  127.9 and 132.9 MHz (`runs/ooc_wmedian.md`).
* Probe runs of the top-level testbench, kept as a patch to the bench and not
  part of CI (`runs/probe_figures.md`, `runs/probe_lane_delays.md`), give the
  figures that the documents quote for a stop of the forwarded clock inside a
  packet (the header is delayed by a stop that begins up to 14.0 to 15.0
  words after the latest lane's first sync bit, by the lane's phase), the
  errors that are counted (three packets with a lane 4 words late read 6 in
  FRAMING_ERRORS), a corrupt sync word, the output offset c from the latest
  lane over lane delays of up to 3 words, lane skews and link restarts
  (251.9 to 280.6 ns over 991 runs, a spread of up to 28.0 ns over a run with
  restarts), LANE_TRAININGS over six frames, and a tx reset past the launch of
  row 1.
* The design review of the link test (DR-31 to DR-47 and the departures DP-1
  to DP-6 in `doc/design_review.rst`): a separate review that worked cases
  through the specification's departures from the plan found four faults
  (DR-43 to DR-46). DR-43 (a snapshot before a frame end changed
  for a host that never writes the new registers) and DR-44 (the watchdog
  silent after a clock loss) are fixed with tests, DR-45 and DR-46 are fixed
  in the documents and the checker's unit test.
* The model tests, the model's own checks, every unit testbench, the
  simulation models of the netlist run, the constraint audit and the release
  rule pass in CI, and each was seen to fail on planted faults. The planted
  faults of `tests/faults/faults.tsv` are caught, eleven of twelve, and the
  twelfth (F05) is listed as equivalent with its reason in
  `tests/faults/equivalent.tsv`.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on the release
commit 9dc992e in 8 min 57 s: 25 passed, 0 failed, and the one known miss
below. Later commits change documents, run records, the placement picture,
the testbench (a shared staging routine and timed read, and row 0 of
top_frame_start_flag_apply held to the exact rule) and a script comment.

## Known issues

Every missed target, failing test and unbuilt part, with its reason, and the
weaknesses found by tests, reviews and reasoning.

1. The tests of a launch offset above R+5 line periods fail and are listed as a
   known miss (`unit_sequencer_long_launch`). The core marks ready rows by
   parity, so LAUNCH_LINES accepts only R+5.
2. nextpnr 0.11 reports hold only as violations, so no hold slack figure exists.
3. The ECP5 input setup and hold, DELAYF tap step and ODDRX2F skew in the timing
   budgets are typed in as assumed figures and not confirmed against the data
   sheet, and so are the 1 ns of the SPI input buffer and the 320 ps drift of
   a lane's sample point since its last training. The receive budget's margin
   of 230 ps (14% of the bit time) rests on that drift figure. The receiver
   trains a lane again only when it has left training or after a reset, so a
   host that expects a large temperature change can retrain every lane with a
   soft rx reset between frames. The DCCA is assumed to stop without a runt
   pulse.
4. tx_sclk keeps 6.3% to spare on seed 2 of the release run (159.5 MHz), less
   than the 8.9% of release 3.0 and the 31.5% of release 2.1. Its path runs
   from the framer's next_kind through the launch accept, which the placer put
   beside the crossing from the core 50 columns away (4.97 ns of routing). The
   link test added the mode switch, the sent flag and the unsent-frame event
   beside the framer, and two whole-design runs missed tx_sclk before the
   launch answer and the count events were registered
   (`runs/pnr11_link_test.md`). core_clk keeps 11.4% on the committed seed,
   in the median adder tree.
5. The gate-level smoke test takes about 26 minutes and runs only at a
   release, not in CI. Only top_smoke runs on the netlist, without the register
   reset edge checks (no reset probes) and the simulation-only order checks of
   the window store, the check path and the sequencer. Its DP16KD and
   MULT18X18D models are checked against the RTL on synthesized test blocks in
   CI (`netlist_models`), and the DP16KD model is also the one under the link
   unit test.
6. Reach 8 remains a build option. CI lints it, runs the model tests and
   top_smoke on it, but it has not been placed and routed since release 1.0,
   and the other scenarios run at reach 9 only.
7. Once, while a receive fault that has since been fixed was present, the
   frames after a commit differed from the model in median values only. DR-30
   (an idle apply asked for just after a frame opened loaded T and the weights
   into that frame, now fixed) gives that symptom for a commit of weights
   only, but it was not shown to be the cause. The commit soak has not
   reproduced the mismatch before or after the fix (`runs/commit_soak.md`).
   The soaks were not run on the release-3.0 or 3.1 RTL.
8. After a tx reset around the launch of row 0, the held row 0 leaves when the
   reset ends, up to a line period late, and the next rows may leave late
   until the transmitter catches up (DR-25); rows then leave off the fixed
   offset. When that reset begins between the launch and the transmitter's
   acceptance, the frame is sent but publishes no statistics.
9. A register access in the first core cycle after a core reset cannot be made
   from the pins (the release is itself an SPI write, and a PLL_CORE relock
   clears the SPI transaction). The unit testbench of the register block makes
   it for the core, rx and tx domains. From the pins it is made for the tx
   domain, the register reset, and for the lane figures after an rx reset by a
   clock loss; after a soft rx reset the first access reaches bit 23 about
   6.4 us after the release, so the first and last cycles are not placed.
10. A row whose last word reaches the line buffer in the cycle before its
    launch leaves invalid, because the launch reads the head entry one cycle
    ahead. Rows are complete about 0.55 line time before their launch.
11. The order of a frame's statistics (core_clk to reg_clk) ahead of its
    frame-end event (core to tx to reg, now through one more tx register) is
    derived in the specification, at least two reg_clk cycles, and not
    measured at the worst clock phases. A late arrival would publish the
    statistics one frame late.
12. The logic is 46,401 LUTs against the requirement's estimate of 50,300, and
    the link test's register block figures (about 2,900 FFs, two copies of
    every lane figure) exceed the plan's estimate of about 2,500 FFs for the
    receive and register domains together. The estimates are not targets, and
    nothing was added or removed to meet them.
13. The output offset spread between link restarts is one core cycle plus the
    transmit crossing, and the bench bounds it at 25.4 ns over a run. Three
    things can exceed that bound. A restart of the transmit gearing can move
    the whole range by one tx_sclk cycle, a restart of the receive link trains
    the lanes again and restarts rx_sclk, and a latest lane that changes from
    packet to packet between lanes of different phase adds up to one word. In
    probe runs a run with restarts spread 28.0 ns and a run with changing lane
    delays and no restart 25.5 ns (`runs/probe_lane_delays.md`). No CI
    scenario has exceeded the bound; the largest spread seen in the CI
    scenarios of release 2.1 was 24.1 ns. The range of c (251.9 to 280.6 ns
    over 991 probe runs) and the moves at a receive restart (up to 12.8 ns)
    are measured, not derived; the parts of c allow a spread of up to
    37.8 ns.
14. After the head of the launch queue changes, the sequencer's due-time
    pipeline keeps keep_head and launch_due low for three cycles. This is safe
    because two frame starts are at least a row packet apart and only an end
    marker falls due that soon. A simulation-only check in line_sequencer
    stops a run when a row due within the cut guard, or a frame start that
    meets an end marker, falls in those cycles, and when the two flags differ
    from the same tests made on the head entry at any other time. It did not
    fire in unit_sequencer, top_scenarios or top_smoke_reach8, but it is not
    proven.
15. A push into the launch queue in the cycle in which its last entry leaves
    reads a stale due time and launches off its slot. This needs the row
    pushed a line earlier to have left already, so DL P must be below about
    1.125 P (the line period and the framing margin), which the register
    refuses. At DL = R+5 the unit cases `queue_push_at_launch` and the
    scenario `top_queue_push_at_launch` push rows within two cycles either
    side of a launch, and every launch keeps one offset from S(m) + DL P. The
    unit case run at DL = 1 stopped on the head overdue check, and at DL = 2
    to 12 no sequencer check fired. It is not fixed.
16. The side-by-side equivalence benches of the sequencer's ahead selects
    (`runs/ooc_core_control.md`) and of the deframer's flags
    (`runs/ooc_rx_link.md`) need the old RTL as their reference, so they are
    described in the run records and not committed. The out-of-context runs of
    the ingest with the sequencer and of the receive link were not repeated
    after the closure changes of 1bf713e and 4d0aa74, nor after the row-zero
    flag of release 3.1.
17. A frame start near a launch is placed only against the last launch of a
    frame, at the minimum blanking. Two frame starts within the cut guard are
    placed at the top level on 16-wide frames only; the width case of DR-27
    is placed at the sequencer's unit level.
18. The commit-timing figures of the interface (E and L, from the start of row
    H-1 on the wire) were measured on short frames at P = 400. The number of
    idle applies at the nominal timing (33) and the last one's time are
    derived from them, not measured.
19. The status byte of an SPI write cut by a PLL_CORE unlock (0x00) is read
    from the interface's rule for an ignored access, which does not name that
    case outright. The SPI timing budget gives no hold time after the last SCK
    edge; the bench keeps a full SCK low time there.
20. `scripts/release.sh --recheck` takes the recorded results of the tool
    stages on trust and runs only the decisions again.
21. A PLL_CORE unlock stops reg_clk while the receive lanes go on counting in
    the test mode, so the counts of that time are lost (DR-47). The host
    procedure restarts such a run; the lane monitor's simulation check on an
    increment overflow would stop a simulation that unlocks PLL_CORE in the
    mode, and no scenario does.
22. Entry into the receive test mode before a lane has completed a training
    leaves that lane at the tap its sweep had reached (DR-38). The host
    procedure checks STATUS.LINK_TRAINED first; no test enters that early. The
    eye-scan procedure's handling of a second BUSY (DR-45) is in the interface
    only and no test plays a test station.
23. The receive entry scenarios check the specified outcome (the rows that the
    launch-slot rule makes invalid), but cannot tell whether the FIFO reset of
    the mode or the deframer's restart on the training drop produced it. The
    exact-count rule, the lock traces and the eye scan read the checkers and
    the report crossings through probes, so they cannot run on the netlist;
    the eye scan reads LANE_STATUS over SPI at every sixteenth tap and follows
    the checker at the others.
24. The bench's transmit PRBS check cannot tell a bit error in the first or
    last nibble of a PRBS run from the run boundary, and tolerates up to four
    such bits at each transition.
25. The transmitter's sent flag has no reset, because a tx reset clears the
    acknowledge at once while the core may still sample the flag under it. It
    reads as unknown in four-state simulation until the first accepted launch;
    the core reads it only under launch_ack.
26. If the transmit test mode ends between a row's not-sent answer that
    arrives after a marker cut and the marker itself, the marker is sent and
    that frame publishes statistics that count the row not sent. This was
    found by reasoning and is not tested.
27. The sequencer takes the units' busy flag through a register, so a step
    that waits for a unit starts one cycle later than before. Steps are spaced
    by the line period, and every CI scenario and the full-size runs pass, but
    the shift is not measured.
28. A stop of the forwarded clock inside a packet, with the data held, loses
    one bit on every lane trained to sample more than one bit time after its
    clock edge, so the packet fails its CRC, and a stop in the sync words makes
    those lanes leave training. This was seen in probe runs of the bench's
    lane model (`runs/probe_figures.md`), in which five of eight lanes trained
    2.4 ns late, and the design does nothing about it. The specification
    states it under Frame timebase.
29. The figures that the documents take from probe runs (clock stops, counted
    errors, c over lane delays and restarts, LANE_TRAININGS over frames, a tx
    reset past row 1) are measured by scenarios kept in
    `runs/probe_figures.patch` and not run in CI, so a later change of the RTL
    does not recheck them.
30. A header of row k > 0 with the frame-start flag still waits while the
    apply guard is up, as the interface states for any header with the flag.
    It keeps its arrival time and is then a header error, so the output does
    not change. This was seen once while placing the header of
    top_frame_start_flag_apply and is not checked by a test.
