# First place and route of the whole design

Commit 94fb731 tree (synthesized from a copy taken just before it, with the
weighted medians at their first carry-chain version), `scripts/synth.ys` then
`scripts/pnr.sh ... 1 pnr1 --timing-allow-fail`, nextpnr-ecp5 0.11 with
`--placer static`, seed 1, on the real pins of `constraints/mansard.lpf`. The
run used `--timing-allow-fail` so that it would write a configuration even
with clocks failing; it does not count as a timing result. ecppack was not run
on it.

Synthesis took 260 s and place and route 1,398 s (23 minutes).

| resource | used | device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 39,393 | 83,640 |
| TRELLIS_FF | 32,529 | 83,640 |
| DP16KD | 174 | 208 |
| MULT18X18D | 60 | 156 |
| EHXPLLL | 2 | 4 |

| clock | achieved MHz | constraint MHz |
|---|---|---|
| core_clk | 80.67 | 90 |
| rx_sclk | 132.84 | 150 |
| tx_sclk | 145.41 | 150 |
| reg_clk | 135.50 | 50 |

nextpnr reported no hold violation (it prints them only when there are some).

Its placement picture is not kept; `runs/placement.png` shows the release run.

Red is the medians, yellow the window path, blue the check path, green the
receive link, dark green the transmit link, grey the register block.

## Critical paths

core_clk, 12.40 ns. The path starts at a median stage's `above_set` register,
whose fanout to the 49 candidate LUTs costs 3.95 ns of routing, and ends in the
stage's first adder levels after a second long hop of 3.64 ns:

    clk-to-q  0.40   0.40 u_core.u_median.stage[1].u.above_set
    routing   3.95   4.34 -> stage[1].u.cand_LUT4_Z_40
    routing   3.64   8.87 -> stage[1].u.tree.level[1].pairs.pair[3].from_leaf.add
    ...
    setup     0.00  12.40 stage[1].u.tree.level[3].pairs.cut.pair_q

Out of context the same unit reached 128 MHz, so the loss is placement spread
and fanout in the full device.

rx_sclk, 7.53 ns: the lane sync flags and `link_trained` through six LUT levels
into the deframer's FIFO entry register, with one routing hop of 1.91 ns.

tx_sclk, 6.88 ns: the CRC-32 feedback of the transmit framer, eight LUT levels
in a chain.

## Fixes that followed

* The CRC state term is now a masked parity per bit, which synthesis builds as
  a balanced tree (commit 94fb731).
* The receive deframer is being retimed, with the lane flags registered.
* The medians' broadcast registers are to be replicated per window row so that
  no register drives all 49 candidate LUTs.

## Cross-domain delays

The longest routed crossing was reg_clk to rx_sclk at 7.13 ns, from the gearing
start-up's `gear_reset` to the IDDRX2F reset of lane 7. That reset is released
only while the edge clock is stopped, so the delay is not a setup path, but the
audit's bound of one rx_sclk period (6.67 ns) flags it. The crossing table must
separate it.
