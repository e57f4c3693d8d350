# Second place and route: link fabrics retimed

Tree of commit b3ea5b2 (link retiming) with the medians as they stood then,
`scripts/pnr.sh ... 1 seed1 --timing-allow-fail`, nextpnr-ecp5 0.11,
`--placer static`, seed 1. As in the first run, the relaxing option was used
only to get a complete report; the run is not a timing result.

Synthesis gave 32,131 LUT4 equivalents (LUT4 + 2 CCU2C + 4 DPR16X4) of 83,640.
Place and route took 1,252 s.

| clock | first run (pnr1) | this run | constraint |
|---|---|---|---|
| core_clk | 80.67 MHz | 70.34 MHz | 90 MHz |
| rx_sclk | 132.84 MHz | 176.77 MHz | 150 MHz |
| tx_sclk | 145.41 MHz | 206.0 MHz | 150 MHz |
| reg_clk | 135.50 MHz | 133.9 MHz | 50 MHz |

Both link clocks now pass. nextpnr reported no hold violation.

The core_clk path moved out of the medians into the ingest:

    clk-to-q  4.26   4.26 u_link_rx.pixel_fifo.memory.0.3 (DP16KD, no output register)
    routing   3.21   7.47 -> u_core.u_ingest.row_end_event LUTs
    ...
    routing   3.01  14.22 -> u_core.u_ingest.ingest_pixel[20] (enable)

The FIFO's block RAM output went through the ingest's kind decode and read
logic into the enables of 64 pixel registers. The fix registers the FIFO
entry before any decode (commit 90304f8). The seed-1 report gives only the
worst path per clock, so the next median path behind it is not known from
this run.
