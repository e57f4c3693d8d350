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
| runs/ | records of the runs that decided something |

## Build and test

The tools are yosys (0.69, with synth_ecp5), nextpnr-ecp5 (0.11) with ecppack
and the Trellis database, Verilator 5, Icarus Verilog, g++ and Python 3 with
docutils. `.ci/run` installs whatever of these is missing from Debian's
packages and then runs the test command:

    make test

It runs every check of `tests/checks.list` and ends with a line
`N passed, N failed`. The checks are lint, the documents, the model's own
checks and its independent tests, the unit testbenches, the constraint audit
and its self-test, the top-level scenarios on short frames, synthesis of the
whole design, nextpnr pack with the audit of the packed clocks, and the
planted faults. `make test` builds into `build/` (CI uses `build-ci/`).
`build/` may be a link to a cache folder. Stages behind synthesis redo
themselves when the content of their inputs changes, not their dates.

Other targets:

| target | what it runs |
|---|---|
| `make synth` | yosys synth_ecp5 of `mansard_top`, with the utilisation |
| `make pnr SEED=n` | nextpnr-ecp5 on the real pins, seed n, no allow-fail option |
| `make release` | four seeds side by side, timing summary, bitstream, full-frame simulation and coverage |
| `make ooc` | out-of-context timing of the weighted medians at 120 MHz |
| `make model` | the model library and tools |

## Status

Figures below name the commit and run they come from.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.
