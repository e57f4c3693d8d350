Pin and bank plan
=================

The FPGA is an LFE5U-85F, speed grade 8, in the CABGA554 package. The receive
link enters on the left side in bank 6 and the transmit link leaves on the
right side in bank 3, both at 2.5 V, because the SoC connector routes them
there. The host port has bank 1 to itself at 3.3 V. Every ball below was taken
from the Project Trellis I/O database for this device and package, which
gives each ball its bank, its PIO letter and its pair. The audit script reads
the same database and checks every ball, bank and complement in the table.

This plan is frozen. ``scripts/audit_constraints.py`` compares every LOCATE and
IOBUF line of ``constraints/mansard.lpf`` with the port table below, so a
change of pin starts here.

Banks
-----

========  ======  ======  ==================================================
bank      side    VCCIO   use
========  ======  ======  ==================================================
6         left    2.5 V   receive link, 8 data pairs and the forwarded clock
7         left    2.5 V   spare
3         right   2.5 V   transmit link, 4 data pairs and the clock pair,
                          25 MHz oscillator
2         right   2.5 V   spare
1         top     3.3 V   host port (SPI, IRQ_N, RESET_N) and nothing else
0, 4      top,    3.3 V   spare
          bottom
8         bottom  3.3 V   configuration only
========  ======  ======  ==================================================

Port table
----------

Differential ports are constrained on the true (A) ball only. nextpnr places
the complement on the B ball of the same PIO pair, so the complement column is
a board fact and never appears in the LPF. The attributes column holds the
IOBUF attributes besides IO_TYPE, exactly as they appear in the LPF (``-`` for
none).

============  ===  ====  ==========  ====  ======  ========  =========================  ================
port          dir  ball  complement  bank  VCCIO   standard  attributes                 termination
============  ===  ====  ==========  ====  ======  ========  =========================  ================
clk25         in   W25   -           3     2.5 V   LVCMOS25  PULLMODE=NONE              none
rx_clk        in   H3    J3          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[0]    in   K2    J1          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[1]    in   L2    M1          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[2]    in   N1    N2          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[3]    in   P4    P5          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[4]    in   R4    T5          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[5]    in   V4    U5          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[6]    in   W4    V6          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
rx_data[7]    in   T3    U3          6     2.5 V   LVDS      DIFFRESISTOR=100           on-die 100 ohm
                                                             PULLMODE=NONE
tx_clk        out  T24   U24         3     2.5 V   LVDS      -                          SoC receiver
tx_data[0]    out  V23   U22         3     2.5 V   LVDS      -                          SoC receiver
tx_data[1]    out  W23   V21         3     2.5 V   LVDS      -                          SoC receiver
tx_data[2]    out  P25   P26         3     2.5 V   LVDS      -                          SoC receiver
tx_data[3]    out  V26   U25         3     2.5 V   LVDS      -                          SoC receiver
spi_sck       in   B13   -           1     3.3 V   LVCMOS33  PULLMODE=DOWN              none
spi_cs_n      in   B14   -           1     3.3 V   LVCMOS33  PULLMODE=UP                none
spi_mosi      in   A14   -           1     3.3 V   LVCMOS33  PULLMODE=DOWN              none
spi_miso      out  A15   -           1     3.3 V   LVCMOS33  DRIVE=8 SLEWRATE=SLOW      none
irq_n         out  D16   -           1     3.3 V   LVCMOS33  OPENDRAIN=ON PULLMODE=UP   board pull-up
reset_n       in   E16   -           1     3.3 V   LVCMOS33  PULLMODE=UP                none
============  ===  ====  ==========  ====  ======  ========  =========================  ================

Receive balls
-------------

The forwarded clock is on PCLKT6_1 (H3, complement J3), the primary clock pin
of bank 6 that has a direct path to the bank's ECLKSYNCB. The eight data pairs
use A/B pairs of bank 6 only. We took them in order of distance from the clock
pair:

* rx_data[0] to rx_data[2] are the remaining A/B pairs of the clock's own DQS
  group (LDQ53, PIC rows 50, 53 and 56).
* rx_data[3] to rx_data[6] fill the next group (LDQ77, rows 71 to 80).
* rx_data[7] is the first A/B pair of group LDQ89 (row 83).

The package bonds out no bank 6 balls between rows 56 and 71, so the two groups
are as close as the package allows. Two of the complement balls have a second
function that is given up: N2 is VREF1_6, which no input of this design needs,
and M1 is the LDQSN53 strobe input, which is not used. Every data lane has its
own DELAYF, so the order of lanes across the balls does not matter for timing.

Receive termination
-------------------

The receive pairs use the on-die 100 ohm differential termination
(``DIFFRESISTOR=100``). The ECP5 and ECP5-5G Family Data Sheet (section
Architecture, sysI/O Buffer, On-Chip Termination) and the ECP5 and ECP5-5G
sysI/O Usage Guide (section On-Chip Termination) describe this resistor for the
left and right banks. We could not check the text of either document here, so
the condition that VCCIO be 2.5 V on such a bank is an assumed figure, which
bank 6 meets anyway. What we did check is that only the left and right PIC
tiles of the Trellis database (PICL1 and PICR1 with their DQS variants) carry a
DIFFRESISTOR setting, and that the routed proof design sets it on all nine
receive pairs (``runs/io_proof.md``). The board must not fit a second 100 ohm
resistor across these pairs.

The transmit pairs are terminated inside the SoC receiver. The ECP5 true LVDS
driver needs no source network on the board.

Transmit balls
--------------

True LVDS outputs exist only on A/B pairs of the left and right banks. The five
transmit pairs use A/B pairs of bank 3 in PIC rows 77 to 89, next to the
lower-right PLL that drives the transmit edge clock. The clock pair is in the
middle (row 83), with two data pairs on each side of it.

The 25 MHz oscillator enters on W25, the LRC_GPLL0T_IN ball, which feeds the
lower-right PLL (PLL_TX) directly. Its complement W24 is left unused and the
pair runs single-ended at 2.5 V, which bank 3 shares with the LVDS outputs.

Host port
---------

SPI, IRQ_N and RESET_N take six adjacent balls of bank 1 (PIC columns 76 to
80), and bank 1 holds nothing else. The inputs have weak pulls so that an
unconnected host reads as idle (SCK low, CS_N high) and RESET_N as released.
IRQ_N is open drain with the weak pull-up enabled. The top level drives it low
while an interrupt is active and otherwise releases it to high impedance, and
the board pull-up sets the high level. SPI_MISO is
tri-stated by the fabric while CS_N is high.

Changes
-------

The plan went through yosys, nextpnr and ecppack on the first attempt with no
pin change (``runs/io_proof.md``).
