Floorplan
=========

The design is placed by the static placer of nextpnr-ecp5. The pins fix the
I/O logic and the edge clocks, the PLLs and clock buffers come out on the same
sites in every seed, and a pre-place script fixes 34 cells beside the link
banks. Every other cell goes where the placer puts it, so each seed gives its
own arrangement. This note records where the units land, which block RAM and
multiplier sites they take, the fixed sites, and the paths that limit the
clocks.

Every figure and table below comes from the release run of commit fb06772,
seeds 1 to 4 side by side, each through ``scripts/pnr.sh`` from the Makefile
with ``--placer static`` and no extra nextpnr option. The tables are printed by
``scripts/floorplan_report.py --rst --run fb06772`` from each seed's
``routed.json``, ``report.json`` and ``nextpnr.log`` (see Regenerating).
Per-unit tables are from seed 1, the committed seed.

Coordinates
-----------

Positions are nextpnr tile coordinates. X runs from 0 at the left edge (banks
6 and 7) to 126 at the right edge (banks 2 and 3), and Y from 0 at the top
(banks 0 and 1) to 95 at the bottom (banks 4 and 8). Block RAMs and
multipliers sit in rows that span the array, so a hard block is named by its
row Y and its column X. The DP16KD are in rows Y 22, 46, 70 and 82, and the
MULT18X18D in rows Y 10, 34 and 58.

A cell belongs to the instance its name starts with. The datapath below
``u_core`` is split into its sub-units, and the median pair into the u and v
medians (``first_u``, ``stage[*].u`` and the u bit planes, likewise for v)
and the part they share (the total tree, the weight and tag pipelines). The
CCU2C cells that nextpnr adds to feed or end a carry chain count with the unit
of the chain.

Placement constraints
---------------------

``constraints/mansard.lpf`` holds LOCATE and IOBUF lines for the 21 ports and
the FREQUENCY lines. nextpnr-ecp5 takes LOCATE only for ports, so
``scripts/pnr.sh`` passes ``scripts/pnr_pre_place.py`` to nextpnr with
``--pre-place``, and the script fixes four groups of cells by their BEL
attribute before placement. It stops nextpnr when a cell is missing from the
netlist or a site is of the wrong type. No RTL cell carries a BEL attribute.

==============================================  ====================================  ==========================
cell                                            site                                  beside
==============================================  ====================================  ==========================
``u_clock_reset.rx_gear_reset``                 X2/Y65/SLICEA.FF0                     bank 6, lanes at Y 50-83
``u_clock_reset.tx_gear_reset``                 X124/Y84/SLICEA.FF0                   bank 3, lanes at Y 77-89
``u_link_tx.blocks[0].ram``                     X107/Y82/EBR1                         bank 3
``u_link_tx.blocks[1].ram``                     X109/Y82/EBR2                         bank 3
``u_link_tx.blocks[2].ram``                     X111/Y82/EBR3                         bank 3
``u_link_tx.blocks[3].ram``                     X114/Y82/EBR0                         bank 3
``u_link_tx.blocks[4].ram``                     X116/Y82/EBR1                         bank 3
``u_link_tx.blocks[5].ram``                     X118/Y82/EBR2                         bank 3
``u_clock_reset.rx_reset_sync``, three stages   X12/Y60/SLICEA.FF0, FF1, SLICEB.FF0   receive link
``u_clock_reset.rx_reset_request`` and its LUT  X13/Y60/SLICEA.FF0, K0                rx synchronizer
``u_clock_reset.tx_reset_sync``, three stages   X120/Y74/SLICEA.FF0, FF1, SLICEB.FF0  transmit link
``u_clock_reset.tx_reset_request`` and its LUT  X121/Y74/SLICEA.FF0, K0               tx synchronizer
``u_link_tx.framer.tx_half[3:0]``               X123/Y77/SLICEA.FF0 to SLICEB.FF1     lane 0, tx_data[0] at Y 77
``u_link_tx.framer.tx_half[7:4]``               X123/Y80/SLICEA.FF0 to SLICEB.FF1     lane 1, tx_data[1] at Y 80
``u_link_tx.framer.tx_half[11:8]``              X123/Y86/SLICEA.FF0 to SLICEB.FF1     lane 2, tx_data[2] at Y 86
``u_link_tx.framer.tx_half[15:12]``             X123/Y89/SLICEA.FF0 to SLICEB.FF1     lane 3, tx_data[3] at Y 89
==============================================  ====================================  ==========================

Each gearing reset leaves reg_clk for the IOLOGIC cells and the clock divider
of its bank, and the clock plan bounds that crossing to one sclk period
(6.67 ns). The placer does not time the crossing. In seed 1 of commit 2a03599
it put the transmit flop at X43/Y5, more than 80 tiles from its I/O cells, and
the routed reg_clk to tx_sclk crossing was 7.62 ns
(``runs/pnr4_sequencer_launch.md``). With both flops fixed, the crossings of
this run are 1.86 to 2.84 ns to rx_sclk and 1.47 to 1.66 ns to tx_sclk.

The rx and tx reset synchronizers are fixed with their request flops
(``doc/clocks_resets.rst``). The register reset and, for tx, the held PLL_TX
unlock (reg_clk flops, placed freely) set the request flop, which sets the
three synchronizer stages in the next tile. In the runs of
``runs/pnr6_reset_requests.md`` RESET_N (X80/Y0) and PLL_TX LOCK (X124/Y94)
set the request flops directly. Left free, the receive synchronizer was pulled towards RESET_N.
In seed 1 of this run it was placed at X33/Y68 and the asynchronous crossing
to rx_sclk was 6.72 ns against 6.67 ns. At reach 9 it went to X95/Y20 and
X105/Y24 in two seeds of four, where its own fanout to the lane trainers at the
left edge took 7.17 and 7.43 ns and rx_sclk failed at 139.4 and 134.6 MHz.
X12/Y60 lies near the middle of rx_reset's loads (median X 7 to 12, Y 47 to 67
in this run), and X120/Y74 between the transmit link and bank 3. With both
fixed, the reg_clk to rx_sclk crossing is 1.76 ns and the reg_clk to tx_sclk
crossing 1.30 ns in every seed of ``runs/pnr6_reset_requests.md``, no
asynchronous path reaches a link clock, and rx_sclk passes on every seed. The
core synchronizer is left free, for the reason given in the clock plan.

The framer reads the six line-buffer blocks in tx_sclk and drives the output
registers, and the core writes the blocks across a crossing that the placer
does not time. In the first release attempt (commit fefb8f0, seed 1) the
placer put the blocks and the framer at the top of the array, and tx_sclk
failed at 145.73 MHz against 150 MHz. The path was 6.86 ns, and its last net
ran 4.60 ns from X61/Y12 to the output register at X94/Y76. The blocks are now
fixed in row Y 82 at X 107 to 118, the block-RAM sites nearest the transmit
lanes. tx_sclk passes on every seed of this run (168.35 to 211.15 MHz). In
seeds 2 to 4 the framer follows the blocks to bank 3, but in seed 1 most of
the transmit link stays near the top (centroid X109/Y27). The worst tx_sclk
path of seed 1 is the read enable from X106/Y25 to the block at X116/Y82 (3.26
ns of a 5.94 ns path), which leaves 0.73 ns of slack.

Fixing the blocks did not hold the framer beside the bank. Its other
connections are untimed crossings: 39 nets from the sequencer (the launch row,
frame and valid flag), 11 from the live width in the configuration and 14 to
the transmit counters of the register block. Against them stand 57 nets to
the line-buffer blocks and 17 to the transmit PHY, whose output register was
free as well. An untimed net still pulls in the placer's wirelength term, with
the weight of a net that has slack to spare, so the two sides were nearly
balanced and the seed decided. In seed 1 the sequencer and the register block
sat at the top of the array and took the framer with them. A register stage at
the crossing would not have changed this, because in the static placer's
wirelength model a net pulls its ends with the same force whatever its length.
The framer's output register (``tx_half``) is therefore fixed in the column
next to the IOLOGIC of its lane, four flops to a lane, so that the framer's
timed paths end at fixed cells on both sides. At reach 9 the framer's median
cell is 6 to 14 tiles from the nearest transmit lane on all four seeds of
``runs/pnr6_reset_requests.md``, and tx_sclk reaches 192.1 to 211.1 MHz. In
the reach-9 run without this constraint the framer was beside bank 3 on all
four seeds as well, so these seeds show that the constraint keeps it there,
not that reach 9 needed it. The transmit counters now make the longest tx_sclk
path of seeds 1 and 4, from their event logic to a counter flop next to the
register block (5.07 and 4.74 ns).

At reach 9 the design takes 185 of the 208 DP16KD. The six line-buffer blocks
keep their sites on every seed and no other block lies between them. Row Y 82
holds 33 to 41 blocks in those runs, and beyond X 100 only a window-store
block at X100 or X105 belongs to another unit. In two seeds of the reach-9 run
without the new constraints a check-path block took X120, the site next to the
line buffer. The whole row cannot be kept for the transmit side, because its
52 sites would leave 156 for the 179 other blocks.

No region is constrained and no other site is fixed. The sites that the links
depend on follow from the pins: every IDDRX2F, DELAYF and ODDRX2F must sit in
the IOLOGIC of its own pin, an edge clock must use the ECLKSYNCB and CLKDIVF of
its bank, and each primary clock enters the global network through a DCCA that
nextpnr picks. The core needs no constraint, because every seed meets core_clk
with margin:

=====  =======  ========
seed   MHz      slack ns
=====  =======  ========
seed1  111.59   2.15
seed2  99.83    1.09
seed3  103.11   1.41
seed4  109.08   1.94
=====  =======  ========

Unit placement
--------------

``runs/placement.png`` is the picture that ``scripts/pnr.sh`` draws for seed 1
of this run. Each tile takes the colour of the unit with most cells in it: red
the medians, yellow the window path, blue the check path and ingest, green the
receive link, dark green the transmit link, grey the register block and
configuration apply, purple the sequencer and black the clock and reset unit.
The dotted horizontal lines are the block RAM and multiplier rows.

In the picture the medians fill the right half of the array from just below
the top to the bottom edge. The window path takes the lower left and the
centre, with the receive link in the lower-left corner next to bank 6. The
check path is a band across the upper centre, above the window path. The
register block and the sequencer share the top centre and the upper right,
grey at the top edge and purple to its right, and the transmit link is a
small dark-green patch beside them in the upper-right corner. A few grey tiles
at the upper left belong to the register block, around its block RAM at
X28/Y22, and to the configuration apply. Black tiles of the clock and reset
unit are scattered through the lower left.

In seed 1 the units lie as follows (central 90% of the cells):

* The receive PHY and link are at the left edge next to bank 6 (X 3 to 32,
  Y 50 to 86).
* The window path takes the lower left and centre (X 22 to 64, Y 33 to 83),
  with the seven weight generators overlapping along the multiplier rows Y 34
  and 58.
* The medians fill the right half (X 64 to 122, Y 28 to 90). The u and v
  medians overlap, because both read the shared weight pipeline.
* The check path is in the upper centre (X 35 to 98, Y 11 to 48), with the
  backward store at its left end. The delay spreads over most of the width.
* The sequencer is at the top (X 72 to 103, Y 4 to 21), next to the register
  block (X 66 to 100, Y 3 to 17) and above the ingest.
* The transmit link logic is in the upper right (centroid X109/Y27), well
  above its line buffer in row Y 82 and the transmit PHY at the right edge.
  The core's own registers (line-buffer write and row counters) spread between
  the two (X 101 to 113, Y 8 to 79).

Seeds 2 to 4 differ from seed 1 and look much like one another. The medians
lie along the bottom (centroid Y 75, boxes about 100 tiles wide and 40 high),
the window path and the check path share the centre, and the sequencer, the
register block and the transmit link sit at the right edge, the transmit link
beside bank 3 (centroid Y 68 to 79). The receive link stays at the left edge
in every seed. The sequencer's central box is 16 to 32 tiles wide in every
seed.

**fb06772: Bounding box, central 90% and centroid in tiles, seed1**

===================================  =======  =====  =======  =====  =============
unit                                 X        Y      X 90%    Y 90%  centroid X, Y
===================================  =======  =====  =======  =====  =============
u_clock_reset                        1-126    0-94   17-115   9-81   44, 58
u_rx_phy                             0-11     46-83  0-8      47-81  3, 67
u_link_rx                            2-121    3-88   3-32     50-86  15, 68
u_cfg_apply                          16-96    9-68   19-76    18-62  45, 45
u_core (all)                         4-124    2-93   29-121   18-87  79, 54
u_core.u_ingest                      45-119   16-54  75-99    20-45  86, 27
u_core.u_sequencer                   66-107   2-27   72-103   4-21   93, 15
u_core.u_check (all)                 4-120    6-70   35-98    11-48  65, 27
u_core.u_check.back                  4-96     6-70   35-78    9-44   58, 23
u_core.u_check.delay                 10-120   21-70  26-114   23-62  80, 38
u_core.u_check.check                 27-85    6-50   39-83    11-48  67, 25
u_core.u_check (rest)                56-119   18-59  57-96    19-41  69, 28
u_core.u_window (all)                4-107    14-86  22-64    33-83  43, 59
u_core.u_window.store                4-105    33-83  36-60    51-82  52, 70
u_core.u_window row registers        20-60    36-84  24-52    40-81  39, 62
u_core.u_window weights[0..6] (all)  4-107    14-86  21-62    35-83  40, 58
u_core.u_window weights[0]           4-66     17-86  29-57    55-85  45, 74
u_core.u_window weights[1]           13-107   16-70  28-69    41-62  47, 50
u_core.u_window weights[2]           17-74    14-72  21-62    33-69  38, 52
u_core.u_window weights[3]           18-79    17-77  21-64    35-74  43, 56
u_core.u_window weights[4]           10-69    15-70  33-63    27-64  43, 45
u_core.u_window weights[5]           6-78     17-77  18-61    36-75  36, 56
u_core.u_window weights[6]           5-64     14-86  20-61    57-84  31, 73
u_core.u_window (rest)               22-85    16-86  29-74    23-81  61, 48
u_core.u_median (all)                48-124   14-93  64-122   28-90  95, 58
u_core.u_median u                    55-124   16-93  66-122   29-90  96, 59
u_core.u_median v                    54-124   15-93  64-122   29-90  96, 59
u_core.u_median (shared)             48-124   14-93  59-122   24-89  92, 56
u_core (rest)                        65-115   7-81   101-113  8-79   104, 24
u_link_tx                            99-119   15-82  103-113  17-69  109, 27
u_tx_phy                             114-126  38-89  115-126  57-89  120, 73
u_ctrl                               28-108   0-71   66-100   3-17   82, 9
top level                            3-126    0-64   68-114   5-26   79, 14
===================================  =======  =====  =======  =====  =============

**fb06772: Centroid X, Y and central 90% box in tiles per seed**

===================================  ===============  ===============  ===============  ===============
unit                                 seed1            seed2            seed3            seed4
===================================  ===============  ===============  ===============  ===============
u_clock_reset                        44, 58 (99x73)   57, 32 (95x25)   62, 29 (110x14)  58, 29 (92x12)
u_rx_phy                             3, 67 (9x35)     3, 61 (7x34)     2, 63 (7x35)     3, 60 (10x38)
u_link_rx                            15, 68 (30x37)   14, 49 (26x31)   12, 48 (31x47)   17, 48 (44x30)
u_cfg_apply                          45, 45 (58x45)   74, 45 (69x37)   69, 46 (76x42)   77, 46 (67x37)
u_core (all)                         79, 54 (93x70)   66, 62 (100x65)  66, 63 (99x63)   67, 63 (100x67)
u_core.u_ingest                      86, 27 (25x26)   80, 50 (88x15)   88, 44 (73x10)   84, 50 (71x22)
u_core.u_sequencer                   93, 15 (32x18)   116, 47 (16x27)  113, 39 (24x27)  113, 49 (24x20)
u_core.u_check (all)                 65, 27 (64x38)   55, 39 (71x53)   65, 39 (81x45)   54, 38 (73x48)
u_core.u_check.back                  58, 23 (44x36)   50, 28 (58x15)   43, 37 (46x25)   46, 31 (51x25)
u_core.u_check.delay                 80, 38 (89x40)   44, 66 (32x34)   87, 48 (57x49)   46, 59 (52x32)
u_core.u_check.check                 67, 25 (45x38)   75, 42 (70x42)   92, 38 (25x29)   75, 38 (77x37)
u_core.u_check (rest)                69, 28 (40x23)   62, 44 (82x26)   79, 39 (74x18)   64, 39 (57x33)
u_core.u_window (all)                43, 59 (43x51)   73, 41 (72x39)   66, 43 (77x43)   79, 41 (60x46)
u_core.u_window.store                52, 70 (25x32)   94, 54 (31x31)   83, 55 (22x38)   96, 54 (27x49)
u_core.u_window row registers        39, 62 (29x42)   72, 37 (63x25)   66, 39 (66x27)   80, 37 (47x32)
u_core.u_window weights[0..6] (all)  40, 58 (42x49)   69, 40 (70x37)   63, 42 (77x35)   76, 39 (63x38)
u_core.u_window weights[0]           45, 74 (29x31)   42, 43 (55x24)   32, 43 (42x32)   53, 44 (54x25)
u_core.u_window weights[1]           47, 50 (42x22)   73, 29 (56x31)   68, 29 (29x32)   65, 28 (65x33)
u_core.u_window weights[2]           38, 52 (42x37)   63, 40 (27x26)   66, 38 (31x30)   81, 32 (47x34)
u_core.u_window weights[3]           43, 56 (44x40)   68, 45 (67x22)   70, 47 (71x22)   97, 42 (24x39)
u_core.u_window weights[4]           43, 45 (31x38)   81, 35 (29x32)   82, 51 (50x16)   95, 41 (33x28)
u_core.u_window weights[5]           36, 56 (44x40)   96, 40 (20x38)   71, 36 (71x32)   72, 40 (28x26)
u_core.u_window weights[6]           31, 73 (42x28)   63, 45 (62x28)   50, 48 (51x22)   73, 49 (49x15)
u_core.u_window (rest)               61, 48 (46x59)   98, 52 (61x39)   85, 51 (43x35)   86, 50 (51x44)
u_core.u_median (all)                95, 58 (59x63)   61, 75 (100x40)  63, 75 (102x38)  61, 75 (103x39)
u_core.u_median u                    96, 59 (57x62)   61, 77 (94x37)   63, 76 (101x37)  62, 77 (99x36)
u_core.u_median v                    96, 59 (59x62)   60, 75 (98x38)   63, 77 (98x34)   60, 77 (103x36)
u_core.u_median (shared)             92, 56 (64x66)   62, 72 (108x42)  64, 72 (105x41)  61, 72 (105x41)
u_core (rest)                        104, 24 (13x72)  116, 57 (12x44)  116, 49 (13x48)  117, 60 (10x32)
u_link_tx                            109, 27 (11x53)  117, 79 (12x17)  118, 68 (10x13)  119, 75 (12x14)
u_tx_phy                             120, 73 (12x33)  124, 83 (7x14)   124, 81 (4x16)   125, 82 (5x13)
u_ctrl                               82, 9 (35x15)    109, 31 (21x20)  112, 26 (16x21)  115, 33 (16x23)
top level                            79, 14 (47x22)   104, 28 (46x30)  106, 23 (46x30)  111, 28 (47x19)
===================================  ===============  ===============  ===============  ===============

Block RAM and multiplier sites
------------------------------

In seed 1 the backward store spreads its 60 DP16KD over rows Y 22, 46 and 70,
with 33 of them on Y 22 inside its own region, and its 8 multipliers are on
row Y 10. The delay spreads its 45 over the same three rows across almost the
whole width (X 10 to 120). The window store has 30 on rows Y 46, 70 and 82,
and the weight generators take their range-table copies mostly on row Y 70 and
their multipliers on rows Y 34 and 58 near their own logic. The transmit line
buffer is on its fixed sites in row Y 82 (X 107 to 118). The receive FIFO has
three blocks on row Y 46 between X 22 and 100 and one on Y 70 at X 96.

**fb06772: Block RAM and multiplier sites, seed1**

===================================  ==================================================================  ================================================
unit                                 DP16KD rows and columns                                             MULT18X18D rows and columns
===================================  ==================================================================  ================================================
u_link_rx                            Y46 3 (X22-100), Y70 1 (X96)
u_cfg_apply                                                                                              Y10 1 (X96)
u_core (all)                         Y22 51 (X4-120), Y46 49 (X4-120), Y70 49 (X4-116), Y82 14 (X33-69)  Y10 10 (X59-82), Y34 14 (X32-69), Y58 35 (X4-82)
u_core.u_check (all)                 Y22 48 (X4-120), Y46 37 (X8-120), Y70 20 (X26-116)                  Y10 10 (X59-82)
u_core.u_check.back                  Y22 33 (X4-96), Y46 20 (X8-96), Y70 7 (X33-91)                      Y10 8 (X59-78)
u_core.u_check.delay                 Y22 15 (X10-120), Y46 17 (X10-120), Y70 13 (X26-116)
u_core.u_check.check                                                                                     Y10 2 (X79-82)
u_core.u_window (all)                Y22 3 (X19-80), Y46 12 (X4-107), Y70 29 (X4-100), Y82 14 (X33-69)   Y34 14 (X32-69), Y58 35 (X4-82)
u_core.u_window.store                Y46 6 (X4-105), Y70 10 (X4-100), Y82 14 (X33-69)
u_core.u_window weights[0..6] (all)  Y22 3 (X19-80), Y46 6 (X17-107), Y70 19 (X8-73)                     Y34 14 (X32-69), Y58 35 (X4-82)
u_core.u_window weights[0]           Y70 4 (X24-51)                                                      Y58 7 (X4-62)
u_core.u_window weights[1]           Y22 1 (X80), Y46 2 (X19-107), Y70 1 (X71)                           Y58 7 (X13-82)
u_core.u_window weights[2]           Y46 1 (X17), Y70 3 (X17-73)                                         Y34 5 (X44-62), Y58 2 (X70-74)
u_core.u_window weights[3]           Y22 1 (X49), Y46 1 (X31), Y70 2 (X53-55)                            Y34 2 (X32-36), Y58 5 (X27-79)
u_core.u_window weights[4]           Y22 1 (X19), Y70 3 (X10-37)                                         Y34 4 (X54-69), Y58 3 (X49-63)
u_core.u_window weights[5]           Y46 2 (X28-78), Y70 2 (X31-40)                                      Y34 3 (X40-49), Y58 4 (X9-40)
u_core.u_window weights[6]           Y70 4 (X8-22)                                                       Y58 7 (X5-53)
u_link_tx                            Y82 6 (X107-118)
u_ctrl                               Y22 1 (X28)
===================================  ==================================================================  ================================================

Fixed sites
-----------

Every site below is the same in all four seeds. PLL_CORE is at the upper-left
site and PLL_TX at the lower-right site next to the oscillator ball W25. The
receive ECLKSYNCB and CLKDIVF are at the left edge (bank 6) and the transmit
ones at the right edge (bank 3), both at Y 46 and 47. The gates of core_clk
and reg_clk take two DCCAs of the top centre, and clk25_gate the right centre.
nextpnr adds one DCCA for each divided link clock (``$gbuf$rx_sclk`` on the
left, ``$gbuf$tx_sclk`` on the right) when it promotes them to primary clocks.
Each receive lane has IDDRX2F and DELAYF in the IOLOGIC of its own pin, and
each transmit lane and the transmit clock an ODDRX2F. The host port and the
oscillator input use plain I/O buffers. The cells that the pre-place script
fixes are on their sites in every seed (see Placement constraints).

**fb06772: Clocking sites**

===============  ===============================  ======================  =====  =====  =====
primitive        instance                         BEL seed1               seed2  seed3  seed4
===============  ===============================  ======================  =====  =====  =====
EHXPLLL          u_clock_reset.pll_core           X1/Y4/EHXPLL_UL         same   same   same
EHXPLLL          u_clock_reset.pll_tx             X124/Y94/EHXPLL_LR      same   same   same
ECLKSYNCB        u_clock_reset.tx_eclk_sync       X126/Y47/ECLKSYNC0_BK3  same   same   same
ECLKSYNCB        u_rx_phy.eclk_sync               X0/Y47/ECLKSYNC0_BK6    same   same   same
CLKDIVF          u_clock_reset.tx_divider         X126/Y46/CLKDIV0        same   same   same
CLKDIVF          u_rx_phy.divider                 X0/Y46/CLKDIV0          same   same   same
TRELLIS_ECLKBUF  tx_eclk$eclk3_0$buffer           X126/Y47/ECLKBUF0       same   same   same
TRELLIS_ECLKBUF  u_rx_phy.rx_eclk$eclk6_0$buffer  X0/Y47/ECLKBUF0         same   same   same
DCCA             $gbuf$rx_sclk                    X3/Y46/LDCC4            same   same   same
DCCA             $gbuf$tx_sclk                    X123/Y46/RDCC4          same   same   same
DCCA             u_clock_reset.clk25_gate         X123/Y46/RDCC0          same   same   same
DCCA             u_clock_reset.core_gate          X67/Y0/TDCC0            same   same   same
DCCA             u_clock_reset.reg_gate           X67/Y0/TDCC3            same   same   same
===============  ===============================  ======================  =====  =====  =====

**fb06772: I/O sites by bank (same in every seed)**

====  ==========  ====  ========  ======  =============  =================  ================
bank  port        ball  standard  dir     PIO BEL        IOLOGIC BEL        I/O logic
====  ==========  ====  ========  ======  =============  =================  ================
1     irq_n       D16   LVCMOS33  output  X80/Y0/PIOA
1     reset_n     E16   LVCMOS33  input   X80/Y0/PIOB
1     spi_cs_n    B14   LVCMOS33  input   X76/Y0/PIOB
1     spi_miso    A15   LVCMOS33  output  X78/Y0/PIOB
1     spi_mosi    A14   LVCMOS33  input   X78/Y0/PIOA
1     spi_sck     B13   LVCMOS33  input   X76/Y0/PIOA
3     clk25       W25   LVCMOS25  input   X126/Y92/PIOC
3     tx_clk      T24   LVDS      output  X126/Y83/PIOA  X126/Y83/IOLOGICA  ODDRX2F
3     tx_data[0]  V23   LVDS      output  X126/Y77/PIOA  X126/Y77/IOLOGICA  ODDRX2F
3     tx_data[1]  W23   LVDS      output  X126/Y80/PIOA  X126/Y80/IOLOGICA  ODDRX2F
3     tx_data[2]  P25   LVDS      output  X126/Y86/PIOA  X126/Y86/IOLOGICA  ODDRX2F
3     tx_data[3]  V26   LVDS      output  X126/Y89/PIOA  X126/Y89/IOLOGICA  ODDRX2F
6     rx_clk      H3    LVDS      input   X0/Y47/PIOA
6     rx_data[0]  K2    LVDS      input   X0/Y50/PIOA    X0/Y50/IOLOGICA    IDDRX2F + DELAYF
6     rx_data[1]  L2    LVDS      input   X0/Y53/PIOA    X0/Y53/IOLOGICA    IDDRX2F + DELAYF
6     rx_data[2]  N1    LVDS      input   X0/Y56/PIOA    X0/Y56/IOLOGICA    IDDRX2F + DELAYF
6     rx_data[3]  P4    LVDS      input   X0/Y71/PIOA    X0/Y71/IOLOGICA    IDDRX2F + DELAYF
6     rx_data[4]  R4    LVDS      input   X0/Y74/PIOA    X0/Y74/IOLOGICA    IDDRX2F + DELAYF
6     rx_data[5]  V4    LVDS      input   X0/Y77/PIOA    X0/Y77/IOLOGICA    IDDRX2F + DELAYF
6     rx_data[6]  W4    LVDS      input   X0/Y80/PIOA    X0/Y80/IOLOGICA    IDDRX2F + DELAYF
6     rx_data[7]  T3    LVDS      input   X0/Y83/PIOA    X0/Y83/IOLOGICA    IDDRX2F + DELAYF
====  ==========  ====  ========  ======  =============  =================  ================

Utilisation
-----------

LUTs are counted as the device counts them: a LUT4 is one LUT, a CCU2C two
and a TRELLIS_DPR16X4 six (four DPRAM LUTs and two write-port LUTs, the
TRELLIS_COMB cells nextpnr reports for it). PFUMX and L6MUX21 take no LUT.
The estimates are the requirement's per-unit figures, and the third table
shows which instances make up each of its rows.

**fb06772: Utilisation against the estimates, seed1**

==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========
requirement row                                                     count  LUTs est.  LUTs used  used/est.  FFs     RAMs est.  DP16KD  mult. est.  MULT18X18D
==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========
LVDS receive, deskew, deframe, CRC                                  1      1,800      3,595      2.00       2,137   4          4       0           0
backward-flow row store and bilinear fetch                          1      3,500      1,584      0.45       707     60         60      8           8
flow and image delay, round-trip check                              1      900        1,308      1.45       1,461   45         45      2           2
median window store                                                 1      1,500      1,068      0.71       2,778   30         30      0           0
weight generator, one per window row                                7      9,800      7,370      0.75       4,836   7          28      77          49
weighted-median unit, one per flow component                        2      30,000     20,861     0.70       18,778  0          0       0           0
output framing and LVDS transmit                                    1      1,200      537        0.45       447     6          6       0           0
register port, frame timing, counters, clock and reset supervision  1      1,600      3,420      2.14       3,130   0          1       0           1
total                                                                      50,300     39,743     0.79       34,274  152        174     87          60
device                                                                                83,640                83,640             208                 156
==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========

**fb06772: Replicated units per instance, seed1**

==========================  =========  =========  ======  =========  ======  ==========  ==========
instance                    LUTs est.  LUTs used  FFs     RAMs est.  DP16KD  mult. est.  MULT18X18D
==========================  =========  =========  ======  =========  ======  ==========  ==========
u_core.u_window weights[0]  1,400      1,061      687     1          4       11          7
u_core.u_window weights[1]  1,400      1,061      687     1          4       11          7
u_core.u_window weights[2]  1,400      1,059      687     1          4       11          7
u_core.u_window weights[3]  1,400      1,003      687     1          4       11          7
u_core.u_window weights[4]  1,400      1,061      687     1          4       11          7
u_core.u_window weights[5]  1,400      1,063      687     1          4       11          7
u_core.u_window weights[6]  1,400      1,062      714     1          4       11          7
u_core.u_median u           15,000     10,028     4,288   0          0       0           0
u_core.u_median v           15,000     10,027     4,286   0          0       0           0
u_core.u_median (shared)               806        10,204             0                   0
==========================  =========  =========  ======  =========  ======  ==========  ==========

**fb06772: Instances in each requirement row**

==================================================================  ==================================================================================
requirement row                                                     instances
==================================================================  ==================================================================================
LVDS receive, deskew, deframe, CRC                                  u_rx_phy, u_link_rx
backward-flow row store and bilinear fetch                          u_core.u_check.back
flow and image delay, round-trip check                              u_core.u_ingest, u_core.u_check.delay, u_core.u_check.check, u_core.u_check (rest)
median window store                                                 u_core.u_window.store, u_core.u_window row registers, u_core.u_window (rest)
weight generator, one per window row                                u_core.u_window weights[0..6]
weighted-median unit, one per flow component                        u_core.u_median u, u_core.u_median v, u_core.u_median (shared)
output framing and LVDS transmit                                    u_link_tx, u_tx_phy
register port, frame timing, counters, clock and reset supervision  u_ctrl, u_cfg_apply, u_clock_reset, u_core.u_sequencer, u_core (rest), top level
==================================================================  ==================================================================================

The whole design is 39,743 LUTs against the estimate of 50,300, that is 79% of
the estimate and 48% of the device. The rows that differ most:

* Receive: twice the estimate. Most of it is the eight lane-training units
  (DELAYF eye search, word alignment and gap check), which the estimate does
  not count separately.
* Backward store: under half the estimate in LUTs. The row store and the
  bilinear weights live in the 60 DP16KD and 8 multipliers, so the fabric
  holds only the selection and the sums.
* Delay and check: 1.45 times the estimate, because the row also carries the
  ingest (162 LUTs) and the check path's slot indexing and row control (371).
  The delay and the check alone take 775.
* Weight generators: 0.75 of the estimate in LUTs, but four DP16KD each
  against one, because four dual-port copies of the range table serve the
  seven lookups of a row, and seven multipliers each against eleven.
* Medians: 0.7 of the estimate in LUTs. Carry feed-out cells that nextpnr adds
  to the adder chains make up 2,454 of the 9,084 CCU2C. The medians hold
  18,778 of the 34,274 FFs, because the weight and column pipelines are
  registered at every stage.
* Transmit: under half the estimate.
* Register port, timing and supervision: 2.14 times the estimate. The
  sequencer alone, with its launch queue in distributed RAM and its 32-bit
  statistic counters, takes 1,530 LUTs, and the register block 1,419.

Block RAM is 174 against 152 (the extra range-table copies, and the staging
memory of the register block). Multipliers are 60 against 87, and one of
them is in the configuration apply, which the estimate does not list.

**fb06772: Placed cells by kind, seed1**

===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====
unit                                 LUTs    LUT4    CCU2C   of which nextpnr's  RAM LUTs  FFs     DP16KD  MULT18X18D  other
===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====
u_clock_reset                        225     75      75      16                  0         131     0       0           9
u_rx_phy                             0       0       0       0                   0         32      0       0           20
u_link_rx                            3,595   2,493   551     190                 0         2,105   4       0           0
u_cfg_apply                          53      39      7       2                   0         884     0       1           0
u_core (all)                         33,840  8,126   12,782  3,510               150       29,303  163     59          25
u_core.u_ingest                      162     74      44      6                   0         319     0       0           0
u_core.u_sequencer                   1,530   706     337     58                  150       637     0       0           25
u_core.u_check (all)                 2,730   2,172   279     70                  0         1,849   105     10          0
u_core.u_check.back                  1,584   1,328   128     32                  0         707     60      8           0
u_core.u_check.delay                 542     542     0       0                   0         272     45      0           0
u_core.u_check.check                 233     67      83      18                  0         578     0       2           0
u_core.u_check (rest)                371     235     68      20                  0         292     0       0           0
u_core.u_window (all)                8,438   2,426   3,006   914                 0         7,614   58      49          0
u_core.u_window.store                798     798     0       0                   0         507     30      0           0
u_core.u_window row registers        112     112     0       0                   0         1,401   0       0           0
u_core.u_window weights[0..6] (all)  7,370   1,442   2,964   902                 0         4,836   28      49          0
u_core.u_window weights[0]           1,061   205     428     130                 0         687     4       7           0
u_core.u_window weights[1]           1,061   205     428     130                 0         687     4       7           0
u_core.u_window weights[2]           1,059   205     427     130                 0         687     4       7           0
u_core.u_window weights[3]           1,003   205     399     122                 0         687     4       7           0
u_core.u_window weights[4]           1,061   207     427     130                 0         687     4       7           0
u_core.u_window weights[5]           1,063   207     428     130                 0         687     4       7           0
u_core.u_window weights[6]           1,062   208     427     130                 0         714     4       7           0
u_core.u_window (rest)               158     74      42      12                  0         870     0       0           0
u_core.u_median (all)                20,861  2,693   9,084   2,454               0         18,778  0       0           0
u_core.u_median u                    10,028  1,324   4,352   1,176               0         4,288   0       0           0
u_core.u_median v                    10,027  1,323   4,352   1,176               0         4,286   0       0           0
u_core.u_median (shared)             806     46      380     102                 0         10,204  0       0           0
u_core (rest)                        119     55      32      8                   0         106     0       0           0
u_link_tx                            537     521     8       2                   0         431     6       0           0
u_tx_phy                             0       0       0       0                   0         16      0       0           10
u_ctrl                               1,419   865     277     50                  0         1,353   1       0           3
top level                            74      40      17      4                   0         19      0       0           5
total                                39,743  12,159  13,717  3,774               150       34,274  174     60          72
===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====

Clocks and core_clk paths
-------------------------

Every seed meets every clock, and nextpnr reports no hold violation. core_clk
runs at 99.83 to 111.59 MHz against 90 MHz (11.11 ns), that is 11 to 24% to
spare. rx_sclk and tx_sclk have 11% and 12% to spare on seed 1 and 24% or more
on the others, and reg_clk is above 100 MHz against 50 MHz.

**fb06772: Runs**

=====  ============  =======  ============  ==================
run    nextpnr exit  seconds  log complete  unattributed cells
=====  ============  =======  ============  ==================
seed1  0             1517     yes           0
seed2  0             1600     yes           0
seed3  0             1459     yes           0
seed4  0             1506     yes           0
=====  ============  =======  ============  ==================

**fb06772: Maximum frequency after routing**

============  ==========  =========  =========  =========  =========
clock         target MHz  seed1 MHz  seed2 MHz  seed3 MHz  seed4 MHz
============  ==========  =========  =========  =========  =========
core_clk      90.00       111.59     99.83      103.11     109.08
core_pll_out  90.00       533.62     533.62     532.48     533.62
reg_clk       50.00       102.24     135.92     139.30     131.49
reg_pll_out   50.00       531.35     532.48     532.48     548.85
rx_sclk       150.01      166.25     187.16     188.86     187.44
tx_sclk       150.01      168.35     195.54     211.15     196.77
============  ==========  =========  =========  =========  =========

**fb06772: Worst core_clk path per seed**

=====  ========  ========  ========  ==========  ==============  =====  ========================  ===================
run    total ns  slack ns  logic ns  routing ns  longest net ns  cells  start unit                end unit
=====  ========  ========  ========  ==========  ==============  =====  ========================  ===================
seed1  8.96      2.15      3.18      5.78        2.51            13     u_core.u_median (shared)  u_core.u_median u
seed2  10.02     1.09      4.59      5.43        3.32            2      u_core.u_check.back       u_core.u_check.back
seed3  9.70      1.41      1.50      8.20        3.95            5      u_link_rx                 u_link_rx
seed4  9.17      1.94      3.22      5.94        3.30            15     u_core.u_median v         u_core.u_median v
=====  ========  ========  ========  ==========  ==============  =====  ========================  ===================

=====  ===========================================================================================  ==============================================================================
run    start cell                                                                                   end cell
=====  ===========================================================================================  ==============================================================================
seed1  ``u_core.u_median.weight_pipe[22]_TRELLIS_FF_Q_128``                                         ``u_core.u_median.stage[10].u.tree.level[4].pairs.cut.pair_q_TRELLIS_FF_Q_22``
seed2  ``u_core.u_check.back.row_slot[13].memory.0.1``                                              ``u_core.u_check.back.odd_group_TRELLIS_FF_Q_62``
seed3  ``u_link_rx.pixel_fifo.rd_gray_TRELLIS_FF_Q_4``                                              ``u_link_rx.pixel_fifo.memory.0.1``
seed4  ``u_core.u_median.stage[11].v.tree.level[1].pairs.pair[8].from_leaf.add.a_en_TRELLIS_FF_Q``  ``u_core.u_median.stage[11].v.tree.level[4].pairs.cut.pair_q_TRELLIS_FF_Q_23``
=====  ===========================================================================================  ==============================================================================

The worst core_clk paths lie inside single units, and none is in the
sequencer:

* Seeds 1 and 4 (8.96 and 9.17 ns) end in the medians, in the adder tree of
  one stage. In seed 1 the path runs from the shared weight pipeline down the
  carry chains and takes a 2.51 ns net from X118/Y19 to the level-4 register
  at X117/Y51. In seed 4 it starts at an adder enable and crosses the bottom
  row from X44 to X106 (3.30 ns).
* Seed 2 (10.02 ns) leaves a backward-store DP16KD at X78/Y70 with 4.10 ns
  clock to output, goes up to X77/Y23 (3.32 ns) and on to the ``odd_group``
  register at X40/Y23 (2.00 ns).
* Seed 3 (9.70 ns) is the read side of the receive pixel FIFO. The read
  pointer at X35/Y47 feeds logic at X97/Y47 (2.70 ns), and the read enable
  goes back to the FIFO block at X28/Y70 (3.95 ns), so 8.20 ns of the path is
  routing.

The spread over seeds (8.96 to 10.02 ns) is set by routing, 5.43 to 8.20 ns,
while the logic ranges from 1.50 ns in the FIFO path to 4.59 ns in the block
RAM path.

Regenerating
------------

With the four seeds in ``build/pnr/seed1`` to ``seed4``, each table above is
printed by::

    python3 scripts/floorplan_report.py --rst --run COMMIT --table NAME \
        build/pnr/seed1 build/pnr/seed2 build/pnr/seed3 build/pnr/seed4

where NAME is one of ``rule``, ``utilisation``, ``kinds``, ``regions``,
``blocks``, ``centroids``, ``fixed``, ``runs``, ``clocks`` and ``paths``, and
COMMIT is put in front of every table title. Without ``--rst`` the tables come
out in Markdown for the run records, and without ``--table`` all of them are
printed. The release script prints both forms into
``build/release/floorplan.log`` and ``floorplan_rst.log``. The script stops
with a message and a nonzero exit when a file, the routed section of the log
or the core_clk path report is missing, when a line it needs does not parse,
or when its cell counts differ from the utilisation in ``report.json``.
