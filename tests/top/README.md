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

Every scenario also checks the register port around the register reset: a
transfer open when the reset ends is ignored, and one whose CS_N falls a
reg_clk period later is served.

## Running

```
tests/top/run_scenarios.sh                   # the short scenarios, two at a time
tests/top/run_scenarios.sh top_smoke         # named scenarios
tests/top/run_scenarios.sh --full            # top_full, prints wall and simulated time
tests/top/run_scenarios.sh --coverage        # line coverage build, merged RTL figure
tests/top/run_scenarios.sh --planted         # wrong expectations that the bench must report
make netlist-smoke                           # top_smoke on the synth_ecp5 netlist, see below
NETLIST=netlist.v tests/top/run_scenarios.sh top_smoke        # a netlist of your own
NETLIST=netlist.v tests/top/run_scenarios.sh --planted        # the plants on a netlist
```

The last line of the script is `N passed, N failed`, and it exits nonzero if
any run failed. The bench builds into `$BUILD/top` (default `build/top`).
A netlist run adds `--no-probes`, writes `build-netlist.log` and its scenario
logs into `logs-netlist/`, and fails when the netlist file is missing.
`make netlist-smoke` puts everything under `$BUILD/netlist/`, apart from the
RTL bench.

## Netlist run

`make netlist-smoke` depends on the synth stage through make, writes the
synth_ecp5 netlist as Verilog to `$BUILD/netlist/mansard_top.v` and runs
top_smoke on it. The Verilog comes from the JSON of the synth stage in a yosys
call of its own (`read_json`, `write_verilog -noattr`), so the synth stage and
its outputs are unchanged. The two `$_TBUF_` cells of the open-drain pins
(SPI_MISO, IRQ_N) become `assign pin = enable ? value : 1'bz` through the yosys
`simcells.v` map, the same construct as in the RTL.

### Cell models

| cells | model for the netlist run | why |
|---|---|---|
| LUT4, PFUMX, L6MUX21, TRELLIS_FF, TRELLIS_DPR16X4, CCU2C | yosys `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`, from `yosys-config --datdir` at build time | these are the cells synth_ecp5 mapped to, and the yosys models define them |
| EHXPLLL, DCCA, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F | `sim/ecp5/` | yosys has only blackboxes for them (`cells_bb.v`), and the bench drives and reads their public signals |
| DP16KD, MULT18X18D | `scripts/netlist/` | yosys has only blackboxes for them: `cells_sim.v` declares DP16KD empty, MULT18X18D is in `cells_bb.v` only |

Overlaps: a cell that both sets define takes the yosys model, since that is
the model of the cell that synthesis mapped to. `tests/top/Makefile` leaves
`sim/ecp5/X.v` out of a netlist build when a netlist model file declares module
`X`. Today this is CCU2C only: the netlist run uses `ccu2c_sim.vh`, the RTL run
keeps `sim/ecp5/CCU2C.v` for the adders that `wmedian_add` instantiates. The two
compute the same sum and carry (LUT4 for propagate, the LUT2 half of INIT for
generate, INJECT1 cutting the carry in).

`cells_sim.v` itself is not read, because its empty DP16KD would leave every
block RAM output at zero; the build reads the two files it includes, with
`NO_INCLUDES` to leave out the Diamond flip-flop and I/O wrappers, which
synth_ecp5 does not emit. Nothing from the yosys installation is copied into
the repository. `NETLIST_MODELS` set by hand replaces this default set.

The DP16KD model covers what synth_ecp5 writes: x9 and x18 ports, the three
write modes (NORMAL keeps the port output during a write, WRITETHROUGH shows
the new data, READBEFOREWRITE the old), NOREG and OUTREG, SYNC and ASYNC reset,
the chip-select decode, INITVAL, and the x18 byte enables on AD[1:0]. The
MULT18X18D model is the unregistered multiplier with SIGNEDA and SIGNEDB. Any
other width or a registered multiplier stops the run at time zero. A x9 and a
x18 port on one array share it as the yosys mapping assumes, the even x9 word
on DO[8:0]; the seven mixed-width blocks of mansard_top use port A only, so
the smoke run does not depend on that layout.
`scripts/netlist_check_models.sh [DIR]` synthesizes memories and multipliers
of the shapes that mansard_top uses (byte-enabled x18 on two clocks, x9 single
port with old and new data, x9 simple dual port, unsigned 18 x 18 and signed
16 x 16 products), simulates the netlist with these models in Icarus and
compares it with the RTL for 50,000 random cycles.

### Primitive models

The `sim/ecp5/` models behave the same in both runs and are not changed: the
same cycle mode, the same public signals (`clkop_drive`, `clkos_drive`,
`force_unlock`, `taps`). Only the scope names differ. The netlist is flat, so
the instances are escaped names such as `\u_clock_reset.pll_tx` and
`\u_rx_phy.lanes[0].delay`, which the loose matching of `build_probes` finds.
Registers start as their cell model says: a TRELLIS_FF at its REGSET value, a
DP16KD at its INITVAL (all zero here), so `--random-init` has no effect on
them.

### Checks left out

Every check of top_smoke runs on the netlist (every word of every row against
the model, header, length and CRC, statistics, counters, the output offset, the
identification read after reset) except these two, which are named at the
head of each netlist log:

- the register reset edge checks of the register port (a transfer open across
  the end of the register reset is ignored, a read one reg_clk period after it
  is served, IRQ enable unchanged by the ignored write). They need the reset
  probes; the bench also notes them as not run.
- the simulation-only order checks in `win_store` and `check_path`, which sit
  under `` `ifndef SYNTHESIS `` and are not in a netlist.

### Cost

Measured with Verilator 5.046 and Yosys 0.69 on a 15-core host that other jobs
shared (load 8 to 15), two builds: writing the Verilog 9 s (50 MB, 950,000
lines), verilating 262 s and 267 s, compiling the C++ 1,150 s and 1,085 s at
`-O2` with 4 jobs (`JOBS=N` changes that), the run 77 s and 81 s for 1,013 us
simulated (the RTL bench takes about 20 s). `make netlist-smoke` took 25.6
minutes on top of the synth stage (4.1 minutes). Verilating alone is over
four minutes, so the run is not part of `tests/checks.list`.

The RTL bench run with `--no-probes` prints the same log as the netlist run,
line for line apart from the wall time: the same statistics and the same
output offsets to the picosecond.
