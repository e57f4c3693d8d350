# Top-level testbench

The bench runs the real `mansard_top` in Verilator with the primitive models of
`sim/ecp5/` in their cycle mode, drives every pin from C++ and compares what
leaves the transmit link with the bit-exact model in `model/`. Each scenario is
a short script of host accesses and link events on top of a free-running
board: clocks, the SoC's receive link and an SoC-side receiver of the transmit
link.

## Board model

Time is kept in picoseconds. Every clock edge is an event, and edges that fall
together are applied before one evaluation.

| source | rate | notes |
|---|---|---|
| clk25 | 25 MHz | oscillator offset set per scenario (ppm) |
| PLL_TX CLKOP | 300 MHz | toggled by the bench, gated by the model's lock |
| PLL_CORE CLKOP, CLKOS | 90 MHz, 50 MHz | as above, same origin, so their edges coincide every 100 ns |
| rx_clk | 300 MHz | SoC clock, its own offset plus an optional sine swing |
| SPI SCK | 5 MHz | mode 0, the highest rate of the interface document |

The SoC launches one bit on every rx_clk edge, edge-aligned. Before each edge
the bench sets every lane to the bit that the wire shows at the sampling
instant, which is the edge moved back by the lane's skew and by its DELAYF
setting. We take the DELAYF step as 25 ps and read the tap count from the
model. Within 100 ps of a bit boundary (a 200 ps window) the sampled value is
either neighbour at random, so the lanes only work once training has centred
them.

The SoC sends training from power-up, one packet a line and then vertical
blanking, on a line grid derived from its own clock. A stopped receive clock
keeps the SoC's timeline running, so the frame grid is unchanged when the clock
returns.

The transmit receiver samples the data lanes once per tx_clk half period, in
the middle of the bit, finds the packet start by the training nibble followed
by the two sync nibbles on all four lanes, and collects the words with the
time of the first sync bit.

## Checks

- Every output row of every frame equals `output_rows` of the model, with the
  frame errors that the scenario implies (error slot, reset slot, next frame
  start). Header, length and CRC are part of the packet comparison. Rows that
  must not be sent, packets of unknown frames and repeated rows fail.
- The row on the wire at a core or tx reset may arrive cut. It is the only row
  allowed to be short or to carry a bad CRC.
- The output offset, from the first sync bit of an input row to the first sync
  bit of the output row of the same row and frame, must stay within 25.4 ns
  over every row and frame of a run: one core_clk cycle for the crossing into
  the core, two tx_sclk cycles for the launch crossing and the framer's word
  phase, and 1 ns for rounding. It must stay below the specification's limit of
  16 line times.
- After every frame that publishes statistics, the snapshot sequence rises by
  one and the frame number, occluded, invalid and row counts equal the model's.
  A frame cut by a reset must not publish.
- Every wait has a deadline, and each scenario has a limit on simulated time.
  A time-out, a `$stop` in the design, a missing model signal or a scene file
  that does not load ends the scenario as a failure.

Verilator is two-state. A register without an initial value starts at zero, as
the ECP5 configuration leaves it. The option `--random-init` starts such
registers at random instead.

## Scenarios

Frames are 64 x 24 (`occluded_region_short`) or 96 x 32 for the smoke test
(`moving_objects_short`), with a line period of 400 core cycles and 16 blank
lines. The period lets a clock loss, detected within 2 us, fall inside one slot
with 0.1 line time to spare on both sides. Errors and resets are placed in the
middle frame of three.

| scenario | event | expected |
|---|---|---|
| top_smoke | three good frames, frame numbers through 0xFFFF | every row as the model, counters |
| top_crc_error | bad CRC in row 18 | rows 0 to 5 as computed, rows 6 and later invalid |
| top_framing_missing_row | row 17 not sent | rows 5 and later invalid |
| top_row0_bad | bad CRC in row 0 | whole frame invalid |
| top_clock_loss_mid_row | rx_clk stops for 4 us inside row 19's packet | rows 7 and later invalid, an rx counter read right after the rx reset |
| top_clock_loss_blank | rx_clk stops in slot 26, all rows good | rows 14 and later invalid |
| top_reset_rx | rx soft reset in slot 20 | rows 8 and later invalid, a packet started right after the reset is dropped |
| top_reset_core | core soft reset in slot 22 | rows 10 and later not sent, row 9 cut, no statistics |
| top_reset_tx | tx soft reset in slot 22, released after the next row 0 launch | as above, the held row 0 leaves at once |
| top_pll_core_unlock | PLL_CORE unlocked for 1.5 us in slot 22 | as a core reset, registers kept, sticky status and IRQ |
| top_spi_unlock_abort | unlock cuts one write and returns inside the next | neither write done, abort status |
| top_commit_pending | commit during a frame, then a second one 5 us before a core frame end | writes and a second commit refused BUSY, the next frame uses the commit, the frame after the late commit uses one setting whole |
| top_core_reset_uncommitted | core reset with an uncommitted change staged | next frame uses the last commit |
| top_drift | lane skews up to 3.1 ns, SoC clock swinging 250 ppm | four good frames |
| top_full | one 1280 x 720 frame at a line period of 2000 | every row as the model |
| top_commit_soak_short | 40 frames, a commit of a random setting in nearly every blanking, aimed at the apply boundaries (see below) | every frame uses the setting that the commit rule gives, every row and every frame's statistics as the model |
| top_commit_soak | as above with 100 frames, one run per seed (`make soak`), not in the default list | as above |

Every scenario also checks the register port around the register reset: a
transfer open when the reset ends is ignored, and one whose CS_N falls a
reg_clk period later is served.

## Commit soak

`top_commit_soak` and `top_commit_soak_short` hunt faults of the configuration
commit, such as frames after a commit that differ from the model (README,
known issues, item 10). Every frame is 64 x 24 at P = 400, drawn from the six
short scene files of `tests/cases` cut to that size, with a random frame
index and texture seed, and a blanking of 12 to 20 lines drawn for each frame,
so that the core asks for no idle apply or for up to three of them before the
next frame. About one frame in eight has a row with a bad CRC, whose error
apply then takes the place of the frame-end apply, and before half of these a
commit may still be pending when the error comes. In nearly every blanking the
host commits a new random setting: the threshold T, all 49 position weights and
all 512 range weights. The seed is the bench's `--seed`.

Each commit is aimed, from the start of row H-1 on the wire, at one of the
boundaries of the rule in `doc/interface.rst` (Configuration commit, Which
frame a commit reaches): just before X (at most 15 ns), between X and Y, just
after Y (at most 15 ns), of the last apply before the next frame or of an
earlier one, between two applies, early in the frame, or after the next frame
has opened. The expectation of the next frame is then set by the rule from the
core frame end, the idle start and the apply handshakes that the probes of
`probes.vlt` saw: the new setting if the SCK edge of bit 55 came at or before
X, the old one if it came after Y. Between the two, COMMIT_PENDING read back
after the commit copy tells which, and the frame must then use that one (when
the next frame's error apply has already taken the commit, either is allowed). The
soak also fails if COMMIT_PENDING disagrees with the rule, if the handshakes
seen differ from the ones the rule gives, if an apply before the next frame
took a commit that the rule gives to the frame after or none took one that it
gives to the next frame, or if the core frame end drifts away from where the
host aims. At the end it lists every commit with where it fell (SCK edge
against E and against X), the rule's outcome and the apply that took it.

The backdoor. One SPI transaction takes about 13 us, so a whole setting over
SPI (1 + 49 + 512 writes) would take 7.3 ms, 40 frame times, and the soak
could make a commit only every 40 frames. The soak therefore writes most of
the staging range table and position weights directly into banks 0 and 2 of
the staging memory (`staging_memory.memory`, made public in `probes.vlt`),
where a host write would put them, and only while no commit is pending (it
checks the commit state through probes first). It writes there every entry of
the new setting except a random subset of the 561, which goes over SPI: as
many entries as fit before the aimed commit (0 to 4, about 2.8 a commit on
average, each with a value that differs from the staged one). Every scalar
goes over SPI: the threshold before each commit, and frame width, height, line
period and launch lines, which the soak never changes, at bring-up. Then the
COMMIT itself goes over SPI, and the bench reads STATUS and the frame
statistics over SPI. The
commit, the copy into the committed banks, the apply with its handshake, the
range-table broadcast and the load of the active setting are all the real RTL.
What the backdoor leaves untested is only the SPI write path of the table
entries it writes, which every other scenario and the ctrl unit test use.

`--planted` also runs the first eight frames of `top_commit_soak_short` with
`--plant commit`, which expects the previous setting in the first frame that
must use a new one. The bench must report that frame's rows or statistics, and
nothing else.

## Running

```
tests/top/run_scenarios.sh                   # the short scenarios, two at a time
tests/top/run_scenarios.sh top_smoke         # named scenarios
tests/top/run_scenarios.sh --full            # top_full, prints wall and simulated time
tests/top/run_scenarios.sh --coverage        # line coverage build, merged RTL figure
tests/top/run_scenarios.sh --planted         # wrong expectations that the bench must report
make soak SEEDS="1 2 3 4"                     # the long commit soak, 3 seeds side by side (SOAK_JOBS)
tests/top/run_soak.sh --jobs 3 5 6 7          # the same for seeds 5, 6 and 7
NETLIST=netlist.v NETLIST_MODELS="cells.v" tests/top/run_scenarios.sh top_smoke
```

The last line of the script is `N passed, N failed`, and it exits nonzero if
any run failed. The bench builds into `$BUILD/top` (default `build/top`).

## Not covered

- Events closer than 0.1 line time to a slot start, where the outcome may fall
  on either side of a launch.
- A register access in the first cycle after a core or tx soft reset. The
  release is itself an SPI write, so the earliest following access decodes its
  address about 5 us later. The first cycle is tested on the data ports instead
  (the held launch after a tx reset, a packet right after an rx reset), and an
  rx counter read follows the rx reset after a clock loss by four reg_clk cycles.
- The released level of IRQ_N. A high-impedance output reads 0 in a two-state
  model, so the bench reads the interrupt request inside the register block.
- A netlist has no reset probes, so only top_smoke runs on it, with the reset
  edge checks of the register port left out and named in its log.
