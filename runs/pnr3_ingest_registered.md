# Third place and route: FIFO entry registered, medians final

Tree of commit 90304f8 with the medians of run r6 (`runs/ooc_wmedian.md`),
`scripts/pnr.sh` with `--placer static`, seeds 1 and 2 side by side, each with
`--timing-allow-fail` so that a failing seed still gives its report. The option
makes these runs records, not timing results.

| clock | pnr2 (seed 1) | seed 1 | seed 2 | constraint |
|---|---|---|---|---|
| core_clk | 70.34 MHz | 94.0 MHz | 88.75 MHz | 90 MHz |
| rx_sclk | 176.77 MHz | 161.6 MHz | 142.94 MHz | 150 MHz |
| tx_sclk | 206.0 MHz | 174.2 MHz | 205.1 MHz | 150 MHz |
| reg_clk | 133.9 MHz | 127.6 MHz | 130.0 MHz | 50 MHz |

Utilisation: 39,661 logic cells, 34,022 FFs, 174 DP16KD, 60 MULT18X18D.
nextpnr reported no hold violation on either seed.

Seed 1 met every clock. Seed 2 missed core_clk and rx_sclk:

    core_clk seed 1, 10.64 ns: u_core.u_sequencer.queue_old[11] -> ... -> count_rows
    core_clk seed 2, 11.27 ns: u_core.u_sequencer.queue_old[9] (L6MUX) -> ... -> stat_rows
    rx_sclk  seed 2,  7.00 ns: rx_reset -> u_link_rx.lanes[2].train ... (LUT chain)

The worst core path had moved from the ingest into the sequencer's launch
logic: the 16-way select of the queue head, the row-ready compare and the
frame counter adds in one cycle. Commit 2323d82 launches from a registered copy
of the head instead. The rx_sclk path of seed 2 starts at the rx reset, which
the lane trainers use synchronously with a large fanout.
