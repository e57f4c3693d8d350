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
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| model/README.rst | bit-exact C++ model, scene generator and file formats |
| tests/top/README.md | top-level testbench and its scenarios |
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
| docs | every document renders without warnings, and no file uses words the repository avoids |
| model_self, model_tests | the model's own checks on every scene case, and the independent model tests |
| unit_median, unit_check, unit_window, unit_link, unit_ctrl, unit_sequencer | unit testbenches |
| audit_selftest, audit_committed | the constraint audit on changed copies of the LPF, and on the committed LPF |
| top_scenarios | thirteen short-frame scenarios of the top-level testbench and its planted expectations |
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
| `make release` | lint, synthesis, audit, four seeds side by side, the timing summary, the bitstream and the full-frame simulation |
| `make full-frame` | one 1280x720 frame through the top-level testbench |
| `make ooc` | out-of-context timing of the weighted medians at 120 MHz |
| `make model` | the model library and its tools |

## Status

The figures below name the commit and the run that made them.

Met:

* The whole function is built at full size: receive PHY and link with eye
  training, deskew, deframing and CRC, the 20-row backward store with bilinear
  fetch, the delay and round-trip check, the window store with 4:2:2 window
  registers, seven weight generators, two weighted medians, the line buffer and
  transmit link, and the SPI register block with commit and apply.
* A full 1280x720 frame runs through the real top level in Verilator and every
  output word equals the model. The output offset is 289.12 us (13.01 line
  times, spread 22.1 ns), under the specification's 355.6 us. Wall time 347 s
  for 16.97 ms of simulated time (tree of commit 287a0f2, `make full-frame`).
* Thirteen short-frame scenarios pass, with errors, clock loss, each domain's
  reset in mid-traffic and drifting clocks (commit 544df25).
* The model tests (45), the model's own checks, the unit testbenches and the
  constraint audit pass; each was seen to fail on planted faults.
* The design synthesizes to 174 DP16KD and 60 MULT18X18D, packs on the real
  pins, and a routed configuration packs into a bitstream with ecppack
  (run pnr1, `runs/pnr1_first_route.md`).

Open: see the known issues below. The main one is timing closure.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. Timing is not met. In the first place and route (run pnr1) core_clk reached
   80.67 MHz against 90 MHz, rx_sclk 132.84 MHz and tx_sclk 145.41 MHz against
   150 MHz. The link fabrics have since been retimed to above 200 MHz out of
   context; the medians' high-fanout broadcast registers set the core_clk path.
2. top_reset_tx fails and is listed as a known miss. Row 0 held across a
   transmitter reset now leaves 140 ns after the reset, but three of its words
   differ from the model by one LSB of the median. The cause is not yet found.
3. The tests of a launch offset above R+5 line periods fail and are listed as a
   known miss (`unit_sequencer_long_launch`). The two-row line buffer holds a
   row only until then, so LAUNCH_LINES accepts only R+5.
4. The routed reg_clk to rx_sclk crossing measured 7.13 ns (run pnr1), above
   the audit's bound of one rx_sclk period. The path is the gearing reset of the
   IDDRX2F, released only while the edge clock is stopped, so the crossing table
   must bound it separately.
5. nextpnr 0.11 reports hold only as violations. No hold slack figure exists.
6. The ECP5 input setup and hold, DELAYF tap step and ODDRX2F skew in the timing
   budgets are typed in as assumed figures and not confirmed against the data
   sheet. The DCCA is assumed to stop without a runt pulse.
7. Release runs not yet made: four seeds, line coverage of the final tree (93.2%
   was measured on an earlier tree), the gate-level smoke test on the
   synthesized netlist, the four-state Icarus run of the top level.
8. After a core reset the active configuration holds its defaults until the
   re-apply ends, about 7 us. A frame start in that window is checked against
   the default width and is not opened.
9. The nine-row reach of the next release is parameterized and the check path
   builds at reach 9, but no run of the whole design was made at reach 9.
