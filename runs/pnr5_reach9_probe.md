# First place and route at reach 9

Before changing any logic for the nine-row reach we built the release-1.0 RTL
(fb06772) with `REACH = 9` and nothing else changed, and ran the release flow's
four seeds (`make pnr`, placer static, the same pre-place script). The point
was to see what the eleven added block RAMs do to closure before the per-frame
settings and reset changes land.

| seed | core_clk | rx_sclk | tx_sclk | reg_clk | hold | seconds |
|---|---|---|---|---|---|---|
| 1 | 105.6 | 182.4 | 198.4 | 143.4 | 0 | 1,323 |
| 2 | 106.9 | **139.4** | 201.5 | 139.8 | 0 | 1,491 |
| 3 | **92.2** | **134.6** | 217.1 | 136.9 | 0 | 1,478 |
| 4 | 111.4 | 176.1 | 212.7 | 141.2 | 0 | 1,421 |

Targets are 90, 150, 150 and 50 MHz. Seeds 2 and 3 fail rx_sclk, and seed 3
meets core_clk by only 2 percent. The design uses 185 of 208 DP16KD and the
transmit line-buffer blocks stay on their fixed row. The routed crossing audit
passes on all four seeds (461 checks each).

## rx_sclk

On both failing seeds the limiting path is the synchronous release of the
receive reset. The last flop of the rx reset synchronizer is placed with the
clock and reset unit on the right half of the array, and it drives the lane
training logic on the left edge:

```
seed 2  rx_reset_TRELLIS_FF_Q (95,20) -> lanes[6].train.sampling (3,75)   routing 6.49 ns, total 7.17 ns
seed 3  rx_reset_TRELLIS_FF_Q (105,24) -> lanes[4].train.sweep_end (9,83) routing 6.75 ns, total 7.43 ns
```

At reach 8 the same net was short enough because the synchronizer happened to
land nearer the receive logic. The fix is to place the receive reset
synchronizer beside the logic it releases and to leave only the asynchronous
assertion on the long route, which is also the fix for the crossing that
release 1.0's seed 1 missed.

## core_clk on seed 3

```
u_core.u_ingest.entry (49,50) -> u_cfg_apply.ready_delay (89,37)   routing 2.66 ns
... take / fifo_read logic (90,37) -> (74,47)                       routing 1.58 ns
u_link_rx.pixel_fifo read enable (74,47) -> pixel_fifo.memory (6,70) routing 3.90 ns
total 10.84 ns against 11.11 ns
```

The ingest's FIFO read enable depended on cfg_apply's ready level without a
register between them, so the path ran from the ingest to the register side
and back to the FIFO blocks on the left. The ready level is now registered in
the ingest (commit "Ingest: register the configuration-ready level"), which
removes the detour; a header waits one more core cycle once after each reset.

Not checked here: the tx framer placement, which the release flow reports
with the floorplan, and hold slack, which nextpnr reports only as violations
(none on any seed).
