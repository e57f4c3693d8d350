# Release place and route: four seeds

Commit c527f14, built from a clean worktree of that commit with
`make synth` and then `make -k -j4` of `build/pnr/seed1` to `seed4`, that is
`scripts/pnr.sh` with nextpnr-ecp5 0.11, `--placer static`, on the real pins of
`constraints/mansard.lpf`. No extra nextpnr option was given: no
`--timing-allow-fail` and no unconstrained clock. The four seeds ran side by
side. The RTL of the final tree (commit 8971403 onwards) is identical to this
commit's.

`python3 scripts/timing_report.py build/pnr/seed1 ... seed4`:

    run        core_clk   reg_clk   rx_sclk   tx_sclk   hold  seconds
    seed1       95.1/90  120.5/50 162.8/150 176.3/150      0     1034
    seed2       92.2/90  143.1/50 168.3/150 207.0/150      0     1114
    seed3       97.2/90  122.4/50 201.6/150 211.4/150      0     1090
    seed4       92.0/90  129.6/50 188.2/150 211.9/150      0     1055
    committed seed seed1: met; other seeds passing: 3 of 3

Every clock is met on the committed seed and on all three others. The hold
column counts the min-delay violations that nextpnr prints, and there were
none. The PLL output clocks (core_pll_out, reg_pll_out) are the short nets
before the DCCA gates and pass by a wide margin.

`python3 scripts/audit_constraints.py --nextpnr-log build/pnr/seedN/nextpnr.log
--require-routed` gives `audit: 461 checks, 0 failures` for each seed: every
LOCATE, IO_TYPE and FREQUENCY line, the clocks nextpnr constrained, and every
routed cross-domain delay against its bound in `doc/clocks_resets.rst`.

Utilisation (seed 1): 39,726 logic cells and 34,101 FFs of 83,640, 174 of
208 DP16KD, 60 of 156 MULT18X18D, 2 of 4 EHXPLLL. `ecppack --compress` packed
the seed 1 configuration into a bitstream of 1,365,737 bytes (not committed).

The worst core_clk path of seed 1 (10.52 ns against 11.11 ns) runs in the
sequencer's launch logic, from the queue head select into the frame counters.

![placement](placement.png)

Red is the medians, yellow the window path, blue the check path, green the
receive link, dark green the transmit link, grey the register block, purple
the sequencer and ingest.

## A later change that was taken back

Commit 2323d82 launched from a registered copy of the queue head, to take the
path above out of the critical set. Its four seeds gave core_clk 89.5, 87.9,
100.4 and 106.5 MHz, so seeds 1 and 2 failed, with their worst paths in the
pixel FIFO read (11.17 ns) and from the frame width into the frame counters
(11.38 ns). The margin of every seed is five to ten percent, so a change in
the core moves the worst path between units. The change was reverted and the
release stays on the RTL shown above.
