Interface
=========

The FPGA talks to the SoC over two source-synchronous LVDS links, eight data
lanes in and four out, each with its clock. The host sets the configuration and
reads status and counters through an SPI slave, and the FPGA signals events on
an open-drain interrupt line. A 25 MHz oscillator and a board reset complete the
pin list. The function behind the links is in ``doc/specification.rst``, the
balls in ``doc/pin_plan.rst`` and the clocks and resets in
``doc/clocks_resets.rst``.

Top-level ports
---------------

Differential ports are named by their true side. The complement ball is in the
pin plan.

============  ================  ========  ====  ============================================
port          direction         standard  bank  meaning
============  ================  ========  ====  ============================================
clk25         in                LVCMOS25  3     25 MHz oscillator, reference of both PLLs
reset_n       in                LVCMOS33  1     board reset, active low, resets every domain
rx_clk        in                LVDS      6     forwarded receive clock, 300 MHz
rx_data[7:0]  in                LVDS      6     receive lanes 0 to 7, 600 Mb/s each
tx_clk        out               LVDS      3     transmit clock lane, 300 MHz
tx_data[3:0]  out               LVDS      3     transmit lanes 0 to 3, 600 Mb/s each
spi_sck       in                LVCMOS33  1     SPI clock from the host
spi_cs_n      in                LVCMOS33  1     SPI chip select, active low
spi_mosi      in                LVCMOS33  1     SPI data from the host
spi_miso      out, tri-state    LVCMOS33  1     SPI data to the host, driven while CS_N is low
irq_n         out, open drain   LVCMOS33  1     interrupt, active low, pulled up on the board
============  ================  ========  ====  ============================================

Banks 3 and 6 run at 2.5 V and bank 1 at 3.3 V.

Receive link
------------

Lanes and bit order
~~~~~~~~~~~~~~~~~~~

Each lane runs at 600 Mb/s, a bit time of 1.667 ns. The forwarded clock runs at
300 MHz with one bit on each of its edges. We take it as edge-aligned with the
data, which is an assumed figure of the SoC, and the receiver centres each lane
on its own with a DELAYF during training.

The link moves one 32-bit link word per rx_sclk cycle (150 MHz, 6.667 ns). Lane
L carries bits [4L+3:4L] of that word, most significant bit first. In the cycle
of word w, lane 0 sends bits 3, 2, 1 and 0 of w in that order, lane 1 sends bits
7, 6, 5 and 4, and so on up to lane 7 with bits 31 to 28.

Training
~~~~~~~~

Whenever no packet is being sent, every lane sends the nibble 4'b1100 in every
word, which is the bit sequence 1, 1, 0, 0 repeated. The receiver uses it to
centre its DELAYF settings and to find the word boundary. The SoC sends training
from power-up, between packets and after the link clock returns. A packet is
accepted only while the link is trained (STATUS.LINK_TRAINED).

Test pattern
~~~~~~~~~~~~

While LINK_TEST.RX_PRBS is set the SoC sends PRBS-7 (x^7 + x^6 + 1) on every
data lane, four bits per word in the usual bit order, and the clock lane runs
as usual. Each lane may start at any point of the sequence and the lanes need
not be in phase. The checker and the rest of the mode are in the
specification (Link test and diagnostics).

Receive packet
~~~~~~~~~~~~~~

One packet carries one image row. The rows of a frame are sent in order, 0 to
H-1, one packet a line time, and the frame is followed by vertical blanking of
at least the specification's minimum (13 line times at P = 2,000). A packet of N
pixels is 2N+5 words long (2,565 words, 17.1 us at N = 1280).

============  ============================================================
word          content
============  ============================================================
0             sync 0x55555555, the nibble 0101 on every lane
1             sync 0xAAAAAAAA, the nibble 1010 on every lane
2             header 0
3             header 1
4 to 3+2N     pixels, two words each, P[31:0] first, then P[63:32]
4+2N          CRC-32
============  ============================================================

Every lane finds its own first sync nibble. The receiver aligns the lanes to
the latest one and accepts a skew of up to 3 words between lanes.

=========  =======  ================================================================
word       bits     field
=========  =======  ================================================================
header 0   [15:0]   frame number
header 0   [26:16]  row number
header 0   [27]     frame start, set on row 0 only
header 0   [31:28]  zero
header 1   [10:0]   pixel count N, equal to the applied FRAME_WIDTH
header 1   [31:11]  zero
=========  =======  ================================================================

Pixel x of the row is words 4+2x and 5+2x. The pixel P is 64 bits:

=========  ==========================================================
bits       field
=========  ==========================================================
[7:0]      Y
[15:8]     C, which is Cb for even x and Cr for odd x
[27:16]    forward flow fu, signed 12 bits, eighths of a pixel
[39:28]    forward flow fv, signed 12 bits, eighths of a pixel
[51:40]    backward flow bu, signed 12 bits, eighths of a pixel
[63:52]    backward flow bv, signed 12 bits, eighths of a pixel
=========  ==========================================================

CRC
~~~

Both links use the CRC-32 of IEEE 802.3, as zlib computes it:

==================  ====================================================
property            value
==================  ====================================================
polynomial          0x04C11DB7
reflection          input bytes and result reflected
initial value       0xFFFFFFFF
final XOR           0xFFFFFFFF
coverage            header and payload words, sync words excluded
byte order          each word fed as 4 bytes, least significant first
==================  ====================================================

On the receive link the CRC covers words 2 to 3+2N, so it equals zlib's
``crc32()`` over the little-endian byte image of those words. The CRC word is
sent as the 32-bit value of that result, with the lane mapping of any other
word.

Transmit link
-------------

Lanes, bit order and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four data lanes run at 600 Mb/s. The link moves a 16-bit half-word per
tx_sclk cycle (150 MHz). Lane L carries bits [4L+3:4L] of the half-word, most
significant bit first, as on the receive link. A 32-bit word takes two tx_sclk
cycles and goes out low half first.

The clock lane sends the nibble 4'b1010 in every tx_sclk cycle, a 300 MHz clock
whose edges coincide with the data bit boundaries. The transmit clock is
therefore edge-aligned with the data, and the SoC receiver must place its own
sampling point. The clock lane runs whenever tx_sclk runs, also between
packets. It stops for about 0.5 us during a transmit start-up sequence (after
RESET_N, a PLL_TX relock or a soft tx reset).

Between packets every data lane sends the training nibble 4'b1100. While
LINK_TEST.TX_PRBS is set the data lanes send PRBS-7 instead, in the same bit
order, and no packet is sent (specification, Transmit test mode).

Transmit packet
~~~~~~~~~~~~~~~

One packet carries one output row of N words, N being the applied FRAME_WIDTH. It is N+4 words
long, which is 2N+8 tx_sclk cycles (2,568 cycles, 17.1 us at N = 1280).

============  =================================================================
word          content
============  =================================================================
0             sync 0xAAAA5555, the nibble 0101 then 1010 on every lane
1             header 0, the frame and row number of the output row
2             header 1, pixel count N
3 to 2+N      output words, x = 0 first
3+N           CRC-32 over words 1 to 2+N
============  =================================================================

The headers have the receive layout, with the frame-start flag on row 0. The
output word is:

=========  ===============================================================
bits       field
=========  ===============================================================
[11:0]     refined forward flow u, signed 12 bits, eighths of a pixel
[23:12]    refined forward flow v, signed 12 bits, eighths of a pixel
[24]       occluded
[25]       valid
[31:26]    zero
=========  ===============================================================

Output row m is launched DL line periods after the core saw the start of input
row m, so every row leaves at the same offset from its input. A row made
invalid by an input error is sent as all-zero words. After a reset or a frame
start some rows of the frame in progress are not sent at all, and a packet cut
by a core or tx reset arrives short without a valid CRC. The specification
gives these rules.

Host port
---------

Transaction
~~~~~~~~~~~

The SPI slave works in mode 0 (SCK idles low, both sides sample on the rising
edge and change on the falling edge), most significant bit first. Every
transaction is 64 SCK cycles framed by CS_N low:

===========  ========  ==========================================================
bits         line      content
===========  ========  ==========================================================
0 to 7       MOSI      command
8 to 23      MOSI      register address
24 to 55     MOSI      write data (a write), ignored (a read)
24 to 55     MISO      read data (a read), zero (a write)
56 to 63     MISO      status of this access
===========  ========  ==========================================================

MISO is zero during bits 0 to 23. MOSI is ignored during bits 56 to 63. Bit
positions count the rising edges of SCK after CS_N falls.

========  =================
command   access
========  =================
0x02      write
0x03      read
========  =================

Every register is 32 bits and has its own 16-bit address. A read takes its
value one reg_clk cycle after the slave has sampled the last address bit (bit
23). A write takes effect in a single reg_clk cycle, one cycle after the slave
has sampled the last data bit (bit 55), so it is done either completely or not
at all. A transaction that ends before bit 55 has no effect.
SCK edges after bit 63 are ignored, and MISO stays zero, so there are no burst
accesses.

Status codes
~~~~~~~~~~~~

The status byte always has 0xA in its high nibble, so a MISO line stuck at 0
or 1 never reads as a valid status. A refused access has no effect, and a
refused read returns zero data.

=======  ================  ========================================================
code     name              meaning
=======  ================  ========================================================
0xA0     OK                the access was done
0xA1     BUSY              a write to the configuration or a commit while
                           COMMIT_PENDING is set, a read of a weight table
                           (0x0040 to 0x0070, 0x0140 to 0x0170, 0x1000 to 0x13FF)
                           during the table initialisation after reset, or a
                           LANE_TAP write outside the receive test mode or
                           while the tap command crossing is busy
0xA2     DOMAIN_IN_RESET   the counter read, lane figure read or LANE_TAP
                           write belongs to a clock domain in reset
0xA3     BAD_ADDRESS       no register at this address, or a write to a read-only
                           register
0xA4     ABORTED           the previous access was cut by a PLL_CORE unlock and
                           was not done. This access is refused as well.
0xA5     BAD_VALUE         a write outside the register's legal range
0xA6     BAD_COMMAND       the command is neither read nor write
=======  ================  ========================================================

When several apply, the first in this order is reported: ABORTED,
BAD_COMMAND, BAD_ADDRESS, DOMAIN_IN_RESET, BUSY, BAD_VALUE. The ABORTED report
is given once, to the first access whose command and address arrive after the
cut (for a write, the first one that reaches bit 55).

An access that the slave ignores (see `After a reset or an unlock`_) returns a
status byte of 0x00.

Timing
~~~~~~

The slave samples SCK, CS_N and MOSI with reg_clk (50 MHz, T = 20 ns) through
two-flop synchronizers. The first flop takes a new SCK level at the first
reg_clk edge after the SCK edge, 0 to T later, and the slave acts on it two
edges after that. It therefore acts 2T to 3T (40 to 60 ns) after each SCK edge.
MOSI passes the same synchronizer, so it is captured at the reg_clk edge that
first sees SCK high, within T of the rising edge.

The host timing below is derived in the host port budget (Timing budgets,
section Host port), which carries the MISO path from the falling SCK edge at
the pin, through the synchronizer, to the host's setup. Half an SCK period must
cover that path, which sets the rate and the duty cycle, and the CS_N figures
let the synchronizer see every CS_N level.

================================================  ==================================
host timing                                       value
================================================  ==================================
SCK frequency                                     at most 5 MHz
SCK high time tHIGH                               at least 90 ns
SCK low time tLOW                                 at least 90 ns
MOSI stable                                       5 ns before to 30 ns after SCK rises
CS_N falling to the first SCK rising edge         at least 50 ns
CS_N high between transactions                    at least 100 ns
================================================  ==================================

The read path needs less. The slave acts on the rising edge of bit 23 and has
the read data ready two reg_clk cycles later (one cycle for the address decode
or the table read, one for the data register). It loads the first data bit when
it acts on the next falling edge, which must come at least three cycles after it
acted on the rising edge. The two acting edges lie more than tHIGH - T apart, so
tHIGH > 3T = 60 ns is enough.

The host samples MISO on its rising edges, and MISO keeps its value until at
least 40 ns after the following falling edge. MISO is driven whenever CS_N is
low and is high-impedance while CS_N is high, directly from the pin with no
reg_clk delay. CS_N may rise at any time after the last SCK edge that the host
needs. One transaction at 5 MHz takes about 13 us.

After a reset or an unlock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave frames a transaction only after it has sampled CS_N high. Its pin
synchronizers keep sampling through a register reset, and the slave leaves
reset one reg_clk cycle after the register domain, when the CS_N sample of the
edge that ended the register reset has passed the synchronizer. A transaction
whose CS_N falls after the register domain leaves reset, from its first
reg_clk cycle on, is therefore served normally. A transaction already open when
the reset ends is ignored.

A PLL_CORE unlock stops reg_clk. The unlock clears the transaction state (bit
count, shift registers, command and address) at once, never the registers.
After relock the slave ignores SCK until it has sampled CS_N high, so the end of
a cut transaction can never be joined to the start of the next one. An access
is cut when the unlock comes after the slave has seen CS_N fall and before the
point where a write takes effect. A cut access has no effect. It sets
STATUS.ACCESS_ABORTED and IRQ_STATUS.ACCESS_ABORTED, and the next access is
refused with ABORTED. An unlock after that point leaves the access done, but its
status byte may be lost, in which case the host reads it as 0x00.

Register map
------------

=================  ==================  ======  =================================
address            register            access  reset value
=================  ==================  ======  =================================
0x0000             IDENTIFICATION      R       0x4D463109
0x0001             CONTROL             R/W     0x00000000
0x0002             STATUS              R/W1C   see below
0x0003             IRQ_STATUS          R/W1C   0x00000000
0x0004             IRQ_ENABLE          R/W     0x00000004
0x0005             LINK_TEST           R/W     0x00000000
0x0006             FRAME_TIMEOUT       R/W     0x00000000
0x0010             FRAME_WIDTH         R/W     1280
0x0011             FRAME_HEIGHT        R/W     720
0x0012             LINE_PERIOD         R/W     2000
0x0013             LAUNCH_LINES        R/W     14
0x0014             THRESHOLD           R/W     256
0x0040 to 0x0070   POSITION_WEIGHT     R/W     255
0x0110 to 0x0114   committed scalars   R       as 0x0010 to 0x0014
0x0140 to 0x0170   committed weights   R       255
0x0200 to 0x020C   counters            R       0
0x0300 to 0x037F   lane registers      R, R/W  0
0x1000 to 0x11FF   RANGE_WEIGHT        R/W     255 - (d >> 1)
0x1200 to 0x13FF   committed range     R       255 - (d >> 1)
=================  ==================  ======  =================================

Every other address answers BAD_ADDRESS. Unused bits read as zero. W1C bits
are cleared by writing 1 and are not changed by writing 0.

IDENTIFICATION
~~~~~~~~~~~~~~

=========  ====================================
bits       content
=========  ====================================
[31:16]    0x4D46
[15:8]     release, major in [15:12] and minor in [11:8]
[7:0]      vertical reach R of this image
=========  ====================================

The image is release 3.1 and reads 0x4D463109, and a build of it at reach 8
reads 0x4D463108. Releases 1.0 and 2.0 carry 0x01 in the release byte:

=============  =====  ============
image          reach  reads
=============  =====  ============
release 1.0    8      0x4D460108
release 2.0    9      0x4D460109
release 2.1    9      0x4D462109
release 3.0    9      0x4D463009
release 3.1    9      0x4D463109
=============  =====  ============

CONTROL
~~~~~~~

======  ==========  ======  =============================================================
bit     field       access  meaning
======  ==========  ======  =============================================================
0       COMMIT      W       1 commits the staging configuration, reads 0
1       SNAPSHOT    W       1 publishes a counter snapshot, reads 0
4       CORE_RESET  R/W     the core domain is held in reset while 1
5       RX_RESET    R/W     the rx domain is held in reset while 1 (and retrains after)
6       TX_RESET    R/W     the tx domain is held in reset while 1 (and restarts after)
======  ==========  ======  =============================================================

Every accepted CONTROL write sets the three reset bits from its data. A write
with COMMIT set while a commit is pending is refused with BUSY as a whole, so
its reset bits do not change either. A write with COMMIT clear is accepted at
any time.

STATUS
~~~~~~

======  ================  ======  ==============================================================
bit     field             access  meaning
======  ================  ======  ==============================================================
0       PLL_CORE_LOCKED   R       PLL_CORE locked (reads 1, the port stops otherwise)
1       PLL_TX_LOCKED     R       PLL_TX locked
2       RX_CLOCK_PRESENT  R       the supervisor accepts the receive clock
3       LINK_TRAINED      R       every receive lane is trained
4       COMMIT_PENDING    R       a commit or the table initialisation is not finished
5       CORE_IN_RESET     R       the core domain is in reset
6       RX_IN_RESET       R       the rx domain is in reset
7       TX_IN_RESET       R       the tx domain is in reset
8       PLL_CORE_UNLOCK   R/W1C   sticky, PLL_CORE has lost lock since the bit was cleared
9       ACCESS_ABORTED    R/W1C   sticky, an SPI access was cut by a PLL_CORE unlock
======  ================  ======  ==============================================================

Bits 0 to 7 follow their sources through synchronizers and lag them by up to
3 reg_clk cycles. After RESET_N bits 8 and 9 are 0 and bit 4 is 1 until the
table initialisation ends.

Interrupt
~~~~~~~~~

IRQ_STATUS holds one sticky bit per event and IRQ_ENABLE one enable per bit.
A write of IRQ_ENABLE is accepted whatever its upper bits, and only bits 7 to 0
are kept.
IRQ_N is low while any bit is set in both, from at most two reg_clk cycles
after the event or the enabling write. An event in the same cycle as a clearing write
leaves its bit set.

======  ================  ========================================================
bit     event             set when
======  ================  ========================================================
0       SNAPSHOT          a counter snapshot has been published
1       COMMIT_APPLIED    COMMIT_PENDING has fallen after a commit
2       PLL_CORE_UNLOCK   PLL_CORE lost lock (enabled after reset)
3       ACCESS_ABORTED    an SPI access was cut by a PLL_CORE unlock
4       LINK_ERROR        CRC_ERRORS or FRAMING_ERRORS has counted an error
5       CLOCK_LOSS        a receive clock loss has been counted
6       PLL_TX_UNLOCK     PLL_TX lost lock
7       FRAME_TIMEOUT     the frame watchdog has fired
======  ================  ========================================================

LINK_TEST
~~~~~~~~~

======  ========  ======  ==========================================================
bit     field     access  meaning
======  ========  ======  ==========================================================
0       RX_PRBS   R/W     the receive link is in its test mode while 1
1       TX_PRBS   R/W     the transmit link is in its test mode while 1
======  ========  ======  ==========================================================

A write with a bit above 1 set is refused with BAD_VALUE. Otherwise LINK_TEST
is written at any time, also while COMMIT_PENDING is set or a link domain is
in reset, and takes effect in each link domain through a level synchronizer.
A write that changes RX_PRBS from 0 to 1 clears the live lane error and bit
counts. The modes are in the specification (Link test and diagnostics).

FRAME_TIMEOUT
~~~~~~~~~~~~~

========  ============================================================
bits      content
========  ============================================================
[19:0]    watchdog time in microseconds, 0 turns the watchdog off
========  ============================================================

A write with a bit above 19 set is refused with BAD_VALUE. Every accepted
write restarts the watchdog. The timer is held while LINK_TEST.RX_PRBS is 1
or STATUS.RX_CLOCK_PRESENT is 0, and runs again from the exit or from the
clock's return. The watchdog is in the specification (Frame watchdog).

Lane registers
~~~~~~~~~~~~~~

Each receive lane L (0 to 7) has a block of seven registers at 0x0300 + 0x10 L.
Every other address of 0x0300 to 0x037F answers BAD_ADDRESS.

======  ===============  ======================  =============================================
offset  register         access                  content
======  ===============  ======================  =============================================
0       LANE_TAP         R/W, live               write: [6:0] tap. Read: [6:0] the last tap
                                                 written, [8] WRITTEN, a tap has been written
                                                 since the receive test mode was last entered
1       LANE_STATUS      R, snapshot, rx         [6:0] current tap, [8] LOCKED, the checker is
                                                 locked, [9] TRAINED, the lane is trained
2       LANE_EYE         R, snapshot, rx         [6:0] first tap of the eye chosen by the last
                                                 sweep, [15:8] its width in taps (0 when no eye
                                                 was found), [22:16] chosen tap
3       LANE_TRAININGS   R, snapshot, rx         trainings of the lane completed since RESET_N
4       LANE_ERRORS      R, snapshot, rx         bit errors counted while locked
5       LANE_BITS_LOW    R, snapshot, rx         checked bits [31:0]
6       LANE_BITS_HIGH   R, snapshot, rx         [15:0] checked bits [47:32]
======  ===============  ======================  =============================================

Every lane register reads 0 after RESET_N. LANE_TRAININGS and LANE_ERRORS
are 32 bits and the checked bits 48 bits, and all three wrap. LANE_ERRORS and
the checked bits count only while the lane's checker is locked in the receive
test mode, and they clear when a LINK_TEST write changes RX_PRBS from 0 to 1.
They keep their values after exit until the next entry.

A LANE_TAP write is refused, the first that applies in the usual order, with:

* DOMAIN_IN_RESET while the rx domain is in reset,
* BUSY while LINK_TEST.RX_PRBS is 0, or while the tap command crossing has
  not finished its last command,
* BAD_VALUE when the data is above 127.

A read of LANE_STATUS, LANE_EYE, LANE_TRAININGS, LANE_ERRORS or LANE_BITS_*
while the rx domain is in reset is refused with DOMAIN_IN_RESET, as for the
rx counters. LANE_TAP can always be read.

The snapshot registers are published with the counter snapshot (`Counters`_),
so a read of the lane figures is consistent with the counters of the same
snapshot. LANE_TAP is not part of the snapshot.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

These are the staging copies. The core sees them only after a commit. A write
while COMMIT_PENDING is set is refused with BUSY. The value checked is the whole
32-bit data word, so a write with bits set above the field is refused with
BAD_VALUE.

=================  ========  =====================================  =====================
register           field     legal values                           unit
=================  ========  =====================================  =====================
FRAME_WIDTH        [10:0]    even, 16 to 1280                       pixels
FRAME_HEIGHT       [10:0]    even, 16 to 720                        rows
LINE_PERIOD        [15:0]    1 to 65535                             core_clk cycles
LAUNCH_LINES       [3:0]     14 only (R + 5)                        line periods
THRESHOLD          [25:0]    0 to 2^26 - 1                          squared eighths
POSITION_WEIGHT    [7:0]     0 to 255                               ws[r][j]
RANGE_WEIGHT       [7:0]     0 to 255                               wr[d]
=================  ========  =====================================  =====================

LINE_PERIOD is the nominal input line time (2000 cycles is 22.222 us at
90 MHz). The register does not check it against the frame width, and the host
must meet the conditions of the specification for short frames.
POSITION_WEIGHT ws[r][j] of window row r and column j (both 0 to 6, r = 0 at the
top, j = 0 at the left) is at 0x0040 + 7r + j. RANGE_WEIGHT wr[d] is at
0x1000 + d for d = 0 to 511.

The committed copies at 0x0110 to 0x0114, 0x0140 to 0x0170 and 0x1200 to 0x13FF
hold the last commit, in the same layout. While COMMIT_PENDING is set a read of
them may return the previous or the new commit, entry by entry.

Counters
~~~~~~~~

=======  ====================  ======  ==========================================================
address  counter               domain  counts
=======  ====================  ======  ==========================================================
0x0200   SNAPSHOT_SEQUENCE     reg     snapshots published since reset
0x0201   INPUT_FRAMES          rx      row-0 packets with the frame-start flag and a good CRC
0x0202   CRC_ERRORS            rx      packets received with a bad CRC
0x0203   FRAMING_ERRORS        rx      packets that the deframer rejects after their sync: a
                                        lane more than 3 words late (counted twice), reserved
                                        header bits set, a pixel count of 0 or above 1,280, a
                                        packet that ends early or without training after its CRC
0x0204   CLOCK_LOSSES          reg     receive clock losses seen by the supervisor
0x0205   OUTPUT_FRAMES         tx      row-0 packets sent
0x0206   OUTPUT_ROWS           tx      row packets sent
0x0207   LAST_FRAME_NUMBER     core    [15:0] frame number of the last finished output frame
0x0208   LAST_FRAME_OCCLUDED   core    words of that frame sent with bit 24 set
0x0209   LAST_FRAME_INVALID    core    words of that frame sent with bit 25 clear
0x020A   LAST_FRAME_ROWS       core    [15:0] row packets of that frame
0x020B   LAST_FRAME_DROPPED    core    [15:0] launches of that frame that fell due while the
                                        transmitter still held the launch before (rows cut by a
                                        frame start are not counted)
0x020C   FRAME_TIMEOUTS        reg     expiries of the frame watchdog
=======  ====================  ======  ==========================================================

A missing row, a header field other than the expected one (row, frame
number, frame-start flag, a pixel count other than W) and a lane leaving
training count in no counter and do not set LINK_ERROR. They show only as
invalid rows. Three packets with a lane 4 words late read 6 in FRAMING_ERRORS
(``runs/probe_figures.md``).

The cumulative counters are 32 bits and wrap. The last-frame statistics are
those of the specification (Frame ends and statistics), and a frame cut by a
reset or with a row not sent in the transmit test mode publishes none. Events
are counted in their own domain and handed to the register domain in
increments, so an event counted less than about 0.5 us
before a reset of its domain may be lost.

The register domain keeps the live counts and publishes all of them at once,
in one reg_clk cycle, into the set that the host reads. A snapshot is published
at the transmit frame end and when the host writes CONTROL.SNAPSHOT. The
transmit frame end is the report of the launch that carries the frame's
last-row flag: the end of the packet of row H-1 or of the row launched at a
cut, or an end marker after a cut with no row due (specification, Frame ends
and statistics). OUTPUT_ROWS in that snapshot includes every row the frame
sent. SNAPSHOT_SEQUENCE counts the snapshots. Each read returns one
value of one snapshot. To read a consistent set the host reads
SNAPSHOT_SEQUENCE, then the counters, then SNAPSHOT_SEQUENCE again, and the set
is whole if both sequence values are equal. At 5 MHz the 14 reads take about
180 us, and with the 48 lane figures about 0.8 ms, far less than a frame time.

While LINK_TEST.TX_PRBS is 0, a snapshot shows a frame's LAST_FRAME_* from
the arrival of its statistics from the core, as in release 2.1, so a
SNAPSHOT write between their arrival and the transmit frame end already shows
the new frame. While TX_PRBS is 1, arrived statistics are held and become the
shown set only at the publish, once the transmitter has reported the frame's
end. A SNAPSHOT write in between shows the frame before, and a frame whose
last launch is answered not sent never shows. A host that never writes
LINK_TEST sees the behaviour of release 2.1.

A read of a counter of the rx, tx or core domain is refused with
DOMAIN_IN_RESET while that domain is in reset. SNAPSHOT_SEQUENCE,
CLOCK_LOSSES and FRAME_TIMEOUTS can always be read.

Configuration commit
--------------------

Normal operation
~~~~~~~~~~~~~~~~

The host writes the configuration registers and tables, then writes 1 to
CONTROL.COMMIT. The commit sets COMMIT_PENDING and freezes the staging copies.
The control logic copies the staging registers into the committed shadow in one
reg_clk cycle and the staging tables into the committed banks (561 entries in
1,122 reg_clk cycles, 22.4 us, plus 2 cycles for each host read of a table in
that time).

The core applies the commit at the next apply it asks for, which is its next
core frame end or an idle apply in the vertical blanking after it, always
between the end of a frame and the first row step of the next frame (see
`Which frame a commit reaches`_). One apply step loads every
configuration value that the core uses and writes the 512 range weights into
the 28 range tables of the weight generators, and the sequencer starts no row
step until it is done. A frame is therefore always processed with one setting.
COMMIT_PENDING falls when both the copy and the apply are done, and
IRQ_STATUS.COMMIT_APPLIED is set.

While no frame is in progress (no frame open and no row still owed) the core
asks for an apply every 1,024 core cycles, so a commit made with the link idle
is applied within about 18 us. A core reset (CONTROL.CORE_RESET written 1 and
then 0) also applies it.

Apply time
~~~~~~~~~~

An apply runs as a request and grant handshake with the register domain. The
grant freezes the committed shadow and banks for the duration of the apply.

==================================================  ==================
part                                                core_clk cycles
==================================================  ==================
request into reg_clk, grant back into core_clk      at most 13
decision                                            1
512 range weights and 49 position weights read      561
pipeline drain and load of the configuration        2
completion flag ahead of the request's release      5
release into reg_clk and back                       at most 11
total                                               at most 593
==================================================  ==================

We therefore give the apply as at most 600 core cycles (6.7 us). The apply
after a core reset waits 12 more core cycles before its request. An apply at a
frame end with no commit pending only runs the handshake (about 20 core cycles)
and changes nothing. The smoke test (``tests/unit/ctrl/run.sh``) measures 584
cycles for a full apply and 21 for an empty one.

Which frame a commit reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register domain decides at the grant of each apply whether the apply
carries a commit. Below, s is the rising SCK edge of bit 55 (the last data bit)
of the CONTROL write with COMMIT set, T is the reg_clk period (20 ns) and c the
core_clk period (11.1 ns). Times in core cycles are counted from core_clk edges.

The core asks for an apply at these points, and its handshake request rises at
Q:

* At the core frame end E, the core_clk edge at which the last output word of
  row H-1 is written (specification, Frame ends and statistics):
  ``Q = E + 4c``.
* While no frame is in progress, counted from L, the edge at which the launch of
  row H-1 empties the launch queue (``L = S(H-1) + DL P + 1`` cycle): idle apply
  j (j = 1, 2, ...) at ``Q = L + (1024 j + 3) c``, for every j with
  ``L + 1024 j`` at least three cycles before S'(0), the arrival of the next
  frame's row 0 in the core. With ``S'(0) = S(H-1) + (B+1) P`` there is no idle
  apply when ``(B+1-DL) P`` is below about 1,028 cycles.
* After a core reset and after an input error (not used to aim a commit).

The core raises an apply guard one cycle before each request. While the guard
is up the ingest takes no header with the frame-start flag. Such a header
waits with its arrival time, as it does after a reset, so the frame keeps the
slot grid and output offset of its arrival. The guard falls when the apply has
loaded the scalars (W, H, P, DL and T), at most about 20 core cycles after the
request, and the frame's row steps that read T, ws and wr wait for the whole
apply. If the ingest took a frame-start header in the cycles before the guard
reached it, the core drops the request, and a commit then waits for that
frame's core frame end. A frame-end or error apply that a frame start
overtakes is dropped the same way.

The grant comes at the third reg_clk edge after Q, and a COMMIT write takes
effect at the fourth reg_clk edge from the first edge at or after s, so 3T to
4T after s. An apply carries the commit only if the commit took effect at an
earlier edge than the grant. Therefore:

* ``s <= Q - 2T``: the apply carries the commit.
* ``s > Q - T``: it does not. The commit is copied and waits for the next apply.
* Between the two the phase of reg_clk decides, and the apply either carries
  the commit whole or not at all.

A frame uses the setting of the last apply that the core asks for before the
ingest takes the frame's row-0 header, and keeps its W, H and P until its last
row has been launched, even when the apply at its own core frame end changes
them. Once a frame-start header has been taken, the core asks for no further
apply before that frame's core frame end or input error. With Qlast the Q
of that apply, X = Qlast - 2T and Y = Qlast - T:

* A commit with s at or before X is used by the next frame.
* A commit with s after Y is used by the frame after. It stays pending through
  the next frame and is applied at that frame's core frame end, or at its error
  apply if that frame has an input error.
* A commit between X and Y is used by the next frame or by the one after, whole
  in either case. COMMIT_PENDING tells which: it is clear again once the copy
  is done (about 22.4 us after the commit) if the next frame uses the commit,
  and it stays set until the next core frame end otherwise.

A commit that misses the frame-end apply therefore still reaches the next frame
when an idle apply follows before that frame opens. When there is none (which
includes the minimum blanking) Qlast is ``E + 4c``, and X and Y lie 4.4 ns
and 24.4 ns after the core frame end. At W = 64 and P = 400 the
top-level testbench sees E at 12 P + 205.4 to 206.3 core cycles and L at
14 P + 15.2 to 16.2 core cycles after the start of row H-1 on the receive
link. The count of idle applies is the largest j with
``1024 j <= (B+1-DL) P - 4``. At the nominal timing (P = 2,000, B = 30) the
core asks for 33, the last at S'(0) - 204 cycles, so a commit with s up to
about 2.3 us before the next frame's row 0 reaches the core is used by that
frame.
A synchronizer flop that samples inside its aperture may resolve either way,
which moves X and Y by at most that aperture, well under 1 ns. The soak
``top_commit_soak`` of ``tests/top`` tests commits just before X, just after Y
and between, at the frame-end apply and at idle applies.

Core reset
~~~~~~~~~~

After every core reset the core applies the last committed configuration
before it opens a frame. That is the committed shadow and the committed banks,
or the frozen staging copy while a commit is pending (the apply then also
completes that commit). Values that the host has written but not committed
never reach the core, even after a core reset or a PLL_CORE unlock.

A frame start that arrives before this apply has loaded the scalars waits for
them and is then judged against the committed width. Its rows keep the slot
grid of their arrival, so the output offset is the same as for any other frame
(``doc/specification.rst``, Configuration changes).

Register reset
~~~~~~~~~~~~~~

After RESET_N every register and both copies of the configuration take their
reset values at once. The control logic then writes the default tables into
the staging and committed banks (1,122 reg_clk cycles, 22.4 us). During that
time COMMIT_PENDING is set, reads of the weight tables are refused with BUSY,
and the first apply of the core waits. A frame that starts then is judged
against the defaults, and a default frame waits for that apply and is then
processed as usual (``doc/specification.rst``, First frame after RESET_N).

Link test
---------

A production test station measures the receive lanes through the register
port while the SoC sends PRBS-7, and the transmit lanes with a checker in the
SoC while the FPGA sends PRBS-7. The modes are in the specification (Link
test and diagnostics). The station needs no frame source, and the unit
returns to normal operation at the next good frame start after the test.

For the transmit lanes the host sets LINK_TEST.TX_PRBS, lets the SoC check its
four lanes and clears the bit again. The FPGA reports nothing for that
direction.

Bit error rate of the receive lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane is measured at once:

#. Check that STATUS.LINK_TRAINED is set, so that every lane has the tap of
   a completed training to keep, and clear STATUS.PLL_CORE_UNLOCK.
#. Have the SoC send PRBS-7 on all eight lanes.
#. Write LINK_TEST with RX_PRBS set.
#. Wait for lock. Write CONTROL.SNAPSHOT and read LANE_STATUS of every lane,
   and repeat until every LOCKED bit is set. A good lane locks within a few
   microseconds, so a lane that is not locked after 1 ms has failed.
#. Write CONTROL.SNAPSHOT and read SNAPSHOT_SEQUENCE, CLOCK_LOSSES, then
   LANE_STATUS, LANE_ERRORS, LANE_BITS_LOW and LANE_BITS_HIGH of every lane,
   then SNAPSHOT_SEQUENCE again. Repeat the step if the two sequence values
   differ.
#. Wait for the length of the run.
#. Repeat step 5.
#. Read STATUS. If PLL_CORE_UNLOCK is set, the run is void and is
   restarted from step 1.
#. Clear RX_PRBS and let the SoC return to training.

For each lane the host takes the differences of the two snapshots, the errors
e modulo 2^32 and the checked bits n modulo 2^48, and the error rate is e / n.
Bits received while a lane is not locked are not counted, and no register
counts lock losses, so a loss during the run shows only as missing bits. The
eight lanes share rx_sclk and their reports follow them by a fraction of a
microsecond, so the lanes that stayed locked differ in n by a few hundred
bits at most. A PLL_CORE unlock stops reg_clk while the lanes go on counting,
and the counts of that time are lost (specification, Lane reports). A run is
good when CLOCK_LOSSES has not moved and PLL_CORE_UNLOCK is clear, and a lane
passes only if LOCKED is set in both snapshots and its n is within 1,000 bits
of the largest n of the eight lanes and near 600 million bits a second of the
run. In the mode a lane loses lock only by the error limit, which counts at
least 16 errors, by a tap move or by an rx reset, so a run with e = 0 and
CLOCK_LOSSES unchanged has kept its lock.

A run with e errors in n bits shows an error rate below x / n with the
confidence below (Poisson):

=======  ==============  ==============
errors   x at 95%        x at 99%
=======  ==============  ==============
0        3.00            4.61
1        4.74            6.64
2        6.30            8.41
3        7.75            10.05
=======  ==============  ==============

Zero errors in 3e9 bits (5 s of one lane) show an error rate below 1e-9 at
95%, and zero errors in 3e12 bits (83 min, all lanes at once) below 1e-12.

Eye scan of a receive lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the mode the host sets each lane's tap itself. The scan begins with steps
1 to 4 of the bit error rate procedure, so that the mode is on and every lane
is locked at its kept tap. Then, for every tap t of lane L to be scanned, from
0 to 127:

#. Write t to LANE_TAP of lane L. If the write is refused with BUSY, repeat
   it once. The tap command crossing is idle again about 0.1 us after a
   command, long before the next access, so a second BUSY means that the
   receive test mode is off, and the scan stops.
#. Write CONTROL.SNAPSHOT and read LANE_STATUS, LANE_ERRORS and the two
   LANE_BITS registers of the lane. The tap field must read t. The move and
   the lock take at most about 2 us, which is less than one access, so a tap
   at which the lane is not locked now is closed.
#. Wait for the measurement time, for example 10 ms (6e6 bits).
#. Write CONTROL.SNAPSHOT and read the same four registers again.

A tap is open when LOCKED is set in both snapshots, e is 0 and n fits the
measurement time, as for a bit error rate run. The open taps form the eye,
and its centre is the best tap. The eye of the last training (LANE_EYE) can
be compared with it, keeping in mind that training judges groups of four taps
against the training nibble. A lane that loses lock at a tap also stops
counting, so at the edges of the eye e / n understates the error rate and
only the pass or fail of a tap is used.

Every lane can be scanned at the same time, each with its own tap. A scan of
128 taps at 10 ms a tap takes about 1.3 s with the accesses. At the end the
host either writes the chosen taps and goes on in the mode, or clears
RX_PRBS, upon which every lane trains again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - configuration write while COMMIT_PENDING is set
     - Refused with BUSY, no effect.
   * - COMMIT while COMMIT_PENDING is set
     - Refused with BUSY. The whole CONTROL write has no effect.
   * - CONTROL write without COMMIT while COMMIT_PENDING is set
     - Accepted (reset bits and SNAPSHOT).
   * - COMMIT while an apply runs that has no commit to apply (a frame end or
       the apply after a core reset)
     - Accepted. The running apply finishes with the previous commit. The new
       commit is copied when that apply ends and applied at the next one.
   * - COMMIT while the core is in reset
     - Accepted, and applied by the apply after the reset.
   * - core reset during an apply
     - The apply is abandoned. Its commit stays pending and the apply after the
       reset does it in full.
   * - host read of a table during the commit copy
     - The host read goes first and returns the staging value. The copy waits.
   * - read of a committed copy while COMMIT_PENDING is set
     - Previous or new commit, entry by entry.
   * - counter read and snapshot in the same cycle
     - The read returns its value wholly from the old or wholly from the new
       snapshot.
   * - counter event and snapshot in the same cycle
     - The event is in the next snapshot.
   * - SNAPSHOT write and a frame's statistics publish in the same cycle
     - One snapshot. SNAPSHOT_SEQUENCE rises by one, and the snapshot holds
       the new frame's LAST_FRAME_*.
   * - SNAPSHOT write in the cycle in which a frame's statistics arrive from
       the core
     - With TX_PRBS at 0 the snapshot holds the new frame's LAST_FRAME_*, as
       in release 2.1. With TX_PRBS at 1 it holds those of the frame before,
       and the new frame shows from the transmit frame-end snapshot on.
   * - LINK_TEST write that sets RX_PRBS in the cycle in which a receive
       packet starts or ends
     - The packet is either taken whole or lost. In both cases the input
       error is detected in the packet's slot, and the rows that the error
       rule gives are invalid.
   * - LINK_TEST write that sets or clears TX_PRBS in the cycle in which a
       transmit packet starts or ends, or a launch arrives
     - The mode changes at least one tx_sclk cycle after the synchronized
       bit, and only with the framer empty and no launch waiting. A packet
       in flight, or one whose launch was raised before the switch, is sent
       whole first. No packet is cut.
   * - LANE_TAP write while the lane moves
     - The lane finishes its move and then moves to the newest tap. A write
       while the tap command crossing is still busy with the last command is
       refused with BUSY.
   * - SNAPSHOT write while a lane gains or loses lock
     - The snapshot holds the lane report that arrived last, from before or
       after the change. LANE_ERRORS and the checked bits hold the
       increments of every report up to that one.
   * - watchdog expiry in the cycle of a good frame start or of a
       FRAME_TIMEOUT write
     - The restart wins, and no expiry is signalled.
   * - watchdog expiry due in a cycle in which the synchronized
       RX_CLOCK_PRESENT has fallen to 0
     - No expiry is signalled. The timer is held and runs again from the
       clock's return.
   * - exit from the receive test mode and entry again within 2 us
     - Not allowed. Increments of the old run may land in the new counts.
       Two LINK_TEST writes lie at least one transaction apart, so a host
       within the SCK limits always meets it.
   * - event and clearing write of the same sticky bit in the same cycle
     - The bit stays set.
   * - counter read while its domain enters or leaves reset
     - The domain state is taken when bit 23 is sampled. Within 3 reg_clk
       cycles of the reset edge either outcome can occur.
   * - reset bit written during an access
     - It takes effect with its own write at bit 55. Later accesses see the
       domain in reset once the reset unit and the status synchronizer have
       passed it on.
   * - PLL_CORE unlock during an access
     - The access is cut as in `After a reset or an unlock`_.
   * - RESET_N during an access
     - The access is lost without a status and the registers reset.
