Specification
=============

The FPGA refines the raw forward optical flow that the SoC computes for every
pixel. Each pixel's forward flow is checked against the backward flow found
where it lands, and a pixel that fails this round trip is marked occluded. Each
output pixel then carries the weighted median of the unoccluded forward flows
in its 7x7 window, weighted by position and by colour distance from the centre.
The device is an LFE5U-85F-8BG554 (grade 8, CABGA554) and the frame is
1280x720 at 60 frames per second.

The C++ model in ``model/`` implements the function in this note, and every
output bit and every frame statistic must equal it. Link bit layouts and the
register map are in ``doc/interface.rst``. Pins and banks are in
``doc/pin_plan.rst``, and clocks, resets and the supervision timers in
``doc/clocks_resets.rst``.

Configuration
-------------

The host sets the values below through the register port, except the reach,
which is a build parameter. None of them changes inside a frame (see
`Configuration changes`_).

=====================  ==========================================  ===========================
value                  range                                       default
=====================  ==========================================  ===========================
frame width W          even, 16 to 1280                            1280
frame height H         even, 16 to 720                             720
reach R                build parameter, 9 or 8                     9
line period P          core_clk cycles                             2000
launch lines DL        R + 5 only                                  14
threshold T            26 bits, squared eighths                    256
position weight ws     7x7 entries of 8 bits                       255 for every entry
range weight wr        512 entries of 8 bits                       ``max(0, 255 - (d >> 1))``
=====================  ==========================================  ===========================

The image is built at a reach of 9 rows. Reach 8 was the reach of release 1.0
and remains a build option. Figures below that depend on R are given for
R = 9, and where a rule depends on R it is also written in terms of R.

A write of LAUNCH_LINES other than R + 5 is refused with an error status,
because the core's row bookkeeping and the transmit line buffer are sized for
that launch offset. The default threshold of 256 squared eighths is a
round-trip error of 2 pixels.

Function
--------

Pixel (x, y) has 0 <= x < W and 0 <= y < H. The flows fu, fv (forward) and bu,
bv (backward) are signed 12-bit two's complement numbers in eighths of a pixel.
Y is the luma byte and C the chroma byte of the pixel.

Round-trip check
~~~~~~~~~~~~~~~~

A pixel is occluded when any of these holds:

1. ``|fv| > 8R`` (72 at R = 9). The landing row would be more than R rows
   away.
2. The landing point ``qx = 8x + fu``, ``qy = 8y + fv`` lies outside the frame,
   that is ``qx < 0``, ``qx > 8(W-1)``, ``qy < 0`` or ``qy > 8(H-1)``.
3. The squared round-trip error E exceeds T.

For rule 3 the landing point is inside the frame, so qx and qy are not
negative and split into an integer and a fractional part::

    x0 = qx >> 3    ax = qx & 7
    y0 = qy >> 3    ay = qy & 7

The backward flow at q is the bilinear blend of four neighbours:

============  ==============  ==================
neighbour     weight          read only when
============  ==============  ==================
(x0, y0)      (8-ax)(8-ay)    always
(x0+1, y0)    ax(8-ay)        ax > 0
(x0, y0+1)    (8-ax)ay        ay > 0
(x0+1, y0+1)  ax ay           ax > 0 and ay > 0
============  ==============  ==================

A neighbour with zero weight contributes nothing and is never read. The four
weights add up to 64, and the blend is rounded to eighths by an arithmetic
shift, which is a floor::

    bu_q = (w00 bu00 + w10 bu10 + w01 bu01 + w11 bu11 + 32) >> 6
    bv_q = (w00 bv00 + w10 bv10 + w01 bv01 + w11 bv11 + 32) >> 6
    eu = fu + bu_q
    ev = fv + bv_q
    E  = eu eu + ev ev

The weighted sum needs 18 bits signed and bu_q stays within 12 bits. eu and ev
need 13 bits signed, and E reaches ``2 x 4096^2 = 2^25``, so it needs 26 bits
unsigned. The comparison is ``E > T``, so E = T is not occluded. Rounding is
half up, toward positive infinity:

==========  ====================================  ======  ======
ax, ay      bu at (x0,y0), (x0+1,y0), ...         sum     bu_q
==========  ====================================  ======  ======
4, 0        1, 2                                  96      2
4, 0        -1, -2                                -96     -1
2, 6        10, 20, 30, 40                        1760    28
0, 0        -5                                    -320    -5
==========  ====================================  ======  ======

Colour distance
~~~~~~~~~~~~~~~

Chroma is 4:2:2. The C byte of a pixel is Cb on even columns and Cr on odd
columns, and both members of a pair are used::

    Cb(x) = C(x & ~1)
    Cr(x) = C(x | 1)

Both columns lie in the same row as the pixel, and both lie inside the frame
because W is even. The distance of a sample from the window centre (xc, yc) is::

    d = min(511, |Y - Yc| + |Cb - Cbc| + |Cr - Crc|)

The pair of an edge column can lie one column outside the window.
With the centre at x = 100, column 97 takes its Cb from column 96, and with the
centre at x = 101, column 104 takes its Cr from column 105. The chroma window
therefore spans the nine columns xc-4 to xc+4.

Weights
~~~~~~~

The sample at window row r and column j (both 0 to 6, r = 0 at the top) sits at
(xc-3+j, yc-3+r). Its weight is::

    w = 0                                  outside the frame, or occluded
    w = 1 + ((ws[r][j] wr[d]) >> 8)        otherwise

so every in-frame, unoccluded sample has a weight from 1 to 255. The +1 keeps
every such sample in the median, even where ws or wr is zero, so the window
total ``Wsum`` is zero exactly when the window holds no unoccluded pixel.
Wsum is at most ``49 x 255 = 12,495`` and fits in 14 bits.

Weighted median
~~~~~~~~~~~~~~~

Each output component is the lower weighted median of that component (u from
fu, v from fv) over the 49 samples: the smallest 12-bit signed value m with::

    2 x (sum of w over samples with value <= m) >= Wsum

The order is the signed order. The result is always the value of a sample with
non-zero weight, so the value carried by a zero-weight sample never matters.
When Wsum = 0 both components are 0. The hardware finds m one bit per stage,
MSB first, over the value with its sign bit inverted, and this gives the same
result.

======================================  =======
values (weights)                        median
======================================  =======
5 (1), 9 (1)                            5
5 (1), 9 (2)                            9
-3 (1), 2 (1)                           -3
7 (0), 4 (0)                            0
======================================  =======

Output word
~~~~~~~~~~~

==========  =========================================================
bits        content
==========  =========================================================
[11:0]      median u
[23:12]     median v
[24]        occluded, the centre pixel's own round-trip result
[25]        valid: Wsum > 0 and the row is not invalidated
[31:26]     zero
==========  =========================================================

A row invalidated by the error rule is sent as all-zero words, so its valid,
occluded and flow fields are all zero. A centre pixel that is itself occluded
still gets the median of its unoccluded neighbours.

Frame edges
~~~~~~~~~~~

The check of row y only reads backward-flow rows y-R to y+R. A landing exactly
R rows away (``fv = 8R`` or ``-8R``) has ay = 0, so it reads that one row and
is not occluded by reach. One eighth further is beyond the reach, and nothing
is read. A landing outside the frame is occluded whatever its distance. The
last column gives the cases at R = 9.

================================  =================================================  ==========================
case                              result                                             at R = 9
================================  =================================================  ==========================
qx = 0 or qy = 0                  inside, ax or ay is 0
qx = 8(W-1)                       inside, ax = 0, column W is never read
qx = 8(W-1) + 1                   occluded (outside)
qy = 8(H-1)                       inside, ay = 0, row H is never read
qx = -1 or qy = -1                occluded (outside)
fv = 8R                           reads row y+R only, not occluded by reach          fv = 72, row y+9
fv = 8R - 1                       reads rows y+R-1 and y+R                           fv = 71, rows y+8 and y+9
fv = -(8R - 1)                    reads rows y-R and y-R+1                           fv = -71, rows y-9 and y-8
fv = -8R                          reads row y-R only, not occluded by reach          fv = -72, row y-9
fv = 8R + 1 or -(8R + 1)          occluded by reach, nothing read                    fv = 73 or -73
y = R, fv = -8R                   reads row 0 only                                   row 9, fv = -72
y = R - 1, fv = -8R               occluded (outside, qy = -8)                        row 8, fv = -72
y = H-1-R, fv = 8R                reads row H-1 only (qy = 8(H-1))                   row H-10, fv = 72
y = H-R, fv = 8R                  occluded (outside, qy = 8H)                        row H-9, fv = 72
window centre xc < 3 or xc > W-4  columns outside the frame have weight 0
window centre yc < 3 or yc > H-4  rows outside the frame have weight 0
centre at a corner                16 of the 49 samples are in the frame
every sample occluded or outside  u = v = 0, valid 0, occluded is the centre's flag
================================  =================================================  ==========================

Row schedule
------------

Rows and stores
~~~~~~~~~~~~~~~

The core is paced by input rows. Each row is written, as it arrives, into the
backward-flow store (bu, bv) at slot ``n mod 22`` and into the forward-flow and
image delay (Y, C, fu, fv) at slot ``n mod 10``, where n is the row number in
its frame.

When input row n has been completely received (its row-end entry read from the
pixel FIFO), the core runs row step n. The step checks row ``c = n - 9`` and
writes the checked samples of row c into the window store at slot ``c mod 6``.
In lockstep it computes the weights and medians of row ``m = n - 12``, whose
bottom window row is the row-c sample stream itself. A step whose c or m lies
outside 0 to H-1 skips that part. After row H-1 the sequencer issues the 12
tail steps n = H to H+11, one line period apart, so that the last rows come out
on the same cadence. Tail step n starts n-H+1 line periods after row step H-1
started.

In terms of R the step checks row ``c = n - R`` and computes row
``m = n - R - 3``, and the tail has R+3 steps:

========================  =======================  ==========  ==========
store                     rows held                slots       at R = 9
========================  =======================  ==========  ==========
backward flow             c-R to c+R, and n+1      2R + 4      22
forward flow and image    c to n                   R + 1       10
window                    m-3 to m+2               6           6
========================  =======================  ==========  ==========

The check of row c reads 2R+1 backward rows (19) and row n+1 is written
meanwhile, so 2R+2 slots (20) are strictly needed. We keep 22. The two spare
slots (6 blocks) are margin, and they would let the ingest run two more rows
ahead of the check without a hazard in that store. The slot count is even, so
the two rows of a bilinear fetch always lie one in an even and one in an odd
slot. Each of the two row selects therefore picks one of 11 slots, in a
registered 4:1 level followed by a 3:1 level, the same depth as with the 10
slots of each parity at R = 8.

The delay store holds rows c to n (10). Row n+1 is written into the slot of
row c, which step n is reading, so the ingest of row n+1 must not write column
x before the check has read column x of row c. Holding the pixels of row n+1
until step n has issued its first read is enough, because the check reads one
column every cycle and the ingest writes at most one. The sequencer's hold is a
register. It rises at the latest in the third cycle after the ingest has taken
the row-end entry of row n, and the ingest holds pixels for those three cycles
itself. The window store holds
rows m-3 to m+2, and row c is written into the slot of row m-3 behind the
window's read of that row.

Row-step length
~~~~~~~~~~~~~~~

A step streams W samples of row c at one a cycle, and the window path sends
W+4 columns (four flush columns at the end of the row). The pipeline latencies
below are estimates and will be replaced by the figures of the first
out-of-context runs.

=======================================  ===============
part                                     core cycles
=======================================  ===============
check, step start to first sample        about 16
window columns                           W + 4 = 1,284
window registers and weights             about 16
median pair                              36 to 48
step length Ls                           about 1,364
=======================================  ===============

At W = 1280 the step takes about 68% of the 2,000-cycle line period. The input
packet of a row takes ``2W + 5 = 2,565`` rx_sclk cycles (17.1 us, 1,539 core
cycles), and row step n starts about ``Tr = 1,540`` core cycles after the start
of row n, at the row end.

Frame timebase
~~~~~~~~~~~~~~

The sequencer keeps one slot grid per frame. Slot k of a frame is the interval
[S(k), S(k+1)) in core cycles, where S(k) is:

* the observed start of input row k, when its header is seen in the core
  domain, for rows that arrive,
* ``S(k-1) + P`` for a row that is missing, and for every slot after row H-1
  (the tail and the vertical blanking).

S(k) must follow the header on the wire by a fixed delay, the same for every
row to within one core cycle of synchronizer uncertainty. It therefore must not
wait behind a stalled read of the pixel FIFO. The ingest stamps a header with
the core time when the header moves from its slots into its entry register.
The stamp is the cycle in which the header's event reaches the sequencer, for a
header that does not wait, and S(k) is that stamp. Row k (1 <= k < H) is missing
when no header has been seen by ``S(k-1) + P + M``, where the framing margin M
is P/8 (250 core cycles). A missing row is an input error of its own (see
`Input errors`_), which no counter counts. The frame period is not predicted,
and a frame opens only on a header that carries the frame-start flag, row 0,
and a pixel count equal to W.

The receive pipeline runs on the forwarded clock, so the delay from the wire to
S(k) is fixed in rx_sclk cycles and holds only while that clock runs. The
deskew passes the header on only when the latest lane has delivered it, so a
stop counts from the first bit of the packet's first sync word on the latest
lane. A stop of the forwarded clock and its data that begins less than
13.75 words (55 bit times) after that bit holds the header in the pipeline and
delays S(k), and the launch of row k, by the length of the stop. A stop that
begins 15 words or more after it does not move S(k). Between the two, the phase
of the latest lane against rx_sclk and its trained delay decide. In the
testbench the point lay between 14.0 and 15.0 words after that bit, for lanes
up to 3 words apart and lane-to-clock skews of 0 to 1.6 ns
(``runs/probe_lane_delays.md``). Counted on the earliest lane, both bounds move
later by the delay of the latest lane behind it. A stop longer than the framing
margin makes row k missing. At W = 16, H = 24 and P = 110 (M = 13 cycles,
144 ns), a 200 ns stop at word 9 of row 20 brought row 20's header 128 cycles
after row 19's, against P + M = 123, so row 20 went missing and rows 7 to 23
left all-zero, with no clock loss counted. A 98 ns stop at word 4 of row 10
moved row 10's header 100 ns and its output 94.5 ns later than the other rows
(``runs/probe_figures.md``).

During a stop the data lanes hold their last bit. A lane trained to sample
more than one bit time (1.67 ns) after its clock edge then takes the held bit
in place of the bit before it. In the testbench such lanes gave the packet a
bad CRC at most stop positions inside a packet, and left training after a stop
in the two sync words, which made the row missing.

The sequencer registers the header and row-end events of the ingest and acts
on them one core cycle after the ingest reports them, while it decides input
errors in the cycle of the report. Every time in this section is the cycle of
the report, so the register moves no decision against the input. The ingest
compares each header's row and frame with the expected ones when it takes the
header, two core cycles before the sequencer acts on it. A header that
reaches the sequencer in either of the two cycles after a frame start, an
in-line header or a missing-row decision is therefore not taken in line, and
its row goes missing in turn. Such a header arrives within two core cycles
after the row's deadline, so its frame is already in error.

The input is expected to keep its line period within 0.1% of P, with row
starts jittering by at most 2 core cycles. Over the 14 line periods from a row's
start to its launch this moves the launch by at most about 30 core cycles (0.015
line time) from the start of its slot. A row whose start deviates further but
still inside the framing margin is accepted. If such a row is not complete in
the line buffer when it is due, it leaves on time as an invalid row. This case
is outside the model.

Launch and latency
~~~~~~~~~~~~~~~~~~

Output row m is launched to the transmitter at::

    L(m) = S(m) + DL P

In nominal timing this is the start of slot m+DL. Row m is complete in the line
buffer when step m+R+3 ends::

    S(m) + (R+3) P + Tr + Ls  =  S(m) + 12 P + 1,540 + 1,364  =  S(m) + 13.45 P

so DL = 13 is too short and DL = 14 leaves 1,096 core cycles (0.55 line time).
At R = 8 the row is complete one line earlier, at 12.45 P, and DL = 13 leaves
the same margin.

The requirement gives the latency limit as 16 line times and as 0.36 ms.
``16 x 22.222 us = 355.6 us`` is the tighter of the two, so we design to 16
line times. Input pixel x is words 4+2x and 5+2x of its packet, and output
word x is sent in tx_sclk cycles 2(3+x) and 2(3+x)+1 of its packet. Both links
advance one pixel every 13.33 ns, so every pixel of a row has the same latency.
That latency is ``DL P`` plus a constant c (deframing, the pixel FIFO with its
output register, handshake synchronizers, framer and output gearing). We
measure c from the first bit of the input packet's first sync word on its
latest lane at the receive pins to the first bit of the output packet's first
sync word at the transmit pins, less DL P core cycles. The receiver waits for
the latest lane, so c measured from an earlier lane is larger by that lane's
lead, up to 3 words (20 ns).

Between two restarts of the links c varies by at most one core cycle at the
crossing into the core and two tx_sclk cycles at the launch crossing and the
framer's word phase, 24.4 ns, which the top-level testbench checks with 1 ns
for rounding. This holds while the latest lane keeps its phase against rx_sclk.
Where the latest lane changes from packet to packet between lanes of different
phase, c varies by up to one word (6.67 ns) more, and one such run in the
testbench spread 25.5 ns. A restart of the transmit gearing (a tx reset or
RESET_N) starts it at another phase and can move that range by one tx_sclk
cycle (6.67 ns). A restart of the receive link (clock loss, rx reset, exit from
the receive test mode) trains the lanes again and restarts rx_sclk, so it can
move the range too (by up to 12.8 ns in the runs below, against up to 10.2 ns
from one frame to the next with no restart).

The phase of the latest lane against rx_sclk and its trained delay together
move c by up to one word. The testbench covered them with lanes up to 3 words
apart, static and changing from packet to packet, lane-to-clock skews of 0 to
1.6 ns and all four bit phases against rx_sclk, at four pairs of clock offsets,
and in 29 runs at P = 110 and P = 400 of 18 to 21 frames, each frame after a
restart of one of six kinds or none. Over these 991 runs c lay between 251.9
and 280.6 ns, and its spread over one run with restarts reached 28.0 ns
(``runs/probe_lane_delays.md``). The parts above allow a spread of up to
37.8 ns (24.4 ns, one word and one tx_sclk cycle), so the measured range is not
a bound. On the full-size frames of the release-3.1 run (P = 2,000), whose
latest lane follows the clock edge by 0.7 ns, c lay between 258.4 and 280.4 ns
(``runs/release_3_1.md``).

==============  ================  =====================
DL              latency           against 355.6 us
==============  ================  =====================
14              311.4 us          met, 44.2 us to spare
13 (R = 8)      289.1 us          met, 66.4 us to spare
==============  ================  =====================

The transmit line buffer holds three rows in the 4,096 words of its two
2,048-word memories, and each new row takes the next of the three slots. Row
m+1 is written from about S(m) + 13.8 P to 14.45 P while row m is being sent
from 14 P to 14.77 P, so one row is not enough. Row m+2 writes column x at
least about 1,350 core cycles after row m's packet has read it, because the
core writes one word every cycle and the transmitter reads one every 1.2 core
cycles. The third slot keeps row m until row m+3 starts, which covers a launch
held across a transmitter reset and sent up to one line period late.

The core marks a row ready for launch by the parity of its row number, which
distinguishes only two rows, so DL is fixed at R+5. Row m+2 is finished during
step m+R+5, after the launch of row m at S(m) + (R+5) P, and a later launch
would find row m+2 marked instead of row m.

Frame ends and statistics
~~~~~~~~~~~~~~~~~~~~~~~~~

The core frame end is the end of row step H+R+2 (H+11), when the last output
word of row H-1 has been written to the line buffer. It lies about
``(R+3) P + Tr + Ls = 13.45 P`` after S(H-1). The configuration apply
step is keyed to it.

The transmit frame end is the point where the transmitter has finished the
last launch of the frame. The frame statistics are taken there and count the
words actually sent for that frame:

==========  ==================================================
statistic   counts
==========  ==================================================
occluded    words sent with bit 24 set
invalid     words sent with bit 25 clear
rows        row packets sent
==========  ==================================================

A frame cut by a core reset or a tx reset publishes no statistics.

Every launch command carries the row's width and a last-row flag, and the
transmitter takes no other setting. The width is the one the frame opened
with, like H and P, so an apply at the core frame end changes nothing in the
rows of that frame still to be launched. The core counts the statistics as it
launches each row and hands them to the register domain when the frame closes.
The register domain publishes them when the transmitter reports the launch
with the last-row flag done, and drops them if a core or tx reset comes first.
A CONTROL.SNAPSHOT write between their arrival and that report already shows
them, as in release 2.1, unless LINK_TEST.TX_PRBS is set (see `Transmit test
mode`_). A frame closes in one of three ways:

* Normally, row H-1 carries the flag, and the statistics are published at the
  end of its packet.
* A frame cut by a frame start (see `Frame start and resumption`_) with a row
  not yet launched and due within the guard g after it launches that row with
  the flag. The statistics are published at the end of its packet.
* A frame cut by a frame start with no such row closes at the frame start. If it has sent rows, the core then launches an end marker, a launch
  of width 0 with the flag that sends no packet. The transmitter reports the
  marker once the packet in flight has left, so the statistics are published
  at the end of that packet, or about 0.2 us after the frame start reaches the
  core when no packet is in flight.

A frame that has sent no row publishes nothing.

Minimum vertical blanking
~~~~~~~~~~~~~~~~~~~~~~~~~

Let the next frame's row 0 start B line times after the end of row H-1's line,
so that ``S'(0) = S(H-1) + (B+1) P``. Two conditions bound B:

* The last row of the frame is launched at ``S(H-1) + DL P``. A frame start
  ends the rows still owed by the frame before it (see `Errors`_), so the next
  row 0 must not start before that launch. This needs ``B >= DL - 1``.
* The last tail step and one apply step must end before the next frame's first
  row step at ``S'(0) + Tr``. The apply takes at most A = 600 core cycles (512
  table writes and the handshakes), so this needs
  ``(B+1) P >= (R+3) P + Ls + A``, that is B >= 11.98.

The minimum vertical blanking is therefore DL - 1 = 13 line times, against 30
in the nominal frame. At R = 8 it is 12 line times.

Line period for short frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Test frames may use a smaller W, H and P. The register file does not check P,
so the host must meet these conditions (core cycles, W in pixels):

* the longer packet fits in a line with room for training,
  ``P >= 1.2 (W + 4) + 64``,
* a step fits in a line, ``P > Ls = W + 84``,
* the row is ready before its launch, ``2 P >= Tr + Ls``, with
  ``Tr = 1.2 W + 4``,
* the minimum blanking becomes
  ``max(DL - 1, R + 2 + ceil((Ls + A) / P))`` line times, which is larger than
  DL - 1 when P is below (Ls + A) / 2. At W = 64 and P = 400 it is 13 line
  times, and at P = 300 it is 14.

Errors
------

Input errors
~~~~~~~~~~~~

Each input error is attributed to the slot of the frame's grid in which the
core detects it. The detection point is fixed for each kind so that the
testbench can place it:

.. list-table::
   :header-rows: 1

   * - error
     - detected at
     - slot
   * - CRC error in row k
     - the row-end entry, about S(k) + Tr
     - k
   * - length error in row k
     - the row-end entry, about S(k) + Tr
     - k
   * - header error in row k
     - S(k-1) + P + M, as a missing row
     - k
   * - missing row k
     - S(k-1) + P + M
     - k
   * - a lane leaving training (a nibble that is neither training nor the
       lane's sync where the gap check expects one, such as a corrupt sync
       word)
     - when the deframer's restart reaches the core, about when the
       packet's header would
     - the slot of detection
   * - receive clock loss
     - at most 2 us after the last rx_sclk edge
     - the slot of detection
   * - rx reset, pixel FIFO reset or overflow
     - when the FIFO reset reaches the core
     - the slot of detection

A header error is a row number other than the next row, a frame number other
than row 0's, a frame-start flag on any row but 0, or a pixel count other than
W. Such a header is not taken as the start of row k, so row k goes missing and
the error is detected at its deadline, clear of the launch of row k-DL at the
slot start. A length error is found at the row end, like a CRC error.

A lane that leaves training drops the link out of training, and the
deframer's restart reaches the core as the packet's header would. At P = 110
a corrupt second sync word in row 20 was detected 2 core cycles before the
launch of row 20-DL, which left invalid (``runs/probe_figures.md``). The
lanes that left training then train again, and LANE_TRAININGS of each rises
by one. Rows that arrive before they have trained go missing.

Only CRC errors and the framing errors of the interface (Counters) are counted
and set IRQ_STATUS.LINK_ERROR. A missing row, a header error and a lane
leaving training count in no counter and show only as invalid rows.

A stalled FIFO read (see `Pixel FIFO`_) can delay a
row-end entry only in the first rows of a frame, where any k below DL
invalidates the whole frame anyway. Errors detected while no frame is open, or
after the frame's last launch, have no effect on the output.

Error rule
~~~~~~~~~~

Let k be the first slot of frame f in which an input error is detected. Every
output row m of frame f that is launched after the detection is sent invalid,
as all-zero words. Launches fall on slot starts, so these are the rows with::

    m + DL >= k + 1

that is rows k-13 and later (k-R-4 in terms of R, k-12 at R = 8). k may be H
or more, in the tail and the vertical blanking. Any k below DL, and k = 0 in
particular, invalidates the whole frame. Rows launched before the detection
leave as computed. A CRC error in input row 13 invalidates the whole frame, and
one in row 719 invalidates rows 706 to 719.

Output row m depends only on input rows up to m+R+3 (m+12), so rows k-12 and
later may depend on input that went bad in slot k. This dependency bound is the
latest point at which invalidity may start, and the slot rule starts it one row
earlier, at k-13. The rows that leave valid (m <= k-14) depend only on input
rows up to k-2. Every error kind above is detected no later than the slot after
its first bad row b (k <= b+1), so those rows were received good.

The rule also covers an error after the last row has arrived. A receive clock
loss detected in slot 725 of a 720-row frame invalidates rows 712 to 719
(launched in slots 726 to 733), although all 720 rows arrived good. This keeps
the output to one rule, and the requirement asks for the rest of the frame to
be marked invalid.

What the datapath computes after a detection is never visible, and the core may
stop its row steps for the rest of the frame.

Frame start and resumption
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame opens on a good frame-start header (flag set, row 0, pixel count W)
while the link is trained. A bad CRC in row 0 does not stop it opening, and the
frame is then wholly invalid (k = 0). A frame whose row-0 header is lost is not
opened and nothing is sent for it. The unit resumes at the next frame start
with a good header and CRC, with no host action.

A frame start seen at time t ends the previous frame f. Rows of frame f whose
launch is due more than g = 64 core cycles after t are not sent. A row due in
the cycle after t, where the sequencer acts on the frame start, is sent as the
last row of frame f, like every other row due within the guard. The guard g
makes the outcome fixed when the frame start and the last launch fall together,
at exactly the minimum blanking. In slot terms, let s be one more than the slot
of frame f that contains t + g. Rows of frame f with ``m + DL >= s`` are not
sent, and the packet in flight finishes. Any s at or above H + DL has no
effect, so the model may take the nominal frame of 750 line times as s = 750.

Placement in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above are exact when every detection, frame start and reset lies at
least 0.1 line time (200 core cycles at the default P) from every slot start.
The testbench places most of its errors so, with the detection window of a
clock loss (2 us) inside that space.

An input error detected closer than that to a slot start races the launch
there. Let the detection lie within 0.1 line time of the launch of row m of its
frame, at ``L(m) = S(m) + DL P``, which is the start of slot k = m + DL in
nominal timing. Then exactly one row may go either way:

* row m may leave valid, as computed, or invalid, as all-zero words,
* every row launched after L(m), that is m + 1 and later, is invalid,
* every row launched before L(m) leaves as computed.

This is the error rule with first slot k, except that row m may also leave
invalid (or the rule with first slot k - 1, except that row m may also leave
valid). The frame statistics count row m as it left. No other row is in
doubt, because the launches before and after L(m) lie a line period away.

Row m is the one in doubt because the core decides it by the order of two
core_clk events that come from the wire through different synchronizers. The
launch follows the header of row m, which crossed into core_clk DL line periods
earlier. The detection follows the bad packet or the missing header through the
pixel FIFO, or a lost clock through the receive supervisor in reg_clk. Each
crossing adds up to one core cycle of synchronizer uncertainty, so events that
lie within a cycle or two of each other on the wire may reach the core in
either order. The core sends row m invalid when it has detected the error
before the edge of the launch, and valid otherwise.

The testbench places a CRC error, a missing row and a receive clock loss 2 to
6 core cycles before and 1 to 6 core cycles after the launch of row k - DL, six
placements of each, and measures each placement in core cycles. A CRC error and
a missing row are detected at fixed points inside their slot (the row end, and
S(k-1) + P + M), and a clock loss at a point set by the receive clock's
activity divider. The testbench therefore sends rows off their line starts, by
whole words and by less than the framing margin: the bad row, or the row
before a missing row, early, and row k - DL late, or either way for a clock
loss. Row k - DL is then launched off the slot start by its own shift, which is
why the rule above is stated at the launch and not at the slot start.

Frame starts and resets near a launch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A good frame start or a domain reset that lies within 0.1 line time of the
launch of row m, at L(m), also leaves only row m in doubt. Rows launched
before L(m) leave as they would without the event, and rows launched after it
follow the rule of the event (not sent after a frame start or a core, tx or
register reset, invalid after an rx reset). Row m leaves in one of these ways
and no other:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event near L(m)
     - row m
   * - good frame start, taken by the core at cycle t
     - Sent whole, as its frame has it (as computed, or invalid after an input
       error), when L(m) is due at most g = 64 core cycles after t, and not
       sent at all when it is due later. It is never cut. The statistics of
       the frame count it as it left.
   * - core reset (soft reset, PLL_CORE unlock), tx reset (soft reset,
       PLL_TX unlock) or RESET_N
     - Not sent when the reset is asserted at or before the core_clk edge of
       the launch. Otherwise not sent, or cut (short and without a valid CRC),
       or sent whole if the reset comes only after its packet has ended. The
       frame publishes no statistics, unless row m is its last row and the
       transmitter reported that row's end before the reset.
   * - tx reset near the launch of row 0
     - A row 0 launched into a transmitter already in reset is held and
       leaves whole when the reset ends, up to a line period late, and the
       rows after it may leave late until the transmitter has caught up. The
       frame publishes its statistics. When the reset begins after the launch
       edge but before the transmitter has taken row 0, the frame is sent the
       same way but publishes no statistics. A reset that lasts past the
       launch of row 1 sends nothing of that frame and publishes no
       statistics. A soft tx reset lasts at least one SPI write (13 us),
       longer than a line below P = 1,170, and at P = 400 and P = 800 a soft
       tx reset that ended 11.4 us after row 0's launch sent no packet of the
       frame, published nothing and left the next frame whole
       (``runs/probe_figures.md``).
   * - rx reset (soft reset, receive clock loss)
     - Invalid when the core has detected the input error before the edge of
       the launch, and valid as computed otherwise (see above).

The frame-start outcome is decided in core cycles. The launch of row m is due
DL P cycles after the cycle that took its header, and the new frame's header
reaches the core with one cycle of synchronizer uncertainty, so a frame start
within a cycle of the guard on the wire may go either way. When 0.1 P is less
than g (P below 640) the whole window lies inside the guard and row m is
always sent.

A reset is asserted asynchronously. At or before the launch edge it holds the
sequencer or the transmitter in reset, so row m is either not requested or
its request reaches a transmitter in reset, which acknowledges it and drops
it. After the edge the transmitter may have started the packet, and the reset
then cuts it.

For the model, a reset near the start of slot r is taken as a reset in slot
r, and an rx reset as an input error with first slot r and row m in doubt.
Every row other than row m then follows exactly. The frame-start rule above
needs no such allowance, because the guard makes it exact in core cycles.

Resets and clocks
-----------------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A reset of one domain alone does the following:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - domain
     - sources
     - effect
   * - reg_clk
     - RESET_N only
     - Registers, staging and committed configuration go to their defaults,
       and counters and sticky status are cleared. The SPI slave then waits
       for CS_N high.
   * - core_clk
     - RESET_N, PLL_CORE unlock, soft reset
     - Sequencer, stores, window and medians are cleared, and the pixel FIFO
       is cleared on both sides. The launch handshake goes idle and the packet
       in flight is cut. After release the core re-applies the last committed
       configuration and waits for the next good frame start, which is
       judged against the committed configuration.
   * - rx_sclk
     - RESET_N, receive clock loss, soft reset
     - The lanes retrain and the pixel FIFO is cleared on both sides. The core
       sees an input error, and the frame's later rows leave invalid on its
       predicted grid.
   * - tx_sclk
     - RESET_N, PLL_TX unlock, soft reset
     - The packet in flight is cut and the lanes send training. The rest of
       the output frame is not sent.

RESET_N resets every domain. A PLL_CORE unlock leaves the registers and the
committed configuration untouched.

After a core reset or a tx reset the rest of the output frame in progress is
not sent, and the transmitter accepts launches only from the next row 0.
Launches of other rows are acknowledged and dropped, so the handshake never
hangs. A cut packet reaches the SoC short and without a valid CRC. For the
model, with the reset in slot r, rows with ``m + DL >= r + 1`` are not sent and
the row launched at the start of slot r may arrive cut.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

* The pixel FIFO writer drops input while either side is in reset. After both
  sides are released it waits for a synchronized reader-ready level and then
  drops input up to the next frame-start packet.
* The transmitter does not acknowledge a launch while tx is in reset, and the
  core does not request one while it is in reset.
* A register access to a domain that is in reset is refused with an error
  status (``doc/interface.rst`` lists the registers of each domain).
* The SPI slave ignores SCK while reg_clk is in reset and, after the reset,
  until CS_N has been sampled high.

Every port works normally from the first cycle after its reset ends. The
testbench makes an access in that cycle for every reset.

Receive clock loss and return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Receive clock activity is seen in reg_clk through a free-running divider on
rx_sclk that no reset reaches, so a returning clock shows while the rx domain is
still held. The core must see a loss within 2 us of the last rx_sclk edge. The
loss asserts the rx reset, which is held until the clock has returned and one
full start-up sequence (ECLKSYNCB stop, CLKDIVF and IDDRX2F reset, restart,
word alignment) has finished. The detector is blanked while the supervisor runs
that sequence and for a settling time after it, so the sequence cannot
retrigger a loss. A return is accepted only after the divided clock has counted
within tolerance of its expected rate over a whole window. The divider ratio,
window, tolerance and settling time are in ``doc/clocks_resets.rst``.

After the return the lanes retrain, and the unit resumes at the next good frame
start. The register port stays up throughout.

PLL_CORE unlock and the SPI port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

core_clk and reg_clk are gated glitch-free (DCCA) while PLL_CORE is unlocked,
and the unlock holds the core in reset. A sticky unlock status raises IRQ_N.

The gated reg_clk must not let one SPI access run into the next. If the clock
stopped in the middle of an access and came back in the middle of the host's
following access, the slave's bit count would join the two into one access to
a wrong address. The unlock therefore resets the SPI transaction state (bit
count, shift register, command and address) asynchronously, and never the
registers. After relock the slave ignores SCK until it has sampled CS_N high.
The aborted access sets a sticky status bit, and the host must repeat it. A
register write takes effect in one reg_clk cycle, so an aborted write has
either been done completely or not at all.

PLL_TX unlock
~~~~~~~~~~~~~

A PLL_TX unlock holds the tx domain in reset. PLL_CORE takes the oscillator
through the clock network, never from a PLL_TX output, so the register port and
the core keep running.

Configuration changes
---------------------

The host writes staging copies of every configuration value and of the range
table. A commit freezes the staging copies, and from then on writes to them and
a second commit are refused with a busy status. The core takes the frozen
values in one apply step between its core frame end and the first row step of
the next frame. A frame uses the setting of the last apply that the core asks
for before it takes the frame's row-0 header. While an apply is asked for, a
frame-start header waits until the apply has loaded the scalars, and once a
frame-start header has been taken no apply is asked for until that frame ends
or fails. The step loads every shadow register the core uses and copies
the 512 entries of wr into the 28 range-table blocks of the weight generators.
When the apply is done the busy status clears. The apply takes at most 600 core
cycles (6.7 us). If no frame is in progress the apply runs within 1,024 core cycles, because
the core asks for one at that interval while it is idle. An idle apply that a
frame start overtakes by up to three cycles is dropped, and the commit waits
for that frame's end.

An apply may come while rows of the frame before it are still owed. The core
frame end comes 0.55 line before the launch of row H-1 at W = 1280, and before
the launch of row H-2 as well at W = 640, and an error apply follows the
detection at once. The core therefore keeps the W, H and P of a frame from
its opening to its last launch (see `Frame ends and statistics`_).

The committed registers and the committed range table are kept apart from the
staging values. The staging block holds two 512-entry banks, the host's staging
table in the first and the committed table in the second. A core reset
re-applies only the last committed configuration. That is the frozen staging
copy while a commit is pending, and the committed copy otherwise. A half-written
change that the host has not committed never reaches the datapath, even after a
core reset or a PLL_CORE unlock. A core re-apply also sets the busy status
while it runs.

The apply loads the scalars (W, H, P, DL and T) as soon as the grant arrives,
before it copies the tables. Until that first load after a reset the core
takes no packet header. A header that arrives earlier waits at the head of the
pixel FIFO and keeps the time at which it reached the core, so a frame start
in that window opens with the committed width and with the slot grid of its
arrival. The row steps that use T, ws and wr wait for the whole apply as
usual. After a core reset alone the wait is at most about 32 core cycles (12
of quiet after the reset, at most 13 for the request and grant, and a few to
load the scalars and form the launch delay). After
RESET_N the first apply waits for the default tables (see `First frame after
RESET_N`_).

After RESET_N the control logic writes the default range and weight tables
into the staging and committed banks with the busy status set, for the time
given in the interface (Register reset), and then the core applies the
defaults.

First frame after RESET_N
~~~~~~~~~~~~~~~~~~~~~~~~~

COMMIT_PENDING stays set after RESET_N until the default tables are written,
so the host cannot commit anything before the core's first apply, which loads
the scalars about 22.6 us after RESET_N rises. A frame that starts before then
is judged against the defaults (1280 x 720 at P = 2,000, DL = R + 5). The
receive link trains again in about 15.8 us in the testbench. Without any host
action the unit then does the following:

* A frame start before the link has trained is not accepted, and the pixel
  FIFO writer drops the rest of that frame up to the next frame-start packet.
  Nothing is sent for the frame.
* A frame start whose pixel count is not 1280 opens no frame, and nothing is
  sent for it.
* A default frame start after training waits at the head of the pixel FIFO
  until the scalars are loaded, up to about 7 us, and keeps its arrival time,
  so the frame opens on the slot grid of its arrival. Its pixels queue behind
  it (at most about 520 entries) and drain at 15 M entries/s, at least about
  1 us before row 1 arrives at P = 2,000. The frame leaves whole, as the model
  computes it, at the usual output offset.

In every case the next good frame start is taken as usual. A row 1 that
reaches the core late and fails the framing check would need a committed line
period near the smallest one for the width, and none can be committed before
the first apply. A first frame that starts less than 25 us after RESET_N but
after the link has trained is therefore processed like any other.

Link test and diagnostics
-------------------------

Two test modes let a production test station measure the bit error rate and
the eye of every lane of both links without a frame source. In the receive
test mode the SoC sends PRBS-7 on the receive lanes and every lane is checked
on its own. In the transmit test mode the FPGA sends PRBS-7 on the transmit
lanes for a checker in the SoC. In normal operation a training report per lane
and a frame watchdog help to diagnose a board in the field. The modes are the
two bits of LINK_TEST, and the registers are in ``doc/interface.rst``. A host
that never writes the new registers sees the behaviour of release 2.1.

PRBS-7
~~~~~~

Both modes use PRBS-7 with the polynomial x^7 + x^6 + 1, so each bit is::

    b[n] = b[n-6] xor b[n-7]

This is the 127-bit maximal-length sequence. It holds every non-zero 7-bit
pattern once in its period, its longest run of zeros is 6 bits and that of
ones 7 bits. A lane carries four bits of its sequence in each rx_sclk or
tx_sclk cycle with nibble bit 3 first in time, which is the links' usual bit order. Each lane is
one continuous bit stream with a phase of its own, so the check needs no word
alignment and no deskew between lanes.

Receive test mode
~~~~~~~~~~~~~~~~~

LINK_TEST.RX_PRBS reaches rx_sclk through a two-flop synchronizer. While it is
in effect:

* every data lane is checked against PRBS-7 by a checker of its own,
* the pixel FIFO write side and the deframer are held in reset, so no packet
  is accepted,
* the lanes keep their taps, the gap check and retraining are off, and
  STATUS.LINK_TRAINED and every lane's TRAINED bit read 0,
* the clock supervisor works as before, and a receive clock loss is counted
  and resets the rx domain as in normal operation.

Checker
^^^^^^^

The checker of a lane takes the lane's nibble in every rx_sclk cycle in which
it is enabled. It is enabled while the mode is in effect and the lane is not
moving its delay (see `Taps in the receive test mode`_). A disabled checker
forgets its seed and is not locked. It has three states:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - in each enabled cycle
   * - SEED
     - The checker keeps the last seven bits received. Once seven or more
       bits have been received since the seed began and those seven are not
       all zero, the generator is loaded from them and TRIAL begins. Seven
       zero bits never seed, and the checker goes on seeding.
   * - TRIAL
     - The nibble is compared with the next four bits of the generator. Any
       mismatch ends the trial and a new seed begins with the next nibble.
       After 16 matching nibbles in a row (64 bits) the checker is locked from
       the next nibble on.
   * - LOCKED
     - The generator runs on its own. Every nibble adds 4 to the lane's
       checked bits and its mismatching bits to the lane's bit errors. Lock
       is lost, and a new seed begins with the next nibble, when the errors of
       the current window reach 16.

The windows are 64 locked cycles (256 bits) long and follow each other from
the first locked cycle. The nibble in which the window's errors reach 16 is
counted, with all its errors. Bits received in SEED and TRIAL are never
counted.

With a clean stream the seed is loaded from the second nibble (eight bits), so
the first counted nibble is the nineteenth after the seed began, 127 ns at
150 MHz. The module (``prbs_check``) registers the nibble and then the
comparison, so its lock flag and error count describe the nibble that it took
two rx_sclk edges earlier. Its error count is 0 whenever the lock flag is low.

The three figures (seven seed bits, a lock run of 64 bits and 16 errors in a
window of 256) come from these cases:

* Training. The repeated nibble 1100 has a period of 4 bits, so for it the
  recurrence becomes ``b[n] = b[n-2] xor b[n-3]``. That holds for two of every
  four bits and fails for the other two, so after any seed at most 2 bits in a
  row are predicted right, and no stretch of training longer than 9 bits is a
  part of PRBS-7. The sync nibbles 0101 and 1010 after training do not lengthen
  the run, and with training after them (which no packet has) it is 3 bits.
  A lane that carries training therefore never comes near the 64 bits of the
  lock run and is never locked.
* Random or misaligned data. A wrong seed matches 64 bits with a chance of
  2^-64. Once locked, such data gives about 128 errors a window, and lock is
  lost after about 32 bits. When a window starts inside that stretch its
  count begins again at zero, and the loss comes later.
* A bit error rate of 1e-3. A window then holds 0.26 errors on average. The
  chance of 16 errors in one window is 8e-24 (binomial), and at 2.3 million
  windows a second the error limit would end a lock less than once in 1e9
  years, so every error is counted. A seed and its lock run are clean with a chance of 0.999^71 = 0.93,
  so the lane locks within a few trials. At 1e-2 the chance per window is
  1e-8, one loss by the error limit in about 40 s.
* The all-zero state. x^7 + x^6 + 1 predicts zero forever from seven zeros,
  so a lane stuck low, or a packet of zero pixels sent during the mode, would
  lock on them and count clean bits. The checker never seeds from seven
  zeros. A generator seeded with a one never reaches the all-zero state, so a
  locked lane that goes low counts the ones it misses as errors, about one
  bit in two, until the error limit ends the lock. The lane then stays
  unlocked while the zeros last. A stuck lane therefore reads as not locked,
  and a test station must treat a lane that is not locked as failed.

The windows restart every 64 locked nibbles whatever their errors, so a zero
run that begins near the end of a window can count up to 15 errors there and
then needs 16 more in the next window. Counting from the nibble that holds
the first zero, lock is lost after at most 19 nibbles (76 bits), with 16 to
34 errors counted. The largest count is 15 errors in the old window and 15 in
the new one, followed by a nibble of four errors.

A locked checker acts only on the error limit, so every error in a locked
nibble is counted, also one that lengthens a run of zeros. The checker's unit
test (``tests/unit/link/tb_prbs_check.cpp``) measures it:

=================================================  ======  =======  ===========  ============
case                                               errors  counted  lock losses  bits checked
=================================================  ======  =======  ===========  ============
one error at each of 127 bits and 4 nibble phases  508     508      0
random errors at 1e-3 over 2e6 bits                1,931   1,931    0            1,999,928
=================================================  ======  =======  ===========  ============

At 1e-3 every nibble from the first lock (nibble 18) on was checked. The test
also starts zero runs of 200 nibbles at every nibble of a window (0 to 63),
at every bit of that nibble and from every phase of the sequence, 32,512 runs
in all. Every run loses lock within 19 nibbles with 16 to 34 errors counted,
both bounds are reached, and no lane locks or counts again on the zeros.

Entry
^^^^^

Entry cuts the input at any point of a packet or of a frame. The core sees it
as it sees a receive clock loss: the pixel FIFO is reset, which is the input
error of the kind "rx reset, pixel FIFO reset or overflow" in `Input errors`_,
detected in the slot in which the FIFO reset reaches the core. The error rule
then gives the output with first slot k, the slot of detection:

* Entry while input row j of a frame arrives gives k = j, and rows j-13 to H-1
  leave invalid on their normal launches. Entry while row 300 arrives
  invalidates rows 287 to 719. The packet in flight is lost.
* Entry in the tail or the vertical blanking gives k of H or more, as for the
  clock loss after the last row in `Error rule`_. Entry in slot 725 of a
  720-row frame invalidates rows 712 to 719. From slot H + DL - 1 (733) on the
  frame's last row has been launched and entry changes no output row.
* Entry within 0.1 line time of a launch leaves one row in doubt, as an rx
  reset does (`Frame starts and resets near a launch`_).

No frame opens while the mode lasts, so nothing is sent for frames that the
SoC starts in that time. No error counter moves at entry or during the mode,
because the host asked for the loss: CRC_ERRORS, FRAMING_ERRORS and
INPUT_FRAMES stay, and IRQ_STATUS.LINK_ERROR is not set. The lane error and
bit counts clear when a LINK_TEST write changes RX_PRBS from 0 to 1.

Taps in the receive test mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At entry each lane holds its tap. A lane in the middle of a move of its
training finishes the move first. The register domain keeps a tap for every
lane:

#. the tap that the host has written to LANE_TAP since the mode was entered,
#. else the chosen tap of the lane's last completed training,
#. else none. Such a lane has never trained and stays where it is.

At entry, and again when the rx domain leaves reset while the mode is in
effect, the register block sends the kept tap of every lane that has one
across to rx_sclk. A LANE_TAP write sends that lane's new tap. A lane that is
idle at the commanded tap does not move. Otherwise it moves as the training's
GOTO does: a LOADN pulse returns the delay to tap 0 (2 cycles), and then one
MOVE pulse every second cycle steps it up to the tap. A move to tap t ends
about 2t + 7 rx_sclk cycles after the command reaches the lane (a few cycles
to take the command, 2 for LOADN and 2 a tap), 261 cycles (1.74 us) for tap
127. The lane's checker is disabled from the command to the end of the move,
so nothing is counted during it, and it seeds again once the lane is still. A
command that arrives during a move is kept, and the lane moves to it when the
move ends. Only the last such command is kept.

The tap command crossing takes a few cycles of each clock (about 0.1 us), and
the move and the lock together take at most about 1.9 us. Both end well before
the host's next access can take effect, because one SPI transaction takes
12.8 us at 5 MHz.

An rx reset inside the mode (clock loss, soft rx reset) does not end it. The
checkers seed again, and each lane returns to its kept tap. The chosen tap of
the last training is kept through the rx reset, because the skews that set it
are shared by the forwarded clock and the data. A lane with no kept tap goes
to the start tap (32) of its reset sequence and stays there.

Exit
^^^^

When RX_PRBS is cleared, every lane restarts training from its reset state,
with a full sweep, and the FIFO write side and the deframer leave reset. The
pixel FIFO writer then drops input up to the next frame-start packet, as after
a clock loss, so the unit resumes at the next good frame start after the
lanes have trained, with no host reset. The SoC must send training again for
the lanes to train.

The lane counts reach the register domain in increments, so those of the last
microsecond of a run may still be in flight at exit. An entry clears the
counts, and the host must leave at least 2 us between an exit and the next
entry so that no increment of the old run lands in the new one. Two LINK_TEST
writes lie at least one SPI transaction apart (12.8 us at 5 MHz), so any host
meets this.

Transmit test mode
~~~~~~~~~~~~~~~~~~

LINK_TEST.TX_PRBS reaches tx_sclk through a two-flop synchronizer, and a flag
registered in tx_sclk shows that the synchronized request differs from the
mode in effect. The mode changes only in a tx_sclk cycle in which:

* that flag is set,
* the framer holds nothing (it is ready and idle),
* no launch request is waiting to be accepted.

The switch therefore comes at least one cycle after the synchronized request
changes. Entry takes effect after the packet in flight and exit before the
next one, so no packet is ever cut. A launch raised before the switch is
accepted first and its packet is sent whole, and the mode changes after it.

In the mode the four data lanes send PRBS-7, and the clock lane sends its
usual 1010. The generator of lane L holds the next seven bits to leave, the
first in bit 6, and starts from 7'h7F shifted right by L whenever the mode is
off. Lane 0 therefore begins with seven ones and lane 3 with 0001111, and the
four lanes run at four phases of the sequence, so a short or a swap between
two lanes shows as errors in the SoC's checker. That checker seeds itself
and needs neither the start states nor the phases.

The transmitter answers every launch at once and starts nothing, so the
sequencer never stalls and the line buffer slot of each row is released. The
answer marks the launch as not sent:

* The row is not sent and not counted in OUTPUT_ROWS or OUTPUT_FRAMES.
* An answer marked not sent blocks the statistics of its frame only while
  that frame has counted rows and the launch is not its last. The core then
  closes the frame with no statistics, as after a tx reset but without
  waiting for row 0. An answer that arrives after its frame has closed,
  such as that of a row launched just before a frame start closes the frame
  with an end marker, finds no counted rows and marks no frame.
* The launch that carries the frame's last-row flag is answered after the
  frame has closed, and the transmitter reports it as not sent, so the
  register block drops any statistics of that frame that are waiting.

A frame that is partly sent before entry therefore publishes nothing. While
TX_PRBS is set, statistics that arrive from the core are not shown at once.
They become the set that a snapshot shows only at the publish, when the
transmitter has reported the frame's end, so a frame whose last launch is
answered not sent never shows in LAST_FRAME_*. While TX_PRBS is 0 a snapshot
shows a frame's statistics from their arrival, as in release 2.1
(``doc/interface.rst``, Counters), and a host that never writes LINK_TEST
sees release 2.1's behaviour.

After exit the data lanes send the training nibble, and the transmitter waits
for the next row-0 launch, as after a tx reset. Launches of other rows are
answered at once and marked not sent, so the rest of the frame in progress is
not sent and publishes nothing, and the SoC never sees a partial frame. The
next frame leaves whole.

Both modes, and a SoC in the other state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two modes are independent, and both may be set at once. Nothing is then
received or sent, and each link is tested as above.

When the SoC sends PRBS-7 while the receiver is not in the test mode, a
trained lane leaves training at the first nibble that is neither training nor
its own sync, by the gap check of normal operation. The frame in progress ends
by the framing rule, and no lane trains again until the SoC sends training
again, because a lane's search for a gap needs 16 equal training nibbles in a
row. The register port stays up and every counter and status stays readable.

When the SoC sends training while the receiver is in the test mode, no lane
locks (see `Checker`_), nothing is counted, and the taps do not move.

Lane reports
~~~~~~~~~~~~

Each lane sends a report to the register domain whenever its crossing is
idle, and the handshake's round trip is about 30 rx_sclk cycles (0.2 us). The
report carries the lane's checked nibbles and errors since the last report,
whether a training has completed since then, the current tap, the lock and
trained flags, and the result of the last sweep. The register domain adds the
increments into 32-bit error and 48-bit bit counts per lane and counts the
trainings completed since RESET_N. Every lane figure is published with the
counter snapshot, in the same reg_clk cycle as the other counters.

The sweep result is the eye that the last sweep chose: its first tap, its
width in taps (0 when the sweep found no eye) and the tap chosen in it. The
sweep judges groups of four taps, so the first tap and the width are
multiples of 4. The chosen tap is the one that GOTO aims for after the
choice, the first tap plus half the width less one (tap 63 for an eye from
tap 0 of width 128). An rx reset clears the sweep figures, and they
read 0 until the lane's next sweep, which in the receive test mode comes only
after exit. The register domain takes a lane's kept tap only from a report
that carries a completed training, so an rx reset does not change it.

A count of 1e12 bits takes 1,667 s of one lane at 600 Mb/s, and the 48-bit
count wraps only after about 130 hours. An increment carries about 30 nibbles
and at most four times as many errors, well inside its two 8-bit fields.

A PLL_CORE unlock stops reg_clk, for up to about 1 ms, while the lanes go on
checking in the receive test mode. No report crosses in that time, and the
8-bit counts since the last report wrap, so the counts of that time are lost
modulo 256. In simulation the lane monitor stops with an error on such an
overflow. A bit error rate run that spans a PLL_CORE unlock is void and must
be restarted. The host sees the unlock in STATUS.PLL_CORE_UNLOCK and
IRQ_STATUS bit 2.

Frame watchdog
~~~~~~~~~~~~~~

FRAME_TIMEOUT gives a time in microseconds. When no good frame start has
arrived for that time, the watchdog sets IRQ_STATUS.FRAME_TIMEOUT and adds one
to FRAME_TIMEOUTS. A value of 0 turns it off, and that is the reset value.

The timer counts reg_clk cycles, 50 to a microsecond, from its restart, so it
fires 50 x FRAME_TIMEOUT cycles after the last restart. It restarts at each
of these:

* a good frame start, that is an INPUT_FRAMES increment reaching the register
  domain (a row-0 packet with the frame-start flag and a good CRC, whether
  or not the core opens a frame for it),
* every accepted write of FRAME_TIMEOUT,
* the exit from the receive test mode,
* the return of the receive clock.

After it has fired the watchdog stays quiet until the next restart, so a
stoppage of any length gives one interrupt and one count. A restart in the
cycle of the expiry wins, and no expiry is signalled.

The timer is held at its restart value, as at a restart, while RX_PRBS is set
and while the synchronized level of STATUS.RX_CLOCK_PRESENT is 0. The last
held reg_clk cycle counts as the restart, so the timer runs from the exit or
from the clock's return. The watchdog therefore never fires in the receive
test mode or while the receive clock is absent, which has the CLOCK_LOSS
interrupt of its own. A stoppage after the clock returns is timed afresh and
reported, also when the watchdog had fired before the loss. An rx reset with
the clock present does not hold the timer.

The largest value, 2^20 - 1 us (1.05 s), covers 62 frame times at 60 frames
per second. A value of a few frame times (50,000 us for three frames) reports
a stoppage without a false alarm on a frame that arrives a little late.

Sizes and margins
-----------------

The figures in this section are engineering estimates. They will be replaced by
the figures of the synthesis and out-of-context runs.

Block RAM
~~~~~~~~~

Every row slot of a store has its own blocks (2048 entries of 9 bits each), so
the two ports of a block can read two adjacent columns of one row.

=======================================================  ======
unit                                                     blocks
=======================================================  ======
pixel FIFO, 1,024 entries of 66 bits                     4
backward store, 22 slots of 3 blocks (27 bits, 24 used)  66
forward flow and image delay, 10 slots of 5 (40 bits)    50
window store, 6 slots of 5 (41 bits)                     30
range tables, 4 copies for each of 7 weight generators   28
range-table staging, two banks of 512                    1
transmit line buffer, three rows                         6
total, of 208                                            185 (89%)
=======================================================  ======

At R = 8 the backward store has 20 slots (60 blocks) and the delay 9 (45), so
the design needs 174 blocks (84%).

Each weight generator makes seven lookups of wr a cycle, and a block has two
ports, so it needs four copies. The line buffer keeps two memories of 3
blocks each (2048 words of 27 bits), which hold three rows of at most 1280
words of 26 bits.

Pixel FIFO
~~~~~~~~~~

An entry is 66 bits (2 kind bits and 64 data bits), and 4 blocks at 1024x18
give 1,024 entries of 72 bits. The link delivers at most one entry every 2
rx_sclk cycles (75 M entries/s, one every 1.2 core cycles), and the core reads
one a cycle (90 M/s), so any backlog drains at 15 M entries/s.

The read side runs on credits, so that its pop never waits for the ingest:

* The ingest has four slots in front of its entry register, and the FIFO
  holds one credit for each.
* A pop spends a credit. The entry passes the block RAM's read register and
  the FIFO's output register and is pushed to the ingest two cycles later.
* The ingest writes every pushed entry into a slot and returns the credit from
  a register in the cycle after the entry has moved on into the entry
  register.

A credit comes back four cycles after it was spent, so four credits keep one
pop every cycle while the ingest takes one entry a cycle. While the ingest
waits, the slots take the entries already popped and the FIFO stops popping.
Those entries are held by the ingest, not by the block RAM. The fill of the
block RAM comes from the stalls of the read side:

.. list-table::
   :header-rows: 1

   * - stall
     - core cycles
     - entries
   * - pixels held from the row end until the step of that row has issued
       its first read
     - about 20
     - 17
   * - apply step at a frame start (after an error or a core reset)
     - 600
     - 500
   * - pointer synchronizers
     - 4
     - 4
   * - total
     -
     - about 520

A frame-start header that meets the apply guard of any other apply (frame
end, error or idle) waits only until that apply has loaded the scalars, about
20 cycles after its request, so its backlog of about 20 entries stays far
below that of the 600-cycle stall above.
The largest fill is about half the depth. A backlog of 500 entries drains in
33 us (1.5 line times), well before row step 9, which runs the frame's first
check. The apply stall delays only the ingest, because S(k) does not wait for
the FIFO. An overflow would lose data and is treated as an input error.

Multipliers
~~~~~~~~~~~

======================================================  ==========
use                                                     MULT18X18D
======================================================  ==========
bilinear blend, 4 neighbours x 2 components             8
round-trip squares, eu and ev                           2
weights, ws x wr, 7 per weight generator                49
total, of 156                                           59 (38%)
======================================================  ==========

Flip-flops of the medians
~~~~~~~~~~~~~~~~~~~~~~~~~

The medians carry no samples through their register levels. The window slides
one column every cycle with no stall inside a row step, so every stage takes its
samples from one shared tapped delay line of window columns. Only the weights
and the per-sample candidate flags ride the pipeline, and the two components
share the weights because they run in lockstep.

=====================================================  =====================
part                                                   FFs
=====================================================  =====================
weights, 49 x 8                                        392 a level
candidate flags, 2 x 49                                98 a level
known-below sums 2 x 14, window total 14               42 a level
result bits 2 x 12, tag about 16                       40 a level
pipeline, 572 a level over 36 to 48 levels             20,600 to 27,500
adder-tree registers inside the 12 stages, 2 medians   1,800 to 4,300
tapped delay line, 7 rows x 24 bits x (7 + 36 to 48)   7,200 to 9,200
two medians                                            about 30,000 to 41,000
=====================================================  =====================

With about 10,000 FFs for the rest of the design the total is about 40,000 to
51,000 of 83,640 (48% to 61%). Carrying the samples through every level instead
would cost 1,100 to 1,700 FFs a level and would not fit.
