# Receive link with the test mode out of context

The receive test mode adds, beside each of the eight lanes, a PRBS-7 checker,
free-running counts of checked nibbles and errors, a local rx reset flop and a
hold_cross that sends the 48-bit lane report to reg_clk whenever it is idle.
The lane trainer gains the HOLD and AIM states and a training report. We time
all of it with the receive link at 200 MHz rx_sclk, as in
`runs/ooc_rx_link.md`. The wrapper `scripts/ooc/rx_link_ooc.v` now also puts
a register in front of the tap command, as the target flops of its crossing
drive it in the design, and reg_clk is constrained at 100 MHz for the target
side of the report crossings. Each run was made with the rx line of
`make ooc`:

    scripts/ooc.sh -o build/ooc/rx_link -s "1 2" -c "core_clk 90" -c "reg_clk 100" \
        rx_link_ooc rx_sclk 200 scripts/ooc/rx_link_ooc.v rtl/ctrl/{sync_bit,hold_cross}.v \
        rtl/link/{crc32,async_fifo,prbs_check,lane_monitor,rx_lane_train,rx_deframe,link_rx}.v

yosys 0.69 `synth_ecp5`, nextpnr-ecp5 heap placer, LFE5U-85F speed grade 8,
CABGA554, seeds 1 and 2 side by side. The figures before the change come from
the same script on 000b3b4 with the old wrapper and source list.

## Cause

The first build (47b2bad) reached 205.09 and 196.93 MHz. Both paths started
at the idle flag of a report crossing and went through the clear of the
count, a mux in front of the 8-bit adder, into the carry chain. Seed 2:

    clk-to-q  0.40  0.40 Source link.lanes[7].monitor.report_cross.request_TRELLIS_FF_Q.Q
       logic  0.18  1.18 Source link.lanes[7].monitor.send_LUT4_Z.F
     routing  2.05  3.23 Net link.lanes[7].monitor.send (62,4) -> (26,4)
       logic  0.35  4.61 Source ...monitor.prbs.counted_..._CCU2C_S1_1$CCU2_COMB1.FCO
       ...
       setup  0.00  5.08 Source link.lanes[7].monitor.error_count_TRELLIS_FF_Q_7.DI
    1.46 ns logic, 3.62 ns routing

With that fixed, seed 2 fell to 173.85 MHz on a route of 2.08 ns from
`lanes[0].train.test_on` into lane 0. Synthesis had merged the eight mode
flops of the trainers into one, and likewise the eight local rx reset flops
of the monitors, because each set has the same inputs. Seed 1 of that run
(207.90 MHz) was the checker's compare of the window error sum with 16,
which went through the carry chain into the state flops, six steps deep.

## Fix

- The counts run free and the lane report carries their distance from the
  totals last sent (`nibble_total - nibble_sent`). The adders read only their
  own flops, and the idle flag of the crossing drives clock enables only.
- `(* keep *)` on the local rx reset flop of each monitor and on the mode
  flops of each trainer keeps one per lane, so each lane's logic starts from
  a flop beside it. The `link_rx` netlist now has eight `test_on` and
  eight `local_reset` flops.
- The checker registers `limit_reached` from the window sum and acts on it
  with the next nibble, which takes the place of the first seed nibble. An
  Icarus comparison with the previous checker over 2 M random cycles with
  1,607 lock losses gave no difference in `locked` or `errors`.

## Results

| RTL | rx_sclk seed 1 | rx_sclk seed 2 | limiting rx_sclk path |
|---|---|---|---|
| d65db3f, from `runs/ooc_rx_link.md` | 228.89 | 225.94 | CRC loop, CRC compare |
| 000b3b4, before the change | 240.21 | 253.87 | FIFO writer frame-start test (4.16 ns), sweep into `dly_move` (3.94 ns) |
| 47b2bad, first build | 205.09 | 196.93 | crossing idle flag into the count adders (4.88, 5.08 ns) |
| c8a54da with free-running counts | 207.90 | 173.85 | window sum into the checker state (4.81 ns), merged `test_on` (5.75 ns) |
| 1291884, with the fixes | 234.14 | 229.20 | trainer sync test into a clock enable (4.27 ns), trainer LOAD next state (4.36 ns) |
| 935b03b, frame reset held while the mode synchronizer settles | 234.14 | 229.10 | trainer sync test into a clock enable (4.27, 4.36 ns) |

fmax is in MHz against 200 MHz. core_clk reached at least 163 MHz against
90 MHz and reg_clk at least 260 MHz against 100 MHz in every run. The final
run, seed 2:

    2      rx_sclk         5074      4021       229.10       200.00       43  heap
      critical path: 5 logic steps, 1.29 ns logic, 3.07 ns routing
        clk-to-q  0.40  0.40 Source link.lanes[5].train.is_sync_first_LUT4_C_Z_TRELLIS_FF_DI.Q
           logic  0.18  2.72 Source link.lanes[5].train.sync_now_LUT4_C.F
           ...
           setup  0.00  4.36 Source link.lanes[5].train.is_sync_first_..._TRELLIS_FF_Q.CE

Both seeds of the final run end in a clock enable of the trainer's gap
check, five LUTs deep, where no lane input was deeper than four before the
change. The clear of `trained` and `gap_open` in the mode now comes ahead of
the gap check there. No path of the checkers, the counts or the
crossings is the worst. The reg_clk paths are the target-side load enables
of the report words, one LUT and a route.

## Utilisation

| cells | before (000b3b4) | after (935b03b) | added |
|---|---|---|---|
| LUT4 (synthesis) | 2,514 | 3,380 | 866 |
| CCU2C (synthesis) | 350 | 550 | 200 |
| TRELLIS_FF | 2,256 | 4,021 | 1,765 |
| LUT and carry (placed) | 3,584 | 5,074 | 1,490 |

Of the added flip-flops, 65 are the wrapper's tap command register. Each
module alone with `synth_ecp5`:

| module | LUT4 | CCU2C | FF |
|---|---|---|---|
| `prbs_check` | 53 | 6 | 44 |
| `lane_monitor` with its checker and crossing | 62 | 25 | 188 |
| `rx_lane_train`, before and after | 225, 271 | 41, 41 | 155, 187 |

Of the 188 monitor flip-flops, 52 are the reg_clk side of the crossing.

## Not run

- The whole design was not placed and routed. The routes from the tap
  command crossing in the register block to the lanes, and from the report
  crossings to the register block, are not in this run. The top level ties
  the new ports off until the register block drives them.
- The checker enable is formed in each lane from the one `rx_test`
  synchronizer in `link_rx` and the lane's `moving`. It is not the worst
  path out of context, but in the whole design it reaches every lane.
- reg_clk was constrained at 100 MHz against 50 MHz in the design. The lane
  inputs are ports here, so the lanes are not placed at their pads.
- Only seeds 1 and 2 were run for each version.
