# Transmit link out of context

tx_sclk runs at 150 MHz (6.67 ns). We time the transmit link alone at 200 MHz,
a third above it, from the core flops that drive the line buffer and the
launch handshake, through the handshake, the framer with its CRC and the
PRBS-7 generator of the transmit test mode, to the gearing register of tx_phy.
The wrapper `scripts/ooc/tx_link_ooc.v` puts those flops around `link_tx`,
and core_clk is constrained at 90 MHz for the write side and the launch
slot. The line buffer is the six DP16KD blocks of the synthesis branch. Each
run was made with

    scripts/ooc.sh -o <build>/ooc/tx_link -s "1 2" -c "core_clk 90" tx_link_ooc tx_sclk 200 \
        scripts/ooc/tx_link_ooc.v rtl/link/{crc32,tx_framer,link_tx}.v rtl/ctrl/sync_bit.v

which is the `make ooc` line. yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1,
heap placer, LFE5U-85F speed grade 8, CABGA554, both seeds side by side.

## Results

The release 2.1 link (000b3b4) was run first with the same wrapper less the
three new ports. The test mode RTL is 8af472c, run by `make ooc`, which also
ran the other three out-of-context units. A first run on fcb1df1, whose RTL
differs only in a comment, gave the same figures.

| RTL | tx_sclk seed 1 | tx_sclk seed 2 | core_clk seed 1 | core_clk seed 2 | LUT4 | PFUMX | L6MUX21 | FF |
|---|---|---|---|---|---|---|---|---|
| release 2.1 (000b3b4) | 215.61 | 246.49 | 246.06 | 230.36 | 585 | 76 | 14 | 550 |
| test mode (8af472c) | 228.57 | 240.67 | 269.61 | 249.19 | 607 | 65 | 2 | 583 |

fmax is in MHz against 200 MHz for tx_sclk and 90 MHz for core_clk. Cell
counts are from synthesis. Both clocks meet their targets on both seeds, so
no RTL change was needed.

The new logic takes 33 flip-flops, exactly those of the RTL: 28 for the four
PRBS lane states, the test mode flag, two for the request synchronizer, the
sent flag and the unsent frame pulse. LUT4 grew by 22, while the wide-function
muxes fell by 23, as abc mapped the framer's output and staging muxes anew.
nextpnr counts 625 LUT and carry cells against 603.

## Worst paths

On both seeds the tx_sclk limit is the framer's staging decision of release
2.1, from `next_kind` through the pending launch test and the line buffer
address logic into the `staged` word. Seed 1:

    clk-to-q  0.40  0.40 Source link.framer.next_kind_TRELLIS_FF_Q.Q
     routing  1.37  1.77 Net link.acknowledge_LUT4_C_Z_PFUMX_Z_BLUT_LUT4_Z_A[2] (45,8) -> (44,19)
       logic  0.18  1.95 Source link.framer.pending_valid_TRELLIS_FF_DI_Q_LUT4_A.F
     routing  0.74  2.69 Net link.framer.pending_valid_TRELLIS_FF_DI_Q_LUT4_A_Z[3] (44,19) -> (46,20)
       logic  0.18  2.87 Source link.lb_address_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_LUT4_Z_B_LUT4_Z.F
     routing  1.05  3.92 Net link.lb_address_LUT4_Z_D_LUT4_C_Z_LUT4_D_Z_LUT4_Z_B[4] (46,20) -> (46,6)
       logic  0.19  4.11 Source link.lb_address_LUT4_Z_D_LUT4_C_B_LUT4_B_Z_LUT4_D_Z_PFUMX_Z_BLUT_LUT4_Z.OFX
       setup  0.00  4.38 Source link.framer.staged_TRELLIS_FF_Q_1.M
    0.95 ns logic, 3.43 ns routing

Seed 2 has the same path in 4.16 ns. The new tx_sclk logic is shallow. The
tx_half register inputs, which now select the PRBS nibbles in the mode, are
two LUT levels deep, and the PRBS states one.

The deepest new inputs are `sent`, `tx_frame_unsent` and `test_mode`, three
LUT levels from the held launch row and width through `start`. These are
core_clk to tx_sclk paths of the launch handshake, and nextpnr reports them in
its cross-domain summary, not in the tx_sclk figure:

| seed | core_clk to tx_sclk | ends at | tx_sclk to core_clk |
|---|---|---|---|
| 1 | 4.09 ns | `tx_frame_unsent` | 1.18 ns |
| 2 | 4.21 ns | `framer.test_mode` | 1.16 ns |

Both are under the 6.67 ns bound that the crossing table sets for the launch
data. The held launch data now reaches three more tx_sclk flops, and the sent
flag is a new tx_sclk source sampled in core_clk under the acknowledge.

## Checks

- On fcb1df1 the `lint`, `lint_reach8`, `unit_link`, `netlist_models`,
  `clocking`, `fourstate`, `fourstate_traffic` and `synth_pack_audit` checks
  of `tests/checks.list` passed.
- On 495b092 `top_scenarios` (45 scenarios and its planted expectations) and
  `top_smoke_reach8` passed, with the request held low at the top level.
- On 8af472c `make -C tests/unit/link lint rx tx txram fourstate planted`
  passed. The tx bench covers entry and exit around packets, the PRBS runs of
  all four lanes, the launch answers, the unsent frame pulses, a tx reset in
  the mode and a mode request swept across a row-0 launch, in RTL and with
  the DP16KD netlist model.

## Not run

- The whole design was not placed and routed, so neither the tx_sclk figure of
  the real fill nor the routed crossing audit with the new paths exists yet.
  The register block does not yet drive the request in this tree.
- The out-of-context run has no route to the register block or to tx_phy's
  pins, and the pre-placement of the tx_half flops beside the lanes is not
  applied here.

## After the whole-design runs

The first whole-design runs with the test mode (`runs/pnr11_link_test.md`)
missed tx_sclk where the launch accept and start were placed beside the flops
that cross to the core, far from the framer. Commits aa202d3, 82c4b77 and
1bf713e changed the transmitter: the mode switches on a registered change
flag with no launch waiting, the acknowledge and the sent flag leave through
a register of their own, the row-0 test of the held launch is a register
behind a third request flop, and the framer's launch fields follow the held
launch while nothing is pending. The same `make ooc` line on 1bf713e:

| RTL | tx_sclk seed 1 | tx_sclk seed 2 | core_clk seed 1 | core_clk seed 2 | LUT4 | FF |
|---|---|---|---|---|---|---|
| test mode (8af472c) | 228.57 | 240.67 | 269.61 | 249.19 | 607 | 583 |
| registered answer (1bf713e) | 235.46 | 238.55 | 251.38 | 255.95 | 617 | 588 |

The tx_sclk limit is still the framer's staging decision from `next_kind`.
The held launch data now ends at flops with no logic in front of them except
the row-0 test, so the core_clk to tx_sclk crossing is no longer through
`start`.
