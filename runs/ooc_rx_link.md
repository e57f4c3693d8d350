# Receive link out of context

rx_sclk runs at 150 MHz (6.67 ns). We time the receive link alone at 200 MHz,
a third above it, from the lane registers that follow the IDDRX2F gearing,
through lane training, deskew, the deframer and the CRC, to the write side of
the pixel FIFO. The wrapper `scripts/ooc/rx_link_ooc.v` puts the lane registers
of rx_phy in front of `link_rx`, and core_clk is constrained at 90 MHz for the
read side. Each run was made with

    scripts/ooc.sh -o build/ooc/<run> -s "1 2" -c "core_clk 90" -e deframe \
        rx_link_ooc rx_sclk 200 scripts/ooc/rx_link_ooc.v rtl/link/{crc32,async_fifo,rx_lane_train,rx_deframe,link_rx}.v

which is the `make ooc` line without `-e`. yosys 0.69 `synth_ecp5`,
nextpnr-ecp5 0.11, heap placer, LFE5U-85F speed grade 8, CABGA554.

## Cause

In the release 2.0 runs rx_sclk reached 158.9 to 166.9 MHz, and on seeds 1, 2
and 4 the limit was a deframer decision ending in `due_valid`. Seed 1 of the
release:

    clk-to-q  0.40  0.40 Source u_link_rx.lanes[0].train.sync_found_TRELLIS_FF_DI.Q   (deframe sync_seen[0])
    logic     0.18  1.19 Source u_link_rx.lanes[2].train.sync_found_TRELLIS_FF_DI_Q_LUT4_Z_1.F
    logic     0.18  1.83 Source u_link_rx.lanes[3].train.sync_found_TRELLIS_FF_DI_Q_LUT4_Z.F
    logic     0.18  2.47 Source u_link_rx.deframe.in_start_LUT4_B_D_LUT4_Z.F
    ...       (five more LUTs)
    logic     0.18  5.92 Source u_link_rx.deframe.due_valid_TRELLIS_FF_Q_DI_LUT4_Z.F
    setup     0.00  6.04 Source u_link_rx.deframe.due_valid_TRELLIS_FF_Q.DI
    2.02 ns logic, 4.02 ns routing

The same RTL out of context meets 200 MHz on both seeds with `due_valid` four
LUT levels deep, so the out-of-context fmax does not show the problem. The
same `synth_ecp5` gives 9 levels in the whole design. We take this to be abc9
mapping the whole design against one depth target, which the deep core_clk
logic sets, and then trading depth for area everywhere else. The decision into `due_valid` read about 26 flops
(the eight sync_seen and found flags, the state flops, the word tests), and in
the full netlist it came out as a chain of 9 LUTs, each taking two or three
more inputs. `scripts/ooc.sh` now lists the deepest register inputs in LUT
levels, and we measured the same on the netlist of `make synth`.

## Fix

Every flop that a decision reads is formed one cycle ahead, so each decision
reads a handful of flops and no chain can grow long:

- `all_found` is a flop. found is zero in HUNT and takes in sync_seen on every
  cycle that stays in DESKEW, so the next cycle's found_now is
  `found | sync_seen | sync_found`.
- The training test travels through the lane mux as one flag per lane, so the
  test of the next word is an 8-input AND of flops.
- The early end (the 64th training word in a row among the pixels) is one flop,
  formed from the run count, the next word's test and the next cycle's
  in_pixels.
- Both header tests become `header_good` and `header_bad`, and the end test
  becomes `end_good` and `end_bad`, each a one-cycle flag formed in the state
  before.
- `word_due` marks HEAD1, END and the high word of a pixel one cycle ahead, so
  `due_valid` reads four flops: restart, the deskew error, the early end and
  `word_due`.

The link format, the error rules and the cycle of every FIFO entry are
unchanged, so no latency figure of the specification moves. We compared the
new deframer with the release one cycle by cycle under Icarus, on random lane
words, sync skews, header values and training runs with link drops and resets.
Three seeds of 1 M cycles each, with 787 early ends, 98 good and 2,510 bad row
ends and 15,700 deskew errors among them, found no difference in any output.
The same bench reported a difference within 1,200 cycles when the run limit
of the early end was planted one short. The bench is not kept.

## Results

| RTL | fmax seed 1 | fmax seed 2 | limiting path (OOC) | due_valid, OOC | due_valid, full design | deepest rx_sclk register input, full design |
|---|---|---|---|---|---|---|
| release 2.0 (e18e716) | 244.68 | 234.03 | lane sync test to a lane CE (4.09 ns), CRC loop (4.27 ns) | 4 | 9 | 9, `due_valid` |
| 1b8be48, decision flags ahead | 224.92 | 225.68 | FIFO writer to the write pointer (4.45 ns), CRC loop (4.43 ns) | 5 | 6 | 6, `due_valid` |
| d65db3f, `word_due` and the one-cycle flags | 228.89 | 225.94 | CRC loop (4.37 ns), CRC compare (4.43 ns) | 2 | 2 | 6, entry to the FIFO writer in link_rx |

fmax is rx_sclk in MHz against 200 MHz. core_clk meets 90 MHz with more than
200 MHz in every run. LUT levels count a LUT4 as one and the wide-function
muxes as none. The link grew from 2,478 to 2,511 LUT4 and from 2,139 to 2,185
flip-flops out of context, and the whole design by 20 LUT4 and 46 flip-flops.

Final run, seed 1:

    1      rx_sclk         3581      2185       228.89       200.00       38  heap
      critical path: 5 logic steps, 1.29 ns logic, 3.07 ns routing
        clk-to-q  0.40  0.40 Source link.deframe.crc_accumulator.crc_TRELLIS_FF_Q_28.Q
           setup  0.00  4.37 Source link.deframe.crc_accumulator.crc_TRELLIS_FF_Q_23.DI

The seed 2 path is the compare of the received CRC with the accumulator into
`crc_match`, five LUTs from 64 flops.

## Checks on d65db3f

- `make -C tests/unit/link lint rx tx txram fourstate` passed.
- The 39 scenarios of `top_scenarios` passed, and so did its planted
  expectations. top_smoke gives the output offset of the release RTL, 62.467
  to 62.485 us over 96 rows.
- The `fourstate` and `fourstate_traffic` checks passed, the latter with 16
  packets as the model.

## Not checked

- The full design was not placed and routed here, so the rx_sclk figure of
  the real fill is still open.
- The out-of-context fmax moved within placement noise and does not separate
  the versions. The depth figures of the full netlist do.
- The deepest rx_sclk input of the full netlist is now the FIFO writer of
  `link_rx`: `entry` through the frame-start and drop tests and the full flag
  into the FIFO write pointer, six LUTs deep. It was five in the release
  netlist and was left as it is.
- `crc_match` (five LUTs, a 64-bit compare) and the CRC feedback (five LUTs)
  are the next deframer paths.
