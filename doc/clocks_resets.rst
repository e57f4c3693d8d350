Clocks and resets
=================

The device has three clock sources. The 25 MHz board oscillator feeds two
PLLs, PLL_TX for the transmit link and PLL_CORE for the datapath and the
register port. The SoC's forwarded receive clock drives the receive link and is
unrelated to the oscillator, so it may drift, stop and return at any time.
``rtl/top/clock_reset.v`` holds the PLLs, the clock gates, the transmit edge
clock, every reset synchronizer and the receive clock supervisor.
``rtl/top/rx_phy.v`` holds the receive edge clock and divider.

PLLs
----

90 MHz and 300 MHz share no VCO frequency inside the 400 to 800 MHz range of
the ECP5 PLL, so each link rate and the datapath get their own PLL. Both PLLs
use CLKOP as feedback, so CLKOP = 25 MHz x CLKFB_DIV / CLKI_DIV and every output
is VCO / its own divider.

==============  ========  =========  ==========  ========  =================  ============
PLL             CLKI_DIV  CLKFB_DIV  PFD         VCO       outputs            CPHASE
==============  ========  =========  ==========  ========  =================  ============
PLL_TX          1         12         25 MHz      600 MHz   CLKOP /2 300 MHz   CLKOP 1
PLL_CORE        5         18         5 MHz       450 MHz   CLKOP /5 90 MHz    CLKOP 2
                                                           CLKOS /9 50 MHz    CLKOS 2
==============  ========  =========  ==========  ========  =================  ============

All FPHASE values are 0. Equal CPHASE values give CLKOP and CLKOS of PLL_CORE
the same phase. That relation is not relied on, because every crossing between
core_clk and reg_clk is synchronized. The loop filter settings (ICP_CURRENT 12,
LPF_RESISTOR 8) are the ones ecppll gives for these dividers.

nextpnr places PLL_TX at the lower-right site (EHXPLL_LR), which the
oscillator ball W25 feeds directly. PLL_CORE takes the oscillator from a
primary clock through an always-enabled DCCA (``clk25_gate``), never from a
PLL_TX output, so a transmit PLL fault cannot stop reg_clk. nextpnr places it
at the upper-left site. Without the DCCA nextpnr fed PLL_CORE through general
routing (``runs/io_proof.md``).

Edge clocks
-----------

The receive edge clock comes from the forwarded clock on PCLKT6_1 (H3) through
the ECLKSYNCB of bank 6 (rx_eclk, 300 MHz). CLKDIVF divides it by two into
rx_sclk (150 MHz), which clocks the IDDRX2F cells and the receive fabric. The
transmit edge clock is PLL_TX CLKOP through the ECLKSYNCB of bank 3 (tx_eclk,
300 MHz), and CLKDIVF gives tx_sclk (150 MHz) for the ODDRX2F cells and the
transmit fabric. nextpnr promotes both edge clocks to ECLK0 of their banks and
both divided clocks to primary clocks.

Clock gates
-----------

core_clk and reg_clk reach the fabric through DCCA gates (``core_gate`` and
``reg_gate``) that are open only while PLL_CORE is locked. PLL_CORE LOCK has a
single load, the lock flop ``core_unlocked``. It is set asynchronously by a low
LOCK and cleared on the first rising edge of core_pll after LOCK rises, and
every other use of the lock takes its output. Each gate enable is synchronized
to its own ungated PLL output by two flops and then taken by a flop on the
falling edge, so the gate opens while the clock is low. A falling LOCK sets the
lock flop, which clears both synchronizers and the reg_clk enable
asynchronously, because the PLL output is then no longer trusted. The core_clk
enable is cleared by the last stage of its synchronizer, so that the only
core_pll paths from the lock flop are full-cycle paths. core_pll reaches the
fabric on general routing, not on a primary clock, and with the lock flop
clearing the enable directly the skew between the corner and the gate failed
the half-cycle path to the enable in one seed (core_pll at 70.5 MHz against
90 MHz, ``runs/pnr10_lock_and_queue.md``). We assume that the DCCA closes without
a runt pulse when CE falls during a high phase. We could not check this in the
ECP5 sysCLOCK documentation. While the gates are closed reg_clk and core_clk
stop, the core is held in reset and the register logic keeps its state.

Clock table
-----------

This table is frozen. The constraint column gives the FREQUENCY line of
``constraints/mansard.lpf`` for each clock, or ``derived`` where nextpnr
derives the frequency from a PLL or an edge clock and no LPF line exists. The
net column is the net name nextpnr reports.

==========  ===========================  =========  ==========  ===========================================
clock       net                          frequency  constraint  source
==========  ===========================  =========  ==========  ===========================================
clk25       clk25                        25 MHz     PORT        oscillator on W25, LVCMOS25
clk25_pll   u_clock_reset.clk25_global   25 MHz     derived     clk25 through clk25_gate (DCCA) to PLL_CORE
rx_clk      rx_clk                       300 MHz    PORT        forwarded clock on H3 (PCLKT6_1)
rx_eclk     rx_eclk                      300 MHz    derived     rx_clk through ECLKSYNCB, bank 6
rx_sclk     rx_sclk                      150 MHz    NET         CLKDIVF /2 of rx_eclk
tx_pll      u_clock_reset.tx_pll_out     300 MHz    derived     PLL_TX CLKOP
tx_eclk     tx_eclk                      300 MHz    NET         tx_pll through ECLKSYNCB, bank 3
tx_sclk     tx_sclk                      150 MHz    NET         CLKDIVF /2 of tx_eclk
core_pll    u_clock_reset.core_pll_out   90 MHz     derived     PLL_CORE CLKOP
core_clk    core_clk                     90 MHz     NET         core_pll through core_gate (DCCA)
reg_pll     u_clock_reset.reg_pll_out    50 MHz     derived     PLL_CORE CLKOS
reg_clk     reg_clk                      50 MHz     NET         reg_pll through reg_gate (DCCA)
==========  ===========================  =========  ==========  ===========================================

One line time (22.222 us) is exactly 2000 core_clk cycles and 3333.3 cycles of
rx_sclk or tx_sclk.

Resets
------

Every domain reset is active high, asserted asynchronously and released by a
three-flop synchronizer (``reset_sync``) clocked in its own domain. The
receiving logic may use it as a synchronous or an asynchronous reset.

The reg_clk and core_clk synchronizers are set directly by their asynchronous
sources. A PLL_TX unlock is caught by a two-flop reset synchronizer in reg_clk
(``tx_unlock_sync``), set asynchronously by the low LOCK and released two
reg_clk edges after LOCK returns, so an unlock of any length, even one that
begins and ends while reg_clk is stopped, holds the transmit sequencer idle
for at least one edge and shows in the status. The rx and tx synchronizers
are set by a request flop, a reg_clk flop of their own that reg_reset (and
for tx the held unlock) sets asynchronously and that otherwise copies the
start-up sequencer's done flag one cycle ahead. The request flop asserts and releases the reset in the same
cycles as the done flag did when it drove the synchronizer directly. Each
request flop is fixed beside its synchronizer (``doc/floorplan.rst``), so the
crossing into the link clock is one short route, and the route from the pin
or the PLL, which may cross the die, ends in reg_clk and is held to its period.
Without the request flops RESET_N set the rx synchronizer through 6.72 ns of
route and LUT against the 6.67 ns of one rx_sclk period
(``runs/pnr6_reset_requests.md``).

============  ========  =================================  =============================================
reset         clock     set asynchronously by              held by (reg_clk)
============  ========  =================================  =============================================
reg_reset     reg_clk   RESET_N
core_reset    core_clk  RESET_N, the lock flop (PLL_CORE
                        unlock), soft core reset
rx_reset      rx_sclk   reg_reset, through its request     receive supervisor (clock absent, loss, soft rx
                        flop                               reset, start-up sequence not finished)
tx_reset      tx_sclk   reg_reset and the held PLL_TX      transmit start-up sequence not finished (held
                        unlock, through its request flop   by reg_reset, the held unlock or a soft tx
                                                           reset)
============  ========  =================================  =============================================

A request flop must not see its set released at a reg_clk edge while its
input is low, or it could go metastable and pass a runt pulse to the
synchronizer. Both sets come from reg_clk flops, so they fall just after a
reg_clk edge, a timed path, and at the next edge the sequencer that they held
idle still gives a high input. Taking the set from the pin or the LOCK output
directly would release it at any moment: a PLL_TX unlock of 12 ns between two
reg_clk edges, or a relock while reg_clk is stopped, then released the tx
reset without a start-up sequence and without a status change (the clocking
check makes both cases).

The core keeps its direct assertion. RESET_N and the lock flop set its
synchronizer without a clock, each within one core_clk period (11.11 ns). A
reg_clk request flop would not help it, because reg_clk is stopped while
PLL_CORE is unlocked, so after a relock the request flop would fall only on
the first reg_clk edge and the core would leave reset later than it does now.

The lock flop is fixed in the slice column beside PLL_CORE
(``scripts/pnr_pre_place.py``), so the untimed route from LOCK is short, and
the routes from the flop to its loads are timed paths of core_pll or
crossings from it. Before it, LOCK itself drove thirteen flops across the die:
the gate synchronizers of both clocks, the core reset synchronizer and the
unlock flops and lock status of the register block. The router's tree over
these loads reached 11.31 ns at the core_clk gate synchronizer in one seed
of release 2.1, over the 11.11 ns bound (``runs/pnr10_lock_and_queue.md``).

The soft resets are reg_clk levels from the register block, each straight from
a flop because the soft core reset asserts core_reset asynchronously. A domain
is held while its level is high and released through its own synchronizer
after the level falls. A soft rx or tx reset also reruns that link's start-up
sequence.

At power-up the resets are released in this order:

#. Both PLLs lock. The lock flop is cleared on the first rising edge of
   core_pll after PLL_CORE LOCK rises. The core_clk gate opens on the fourth
   falling edge of core_pll after LOCK rises, and the reg_clk gate on the
   third falling edge of reg_pll after the lock flop is cleared, the third
   or fourth after LOCK.
#. reg_reset and core_reset are released on the third edge of their clocks
   after RESET_N rises, or after the clock starts if RESET_N rose first.
#. Once reg_reset is released and PLL_TX LOCK is seen in reg_clk, the transmit
   start-up sequence runs (32 reg_clk cycles) and tx_reset is released three
   tx_sclk edges after it ends.
#. The receive supervisor waits for a full acceptance window with the receive
   clock in tolerance, runs the receive start-up sequence (88 reg_clk cycles)
   and releases rx_reset three rx_sclk edges after it ends.

In the testbench run of ``runs/io_proof.md`` every domain was out of reset
13.7 us after RESET_N rose, with the PLL model locking after 64 reference
cycles.

Resets of one domain
--------------------

The datapath side of each reset is in the specification. In the clocking logic
a reset or fault of one domain alone does this:

==================  =====================================================================
event               effect in the clocking logic
==================  =====================================================================
RESET_N             All four resets assert. The supervisor and the transmit sequencer
                    return to idle and start again as at power-up.
soft core reset     core_reset only. No clock stops.
soft rx reset       rx_reset, then a full receive start-up sequence after the level falls.
                    The loss detector is blanked throughout, so no loss is reported.
soft tx reset       tx_reset, then a full transmit start-up sequence. tx_clk and the
                    data pairs stop for about 0.5 us while the edge clock is stopped.
PLL_CORE unlock     The lock flop is set at once, and through it core_reset asserts and
                    core_clk and reg_clk stop. The sticky unlock flag is set
                    asynchronously, and ``pll_core_unlocked`` (the lock flop) resets
                    the SPI transaction state. Registers keep their values.
PLL_TX unlock       tx_reset asserts at once. After relock the transmit start-up
                    sequence runs again.
receive clock loss  rx_reset asserts within 0.72 us. The rest is below.
==================  =====================================================================

Gearing start-up sequence
-------------------------

Every ECLKSYNCB, its CLKDIVF and the DDR cells behind it start through the same
sequence (``gear_startup``), run from reg_clk. The divider and the DDR cells
leave reset while the edge clock is stopped, so they all start on the same edge
when it runs again and the word boundary of every lane is fixed relative to
sclk.

=========  ===============  ===========================  ==================  ==================
step       ECLKSYNCB STOP   CLKDIVF, IDDRX2F, ODDRX2F    reg_clk cycles, rx  reg_clk cycles, tx
                            RST
=========  ===============  ===========================  ==================  ==================
idle       0                0                            while held          while held
reset      0                1                            8                   8
stop       1                1                            8                   8
release    1                0                            8                   8
settle     0                0                            64                  8
ready      0                0                            until held again    until held again
=========  ===============  ===========================  ==================  ==================

The receive sequencer idles with the edge clock running and the divider out of
reset, because the activity detector counts a divider on rx_sclk. Word
alignment with ALIGNWD follows in the receive fabric after rx_reset is
released.

Receive clock supervision
-------------------------

A six-bit counter on rx_sclk runs free, and no reset reaches it. Its top bit
toggles every 32 rx_sclk cycles (213.3 ns at 150 MHz), so it keeps showing a
returning clock while the rx domain is held. The bit is synchronized into
reg_clk by two flops and each of its edges is counted there.

=============================  ===========================  ======================================
parameter                      value                        meaning
=============================  ===========================  ======================================
divider                        2^6 rx_sclk cycles           one edge every 10.7 reg_clk cycles
loss timeout                   32 reg_clk cycles (640 ns)   no edge for this long is a loss
acceptance window              512 reg_clk cycles           10.24 us
edges accepted in a window     45 to 51 (48 expected)       rx_sclk from 140.6 to 159.4 MHz
settling time                  64 reg_clk cycles (1.28 us)  after the sequence, detector blanked
=============================  ===========================  ======================================

The supervisor starts with the clock taken as absent. It counts edges over
consecutive windows, and the first window with a count inside the accepted
range marks the clock present and starts the receive start-up sequence.
rx_reset is held from the start of the absence until the sequence has settled.
The loss detector runs only once the sequence has settled and no soft rx reset
is held, so the sequence that stops rx_sclk on purpose cannot report a loss.
STATUS.RX_CLOCK_PRESENT shows the supervisor's decision, which a soft rx reset
and the sequence after it leave unchanged. A clock that stops during a soft rx
reset is therefore reported only once the reset has ended and the sequence has
settled.

A loss is detected when no divider edge arrives for 32 reg_clk cycles. The last
divider edge is at most 1 to 2 reg_clk cycles older in reg_clk than in rx_sclk,
and the loss flag and the end of the ready state each take one more cycle, so
rx_reset asserts at most 2 + 32 + 2 cycles (0.72 us) after the last divider
edge, which cannot come after the last rx_sclk edge. The specification allows
2 us. The testbench stopped the clock at eight phases across the divider
period and measured at most 0.686 us to the loss report and 0.706 us to
rx_reset (``runs/io_proof.md``). The clocking check, with the request flops,
measures 0.672 us and 0.692 us, as it does without them.

A returning clock is released after one to two windows plus the sequence,
12.0 to 22.2 us. The testbench measured 19.96 us.

Clock-domain crossings
----------------------

nextpnr cannot take false paths, so every crossing is timed as a normal path
and reported in its cross-domain summary (``Max delay <from> -> <to>``). The
routed delay of each crossing must be under the bound below, which is the
receiving clock's period. A Gray-coded pointer can step on consecutive edges
of its own clock, so its crossing is bounded by the shorter of the two
periods. A synchronizer then resolves within its own cycle and a Gray-coded
pointer cannot be seen with two bits from different source cycles. The audit script checks every such line of a routed log against this
table. A pair of domains that the table does not list is a failure.

========  ========  =================================================  ============================================  ========
from      to        what                                               method                                        bound ns
========  ========  =================================================  ============================================  ========
rx_sclk   core_clk  pixel FIFO write pointer, reader-ready handshake   Gray pointer, two-flop synchronizers          6.67
core_clk  rx_sclk   pixel FIFO read pointer, reader ready              Gray pointer, two-flop synchronizers          6.67
rx_sclk   reg_clk   activity divider, rx_reset seen, lane status,      two-flop level synchronizers, req/ack with    20.00
                    lane reports                                       held data
reg_clk   rx_sclk   rx reset request, gearing controls, LINK_TEST      reset synchronizer, STOP and RST change       6.67
                    RX_PRBS, tap commands                              only while the edge clock is stopped,
                                                                       two-flop synchronizer, req/ack with held
                                                                       data
core_clk  tx_sclk   line buffer, launch request with held row, frame,  dual-clock RAM read after the handshake,      6.67
                    valid flag, width and last-row flag                four-phase req/ack
tx_sclk   core_clk  launch acknowledge and its sent flag               two-flop synchronizer, flag held under it     11.11
reg_clk   core_clk  configuration apply request, soft core reset       req/ack with frozen data, reset synchronizer  11.11
core_clk  reg_clk   apply acknowledge, frame statistics, core status   req/ack with held data, level synchronizer    20.00
tx_sclk   reg_clk   transmit counters, frame-end and unsent-frame      req/ack with held data, level synchronizer    20.00
                    events, tx_reset seen
reg_clk   tx_sclk   tx reset request, gearing controls, LINK_TEST      reset synchronizer, as for rx, two-flop       6.67
                    TX_PRBS                                            synchronizer
async     reg_clk   SPI SCK, CS_N, MOSI pins and PLL_TX LOCK, RESET_N  two-flop synchronizers, asynchronous          20.00
                    to the reg reset synchronizer, PLL_TX LOCK to      assertion of the resets
                    the unlock synchronizer
async     core_clk  RESET_N to the reset synchronizer                  asynchronous assertion only                   11.11
async     core_pll  PLL_CORE LOCK to the lock flop                     asynchronous set only                         11.11
core_pll  core_clk  lock flop to the reset synchronizer                asynchronous assertion only                   11.11
core_pll  reg_pll   lock flop to the reg_clk gate enable               asynchronous clear, two-flop synchronizer     20.00
core_pll  reg_clk   lock flop to the lock status and the unlock flops  two-flop synchronizer, asynchronous set        20.00
reg_clk   async     SPI_MISO and IRQ_N output paths                    pin timing, see the timing budgets            10.00
async     async     CS_N to the SPI_MISO output enable                 pin timing, see the timing budgets            10.00
========  ========  =================================================  ============================================  ========

The pixel FIFO's read side is paced by credits, all in core_clk. The FIFO pops
its block RAM only against one of four credits and pushes the entry from an
output register, and the ingest returns a credit from a register when an entry
leaves its four slots. No path from the ingest reaches the read pointer or the
RAM read enable. Either FIFO reset clears both pointers and the credit count.
While rd_in_reset is high the ingest clears its slots and any credit in flight,
so the count restarts full at both ends. The ingest's entry register keeps its
entry through an rx reset.

The transmitter takes no configuration value from the core. The width and the
last-row flag of each row travel with the launch request, are held while it
is high and are sampled in tx_sclk only after the request has passed its two
flops, like the row, frame and valid flag.

A frame's statistics and its frame-end event reach reg_clk by separate
crossings, and the register block publishes on the event only when the
statistics have arrived. The statistics leave core_clk when the frame closes,
at or before the launch with the last-row flag. The event follows that
launch through the launch handshake, the framer and the transmit event
crossing, at least 40 ns (two reg_clk cycles) later than the statistics for
an end marker, and a whole packet later for a row.

The gate enables of core_clk and reg_clk are synchronized inside the ungated
PLL clock domains (``core_pll``, ``reg_pll``), which carry nothing else but
the lock flop in core_pll.

nextpnr does not time a path that starts at a PLL LOCK output, so no
``Max delay`` line covers them. After routing, ``scripts/pnr_async_paths.py``
writes every path from the RESET_N pin and from each LOCK output through LUTs
to a flop into ``async_paths.tsv`` in the seed's folder. PLL_CORE LOCK has one
such path, to the lock flop. It adds nextpnr's
route delays, 0.31 ns for each LUT and 0.29 ns of LSR setup, the largest LUT
and setup figures in nextpnr's own path reports, so its figure for a RESET_N
path is at or above nextpnr's. The audit checks each path of that table
against the bound of async to the flop's clock.

Link test crossings
~~~~~~~~~~~~~~~~~~~

The link test and the lane reports add no pair of domains. Their crossings
join the rows above and are listed here by signal, each with the bound of its
pair.

.. list-table::
   :header-rows: 1
   :widths: 10 10 34 36 10

   * - from
     - to
     - signal
     - synchronizer
     - bound ns
   * - reg_clk
     - rx_sclk
     - LINK_TEST.RX_PRBS
     - two-flop synchronizer (``sync_bit``) in ``link_rx``, reset to 0 by
       rx_reset
     - 6.67
   * - reg_clk
     - tx_sclk
     - LINK_TEST.TX_PRBS
     - two-flop synchronizer in ``link_tx``, reset to 0 by tx_reset, acted
       on only between packets
     - 6.67
   * - reg_clk
     - rx_sclk
     - tap command, a lane mask and eight taps (64 bits)
     - ``hold_cross``, held data under a four-phase req/ack whose ends reset
       to idle (reg_reset, rx_reset). Its acknowledge returns to reg_clk
       under the rx_sclk to reg_clk bound.
     - 6.67
   * - rx_sclk
     - reg_clk
     - lane report, 48 bits for each of the eight lanes
     - one ``hold_cross`` per lane, its hold register beside the lane, so
       the long route to the register block is the bounded crossing and not
       an rx_sclk path. Its acknowledge returns under the reg_clk to rx_sclk
       bound.
     - 20.00
   * - tx_sclk
     - core_clk
     - launch sent flag
     - held data, stable while the launch acknowledge is high, sampled in
       core_clk only after the acknowledge has passed its two flops
     - 11.11
   * - tx_sclk
     - reg_clk
     - unsent last-row launch
     - fourth event of the transmit counter crossing (``event_cross``)
     - 20.00

The lane reports do not join the receive counter crossing. Its pending flops
in the register block are fed from the rx reset flop across the array and set
the worst rx_sclk path of the whole design, so the lane counts are
accumulated beside their lanes and only the bounded crossing spans the die.

Resets of the link test logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - logic
     - clock
     - reset
   * - LINK_TEST, FRAME_TIMEOUT, the watchdog and FRAME_TIMEOUTS, LANE_TAP
       and the kept taps, the live and published lane figures, the source of
       the tap command crossing and the target of the lane report crossings
     - reg_clk
     - reg_reset
   * - RX_PRBS synchronizer, lane checkers, the trainers' hold, the target
       of the tap command crossing
     - rx_sclk
     - rx_reset
   * - reset of the pixel FIFO write side and the deframer
     - rx_sclk
     - a flop set by rx_reset and by the synchronized RX_PRBS
   * - lane count increments and the source of the lane report crossings
     - rx_sclk
     - a flop beside the lanes, set asynchronously by rx_reset and cleared
       at the next rx_sclk edge after it
   * - TX_PRBS synchronizer, the mode in effect, the PRBS generators and the
       sent flag
     - tx_sclk
     - tx_reset

The kept taps are reset only by reg_reset, so the tap of a lane's last
training survives an rx reset in the receive test mode.

Primitive models
----------------

Simulation uses our own small models of the ECP5 cells in ``sim/ecp5``. They
run in Icarus and in Verilator, with or without ``--timing``.

==========  ==================================================================================
cell        model and its limits
==========  ==================================================================================
EHXPLLL     Measures the CLKI period and drives each enabled output at its divider ratio from
            the VCO with ``#`` delays. Output phases, the phase-shift ports and STDBY are
            ignored. LOCK rises after 64 CLKI edges. ``force_unlock`` drops LOCK and stops the
            outputs. Without ``--timing`` in Verilator the outputs come from registers that the
            C++ harness toggles.
DCCA        An AND gate of CLKI and CE.
ECLKSYNCB   Takes STOP on the falling edge of ECLKI and gates the clock with it. The device
            needs a few more edges than the model.
CLKDIVF     Divide by two only, output low while RST is high. ALIGNWD is ignored.
DELAYF      Passes the data undelayed and keeps a tap count (0 to 127) for the testbench,
            which applies its own eye model. LOADN reloads DEL_VALUE, MOVE steps one tap.
IDDRX2F     Samples D on both ECLK edges and presents four bits on SCLK, Q0 earliest. Each
            SCLK cycle with ALIGNWD high moves the word boundary by one bit, wrapping after
            four. The device's internal latency is not modelled.
ODDRX2F     Registers D0 to D3 on SCLK and sends them in the next SCLK cycle, D0 first, on
            both ECLK edges. The word starts on the ECLK edge on which SCLK rises.
==========  ==================================================================================
