# Sixth place and route: reset requests and the framer's output register

Three runs of `scripts/pnr.sh` at reach 9 (185 of 208 DP16KD), each with
`--placer static`, seeds 1 to 4 side by side and no extra nextpnr option.

| run | RTL | fixed before placement |
|---|---|---|
| probe | 300491e, the release RTL built at reach 9 | gearing resets, line buffer |
| first attempt | 18c6095, reg_clk request flops for core, rx and tx | as probe, plus the synchronizers, the request flops and `tx_half` |
| final | ff7fb75, request flops for rx and tx only | as probe, plus the rx and tx synchronizers, their request flops with their LUTs and `tx_half` |

## Probe

Every seed met core_clk and tx_sclk, but rx_sclk failed on two:

| clock (MHz) | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90 | 105.62 | 106.88 | 92.23 | 111.36 |
| rx_sclk | 150 | 182.45 | **139.43** | **134.57** | 176.12 |
| tx_sclk | 150 | 198.41 | 201.45 | 217.06 | 212.72 |
| reg_clk | 50 | 143.43 | 139.78 | 136.86 | 141.24 |

Both failing paths leave the receive reset synchronizer, which the placer had
put at the top right, near RESET_N and the register block, while its loads
sit at the left edge:

    seed 2, 7.17 ns: rx_reset_TRELLIS_FF_Q (95,20) -> 6.49 ns routing -> u_link_rx.lanes[6].train LSR (3,75)
    seed 3, 7.43 ns: rx_reset_TRELLIS_FF_Q (105,24) -> 6.75 ns routing -> u_link_rx.lanes[4].train LSR (9,83)

The same pull had made the asynchronous crossing from RESET_N to rx_sclk miss
its bound in the release run (6.72 ns against 6.67 ns). nextpnr also does not
time any path that starts at a PLL LOCK output, so PLL_TX LOCK to the tx
synchronizer, bounded by one tx_sclk period, appeared in no report. The probe
predates the post-route table of `scripts/pnr_async_paths.py`, so its figures
below come from that script run on each `routed.json` with `nextpnr-ecp5 --run`.

In all four seeds the framer lay beside bank 3 (median cell 8 to 14 tiles from
the nearest transmit lane), as in seeds 2 to 4 of the release run.

## First attempt

The request flops of the first attempt take their data from a LUT, and the
packer pairs such a flop with its LUT in one slice. With only the flop fixed,
all four seeds aborted when the annealer started, after 6 minutes:

    terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
      what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)

A placement-only run of seed 1 with the same netlist, without the request
flops fixed but with the synchronizers and `tx_half`, went through the
annealer, which narrowed the cause to the paired flops. `pnr_pre_place.py` now
fixes the paired LUT in the same slice as its flop. The top-level scenarios of
the same RTL then showed that the extra reg_clk cycle of the request flops
moved three timed resets (see the commit ff7fb75), and the final RTL keeps the
reset cycles.

## Final

| clock (MHz) | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90 | 112.15 | 99.96 | 103.08 | 107.61 |
| rx_sclk | 150 | 161.13 | 157.11 | 159.29 | 155.96 |
| tx_sclk | 150 | 197.12 | 207.68 | 192.09 | 211.10 |
| reg_clk | 50 | 126.60 | 113.24 | 131.18 | 120.38 |
| route time (s) | | 1265 | 1379 | 1313 | 2582 |

nextpnr printed no hold violation. The router of seed 4 spent about 20
minutes with some 30,000 arcs left before it converged, while the other seeds
routed in about 6 minutes. The cause was not found. No path from an asynchronous source now
reaches rx_sclk or tx_sclk, and the crossings from reg_clk into the link clocks
are the same short routes on every seed:

    Max delay posedge reg_clk         -> posedge $glbnet$rx_sclk: 1.76 ns
    Max delay posedge reg_clk         -> posedge $glbnet$tx_sclk: 1.30 ns

The routed audit with the path table (`audit_constraints.py --require-routed
--async-paths`) passes every seed with 524 checks.

The worst rx_sclk paths are now inside the receive link, from a lane's sync
flag to the deframer (6.21 to 6.41 ns). The worst tx_sclk path of seed 1 runs
from the transmit counters' event logic at X114/Y71 to a counter flop at
X108/Y31 next to the register block (5.07 ns), where the framer itself used to
be pulled, and that of seed 4 also ends in the transmit counters (4.74 ns).
Seeds 2 and 3 end in the framer (4.82 and 5.21 ns).

## Routed paths from RESET_N and the PLL locks

The largest total of each group in `async_paths.tsv`, in ns: nextpnr's route
delays, 0.31 ns a LUT and 0.29 ns of LSR setup. Before the change the RESET_N
and PLL_TX paths end at the rx and tx synchronizers, after it at their request
flops in reg_clk.

| path | bound | probe 1 | probe 2 | probe 3 | probe 4 | final 1 | final 2 | final 3 | final 4 |
|---|---|---|---|---|---|---|---|---|---|
| RESET_N to rx, in rx_sclk before, reg_clk after | 6.67 / 20.00 | 5.42 | 3.23 | 4.03 | 4.35 | 6.69 | 7.08 | 7.26 | 6.67 |
| RESET_N to tx, in tx_sclk before, reg_clk after | 6.67 / 20.00 | 3.59 | 4.14 | 4.35 | 5.59 | 7.00 | 7.17 | 7.38 | 6.30 |
| PLL_TX LOCK to tx, in tx_sclk before, reg_clk after | 6.67 / 20.00 | 5.69 | 4.61 | 4.77 | 4.13 | 4.64 | 3.55 | 4.14 | 2.40 |
| RESET_N to the core synchronizer | 11.11 | 3.02 | 3.37 | 3.08 | 4.82 | 3.74 | 5.62 | 3.16 | 4.94 |
| PLL_CORE LOCK to the core synchronizer | 11.11 | 5.85 | 5.98 | 5.85 | 7.54 | 6.21 | 8.03 | 6.14 | 7.53 |
| RESET_N to the reg synchronizer | 20.00 | 2.98 | 3.02 | 3.33 | 4.36 | 6.78 | 5.76 | 4.88 | 7.26 |
| PLL_CORE LOCK to the gate enables | 11.11 | 5.87 | 7.55 | 6.62 | 5.76 | 7.91 | 8.89 | 5.69 | 5.26 |
| PLL LOCKs to reg_clk flops and synchronizers | 20.00 | 5.65 | 6.21 | 5.70 | 6.48 | 5.84 | 7.38 | 5.48 | 7.14 |

For comparison, nextpnr's own figure for RESET_N to rx_sclk in release seed 1
was 6.72 ns, which the table's allowances put at 6.85 ns.

## Framer

Median framer cell, and its distance in tiles to the nearest transmit lane
(IOLOGIC at X126, Y 77 to 89):

| run | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| release, reach 8 | X109/Y21, 73 | X119/Y81, 7 | X119/Y68, 16 | X120/Y76, 7 |
| probe, reach 9 | X121/Y72, 10 | X121/Y73, 9 | X121/Y68, 14 | X120/Y75, 8 |
| final, reach 9 | X119/Y81, 7 | X120/Y83, 6 | X121/Y68, 14 | X120/Y76, 7 |

The framer's external nets are the same in every run: 39 from the sequencer,
11 from the live width, 14 to the transmit counters, 57 (53 with `tx_half`
fixed) to the line-buffer blocks and 17 to the transmit PHY. The probe shows
that at reach 9 the framer lay beside its pins on every seed even without the
new constraint, so the four final seeds show that the constraint keeps it
there, not that it was needed at reach 9. The six line-buffer blocks were on
their sites in every seed of all three runs.

## Not run

No bitstream, routed release audit of the full flow, netlist run or full-frame
run was made on these netlists. The probe's LOCK paths were measured after the
fact from its routed designs. The core synchronizer stays free, and its path
from PLL_CORE LOCK reached 8.03 ns of its 11.11 ns bound.
