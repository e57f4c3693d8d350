Floorplan
=========

The design is placed by the static placer of nextpnr-ecp5. The pins fix the
I/O logic and the edge clocks, the PLLs and clock buffers come out on the same
sites in every seed, and a pre-place script fixes 34 cells beside the link
banks. Every other cell goes where the placer puts it, so each seed gives its
own arrangement. This note records where the units land, which block RAM and
multiplier sites they take, the fixed sites, and the paths that limit the
clocks.

The tables below come from the reach-9 release run of commit e18e716
(``runs/release_2_0.md``), seeds 1 to 4 side by side, each through
``scripts/pnr.sh`` from the Makefile with ``--placer static`` and no extra
nextpnr option. They are printed by
``scripts/floorplan_report.py --rst --run e18e716`` from each seed's
``routed.json``, ``report.json`` and ``nextpnr.log`` (see Regenerating).
Where the text names figures of release 1.0 (reach 8, commit fb06772) it says
so. Per-unit tables are from seed 1, the committed seed.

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
release 1.0 were 1.86 to 2.84 ns to rx_sclk and 1.47 to 1.66 ns to tx_sclk.

The rx and tx reset synchronizers are fixed with their request flops
(``doc/clocks_resets.rst``). The register reset and, for tx, the held PLL_TX
unlock (reg_clk flops, placed freely) set the request flop, which sets the
three synchronizer stages in the next tile. In the runs of
``runs/pnr6_reset_requests.md`` RESET_N (X80/Y0) and PLL_TX LOCK (X124/Y94)
set the request flops directly. Left free, the receive synchronizer was pulled towards RESET_N.
In seed 1 of release 1.0 it was placed at X33/Y68 and the asynchronous crossing
to rx_sclk was 6.72 ns against 6.67 ns. At reach 9 it went to X95/Y20 and
X105/Y24 in two seeds of four, where its own fanout to the lane trainers at the
left edge took 7.17 and 7.43 ns and rx_sclk failed at 139.4 and 134.6 MHz.
X12/Y60 lies near the middle of rx_reset's loads (median X 7 to 12, Y 47 to 67
in release 1.0), and X120/Y74 between the transmit link and bank 3. With both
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
lanes. tx_sclk passed on every seed of release 1.0 (168.35 to 211.15 MHz). In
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
register block (5.07 and 4.74 ns). In the release run of e18e716 the transmit
link of seed 1 lies at X 113 to 124, Y 63 to 82 (central 90%), beside its
lanes, and tx_sclk reaches 199.3, 205.6, 222.8 and 213.1 MHz on the four
seeds.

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

In seed 1 of this run the units lie as follows (central 90% of the cells):

* The receive PHY and link are at the left edge next to bank 6 (X 3 to 34,
  Y 26 to 54 for the link).
* The medians take the lower part of the array across its whole width
  (X 8 to 110, Y 52 to 92).
* The window path is in the upper centre and right (X 53 to 108, Y 15 to 60),
  with the weight generators along the multiplier rows Y 34 and 58 and above.
* The check path is in the centre (X 27 to 89, Y 24 to 73). The backward store
  takes its upper left (X 29 to 70, Y 23 to 48) and the delay its lower part.
* The sequencer is at the right (X 92 to 122, Y 53 to 78), next to the
  transmit link (X 113 to 124, Y 63 to 82) and the register block
  (X 99 to 117, Y 38 to 55). The ingest spreads from the centre to the
  sequencer (X 36 to 116), between the pixel FIFO at the left and the
  sequencer at the right.

In release 1.0 (reach 8) the medians filled the right half in seed 1 and the
bottom in seeds 2 to 4, and the sequencer and register block sat at the top.
At reach 9 the sequencer, the register block and the transmit link lie
together at the right edge in the committed seed.

**e18e716: Bounding box, central 90% and centroid in tiles, seed1**

===================================  =======  =====  =======  =====  =============
unit                                 X        Y      X 90%    Y 90%  centroid X, Y
===================================  =======  =====  =======  =====  =============
u_clock_reset                        1-126    0-94   11-123   18-60  42, 32
u_rx_phy                             0-18     33-83  0-12     35-80  4, 58
u_link_rx                            2-99     21-82  3-34     26-54  15, 40
u_cfg_apply                          30-113   9-61   39-108   12-53  79, 33
u_core (all)                         2-124    9-93   11-113   20-91  65, 61
u_core.u_ingest                      16-120   43-86  36-116   49-75  91, 63
u_core.u_sequencer                   35-124   43-86  92-122   53-78  107, 66
u_core.u_check (all)                 4-120    21-82  27-89    24-73  52, 46
u_core.u_check.back                  4-109    21-82  29-70    23-48  43, 37
u_core.u_check.delay                 4-120    22-82  22-70    48-77  49, 69
u_core.u_check.check                 30-115   34-74  46-111   35-67  76, 45
u_core.u_check (rest)                21-96    35-75  23-93    37-72  57, 48
u_core.u_window (all)                8-120    9-82   53-108   15-60  79, 33
u_core.u_window.store                24-118   17-82  79-107   19-71  90, 48
u_core.u_window row registers        51-113   13-50  59-109   15-40  82, 27
u_core.u_window weights[0..6] (all)  8-120    9-70   49-107   14-48  76, 30
u_core.u_window weights[0]           23-109   12-70  30-107   14-48  82, 27
u_core.u_window weights[1]           8-89     22-70  29-82    24-44  62, 32
u_core.u_window weights[2]           42-118   9-48   49-82    11-43  67, 21
u_core.u_window weights[3]           17-114   10-49  58-112   13-43  90, 25
u_core.u_window weights[4]           60-120   19-52  65-103   21-48  84, 37
u_core.u_window weights[5]           53-110   16-70  55-90    18-49  72, 31
u_core.u_window weights[6]           52-108   22-59  53-104   27-56  79, 39
u_core.u_window (rest)               30-120   23-80  63-114   33-71  89, 49
u_core.u_median (all)                2-124    36-93  8-110    52-92  55, 74
u_core.u_median u                    2-124    48-93  7-108    55-92  55, 76
u_core.u_median v                    2-124    45-93  10-109   53-92  56, 75
u_core.u_median (shared)             2-124    36-93  6-113    48-91  55, 71
u_core (rest)                        66-120   49-84  101-119  55-79  112, 61
u_link_tx                            106-124  61-89  113-124  63-82  119, 72
u_tx_phy                             121-126  75-89  121-126  75-89  124, 83
u_ctrl                               24-122   0-75   99-117   38-55  108, 47
top level                            3-126    0-78   12-123   0-74   88, 41
===================================  =======  =====  =======  =====  =============

**e18e716: Centroid X, Y and central 90% box in tiles per seed**

===================================  ===============  ===============  ===============  ===============
unit                                 seed1            seed2            seed3            seed4
===================================  ===============  ===============  ===============  ===============
u_clock_reset                        42, 32 (113x43)  46, 49 (107x59)  59, 39 (103x42)  45, 38 (109x41)
u_rx_phy                             4, 58 (13x46)    4, 69 (16x37)    4, 57 (22x45)    4, 56 (11x49)
u_link_rx                            15, 40 (32x29)   16, 74 (32x42)   13, 40 (26x38)   14, 35 (23x34)
u_cfg_apply                          79, 33 (70x42)   60, 38 (63x46)   81, 33 (68x40)   77, 31 (64x40)
u_core (all)                         65, 61 (103x72)  74, 56 (92x68)   64, 60 (103x72)  64, 60 (103x72)
u_core.u_ingest                      91, 63 (81x27)   94, 32 (48x18)   91, 78 (109x42)  93, 75 (93x52)
u_core.u_sequencer                   107, 66 (31x26)  107, 30 (36x20)  104, 78 (95x39)  105, 79 (35x27)
u_core.u_check (all)                 52, 46 (63x50)   62, 45 (85x64)   43, 48 (65x52)   38, 49 (59x53)
u_core.u_check.back                  43, 37 (42x26)   46, 56 (75x51)   42, 40 (41x29)   39, 43 (38x43)
u_core.u_check.delay                 49, 69 (49x30)   87, 37 (46x30)   39, 73 (65x26)   26, 67 (28x35)
u_core.u_check.check                 76, 45 (66x33)   81, 28 (22x29)   58, 47 (78x22)   56, 50 (83x46)
u_core.u_check (rest)                57, 48 (71x36)   68, 33 (64x35)   31, 48 (32x41)   30, 42 (26x42)
u_core.u_window (all)                79, 33 (56x46)   49, 36 (66x42)   84, 31 (73x38)   88, 31 (63x40)
u_core.u_window.store                90, 48 (29x53)   65, 46 (45x46)   72, 41 (46x28)   89, 43 (31x43)
u_core.u_window row registers        82, 27 (51x26)   44, 33 (53x25)   91, 27 (50x26)   93, 27 (55x29)
u_core.u_window weights[0..6] (all)  76, 30 (59x35)   46, 36 (63x40)   87, 29 (72x32)   88, 29 (64x34)
u_core.u_window weights[0]           82, 27 (78x35)   72, 24 (27x24)   63, 34 (38x16)   108, 20 (37x28)
u_core.u_window weights[1]           62, 32 (54x21)   62, 40 (31x25)   97, 24 (87x24)   106, 34 (38x22)
u_core.u_window weights[2]           67, 21 (34x33)   40, 45 (34x22)   88, 37 (55x15)   102, 39 (32x26)
u_core.u_window weights[3]           90, 25 (55x31)   35, 40 (18x50)   109, 37 (36x29)  95, 25 (41x33)
u_core.u_window weights[4]           84, 37 (39x28)   22, 39 (33x27)   88, 19 (27x32)   66, 23 (27x23)
u_core.u_window weights[5]           72, 31 (36x32)   33, 31 (41x22)   73, 23 (38x29)   63, 30 (46x17)
u_core.u_window weights[6]           79, 39 (52x30)   61, 32 (28x27)   90, 30 (48x20)   79, 32 (60x20)
u_core.u_window (rest)               89, 49 (52x39)   74, 37 (39x49)   57, 47 (76x37)   73, 44 (52x46)
u_core.u_median (all)                55, 74 (103x41)  82, 69 (79x49)   53, 71 (88x46)   51, 70 (85x53)
u_core.u_median u                    55, 76 (102x38)  83, 71 (76x45)   52, 72 (85x43)   49, 71 (80x51)
u_core.u_median v                    56, 75 (100x40)  83, 69 (78x47)   53, 72 (87x45)   50, 72 (81x50)
u_core.u_median (shared)             55, 71 (108x44)  79, 65 (81x57)   56, 69 (89x49)   54, 67 (92x55)
u_core (rest)                        112, 61 (19x25)  113, 34 (7x63)   104, 72 (23x19)  105, 73 (17x18)
u_link_tx                            119, 72 (12x20)  119, 49 (11x38)  115, 74 (17x13)  116, 75 (15x12)
u_tx_phy                             124, 83 (6x15)   125, 83 (4x13)   125, 83 (4x13)   124, 83 (7x13)
u_ctrl                               108, 47 (19x18)  100, 15 (24x15)  107, 59 (16x21)  96, 59 (19x22)
top level                            88, 41 (112x75)  84, 27 (112x61)  85, 42 (112x77)  83, 44 (112x77)
===================================  ===============  ===============  ===============  ===============

Block RAM and multiplier sites
------------------------------

In seed 1 the backward store spreads its 66 DP16KD over rows Y 22 and 46
(55 blocks, X 4 to 109) with a few on Y 70 and 82, and its multipliers sit on
rows Y 34 and 58. The delay puts its 50 on rows Y 70 and 82 across almost the
whole width (X 4 to 120). The window store has 30 on rows Y 22, 46, 70 and 82,
and the weight generators take their range-table copies mostly on rows Y 22
and 46 and their multipliers on rows Y 10, 34 and 58. The transmit line
buffer is on its fixed sites in row Y 82 (X 107 to 118), and no other block
lies between them. The receive FIFO has two blocks on row Y 46, one on Y 70
and one on Y 82.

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

**e18e716: Clocking sites**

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

**e18e716: I/O sites by bank (same in every seed)**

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

**e18e716: Utilisation against the estimates, seed1**

==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========
requirement row                                                     count  LUTs est.  LUTs used  used/est.  FFs     RAMs est.  DP16KD  mult. est.  MULT18X18D
==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========
LVDS receive, deskew, deframe, CRC                                  1      1,800      3,592      2.00       2,134   4          4       0           0
backward-flow row store and bilinear fetch                          1      3,500      1,710      0.49       703     60         66      8           8
flow and image delay, round-trip check                              1      900        1,891      2.10       1,472   45         50      2           2
median window store                                                 1      1,500      1,095      0.73       2,778   30         30      0           0
weight generator, one per window row                                7      9,800      7,370      0.75       4,836   7          28      77          49
weighted-median unit, one per flow component                        2      30,000     20,861     0.70       18,778  0          0       0           0
output framing and LVDS transmit                                    1      1,200      549        0.46       449     6          6       0           0
register port, frame timing, counters, clock and reset supervision  1      1,600      4,784      2.99       4,177   0          1       0           1
total                                                                      50,300     41,852     0.83       35,327  152        185     87          60
device                                                                                83,640                83,640             208                 156
==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========

**e18e716: Replicated units per instance, seed1**

==========================  =========  =========  ======  =========  ======  ==========  ==========
instance                    LUTs est.  LUTs used  FFs     RAMs est.  DP16KD  mult. est.  MULT18X18D
==========================  =========  =========  ======  =========  ======  ==========  ==========
u_core.u_window weights[0]  1,400      1,062      687     1          4       11          7
u_core.u_window weights[1]  1,400      1,061      687     1          4       11          7
u_core.u_window weights[2]  1,400      1,059      687     1          4       11          7
u_core.u_window weights[3]  1,400      1,003      687     1          4       11          7
u_core.u_window weights[4]  1,400      1,060      687     1          4       11          7
u_core.u_window weights[5]  1,400      1,063      687     1          4       11          7
u_core.u_window weights[6]  1,400      1,062      714     1          4       11          7
u_core.u_median u           15,000     10,028     4,288   0          0       0           0
u_core.u_median v           15,000     10,027     4,286   0          0       0           0
u_core.u_median (shared)               806        10,204             0                   0
==========================  =========  =========  ======  =========  ======  ==========  ==========

**e18e716: Instances in each requirement row**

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

The whole design is 41,852 LUTs against the estimate of 50,300, that is 83% of
the estimate and 50% of the device. The rows that differ most:

* Receive: twice the estimate. Most of it is the eight lane-training units
  (DELAYF eye search, word alignment and gap check), which the estimate does
  not count separately.
* Backward store: under half the estimate in LUTs. The row store and the
  bilinear weights live in the 66 DP16KD and 8 multipliers, so the fabric
  holds only the selection and the sums.
* Delay and check: 2.1 times the estimate, because the row also carries the
  ingest with its registered header tests and the check path's slot indexing
  and row control. In release 1.0 the row took 1,308 LUTs, of which the
  ingest 162.
* Weight generators: 0.75 of the estimate in LUTs, but four DP16KD each
  against one, because four dual-port copies of the range table serve the
  seven lookups of a row, and seven multipliers each against eleven.
* Medians: 0.7 of the estimate in LUTs. Carry feed-out cells that nextpnr adds
  to the adder chains make up 2,454 of the 9,084 CCU2C. The medians hold
  18,778 of the 35,327 FFs, because the weight and column pipelines are
  registered at every stage.
* Transmit: under half the estimate.
* Register port, timing and supervision: three times the estimate (4,784
  LUTs, 2.14 times and 3,420 LUTs in release 1.0). The sequencer's launch
  queue of 16 entries now also carries each row's width, its end-marker and
  kept flags and a one-hot copy of its head, and the register block holds the
  counters and snapshots. In release 1.0 the sequencer alone took 1,530 LUTs
  and the register block 1,419.

Block RAM is 174 against 152 (the extra range-table copies, and the staging
memory of the register block). Multipliers are 60 against 87, and one of
them is in the configuration apply, which the estimate does not list.

**e18e716: Placed cells by kind, seed1**

===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====
unit                                 LUTs    LUT4    CCU2C   of which nextpnr's  RAM LUTs  FFs     DP16KD  MULT18X18D  other
===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====
u_clock_reset                        223     73      75      16                  0         132     0       0           9
u_rx_phy                             0       0       0       0                   0         32      0       0           20
u_link_rx                            3,592   2,490   551     190                 0         2,102   4       0           0
u_cfg_apply                          67      43      12      4                   0         891     0       1           0
u_core (all)                         35,932  10,296  12,791  3,514               54        30,322  174     59          9
u_core.u_ingest                      710     550     80      10                  0         321     0       0           0
u_core.u_sequencer                   2,887   2,231   301     54                  54        1,649   0       0           9
u_core.u_check (all)                 2,891   2,347   272     70                  0         1,854   116     10          0
u_core.u_check.back                  1,710   1,454   128     32                  0         703     66      8           0
u_core.u_check.delay                 627     627     0       0                   0         274     50      0           0
u_core.u_check.check                 243     71      86      18                  0         582     0       2           0
u_core.u_check (rest)                311     195     58      20                  0         295     0       0           0
u_core.u_window (all)                8,465   2,421   3,022   918                 0         7,614   58      49          0
u_core.u_window.store                800     800     0       0                   0         507     30      0           0
u_core.u_window row registers        112     112     0       0                   0         1,401   0       0           0
u_core.u_window weights[0..6] (all)  7,370   1,442   2,964   902                 0         4,836   28      49          0
u_core.u_window weights[0]           1,062   206     428     130                 0         687     4       7           0
u_core.u_window weights[1]           1,061   205     428     130                 0         687     4       7           0
u_core.u_window weights[2]           1,059   205     427     130                 0         687     4       7           0
u_core.u_window weights[3]           1,003   205     399     122                 0         687     4       7           0
u_core.u_window weights[4]           1,060   206     427     130                 0         687     4       7           0
u_core.u_window weights[5]           1,063   207     428     130                 0         687     4       7           0
u_core.u_window weights[6]           1,062   208     427     130                 0         714     4       7           0
u_core.u_window (rest)               183     67      58      16                  0         870     0       0           0
u_core.u_median (all)                20,861  2,693   9,084   2,454               0         18,778  0       0           0
u_core.u_median u                    10,028  1,324   4,352   1,176               0         4,288   0       0           0
u_core.u_median v                    10,027  1,323   4,352   1,176               0         4,286   0       0           0
u_core.u_median (shared)             806     46      380     102                 0         10,204  0       0           0
u_core (rest)                        118     54      32      8                   0         106     0       0           0
u_link_tx                            549     533     8       2                   0         433     6       0           0
u_tx_phy                             0       0       0       0                   0         16      0       0           10
u_ctrl                               1,483   899     292     54                  0         1,391   1       0           3
top level                            6       6       0       0                   0         8       0       0           5
total                                41,852  14,340  13,729  3,780               54        35,327  185     60          56
===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====

Clocks and core_clk paths
-------------------------

Every seed meets every clock, and nextpnr reports no hold violation. core_clk
runs at 99.83 to 111.59 MHz against 90 MHz (11.11 ns), that is 11 to 24% to
spare. rx_sclk and tx_sclk have 11% and 12% to spare on seed 1 and 24% or more
on the others, and reg_clk is above 100 MHz against 50 MHz.

**e18e716: Runs**

=====  ============  =======  ============  ==================
run    nextpnr exit  seconds  log complete  unattributed cells
=====  ============  =======  ============  ==================
seed1  0             1295     yes           0
seed2  0             1268     yes           0
seed3  1             1061     yes           0
seed4  0             1477     yes           0
=====  ============  =======  ============  ==================

**e18e716: Maximum frequency after routing**

============  ==========  =========  =========  ==========  =========
clock         target MHz  seed1 MHz  seed2 MHz  seed3 MHz   seed4 MHz
============  ==========  =========  =========  ==========  =========
core_clk      90.00       91.17      94.58      77.57 FAIL  95.88
core_pll_out  90.00       531.35     532.48     542.30      645.16
reg_clk       50.00       121.39     119.12     127.65      115.09
reg_pll_out   50.00       544.66     530.22     532.48      531.35
rx_sclk       150.01      165.62     159.62     158.93      166.86
tx_sclk       150.01      199.32     205.63     222.77      213.08
============  ==========  =========  =========  ==========  =========

**e18e716: Worst core_clk path per seed**

=====  ========  ========  ========  ==========  ==============  =====  ==================  ==================
run    total ns  slack ns  logic ns  routing ns  longest net ns  cells  start unit          end unit
=====  ========  ========  ========  ==========  ==============  =====  ==================  ==================
seed1  10.97     0.14      3.24      7.72        2.36            25     u_core.u_sequencer  u_core.u_sequencer
seed2  10.57     0.54      1.48      9.10        3.25            6      u_link_rx           u_link_rx
seed3  12.89     -1.78     1.42      11.47       3.39            6      u_core.u_sequencer  u_core.u_sequencer
seed4  10.43     0.68      1.29      9.14        3.73            5      u_core.u_sequencer  u_core.u_ingest
=====  ========  ========  ========  ==========  ==============  =====  ==================  ==================

=====  ===========================================================================================  ==============================================================================
run    start cell                                                                                   end cell
=====  ===========================================================================================  ==============================================================================
seed1  ``u_core.u_median.weight_pipe[22]_TRELLIS_FF_Q_128``                                         ``u_core.u_median.stage[10].u.tree.level[4].pairs.cut.pair_q_TRELLIS_FF_Q_22``
seed2  ``u_core.u_check.back.row_slot[13].memory.0.1``                                              ``u_core.u_check.back.odd_group_TRELLIS_FF_Q_62``
seed3  ``u_link_rx.pixel_fifo.rd_gray_TRELLIS_FF_Q_4``                                              ``u_link_rx.pixel_fifo.memory.0.1``
seed4  ``u_core.u_median.stage[11].v.tree.level[1].pairs.pair[8].from_leaf.add.a_en_TRELLIS_FF_Q``  ``u_core.u_median.stage[11].v.tree.level[4].pairs.cut.pair_q_TRELLIS_FF_Q_23``
=====  ===========================================================================================  ==============================================================================

The worst core_clk paths of this run (the first table; the second names the
cells of each seed's worst path as the report lists them):

* Seed 1 (10.97 ns) runs inside the sequencer, from the launch queue head
  through the head-entry read and the due-time compare into ``launch_due``.
* Seed 2 (10.57 ns) is the read side of the receive pixel FIFO, 9.10 ns of it
  routing between the FIFO blocks at the left and the ingest.
* Seed 3 (12.89 ns) misses core_clk. It runs from the queue head through the
  frame-active test and the input-error decision of the sequencer to its tail
  timer, with two nets of 3.39 and 3.08 ns between the sequencer and the
  ingest across the array.
* Seed 4 (10.43 ns) runs from the sequencer's row-step count into the
  ingest's hold.

Every one of these paths is mostly routing (9.1 to 11.5 ns of routing against
1.3 to 3.2 ns of logic on seeds 2 to 4). The ingest and the sequencer exchange
the packet events, the hold and the frame state each cycle, and where the
placer pulls them apart, as in seed 3, the paths between them set core_clk.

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
