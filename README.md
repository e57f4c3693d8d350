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
| lint | `verilator --lint-only -Wall` of the whole top level with the primitive models |
| docs | every reStructuredText document renders without warnings |
| model_self, model_tests | the model's own checks on every scene case, and the independent model tests |
| unit_median, unit_check, unit_window, unit_link, unit_ctrl, unit_sequencer | unit testbenches |
| clocking | the clock and reset unit with both PHYs looped back through the primitive models, with clock loss and return and each PLL unlock (Icarus) |
| fourstate | the whole top level under Icarus from power-up: no control output or handshake stays unknown after the resets end |
| fourstate_traffic | the same with one 64 x 16 frame through both links: no control, handshake, valid or lane signal unknown, every packet as the model, IRQ_N with its pull-up |
| audit_selftest, audit_committed | the constraint audit on changed copies of the LPF, and on the committed LPF |
| top_scenarios | the 25 short-frame scenarios of the top-level testbench, among them a 40-frame commit soak, and its planted expectations |
| synth_pack_audit | yosys synth_ecp5 of the whole design, nextpnr pack on the real pins, and the audit of the packed clocks |
| faults | the planted faults of `tests/faults/faults.tsv`, each of which its check must catch |

`make test` builds into `build/` (CI uses `build-ci/`). `build/` may be a link
to a cache folder. The synthesis stage redoes itself when the content of its
inputs changes, not their dates.

Other targets:

| target | what it runs |
|---|---|
| `make synth` | yosys synth_ecp5 of `mansard_top`, with the utilisation |
| `make pnr SEED=n` | nextpnr-ecp5 on the real pins, seed n, with no relaxing option |
| `make release` | everything a release needs, from an empty build folder: lint, synthesis, pack and audit, four seeds side by side with the timing table, the routed crossing audit of every seed, the bitstream, the three-frame full-size run, the netlist smoke test, both four-state runs, coverage and the floorplan tables (`scripts/release.sh`, stage table in `$BUILD/release`) |
| `make full-frame` | one 1280x720 frame through the top-level testbench |
| `make full-frames` | three 1280x720 frames at 60 frame/s with a commit in the first, output offsets and link rates |
| `make netlist-smoke` | top_smoke on the synth_ecp5 netlist with the yosys cell models (about 25 minutes) |
| `make soak SEEDS="1 2 3 4"` | the commit soak, 100 short frames a seed |
| `make fourstate-traffic` | the four-state run with one frame |
| `make ooc` | out-of-context timing of the weighted medians at 120 MHz |
| `make model` | the model library and its tools |

## Status

The figures below name the commit and the run that made them.

Met:

* The whole function is built at full size: receive PHY and link with eye
  training, deskew, deframing and CRC, the 20-row backward store with bilinear
  fetch, the delay and round-trip check, the window store with 4:2:2 window
  registers, seven weight generators, two weighted medians, the three-row line
  buffer and transmit link, and the SPI register block with commit and apply.
* All fourteen short-frame scenarios of the top-level testbench pass, with CRC
  and framing errors, a bad row 0, clock loss in a row and in blanking, each
  domain's reset in mid-traffic, a PLL_CORE unlock, an SPI access cut by the
  unlock, a write during a pending commit, a core reset with an uncommitted
  change, and drifting clocks (`make test` on the tree of commit c527f14).
* A full 1280x720 frame runs through the real top level in Verilator and every
  output word equals the model. The output offset is 289.14 to 289.16 us (13.01
  line times, spread 22.1 ns) for all 720 rows, against the specification's
  355.6 us. Wall time 304 s for 16.97 ms of simulated time (`make full-frame`
  on commit 049c455, RTL as in c527f14, `runs/full_frame.md`).
* The model tests (45), the model's own checks, every unit testbench and the
  constraint audit pass, and each was seen to fail on planted faults. The four
  planted faults of `tests/faults/faults.tsv` are caught.
* Out of context the medians reach 127.9 and 132.9 MHz against 120 MHz
  (`runs/ooc_wmedian.md`), the check path 140.9 MHz, the window path 157 and
  160 MHz, the receive fabric 228.7 and 238.8 MHz and the transmit fabric
  269.9 and 241.7 MHz against 200 MHz.
* Every clock is met, hold too, on the committed seed (1) and on all three
  other seeds, with no relaxing option: core_clk 95.1, 92.2, 97.2 and 92.0 MHz
  against 90 MHz, rx_sclk 162.8 to 201.6 MHz and tx_sclk 176.3 to 211.9 MHz
  against 150 MHz, reg_clk above 120 MHz against 50 MHz. nextpnr printed no
  hold violation, and the routed audit (every pin, I/O standard, frequency
  and crossing bound) passed on all four logs. Release run of commit c527f14,
  whose RTL the final tree keeps (`runs/release1_four_seeds.md`).
* The fourteen scenarios cover 94.6% of the RTL's lines (1,865 of 1,972,
  `make coverage` on commit 049c455, RTL as in c527f14).
* Utilisation (same run, seed 1): 39,726 logic cells and 34,101 FFs of 83,640,
  174 of 208 DP16KD, 60 of 156 MULT18X18D, 2 of 4 PLLs. ecppack packs the
  routed configuration into a bitstream.

CI (`.ci/run` in a fresh clone of commit 6ec17aa, with an empty HOME) took
6 min 36 s on this machine: 17 passed, 0 failed, and the one known miss below.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. The core_clk margin depends on the seed. The release seeds reach @@CORE@@
   MHz against 90 MHz. The worst paths are in the sequencer's frame-start and
   overdue logic (`doc/floorplan.rst`, `runs/pnr4_sequencer_launch.md`), and no
   placement constraint is applied, so a later change to the core needs a new
   four-seed run.
2. The tests of a launch offset above R+5 line periods fail and are listed as a
   known miss (`unit_sequencer_long_launch`). The core marks ready rows by
   parity, so LAUNCH_LINES accepts only R+5.
3. The routed crossings are checked against their bounds only at a release
   (`make release`), not in CI. The reg_clk to rx_sclk crossing, on the
   IDDRX2F gearing reset, has twice come within 10 ps of its bound or over it
   (7.13 ns in the first run, 6.68 ns on one seed of b964d37, bound 6.67 ns).
   A flop beside the I/O cells now drives that reset.
4. nextpnr 0.11 reports hold only as violations, so no hold slack figure exists.
5. The ECP5 input setup and hold, DELAYF tap step and ODDRX2F skew in the timing
   budgets are typed in as assumed figures and not confirmed against the data
   sheet. The DCCA is assumed to stop without a runt pulse.
6. The gate-level smoke test takes about 25 minutes and runs only at a release,
   not in CI. Only top_smoke runs on the netlist, without the register reset
   edge checks (no reset probes) and the simulation-only order checks of the
   window store and the check path. The project's DP16KD and MULT18X18D models
   stand in for the cells that yosys installs as blackboxes, and were compared
   with the RTL on synthesized test blocks only (`scripts/netlist_check_models.sh`,
   not in CI).
7. After RESET_N the first configuration apply waits for the default tables
   (22.4 us), so a frame start in the first 25 us after RESET_N waits with its
   pixels in the FIFO. Near the smallest line period for the width, row 1 may
   then arrive late and fail the framing check. The specification asks the SoC
   to start its first frame at least 25 us after RESET_N. No scenario sends a
   frame that early.
8. The nine-row reach of the next release is parameterized and the check path
   builds and passes its tests at reach 9, but no run of the whole design was
   made at reach 9.
9. The link unit testbench does not write a same-parity row while a launch is
   held across a transmitter reset. Only the top-level scenario top_reset_tx
   covers that case.
10. Once, while a receive fault that has since been fixed was present, the
    frames after a commit differed from the model in median values only. Its
    cause was not established. The commit soak ran 600 frames with 426 commits
    of random thresholds, position weights and range tables over six seeds, with
    commits placed at the last moment a commit reaches the next frame and just
    after it, and every word matched the model (`runs/commit_soak.md`). The soak
    writes the bulk of each table through a testbench backdoor into the staging
    memory, with the scalars, a few table entries and the commit over SPI.
11. Frame starts and resets within 0.1 line time of a slot start are not
    tested: the row launched there may or may not be sent or cut, and the bench
    has no expectation with that freedom. Errors near a slot start are tested.
12. A register access in the first core cycle after a core reset cannot be made
    from the pins (the release is itself an SPI write, and a PLL_CORE relock
    clears the SPI transaction). The unit testbench of the register block makes
    it for the core, rx and tx domains. From the pins it is made for the tx
    domain and the register reset.
13. A row whose last word reaches the line buffer in the cycle before its launch
    leaves invalid, because the launch reads the head entry one cycle ahead.
    Rows are complete about 0.55 line time before their launch.
14. The statistics of a frame cut by a frame start are published at the end of
    the packet then in flight, or of the next row 0 if none is in flight. No
    scenario cuts a frame by a frame start.
15. The logic is about @@LUTS@@ LUTs against the requirement's estimate of
    50,300. The estimate is not a target, and nothing was added or removed to
    meet it. `doc/floorplan.rst` compares every unit with its estimate.
