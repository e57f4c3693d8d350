Timing budgets
==============

Each external interface has a budget below. Figures marked *assumed* are
either SoC or board figures that the board design must confirm, or ECP5 figures
that we typed in from the ECP5 and ECP5-5G Family Data Sheet but could not
check against its current revision in this work. Routed figures come from the
proof run in ``runs/io_proof.md`` unless noted.

Receive link
------------

Each of the eight lanes runs at 600 Mb/s, so the bit time is 1.667 ns. The
forwarded clock is 300 MHz and arrives edge-aligned with the data. IDDRX2F
samples on both edges of rx_eclk. Each lane has its own DELAYF. The receiver
trains a lane on the 1100 nibble after power-up, and after that only when the
lane has left training (its gap check between packets found a nibble that is
neither training nor its sync), after an rx reset or a receive clock loss, and
at the exit from the receive test mode. Training moves the lane's delay
through the eye, finds both edges and sets the tap to the middle. With an
undisturbed link LANE_TRAININGS stays at 1 over any number of frames (six in
``runs/probe_figures.md``).

Training removes every static offset between a lane and the clock, which
covers the SoC's lane-to-lane skew, the board's trace mismatch and the
difference between the clock insertion delay and the data input path. The
budget therefore carries what varies from bit to bit and what moves after the
last training, which may span the whole operating time and temperature range.
A host can have every lane trained again by a soft rx reset between frames.

================================================  =====  ==========================================
item                                              ps     source
================================================  =====  ==========================================
bit time at 600 Mb/s                              1667
SoC output skew and jitter, data to clock, p-p    250    assumed (SoC)
board crosstalk and intra-pair skew, p-p          100    assumed (board)
forwarded clock duty-cycle distortion             100    assumed (SoC), 3 % of 3.333 ns
ECP5 input setup, x2 gearing                      321    assumed (data sheet)
ECP5 input hold, x2 gearing                       321    assumed (data sheet)
DELAYF quantization, one tap                      25     assumed (data sheet tap step)
drift of the sample point since the training      320    assumed, +-5 % of the 3.2 ns DELAYF range
total consumed                                    1437
margin                                            230    14 % of the bit time
================================================  =====  ==========================================

The ECP5 figures are the setup and hold for generic x2 input gearing with a
centred clock and the DELAYF tap step, from the ECP5 and ECP5-5G Family Data
Sheet (section DC and Switching Characteristics, High-Speed I/O Interface
timing and the input delay step). The data sheet's own receive figures assume
that the tools place the clock, which is why our training centres the sample
point instead.

The delay range must reach the middle of the eye from any starting offset. The
offset repeats every bit time, and ALIGNWD corrects a slip of whole bits, so
the DELAYF needs at least one bit time of range, 67 taps at 25 ps. It has 128
taps (3.2 ns at the assumed step).

Transmit link
-------------

Each of the four lanes and the clock lane is an ODDRX2F on the same tx_eclk in
bank 3. The clock lane sends the nibble 1010 every tx_sclk cycle, so its edges
fall on the data transitions and the clock is edge-aligned at the pins, as the
interface document states. The SoC receiver centres its own sampling point.

================================================  =====  ==========================================
item                                              ps     source
================================================  =====  ==========================================
bit time at 600 Mb/s                              1667
ODDRX2F output skew, data before clock            160    assumed (data sheet, x2 output, aligned)
ODDRX2F output skew, data after clock             160    assumed (data sheet, x2 output, aligned)
valid window at the FPGA pins                     1347
board skew between pairs, p-p                     100    assumed (board)
valid window at the SoC pins                      1247
================================================  =====  ==========================================

The output skew figures are the data-invalid-before and data-invalid-after
clock figures for generic x2 output gearing with an aligned clock, from the
same data sheet section. The SoC's setup and hold and its deskew range must fit
inside the 1247 ps window. With an assumed SoC requirement of 600 ps this
leaves 647 ps.

Host port
---------

SPI runs in mode 0 and reg_clk (50 MHz, 20 ns) oversamples SCK, CS_N and MOSI
through two-flop synchronizers. The slave takes MOSI on the rising SCK edge
that it sees and changes MISO on the falling SCK edge that it sees, one
reg_clk cycle after the second synchronizer flop shows it. MISO must then
reach the host before the next rising SCK edge, half an SCK period later.

================================================  =====  ============================================
item, from the falling SCK edge at the pin        ns     source
================================================  =====  ============================================
SCK input buffer                                  1      assumed, not in nextpnr's delays
SCK routing to the first flop                     4      bound, routed 0.75 ns (release 3.1)
wait for the first sampling reg_clk edge          20     one reg_clk period, worst case
second synchronizer flop                          20
MISO register update after the edge is seen       20
reg_clk to the MISO pad, fabric part              10     bound, routed 4.34 to 6.34 ns (release 3.1)
LVCMOS33 output buffer, 8 mA, slow slew           5      assumed (data sheet)
board flight, SCK in and MISO out                 2      assumed (board)
host MISO setup                                   5      assumed (host)
total, at most half an SCK period                 87
================================================  =====  ============================================

Half an SCK period must be at least 87 ns, so SCK may not exceed 5.75 MHz with
an exact 50 % duty cycle. We set the highest SCK at 5 MHz with a duty cycle
between 45 and 55 %, which gives a shortest half period of 90 ns and 3 ns of
margin.

The other host requirements follow from the same synchronizers:

* MOSI is taken by the same reg_clk edge that first sees SCK high, so it must be
  stable from 5 ns before the rising SCK edge to 30 ns after it. A host that
  changes MOSI on the falling edge meets this at 5 MHz.
* SCK high and low times must each be at least 30 ns, so that every level is
  sampled at least once.
* CS_N must fall at least 50 ns before the first rising SCK edge and stay high
  at least 100 ns between accesses, so that the slave sees it through its
  synchronizer.
* SPI_MISO is enabled straight from the CS_N pin. The fabric part of that path
  is bounded at 10 ns in the crossing table (2.32 to 2.44 ns routed on the
  four seeds of the release-3.1 run).

SPI input routes
~~~~~~~~~~~~~~~~

The first flop of each pin synchronizer is fixed in the slice row under its
pad. After routing, ``scripts/pnr_async_paths.py`` writes the route from each
pad cell to its first flop, and the audit checks it against the bound below.
On the four seeds of the release-3.1 run the routes were 0.75 ns for SCK and
MOSI and 0.77 to 0.79 ns for CS_N (``runs/release_3_1.md``).
The edge that first sees SCK high falls up to one reg_clk period after SCK
reaches its flop, and takes MOSI in the same edge. The MOSI route may then be
longer than the SCK route by less than the 5 ns of the MOSI window before the
SCK edge, and shorter by less than its 30 ns after the edge less the 20 ns
period. The skew bound of
2 ns leaves 2.7 ns and 7.7 ns of that window after 0.3 ns of flop setup and
hold. Both pins use the same standard in the same bank, so their input
buffers are taken as equal.

=========  ==============  ========  ===================
pin        first flop      bound ns  skew to spi_sck ns
=========  ==============  ========  ===================
spi_sck    sck_pipe[0]     4.00      -
spi_cs_n   cs_n_pipe[0]    4.00      -
spi_mosi   mosi_pipe[0]    4.00      2.00
=========  ==============  ========  ===================

These are the figures of the host timing table in the interface document
(Interface, section Host port), and the top-level testbench checks every SPI
access of every scenario against them.
