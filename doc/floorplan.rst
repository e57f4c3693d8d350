Floorplan
=========

The design is placed by the static placer of nextpnr-ecp5 with no placement
constraint. The pins fix the I/O logic and the edge clocks, the PLLs and clock
buffers come out on the same sites in every seed, and every other cell goes
where the placer puts it, so each seed gives its own arrangement. This note
records where the units land, which block RAM and multiplier sites they take,
the fixed sites, and the paths that limit core_clk.

Every figure and table below comes from one run unless it says otherwise: the
place and route of commit ed5516e, seeds 1 to 4 side by side, each through
``scripts/pnr.sh`` from the Makefile with ``--placer static`` and no extra
nextpnr option. The tables are printed by ``scripts/floorplan_report.py
--rst`` from each seed's ``routed.json``, ``report.json`` and ``nextpnr.log``,
so the release run refreshes them by running the script again (see
Regenerating). Per-unit tables are from seed 1, the committed seed.

Coordinates
-----------

Positions are nextpnr tile coordinates. X runs from 0 at the left edge (banks
6 and 7) to 126 at the right edge (banks 2 and 3), and Y from 0 at the top
(banks 0 and 1) to 95 at the bottom (banks 4 and 8). Block RAMs and
multipliers sit in rows that span the array, so a hard block is named by its
row Y and its column X. In seed 1 the DP16KD are in rows Y 22, 46, 70 and 82,
and the MULT18X18D in rows Y 10, 34 and 58.

A cell belongs to the instance its name starts with. The datapath below
``u_core`` is split into its sub-units, and the median pair into the u and v
medians (``first_u``, ``stage[*].u`` and the u bit planes, likewise for v)
and the part they share (the total tree, the weight and tag pipelines). The
CCU2C cells that nextpnr adds to feed or end a carry chain count with the unit
of the chain.

Placement constraints
---------------------

No placement constraint is applied. ``constraints/mansard.lpf`` holds LOCATE
and IOBUF lines for the 21 ports and the FREQUENCY lines, ``scripts/pnr.sh``
gives nextpnr no ``--pre-place`` script, and no RTL cell carries a BEL
attribute. nextpnr-ecp5 takes LOCATE only for ports, so a region for a unit
would have to come from a Python script run before placement, and a fixed
site from a BEL attribute.

The sites that the links depend on follow from the pins without a constraint.
Every IDDRX2F, DELAYF and ODDRX2F must sit in the IOLOGIC of its own pin, an
edge clock must use the ECLKSYNCB and CLKDIVF of its bank, and each primary
clock enters the global network through a DCCA that nextpnr picks. For the
core, the release run of commit c527f14 met every clock on four seeds without
a constraint (``runs/release1_four_seeds.md``), which is why none was added.

This run does not meet core_clk on seeds 1 and 2 (see the core_clk paths
below). In seed 1 the sequencer is split between the two bottom corners and
its worst path crosses the array three times. A region that keeps
``u_core.u_sequencer`` together is the first candidate, but it has not been
tried, and the flow stays unconstrained until a four-seed run shows that it
helps.

Unit placement
--------------

``runs/placement.png`` is the picture that ``scripts/pnr.sh`` draws, kept from
seed 1 of the release run (commit c527f14, not this run). Each tile takes the
colour of the unit with most cells in it: red the medians, yellow the window
path, blue the check path and ingest, green the receive link, dark green the
transmit link, grey the register block and configuration apply, purple the
sequencer and black the clock and reset unit. In that picture the medians
fill the right half of the array from top to bottom, the window path the
centre and the left half, and the receive link the lower-left corner next to
bank 6. The register block and the sequencer share the top centre, and the
check path runs in thin bands through the window path. The RTL of ed5516e
differs from c527f14 in the sequencer, the ingest, the configuration apply and
the top level, so the picture shows the kind of arrangement the placer finds,
not this run's.

The pictures of this run are drawn in the same way next to each seed's
``routed.json``. In seed 1 the units lie as follows (central 90% of the cells):

* The receive PHY and link are at the left edge next to bank 6 (X 3 to 28,
  Y 32 to 67).
* The window path takes the upper half (X 44 to 114, Y 7 to 47), with the
  seven weight generators side by side along the multiplier rows Y 10 and 34.
* The medians fill the centre and the lower half (X 36 to 106, Y 36 to 91).
  The u and v medians overlap, because both read the shared weight pipeline.
* The check path is left of centre (X 24 to 78, Y 43 to 81), with the
  backward store above the delay.
* The transmit link and the core's own registers (line-buffer write and row
  counters) are in the lower-right corner next to bank 3 (X 107 to 124, Y 77
  to 90), and the register block is on the right edge above them.
* The sequencer is spread along the bottom over almost the whole width (X 13
  to 123, Y 73 to 90), in one group below the check path and one beside the
  transmit link.

The link units stay on their sides of the array from seed to seed, but move
along them. In seed 4 the transmit link sits in the upper-right corner, about
60 tiles from its pins. The datapath units move by up to 70 tiles: the
medians are in the lower half in seeds 1, 2 and 4 and in the upper half in
seed 3, and the window path moves from the top in seed 1 to the left in
seed 4. The sequencer's central box is 111 tiles wide
in seed 1 and 19 to 32 tiles wide in the other seeds.

**ed5516e: Bounding box, central 90% and centroid in tiles, seed1**

===================================  =======  =====  =======  =====  =============
unit                                 X        Y      X 90%    Y 90%  centroid X, Y
===================================  =======  =====  =======  =====  =============
u_clock_reset                        1-126    0-94   108-124  24-68  117, 43
u_rx_phy                             0-19     41-83  0-12     46-80  4, 57
u_link_rx                            2-113    30-82  3-28     32-67  17, 46
u_cfg_apply                          44-116   5-68   51-112   8-55   87, 27
u_core (all)                         4-124    3-93   30-110   13-90  71, 56
u_core.u_ingest                      11-112   63-89  12-109   66-89  36, 78
u_core.u_sequencer                   9-124    54-92  13-123   73-90  64, 81
u_core.u_check (all)                 4-120    21-84  24-78    43-81  41, 58
u_core.u_check.back                  4-120    21-82  24-60    36-60  42, 51
u_core.u_check.delay                 15-78    55-84  24-64    68-83  35, 75
u_core.u_check.check                 24-119   27-76  26-115   39-64  51, 56
u_core.u_check (rest)                15-83    44-83  24-65    48-74  32, 62
u_core.u_window (all)                6-122    3-77   44-114   7-47   76, 24
u_core.u_window.store                6-116    7-70   40-93    18-47  68, 34
u_core.u_window row registers        43-120   5-45   49-114   7-30   76, 18
u_core.u_window weights[0..6] (all)  10-122   3-77   47-115   7-36   79, 22
u_core.u_window weights[0]           13-101   4-76   64-94    5-28   78, 15
u_core.u_window weights[1]           72-102   15-75  76-99    17-35  86, 25
u_core.u_window weights[2]           37-98    20-72  47-75    21-35  62, 27
u_core.u_window weights[3]           10-75    9-72   38-68    12-36  53, 25
u_core.u_window weights[4]           73-114   3-74   79-110   5-31   92, 15
u_core.u_window weights[5]           72-122   8-77   103-120  19-39  112, 27
u_core.u_window weights[6]           45-112   4-74   47-106   6-39   69, 18
u_core.u_window (rest)               24-113   18-73  30-99    24-69  54, 48
u_core.u_median (all)                24-120   27-93  36-106   36-91  73, 66
u_core.u_median u                    25-118   29-93  37-104   39-92  72, 67
u_core.u_median v                    24-120   31-93  36-107   38-91  73, 67
u_core.u_median (shared)             25-118   27-93  35-107   32-91  74, 64
u_core (rest)                        33-124   38-90  107-124  77-89  115, 82
u_link_tx                            107-124  77-92  112-124  80-90  120, 85
u_tx_phy                             119-126  77-89  119-126  77-89  124, 84
u_ctrl                               30-124   0-92   108-121  53-78  114, 66
top level                            3-126    0-88   24-123   2-72   104, 53
===================================  =======  =====  =======  =====  =============

**ed5516e: Centroid X, Y and central 90% box in tiles per seed**

===================================  ================  ===============  ===============  ===============
unit                                 seed1             seed2            seed3            seed4
===================================  ================  ===============  ===============  ===============
u_clock_reset                        117, 43 (17x45)   71, 28 (87x18)   105, 64 (38x12)  65, 18 (82x27)
u_rx_phy                             4, 57 (13x35)     2, 63 (8x40)     4, 67 (9x34)     4, 72 (14x40)
u_link_rx                            17, 46 (26x36)    13, 34 (26x34)   30, 73 (69x27)   22, 80 (64x30)
u_cfg_apply                          87, 27 (62x48)    73, 46 (90x40)   59, 51 (82x42)   41, 46 (50x40)
u_core (all)                         71, 56 (81x78)    60, 61 (100x64)  69, 37 (92x76)   76, 57 (106x69)
u_core.u_ingest                      36, 78 (98x24)    83, 38 (89x21)   83, 82 (21x16)   79, 37 (20x58)
u_core.u_sequencer                   64, 81 (111x18)   115, 46 (19x25)  92, 86 (32x16)   84, 15 (24x26)
u_core.u_check (all)                 41, 58 (55x39)    66, 35 (71x46)   88, 59 (71x48)   75, 42 (50x49)
u_core.u_check.back                  42, 51 (37x25)    50, 38 (44x47)   100, 53 (31x48)  86, 40 (32x46)
u_core.u_check.delay                 35, 75 (41x16)    85, 33 (46x25)   64, 68 (48x32)   62, 47 (35x56)
u_core.u_check.check                 51, 56 (90x26)    89, 32 (37x15)   80, 61 (63x17)   64, 38 (42x25)
u_core.u_check (rest)                32, 62 (42x27)    71, 33 (67x16)   85, 70 (23x22)   67, 44 (30x44)
u_core.u_window (all)                76, 24 (71x41)    68, 43 (89x39)   45, 53 (77x41)   32, 55 (56x45)
u_core.u_window.store                68, 34 (54x30)    45, 56 (85x33)   50, 39 (32x35)   37, 61 (41x34)
u_core.u_window row registers        76, 18 (66x24)    72, 39 (87x28)   39, 56 (65x35)   25, 54 (41x37)
u_core.u_window weights[0..6] (all)  79, 22 (69x30)    69, 41 (87x36)   43, 55 (81x38)   30, 55 (53x47)
u_core.u_window weights[0]           78, 15 (31x24)    74, 41 (43x29)   37, 48 (89x21)   39, 44 (43x27)
u_core.u_window weights[1]           86, 25 (24x19)    89, 50 (21x24)   72, 67 (39x22)   33, 59 (45x26)
u_core.u_window weights[2]           62, 27 (29x15)    34, 44 (56x23)   36, 59 (65x21)   24, 67 (40x19)
u_core.u_window weights[3]           53, 25 (31x25)    43, 40 (63x32)   59, 63 (49x26)   19, 62 (39x26)
u_core.u_window weights[4]           92, 15 (32x27)    60, 31 (46x40)   42, 48 (40x26)   14, 41 (48x55)
u_core.u_window weights[5]           112, 27 (18x21)   83, 33 (49x21)   44, 58 (31x36)   43, 49 (35x56)
u_core.u_window weights[6]           69, 18 (60x34)    100, 50 (48x21)  15, 42 (32x21)   40, 61 (38x38)
u_core.u_window (rest)               54, 48 (70x46)    79, 52 (99x37)   65, 53 (52x51)   58, 51 (37x47)
u_core.u_median (all)                73, 66 (71x56)    53, 73 (93x44)   76, 25 (85x47)   93, 62 (67x67)
u_core.u_median u                    72, 67 (68x54)    53, 75 (89x41)   76, 23 (86x42)   95, 61 (65x64)
u_core.u_median v                    73, 67 (72x54)    52, 73 (92x41)   75, 23 (82x46)   96, 63 (61x65)
u_core.u_median (shared)             74, 64 (73x60)    55, 70 (101x47)  76, 30 (88x73)   89, 61 (72x72)
u_core (rest)                        115, 82 (18x13)   117, 58 (12x19)  100, 85 (11x25)  94, 15 (24x14)
u_link_tx                            120, 85 (13x11)   118, 69 (11x13)  112, 85 (19x9)   110, 16 (20x11)
u_tx_phy                             124, 84 (8x13)    123, 81 (8x15)   123, 83 (9x13)   124, 55 (7x69)
u_ctrl                               114, 66 (14x26)   118, 31 (12x28)  103, 73 (16x20)  70, 15 (28x18)
top level                            104, 53 (100x71)  105, 24 (94x45)  100, 60 (44x81)  81, 19 (63x45)
===================================  ================  ===============  ===============  ===============

Block RAM and multiplier sites
------------------------------

The backward store spreads its 60 DP16KD over all four RAM rows, the delay
keeps its 45 on rows Y 70 and 82, and the window store has 29 of its 30 on
rows Y 22 and 46. The weight generators take their range-table copies on row
Y 22 (one copy of generator 3 is on Y 70) and their multipliers on rows Y 10
and 34 near their own logic. The transmit line buffer uses the
six RAM sites of row Y 82 nearest bank 3 (X 109 to 120), and the receive FIFO
sits on rows Y 70 and 82 between X 17 and 71.

**ed5516e: Block RAM and multiplier sites, seed1**

===================================  ================================================================  ====================================================
unit                                 DP16KD rows and columns                                           MULT18X18D rows and columns
===================================  ================================================================  ====================================================
u_link_rx                            Y70 3 (X17-71), Y82 1 (X58)
u_cfg_apply                                                                                            Y58 1 (X58)
u_core (all)                         Y22 51 (X4-118), Y46 51 (X4-120), Y70 33 (X6-87), Y82 28 (X8-78)  Y10 26 (X58-118), Y34 23 (X44-118), Y58 10 (X35-114)
u_core.u_check (all)                 Y22 12 (X4-69), Y46 34 (X4-120), Y70 31 (X6-84), Y82 28 (X8-78)   Y58 10 (X35-114)
u_core.u_check.back                  Y22 12 (X4-69), Y46 34 (X4-120), Y70 11 (X6-84), Y82 3 (X8-55)    Y58 8 (X35-50)
u_core.u_check.delay                 Y70 20 (X15-78), Y82 25 (X15-78)
u_core.u_check.check                                                                                   Y58 2 (X110-114)
u_core.u_window (all)                Y22 39 (X6-118), Y46 17 (X6-116), Y70 2 (X69-87)                  Y10 26 (X58-118), Y34 23 (X44-118)
u_core.u_window.store                Y22 12 (X6-78), Y46 17 (X6-116), Y70 1 (X87)
u_core.u_window weights[0..6] (all)  Y22 27 (X10-118), Y70 1 (X69)                                     Y10 26 (X58-118), Y34 23 (X44-118)
u_core.u_window weights[0]           Y22 4 (X13-96)                                                    Y10 7 (X69-91)
u_core.u_window weights[1]           Y22 4 (X80-100)                                                   Y34 7 (X73-87)
u_core.u_window weights[2]           Y22 4 (X37-98)                                                    Y34 7 (X53-70)
u_core.u_window weights[3]           Y22 3 (X10-58), Y70 1 (X69)                                       Y10 3 (X58-63), Y34 4 (X44-50)
u_core.u_window weights[4]           Y22 4 (X91-114)                                                   Y10 7 (X79-114)
u_core.u_window weights[5]           Y22 4 (X107-118)                                                  Y10 4 (X106-118), Y34 3 (X106-118)
u_core.u_window weights[6]           Y22 4 (X71-105)                                                   Y10 5 (X70-105), Y34 2 (X101-105)
u_link_tx                            Y82 6 (X109-120)
u_ctrl                               Y46 1 (X111)
===================================  ================================================================  ====================================================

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
oscillator input use plain I/O buffers.

**ed5516e: Clocking sites**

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

**ed5516e: I/O sites by bank (same in every seed)**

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

**ed5516e: Utilisation against the estimates, seed1**

==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========
requirement row                                                     count  LUTs est.  LUTs used  used/est.  FFs     RAMs est.  DP16KD  mult. est.  MULT18X18D
==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========
LVDS receive, deskew, deframe, CRC                                  1      1,800      3,581      1.99       2,125   4          4       0           0
backward-flow row store and bilinear fetch                          1      3,500      1,584      0.45       707     60         60      8           8
flow and image delay, round-trip check                              1      900        1,456      1.62       1,451   45         45      2           2
median window store                                                 1      1,500      1,060      0.71       2,778   30         30      0           0
weight generator, one per window row                                7      9,800      7,370      0.75       4,836   7          28      77          49
weighted-median unit, one per flow component                        2      30,000     20,861     0.70       18,778  0          0       0           0
output framing and LVDS transmit                                    1      1,200      538        0.45       446     6          6       0           0
register port, frame timing, counters, clock and reset supervision  1      1,600      3,336      2.08       3,047   0          1       0           1
total                                                                      50,300     39,786     0.79       34,168  152        174     87          60
device                                                                                83,640                83,640             208                 156
==================================================================  =====  =========  =========  =========  ======  =========  ======  ==========  ==========

**ed5516e: Replicated units per instance, seed1**

==========================  =========  =========  ======  =========  ======  ==========  ==========
instance                    LUTs est.  LUTs used  FFs     RAMs est.  DP16KD  mult. est.  MULT18X18D
==========================  =========  =========  ======  =========  ======  ==========  ==========
u_core.u_window weights[0]  1,400      1,061      687     1          4       11          7
u_core.u_window weights[1]  1,400      1,061      687     1          4       11          7
u_core.u_window weights[2]  1,400      1,060      687     1          4       11          7
u_core.u_window weights[3]  1,400      1,003      687     1          4       11          7
u_core.u_window weights[4]  1,400      1,060      687     1          4       11          7
u_core.u_window weights[5]  1,400      1,063      687     1          4       11          7
u_core.u_window weights[6]  1,400      1,062      714     1          4       11          7
u_core.u_median u           15,000     10,028     4,288   0          0       0           0
u_core.u_median v           15,000     10,027     4,286   0          0       0           0
u_core.u_median (shared)               806        10,204             0                   0
==========================  =========  =========  ======  =========  ======  ==========  ==========

**ed5516e: Instances in each requirement row**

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

The whole design is 39,786 LUTs against the estimate of 50,300, that is 79%
of the estimate and 48% of the device. The rows that differ most:

* Receive: about twice the estimate. Most of it is the eight lane-training
  units (DELAYF eye search, word alignment and gap check), which the estimate
  does not count separately.
* Backward store: under half the estimate in LUTs. The row store and the
  bilinear weights live in the 60 DP16KD and 8 multipliers, so the fabric
  holds only the selection and the sums.
* Delay and check: 1.6 times the estimate, because the row also carries the
  ingest (305 LUTs) and the check path's slot indexing and row control (373).
  The delay and the check alone take 778.
* Weight generators: 0.75 of the estimate in LUTs, but four DP16KD each
  against one, because four dual-port copies of the range table serve the
  seven lookups of a row, and seven multipliers each against eleven.
* Medians: 0.7 of the estimate in LUTs. Carry feed-out cells that nextpnr adds
  to the adder chains make up 2,454 of the 9,084 CCU2C. The medians hold
  18,778 of the 34,168 FFs, because the weight and column pipelines are
  registered at every stage.
* Transmit: under half the estimate.
* Register port, timing and supervision: twice the estimate. The sequencer
  alone, with its launch queue in distributed RAM and its 32-bit statistic
  counters, takes 1,459 LUTs, and the register block 1,390.

Block RAM is 174 against 152 (the extra range-table copies, and the staging
memory of the register block). Multipliers are 60 against 87, and one of
them is in the configuration apply, which the estimate does not list.

**ed5516e: Placed cells by kind, seed1**

===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====
unit                                 LUTs    LUT4    CCU2C   of which nextpnr's  RAM LUTs  FFs     DP16KD  MULT18X18D  other
===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====
u_clock_reset                        289     67      111     20                  0         138     0       0           9
u_rx_phy                             0       0       0       0                   0         32      0       0           20
u_link_rx                            3,581   2,479   551     190                 0         2,093   4       0           0
u_cfg_apply                          53      39      7       2                   0         884     0       1           0
u_core (all)                         33,908  8,236   12,761  3,508               150       29,210  163     59          25
u_core.u_ingest                      305     113     96      16                  0         309     0       0           0
u_core.u_sequencer                   1,459   781     264     46                  150       554     0       0           25
u_core.u_check (all)                 2,735   2,177   279     70                  0         1,849   105     10          0
u_core.u_check.back                  1,584   1,328   128     32                  0         707     60      8           0
u_core.u_check.delay                 544     544     0       0                   0         272     45      0           0
u_core.u_check.check                 234     68      83      18                  0         578     0       2           0
u_core.u_check (rest)                373     237     68      20                  0         292     0       0           0
u_core.u_window (all)                8,430   2,418   3,006   914                 0         7,614   58      49          0
u_core.u_window.store                791     791     0       0                   0         507     30      0           0
u_core.u_window row registers        112     112     0       0                   0         1,401   0       0           0
u_core.u_window weights[0..6] (all)  7,370   1,442   2,964   902                 0         4,836   28      49          0
u_core.u_window weights[0]           1,061   205     428     130                 0         687     4       7           0
u_core.u_window weights[1]           1,061   205     428     130                 0         687     4       7           0
u_core.u_window weights[2]           1,060   206     427     130                 0         687     4       7           0
u_core.u_window weights[3]           1,003   205     399     122                 0         687     4       7           0
u_core.u_window weights[4]           1,060   206     427     130                 0         687     4       7           0
u_core.u_window weights[5]           1,063   207     428     130                 0         687     4       7           0
u_core.u_window weights[6]           1,062   208     427     130                 0         714     4       7           0
u_core.u_window (rest)               157     73      42      12                  0         870     0       0           0
u_core.u_median (all)                20,861  2,693   9,084   2,454               0         18,778  0       0           0
u_core.u_median u                    10,028  1,324   4,352   1,176               0         4,288   0       0           0
u_core.u_median v                    10,027  1,323   4,352   1,176               0         4,286   0       0           0
u_core.u_median (shared)             806     46      380     102                 0         10,204  0       0           0
u_core (rest)                        118     54      32      8                   0         106     0       0           0
u_link_tx                            538     522     8       2                   0         430     6       0           0
u_tx_phy                             0       0       0       0                   0         16      0       0           10
u_ctrl                               1,390   890     250     48                  0         1,357   1       0           3
top level                            27      27      0       0                   0         8       0       0           5
total                                39,786  12,260  13,688  3,770               150       34,168  174     60          72
===================================  ======  ======  ======  ==================  ========  ======  ======  ==========  =====

core_clk paths
--------------

The target is 90 MHz (11.11 ns). Seeds 1 and 2 fail core_clk at 59.04 and
87.12 MHz, and nextpnr ends both with an error. Seeds 3 and 4 meet it at
99.89 and 93.62 MHz. Every other clock passes on all four seeds.

**ed5516e: Runs**

=====  ============  =======  ============  ==================
run    nextpnr exit  seconds  log complete  unattributed cells
=====  ============  =======  ============  ==================
seed1  1             1285     yes           0
seed2  1             1138     yes           0
seed3  0             1515     yes           0
seed4  0             1407     yes           0
=====  ============  =======  ============  ==================

**ed5516e: Maximum frequency after routing**

============  ==========  ==========  ==========  =========  =========
clock         target MHz  seed1 MHz   seed2 MHz   seed3 MHz  seed4 MHz
============  ==========  ==========  ==========  =========  =========
core_clk      90.00       59.04 FAIL  87.12 FAIL  99.89      93.62
core_pll_out  90.00       550.66      544.66      531.35     542.30
reg_clk       50.00       134.57      129.95      116.04     136.54
reg_pll_out   50.00       544.66      586.17      550.66     531.35
rx_sclk       150.01      160.26      186.32      173.34     193.57
tx_sclk       150.01      182.58      215.84      234.74     221.58
============  ==========  ==========  ==========  =========  =========

**ed5516e: Worst core_clk path per seed**

=====  ========  ========  ========  ==========  ==============  =====  ==================  ==================
run    total ns  slack ns  logic ns  routing ns  longest net ns  cells  start unit          end unit
=====  ========  ========  ========  ==========  ==============  =====  ==================  ==================
seed1  16.94     -5.83     3.16      13.78       4.41            37     u_core.u_sequencer  u_core.u_sequencer
seed2  11.48     -0.37     2.92      8.56        1.37            30     u_core.u_sequencer  u_core.u_sequencer
seed3  10.01     1.10      2.71      7.30        1.41            21     u_core.u_sequencer  u_core.u_sequencer
seed4  10.68     0.43      2.82      7.86        1.30            23     u_core.u_sequencer  u_core.u_sequencer
=====  ========  ========  ========  ==========  ==============  =====  ==================  ==================

=====  ==============================================================  =====================================================
run    start cell                                                      end cell
=====  ==============================================================  =====================================================
seed1  ``u_core.u_sequencer.queue_old[15]_LUT4_D_Z_TRELLIS_FF_Q_1``    ``u_core.u_sequencer.count_occluded_TRELLIS_FF_Q_31``
seed2  ``u_core.u_sequencer.queue_old[12]_L6MUX21_SD_Z_TRELLIS_FF_Q``  ``u_core.u_sequencer.count_invalid_TRELLIS_FF_Q_25``
seed3  ``u_core.u_sequencer.queue_old[15]_LUT4_D_Z_TRELLIS_FF_Q_1``    ``u_core.u_sequencer.stat_rows_TRELLIS_FF_Q_1``
seed4  ``u_core.u_sequencer.queue_old[12]_L6MUX21_SD_Z_TRELLIS_FF_Q``  ``u_core.u_sequencer.stat_frame_TRELLIS_FF_Q_15``
=====  ==============================================================  =====================================================

In every seed the worst path starts and ends in the sequencer. It leaves an
entry flag of the launch queue (``queue_old``), selects the head entry and
through its bank bit the finished-row tables (``bank_generation``,
``bank_empty``, ``bank_occluded``), and ends in the 32-bit adders of the
statistic counters (``count_occluded``, ``count_invalid``) or the statistic
registers, ``rtl/core/line_sequencer.v`` lines 183 to 200. The release run
named the same path.

Logic is 2.7 to 3.2 ns in every seed and routing 7.3 to 13.8 ns, so the
spread over seeds (10.01 to 16.94 ns) is set by where the sequencer lands. In
seed 1 the path crosses the array three times between the two groups of the
sequencer, the longest net taking 4.41 ns. In seed 2 the sequencer is compact
and the path misses by 0.37 ns through 30 cells.
Seeds 3 and 4 pass with 1.10 and 0.43 ns of slack.

Regenerating
------------

With the four seeds in ``build/pnr/seed1`` to ``seed4``, each table above is
printed by::

    python3 scripts/floorplan_report.py --rst --table NAME \
        build/pnr/seed1 build/pnr/seed2 build/pnr/seed3 build/pnr/seed4

where NAME is one of ``utilisation``, ``kinds``, ``regions``, ``blocks``,
``centroids``, ``fixed``, ``runs``, ``clocks`` and ``paths``. Without
``--rst`` the tables come out in Markdown for the run records, and without
``--table`` all of them are printed. The script stops with a message and a
nonzero exit when a file, the routed section of the log or the core_clk path
report is missing, when a line it needs does not parse, or when its cell
counts differ from the utilisation in ``report.json``.
