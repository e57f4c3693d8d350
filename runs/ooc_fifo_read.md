# Pixel FIFO read side and ingest out of context

In release 2.0 the read side of the pixel FIFO decided its pop from the
ingest. The empty test ran at the FIFO by the receive bank, the ingest's
`fifo_read = fifo_valid && (!entry_valid || take)` ran about 45 columns to the
right, and the result came back to the read pointer and the block RAM enable
in the same cycle. Seed 2 of the reach-9 release run met core_clk with only
0.54 ns left on this path:

    clk-to-q  0.40  0.40 Source u_link_rx.pixel_fifo.rd_gray_TRELLIS_FF_Q_6.Q
    ...       (four LUT levels of the empty test at X 27 to 29)
     logic  0.18  4.08 Source u_link_rx.pixel_fifo.ram_read_LUT4_Z_D_LUT4_Z.F
    routing  3.06  7.14 Net u_link_rx.pixel_fifo.ram_read_LUT4_Z_D[3] (27,50) -> (73,32)
     logic  0.18  7.32 Source u_link_rx.pixel_fifo.ram_read_LUT4_Z.F
    routing  3.25 10.57 Net u_link_rx.pixel_fifo.ram_read (73,32) -> (28,50)
      setup  0.00 10.57 Source u_link_rx.pixel_fifo.rd_gray_TRELLIS_FF_Q_3.CE
    1.48 ns logic, 9.10 ns routing

The read side now runs on credits. The FIFO pops against four credits and
pushes each entry from an output register. The ingest writes every push into
one of four slots and returns a credit from a register when the entry moves on
into its entry register. The pop, the pointers and the RAM read use only flops
of the FIFO side, and every net between the two sides starts at a flop and
passes at most a few LUTs. The entry register now loads whenever it is free or
taken, and entry_valid records whether an entry came, so the push no longer
reaches its enables. The hold from the sequencer is expected as a flop, and
the ingest holds pixels itself for the three cycles after a row end.

## Runs

`scripts/ooc/fifo_read_ingest.v` holds the FIFO and the ingest, with the
ingest's inputs from flops as the sequencer and register side give them. Each
run was

    scripts/ooc.sh -o build/ooc/<run> -s "<seed>" [-r scripts/ooc/fifo_read_ingest_regions.py] \
        fifo_read_ingest clk 120 scripts/ooc/fifo_read_ingest.v rtl/link/async_fifo.v rtl/core/frame_ingest.v

The "before" runs used the sources of commit b76eee5 with the same wrapper,
its ports renamed to the old FIFO interface. Out of context the placer puts
both units next to each other, which hides the routing of the full design.
The "apart" runs therefore keep the FIFO's flops and blocks in X 2 to 30 and
the ingest's flops in X 70 to 98, with the LUTs free (`-c`).

| run | seed | before MHz | after MHz | after critical path |
|---|---|---|---|---|
| compact | 1 | 175.35 | 195.92 | DP16KD clk-to-q 4.26 + 0.84 to rd_data |
| compact | 2 | 178.48 | 194.36 | DP16KD clk-to-q 4.26 + 0.88 to rd_data |
| apart | 1 | 144.26 | 183.65 | DP16KD clk-to-q 4.26 + 1.18 to rd_data |
| apart | 2 | 137.59 | 184.03 | DP16KD clk-to-q 4.26 + 1.17 to rd_data |

Every run meets 120 MHz. Before, the worst path was the block RAM output
routed across to the ingest's entry register (7.27 ns apart, seed 2):

    clk-to-q  4.26  4.26 Source pixel_fifo.memory.0.3.DOB6
     routing  3.01  7.27 Net fifo_data[60] (22,22) -> (70,11)
       setup  0.00  7.27 Source ingest.entry_TRELLIS_FF_Q_60.M

After, the worst path is the block RAM output into the FIFO's own output
register. No path between the two sides is among the worst.

A first version of the change still enabled the entry register with the push.
The placer then put that enable LUT by the FIFO, and the hold went across and
back in one cycle (apart, seed 1, 151.22 MHz):

    clk-to-q  0.40  0.40 Source hold_TRELLIS_FF_Q.Q
     routing  0.66  1.05 Net hold (69,12) -> (70,12)
    ...
      logic  0.18  4.07 Source ingest.load_LUT4_Z.F
    routing  2.55  6.61 Net ingest.load (30,15) -> (76,12)
      setup  0.00  6.61 Source ingest.entry_TRELLIS_FF_Q_49.CE

Taking the push out of the enable removed that path.

## Cost

| | LUT4 | PFUMX | L6MUX21 | FF | DP16KD |
|---|---|---|---|---|---|
| before | 157 | 19 | 10 | 576 | 4 |
| after | 421 | 83 | 4 | 920 | 4 |

The four slots are 264 flops with their select, and the output register 66.
Every entry reaches the ingest one core cycle later, so the output offset of
every row grows by one core cycle:

| scenario | before us | after us |
|---|---|---|
| top_smoke (P = 400) | 62.467 to 62.485 | 62.477 to 62.498 |
| top_settings_width (P = 2,000) | 311.365 to 311.385 | 311.374 to 311.396 |
| top_relock_default_width (P = 2,000) | 311.364 to 311.383 | 311.377 to 311.395 |

The largest spread over the 39 scenarios is now 25.3 ns
(top_clock_loss_near_launch, 23.4 ns before), against the testbench's bound of one core cycle, two tx_sclk
cycles and 1 ns (25.4 ns). The bound is the sum of the two crossings, so
the figure lies inside it, but it has little room.

## Not checked here

The full design was not placed and routed for this record. The out-of-context
runs do not contain the sequencer, so the hold path of seed 4 (the
combinational `ingest_hold` into the ingest's enables) is covered only by the
hold flop of the wrapper. The three-frame full-size run was not repeated, so
its offset of 311.363 to 311.385 us in `runs/full_frames.md` is the figure of
the old read side.
