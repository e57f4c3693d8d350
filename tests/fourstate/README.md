# Four-state runs of the top level

Both runs simulate the real `mansard_top` in Icarus Verilog with the primitive
models of `sim/ecp5/` in their timed mode, from power-up. In them, unlike in the
two-state Verilator bench, a register without a reset starts unknown, and a
released open-drain or tri-state pin is visible.

## Idle run (`tb_fourstate.v`)

The receive link sends only training. After 60 us the run checks for 200
core_clk cycles that the resets, the launch request, the line-buffer write,
the apply request, the FIFO read, the transmit lanes and IRQ_N are known, and
that every domain has left reset. The run takes about 1 minute.

## Run with one frame (`tb_fourstate_traffic.v`)

`run_traffic.sh` builds `model/tools/mansard_lanes`, which writes
`$BUILD/fourstate-traffic/lanes.hex`: the receive link words of one frame and
its blanking on the SoC's line grid (one packet at the start of each line
period, training in between, as `tests/top/bench.cpp` sends them), followed by
the transmit packets that the model expects. The default frame is the top 16
rows of frame 0 of `occluded_region_short` (64 x 16, with occluded and invalid
words), at a line period of 400 core cycles with 13 blank lines, the minimum
at reach 9. The variables `SCENE`, `ROWS`, `LINE_PERIOD` and `BLANK_LINES`
change it. The file is made at test time and is not committed.

What the testbench does:

- The SoC sends training on all eight lanes from power-up, one bit on each
  rx_clk edge, edge-aligned with the clock. The DELAYF model passes the lane
  undelayed, so the eye search finds every tap good and training always
  succeeds. Lane skew is not modelled.
- The host (SPI mode 0 at 5 MHz) enables the COMMIT_APPLIED interrupt, writes
  FRAME_WIDTH, FRAME_HEIGHT and LINE_PERIOD, commits, and waits for IRQ_N to
  fall.
- The SoC then sends the frame. During its first DL line times the host reads
  STATUS (locked, trained, no pending commit), reads and clears IRQ_STATUS, and
  enables the SNAPSHOT, LINK_ERROR, CLOCK_LOSS and PLL_CORE_UNLOCK interrupts.
- After the frame the host waits for the SNAPSHOT interrupt of the frame's
  statistics, reads LAST_FRAME_INVALID and IRQ_STATUS, and clears the
  interrupt.

What it checks:

- From the end of the resets to the end of the run, at every core_clk and
  tx_sclk edge, no watched signal is x or z. The watched signals are the
  clocks, the four domain resets, the gearing resets and the soft resets, the
  lane delay and alignment controls, the deframer's packet and entry flags,
  the FIFO write, valid and read, the apply request, busy and handshake, the
  range-table write, the core's ingest, header, row-end, step and busy flags,
  the valid flags of the check samples (`smp_valid`), the window
  (`tag_window`) and the medians (`median_tag[23]`), the row-done event, the
  line-buffer write, the launch request, acknowledge and block, the
  statistics event, the transmit handshake and framer flags, `tx_half`, the
  transmit clock and lanes, `irq_active`, the SPI access events and the
  status synchronizers. Data buses are watched while their valid flag is set:
  the line-buffer write, the launch, the FIFO output, the check samples, the
  headers, the statistics and the table write. The step rows and flags and the
  active configuration are watched at all times.
- MISO is 0 or 1 whenever CS_N is low and at every host sampling edge, and
  high impedance while CS_N is high.
- IRQ_N, with a `pullup` on the net as on the board, is high while no enabled
  interrupt is pending, low from COMMIT_APPLIED until it is cleared, high again
  after the clearing write, high all through the frame with the error
  interrupts enabled until the last packet has ended, and low again for the
  frame's SNAPSHOT until that is cleared. The Verilator bench cannot see this
  level.
- The transmit lanes are sampled in the middle of each bit, packets are found
  by training and sync on all four lanes, and every packet must equal the
  model's, words and CRC. Rows 0 to H-1 must each arrive once, each between
  DL (R + 5) and 16 line times after its input packet started (14.06 in a
  run at reach 9).
- STATUS, IRQ_STATUS and LAST_FRAME_INVALID read as expected, and the frame's
  snapshot holds OUTPUT_ROWS = H.

The last line is `PASS` or `FAIL`. Two options of the testbench, given as
arguments of `run_traffic.sh`, make it fail:

| option | effect | reported |
|---|---|---|
| `+plant_x` | forces `lb_we` unknown for 30 ns while row 2 is written into the line buffer | `lb_we` and the line-buffer data unknown, rows 2 and 3 differ from the model |
| `+plant_irq` | expects IRQ_N high while COMMIT_APPLIED is pending | the IRQ_N level check |

The run first found the step flags unknown until the first row step and the
SNAPSHOT one packet early, with OUTPUT_ROWS = H-1. Both were fixed in the RTL
(the step rows and flags are reset, and the statistics are published when the
last packet has ended), and the checks above are the strict ones.

Run it with `make fourstate-traffic` (`BUILD` as for the other targets) or
`tests/fourstate/run_traffic.sh [OPTIONS]`. It simulates 266 us. On this
machine, shared with other jobs, three runs took 6 min 44 s to 7 min 4 s:
about 10 s for the model tool, 51 to 69 s for iverilog and 339 to 343 s for
vvp, at loads from 2 to 15. This is above the 6 minutes that one check of
`tests/checks.list` may take, so the run is not part of `make test`, where the
`fourstate` check keeps the idle run.
