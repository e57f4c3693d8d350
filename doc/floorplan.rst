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
At reach 9 the eleven added blocks and the fixed framer output register keep
the sequencer, the register block and the transmit link together at the right
edge in the committed seed.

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
