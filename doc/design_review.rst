Design review
=============

The architecture plan was reviewed before any design work. Each fault below
was shown with a concrete case worked through the plan, and the plan was
changed. Rows DR-1 to DR-10 are from the first reading. Rows DR-11 to DR-13
came from a second reading and are fixed in ``doc/specification.rst``.

The last column names the test or run that covers each row and its result on
the current tree. Later changes to the architecture get the same review and
add rows here. DR-14 came from the sequencer's unit tests. DR-15 came from a
top-level case of a frame start soon after a core reset, DR-16 and DR-17
from register accesses made in the first cycle after a reset, DR-18 from a
mismatch seen once after a commit, and DR-19 from errors placed close to a
slot start. Rows DR-20 to DR-22 came from the review of the change to a
reach of 9 rows, DR-23 from a tx reset placed between two launches, and
DR-24 to DR-28 from a second review of the launch command, the outcomes near
a launch and the reset requests. DR-29 and DR-30 came from a review of the
change that registered the crossings between the pixel FIFO, the ingest and
the sequencer for core_clk margin. That review also checked the due-time
pipeline, the end markers at the head, the input-error decision, the hold and
the ingest's pixel block, the FIFO credits across one-sided resets, the
deframer flags and the counter-crossing flags, and found them correct.

Rows DR-31 to DR-34 came from the review of the plan for the link test and
diagnostics. Where the specification departs from that plan, rows DP-1 to
DP-6, of severity departure, give the change and its reason. Rows DR-35 to
DR-42 came from checking the specification of that change against the
requirements, the plan and the departures. Each row names its tests and
whether they have run. Rows DR-43 to DR-46 came from working
cases through the departures DP-1, DP-3, DP-5 and DP-6. DP-2 and DP-4 were
worked the same way and no fault was found in them. DR-47 came from the lane
counts of the receive test mode across a PLL_CORE unlock.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A CRC error in input row k. Clearing every word not yet sent cuts
       output row k-12 part way, at a word that moves with clock phase and
       drift, so neither the words nor the counters can match the model.
     - high
     - Rows are invalidated whole, at their launch. Every row launched after
       the slot of detection leaves as all-zero words (rows k-12 onward at
       DL = 13), which is never later than the rows that depend on bad input.
     - top_crc_error, unit_sequencer (pass)
   * - DR-2
     - The receive clock stops mid-row. An activity toggle in the rx domain is
       held in reset by the loss and never shows the return, and an unblanked
       detector is retriggered by the start-up sequence that stops rx_sclk.
     - high
     - Activity comes from a free-running divider that no reset reaches. The
       detector is blanked during start-up and settling, a return counts only
       after a window within tolerance, and the rx reset is held until one
       start-up sequence has finished.
     - top_clock_loss_mid_row (pass), clock and reset testbench
       ``sim/ecp5/clock_reset_tb.v`` (pass, loss seen within 0.72 us)
   * - DR-3
     - A bad CRC on row 0 never opens the frame, so nothing is sent. A lost
       sync on row 719 leaves the frame without an end. A good frame start
       while an invalid tail is owed needs two packets in one line.
     - high
     - A good frame-start header opens the frame whatever row 0's CRC, and a
       bad row 0 invalidates the whole frame. Rows run on a grid of observed
       and predicted starts, and a row not begun by its prediction plus P/8 is
       a framing error. A frame start ends the owed rows at the next packet
       boundary. The minimum vertical blanking is 12 lines (13 at reach 9).
     - top_row0_bad, top_framing_missing_row, unit_sequencer (pass)
   * - DR-4
     - A reset of one domain half-resets its crossings. An rx reset drops the
       FIFO write pointer while the core reads stale markers, a core reset
       lets the FIFO replay old entries, and a tx reset with the launch toggle
       high fires a spurious launch.
     - high
     - Each crossing has one reset seen by both ends. The pixel FIFO is cleared
       on both sides, its writer waits for the reader and drops input up to the
       next frame start, and the core treats the clear as an input error. The
       launch is a four-phase handshake that resets to idle, and tx then
       accepts only from the next row 0.
     - top_reset_rx, top_reset_core, top_reset_tx (pass). The routed
       crossing report is not yet checked against every bound.
   * - DR-5
     - PLL_CORE loses lock for 1 ms. reg_clk glitches, the registers return to
       their defaults, and the unit resumes with settings the host never chose.
       Cascading PLL_CORE from PLL_TX would do the same on a transmit unlock.
     - medium
     - PLL_CORE takes the oscillator directly. Registers are reset only by
       RESET_N, both PLL_CORE clocks are gated by DCCA, a sticky unlock status
       raises IRQ_N, and the core re-applies the committed configuration after
       every core reset.
     - top_pll_core_unlock (pass)
   * - DR-6
     - Medians that carry their samples through every register level need
       1,100 to 1,700 FFs a level over 36 to 48 levels, so the design reaches
       56,000 to 96,000 FFs against 83,640.
     - high
     - The window slides one column a cycle with no stall, so every stage reads
       one shared tapped delay line of window columns. Only weights and
       candidate flags ride the pipeline, for an estimated 30,000 to 41,000 FFs
       in the two medians.
     - synthesis of the whole design, 32,529 FFs in run pnr1 (pass).
       Out-of-context runs of the medians in ``runs/``.
   * - DR-7
     - A fault planted in the LPF (a frequency, or a pad moved within its bank)
       is read only by nextpnr pack, which accepts any legal value, so CI
       cannot catch it.
     - medium
     - A constraint audit compares every LOCATE, IO_TYPE and FREQUENCY line,
       and the clocks reported at pack, with the pin and bank plan and the
       clock table. Planted constraint faults are drawn only from files that CI
       reads.
     - audit_selftest, audit_committed, synth_pack_audit and planted
       faults F01 and F04 (pass)
   * - DR-8
     - The core runs 11 line times past the input frame end. A table copy in
       the input's vertical blanking has no free port or changes weights
       mid-frame, and a counter snapshot at the input frame end moves about
       24,000 checks and medians into the next frame's counts.
     - medium
     - The core frame end and the transmit frame end are defined. Frame
       statistics are taken at the transmit frame end, and the apply step runs
       only between the core frame end and the next frame's first row step.
     - top_commit_pending, unit_sequencer, unit_ctrl (pass)
   * - DR-9
     - The host commits range table A and starts writing B before the copy
       runs, so the core copies a mix. A commit landing after the copy but
       before the frame start applies T and ws one frame before wr.
     - medium
     - A commit freezes the staging copies, and writes are refused with a busy
       status until the apply is done. The table copy and the shadow-register
       load are one apply step.
     - top_commit_pending, unit_sequencer, unit_ctrl (pass)
   * - DR-10
     - 4:2:2 pairs reach past the 7x7 window. With the centre at x = 100,
       column 97 needs Cb from column 96, and at x = 101 column 104 needs Cr
       from column 105, so 7 of the 49 weights use a wrong distance.
     - low
     - The chroma window spans nine columns (x-4 to x+4) and the store is read
       four columns ahead. The 41-bit store is unchanged.
     - model tests ``chroma_partner_*`` and unit_window (pass)
   * - DR-11
     - PLL_CORE unlocks during an SPI access. When reg_clk returns during the
       host's next access, the slave's bit count joins the two into one access
       at a wrong address, which can be a write.
     - high
     - The unlock resets the SPI transaction state asynchronously, never the
       registers. After relock the slave ignores SCK until CS_N has been
       sampled high, and a sticky status bit reports the aborted access.
     - top_spi_unlock_abort, unit_ctrl (pass)
   * - DR-12
     - The host has written half of a new range table without a commit when a
       core reset or a PLL_CORE unlock comes. The re-apply takes the staging
       values, so the datapath runs with a setting that was never committed.
     - medium
     - The committed registers and the committed table (the second bank of the
       staging block) are kept apart from the staging values. A core reset
       re-applies only the last commit.
     - top_core_reset_uncommitted, unit_ctrl (pass)
   * - DR-13
     - The receive clock is lost in vertical blanking after all 720 rows
       arrived good. A rule by dependency alone sends every row valid, although
       the link failed before the frame's last rows left.
     - medium
     - Every row launched after an input error is detected leaves invalid, so
       a loss detected in slot 725 invalidates rows 712 to 719 at reach 9
       (713 to 719 at reach 8).
     - top_clock_loss_blank, unit_sequencer (pass)
   * - DR-14
     - A launch offset DL of 14 at reach 8. Row m+2 is written into row m's
       line buffer bank during step m+13, before row m is launched at slot
       m+14, so row m leaves with row m+2's words.
     - high
     - DL is fixed at R+5 and LAUNCH_LINES refuses any other value. The core
       marks ready rows by parity, so a larger DL would need more than two
       marks.
     - unit_sequencer_long_launch (known miss, stays in to show the limit)
   * - DR-15
     - PLL_CORE relocks 1 us before the SoC sends a frame start, with a
       committed width of 64 and T = 400. The re-apply loads the scalars only
       after copying the tables (about 7 us), so the header is checked
       against the default width of 1280 and the frame is dropped.
     - high
     - The apply loads the scalars as soon as it is granted, and the core takes
       no header until that first load after a reset. A header that arrives
       earlier waits in the FIFO and keeps its arrival time, so the frame opens
       with the committed setting on its own slot grid.
     - top_relock_before_frame_start, top_relock_frame_start_first_cycle,
       top_relock_default_width (pass; all three fail on the earlier RTL)
   * - DR-16
     - RESET_N ends and the host lets CS_N fall in the first reg_clk cycle
       after it. The SPI slave left reset two reg_clk edges after the register
       domain and then took CS_N as sampled one edge after the reset ended,
       already low, so it ignored the access as one open across the reset.
     - low
     - The slave leaves reset one edge after the register domain, and two
       edges after a PLL_CORE relock as before. Its first look at CS_N is then
       the sample of the edge that ended the register reset.
     - top_reset_pin (pass)
   * - DR-17
     - A counter read reaches its domain in the domain's first cycle after a
       reset. The register block saw the domain running only from a flop that
       the domain sets on its first edge after the reset, one cycle late, so
       the read was refused with DOMAIN_IN_RESET.
     - low
     - The status synchronizer takes the domain reset itself, the output flop
       of its reset synchronizer, which falls on the edge that ends the reset.
     - top_pll_tx_unlock, unit_ctrl (pass)
   * - DR-18
     - Once, while a receive fault since fixed was present, the frames after a
       commit differed from the model in median values only. No rule said
       which frame a commit that lands close to a core frame end reaches, so
       a frame could not be checked against one setting.
     - medium
     - The rule is stated in ``doc/interface.rst`` (Which frame a commit
       reaches) from the apply handshake, with a 20 ns window in which either
       setting is used whole. No cause of the mismatch was found.
     - top_commit_soak_short in CI, ``make soak`` (600 frames, 426 commits,
       six seeds, every word as the model, ``runs/commit_soak.md``)
   * - DR-19
     - A CRC error, a missing row or a clock loss detected a few core cycles
       before or after a slot start. The detection and the launch at that slot
       reach core_clk through different synchronizers, so the row launched
       there may leave either way, and a rule that fixes one outcome cannot be
       met.
     - low
     - The specification allows that one row to leave valid or invalid and
       requires every later row to leave invalid (Placement in the testbench).
     - top_crc_near_launch, top_missing_row_near_launch,
       top_clock_loss_near_launch (pass)
   * - DR-20
     - At reach 9 the frame-edge table said that fv = 72 and 73 read row y+9
       and are occluded. A pixel (x, 0) with fv = 72 and a backward flow of
       (0, -72) at (x, 9) is not beyond the reach (``|fv| = 8R``), lands at
       qy = 72 with ay = 0 and gives E = 0, so the model leaves it unoccluded
       and weighted. fv = 73 is occluded and reads nothing. The reach-8 rows
       of the table (fv = 65 occluded) were wrong at reach 9 as well, so tests
       written from the table fail against the model.
     - high
     - The table is written in terms of R. fv = 8R reads row y+R only and is
       not occluded by reach, fv = -8R reads row y-R only, ``|fv| = 8R+1`` is
       occluded and reads nothing, fv = 8R-1 reads rows y+R-1 and y+R, and a
       landing outside the frame is occluded. The values at R = 9 (72, 73 and
       71) and the landings from rows 8, 9, H-10 and H-9 are the examples.
     - model test ``reach_limits`` (pass, fv = 72, -72, 73 and -73 away from
       the edges). Model tests of directed edge pixels at rows 0, 8, 9, H-10
       and H-9 with fv = 72, -72, 73 and -73, and scene categories with
       landings exactly R rows away near both edges.
   * - DR-21
     - A 1280-wide frame, and the host commits W = 640 just before its core
       frame end. The apply loads the new width at about S(H-1) + 13.45 P,
       before row H-1 is launched at S(H-1) + 14 P, and the transmitter took
       the live width at each launch, so it sent that row as 640 words with a
       CRC over 640 while the model has 1280. The live width also crossed into
       tx_sclk unsynchronized as it changed. The same holds for every owed row
       after an error apply, and a frame cut with no row launched at the cut
       published its statistics at the next row 0, 14 lines later.
     - high
     - The sequencer keeps W, H and P from a frame's opening. Each launch
       carries the row's width and a last-row flag as held data of the
       handshake, and the transmitter uses no other setting. A cut with no row
       due ends the frame with an end marker (width 0, no packet), and the
       statistics are published when the transmitter reports the launch with
       the flag.
     - top_settings_width, top_settings_height, top_settings_line_period,
       top_settings_error_tail, top_frame_cut, unit_sequencer (among them
       frame start cuts from one cycle before to four after a launch),
       unit_link, unit_ctrl (pass)
   * - DR-22
     - The error paragraph of the plan said that at reach 9 output rows k-12
       and later leave invalid after input row k fails, while the slot rule
       gives k-13. After a CRC error on row 719, row 706 is launched at
       S(720), after the detection, so it leaves invalid and a test written
       from the paragraph fails against the model.
     - low
     - The specification states the rule by launch slot, rows k-13 and later
       at reach 9 (k-R-4), and gives the dependency bound m+R+3 as the latest
       point at which invalidity may start. A CRC error on row 13 invalidates
       the whole frame, and one on row 719 invalidates rows 706 to 719.
     - unit_sequencer ``reach9_crc_row_13`` and ``reach9_crc_row_23`` on
       24-row frames, top_crc_row13_whole_frame, top_crc_row719_tall_frame
       (pass)
   * - DR-23
     - Frames at P = 4,000 and a tx soft reset that begins and ends between
       the launches of rows 8 and 9. The transmitter drops rows 9 to 23 while
       it waits for the next row 0, but no launch met it in reset, so the core
       sent the frame's statistics and they were published for a cut frame.
     - low
     - The sequencer also marks the frame as cut on the rising edge of the
       synchronized transmitter reset once a row of the frame has been
       launched, and the frame then publishes nothing.
     - top_tx_reset_between_launches (pass; fails on the earlier RTL),
       top_reset_tx, top_tx_reset_near_launch (pass)
   * - DR-24
     - PLL_TX LOCK low for 12 ns between two reg_clk edges, or PLL_TX unlocked
       and locked again while a PLL_CORE unlock stops reg_clk. The rx and tx
       request flops were set straight from the pin and the LOCK output, and
       the unlock reached the sequencer only through a two-flop copy, so the
       set was released with the flop's input low and the tx reset ended with
       no start-up sequence and no status change. A RESET_N pulse of a few ns
       did the same to both request flops.
     - medium
     - The unlock is held by a two-flop reset synchronizer in reg_clk, which
       also gives the status, and the request flops are set by it and by
       reg_reset, so the set falls just after a reg_clk edge while the
       sequencer still holds the flop's input high.
     - clocking (both PLL_TX cases fail on the earlier RTL, pass now)
   * - DR-25
     - A tx reset asserted about 1 us before the launch of row 0. The row is
       held and leaves whole when the reset ends, some 12 us late, and rows 1
       and 2 leave late behind it, while the table of outcomes near a launch
       said that the row is not sent and nothing after it either.
     - medium
     - The behaviour is kept, because the held row 0 restarts the output at
       once, and the specification states it as its own case with its
       statistics outcome. Rows leave late only around such a reset.
     - top_reset_tx (pass, the held row 0 leaves after the reset)
   * - DR-26
     - A core or tx reset 1.5 us after the launch of the last row of a
       64-wide frame, inside the 0.1 line window. The frame's statistics were
       already published, while the table said that the frame publishes none.
     - low
     - The table now excepts a last row whose end was reported before the
       reset.
     - top_reset_after_last_launch (pass, a core and a tx reset 1.5 us after
       the launch, each frame's statistics published once)
   * - DR-27
     - Two good frame starts within 64 core cycles of a launch, on frames of
       about 50 pixels or less. The second cut overwrites the kept row's error
       flag and width with those of the frame in between, so an invalid row
       can leave valid, or at another width.
     - low
     - Every queue entry carries the width of its frame from the time it is
       queued. A frame start marks the head entry as kept, with its frame's
       error state, only when the entry is not kept already. A later frame
       start within the guard then only replaces row 0 of the frame in
       between, which has sent nothing and publishes nothing.
     - unit_sequencer ``two_starts_in_guard_*`` (four cases at each reach) and
       ``frame_start_twice_in_guard``, top_frame_starts_in_guard; each failed
       before the fix, the kept row leaving with the error state and width of
       the frame in between
   * - DR-28
     - The host writes SNAPSHOT in the cycle in which a frame's statistics
       arrive from the core. They are published later, at the transmit
       frame-end event, so two snapshots are taken, while the interface said
       one.
     - low
     - The interface row is stated for the publish, not the arrival.
     - top_snapshot_at_stat_arrival (pass, two snapshots with the write one
       cycle before, in and one cycle after the arrival cycle)
   * - DR-29
     - W = 64, H = 16, P = 400, DL = 14, R = 9. The last row of frame 7
       launches in cycle 11576, and idle_timer reaches 1023 in cycle 12600.
       The ingest reports frame 8's start in cycle 12598 and frame_active
       rises in 12600, three cycles later, while the interface gave the idle
       applies for L + 1024 j up to two cycles after S'(0).
     - low
     - The idle timer restarts at a frame-start header, and an idle apply
       is asked for only when L + 1024 j lies at least three cycles before
       S'(0). The interface states this bound and Q = L + (1024 j + 3) c.
     - unit_sequencer ``idle_apply_frame_start_before_4`` to ``_before_0``
       and ``_after_1`` to ``_after_4``, top_commit_soak_short
   * - DR-30
     - The same case with a width commit pending and the frame start
       reported in cycles 12598 to 12600. The frame opens with the old W, H
       and P, and the idle apply that follows loads T, ws and wr and the new
       width before row step 9. Row 1 is compared with the new width and the
       frame leaves all invalid.
     - medium
     - The sequencer raises an apply guard a cycle before each request and
       drops the request if the ingest took a frame-start header before the
       guard reached it. While the guard is up a frame-start header waits in
       the ingest with its arrival time, until cfg_apply reports the scalars
       loaded. A frame-end or error apply is dropped in the same way.
     - unit_sequencer ``idle_apply_frame_start_*`` (nine placements at each
       reach; seven failed before the fix, the frame leaving invalid or not
       opening), top_apply_frame_start_race (failed before the fix on all
       eight placements, every racing frame leaving all invalid)
   * - DR-31
     - A lane stuck low, or a generator left in the all-zero state, seeds the
       checker with seven zeros. x^7 + x^6 + 1 then predicts zero for ever, so
       the lane locks and reports clean bits. Lanes 4 to 7 of a zero-flow
       frame sent during the mode carry about 10,000 zero bits a packet and
       lock the same way. Neither the lock run nor the error limit prevents
       it.
     - high
     - The checker never seeds from seven zeros. A generator seeded with a
       one never reaches the all-zero state, so a locked lane that goes low
       counts errors until the error limit ends the lock, and it never locks
       again on the zeros. A stuck lane reads as not locked, and the test
       station fails it.
     - unit_prbs_check (pass: a stuck lane, zeros in a trial, a zero-flow
       packet and zero runs while locked), top_rx_test_stuck_lane,
       top_rx_test_zero_frame (pass)
   * - DR-32
     - A clock loss or a soft rx reset during a bit error rate run sends
       every lane whose tap the host has not written to the start tap (32
       taps, about 800 ps). With lane skews of 120 to 700 ps half of the lanes
       then sample within 583 ps of a bit edge and count errors on a good
       board or lose lock. The testbench's 100 ps edge model hides it.
     - medium
     - After an rx reset in the mode each lane returns to its kept tap, the
       written one or else the chosen tap of its last training, which is kept
       in the register domain through the rx reset. The start tap serves only
       a lane that has never trained.
     - top_rx_test_clock_loss, top_rx_test_soft_reset, each with the taps
       read back before and after (pass)
   * - DR-33
     - Handing the lane counts over as the existing counters are adds 16
       accumulators to the receive counter crossing in the register block,
       far from the receive link. That crossing's pending flops already set
       the worst rx_sclk path of three seeds of release 2.1 (5.68 to 6.13 ns
       of 6.67 ns), and the 200 MHz out-of-context run contains neither the
       register block nor that route.
     - medium
     - The counts accumulate beside their lanes from a locally registered rx
       reset and cross from hold registers there, so the long route is the
       bounded crossing. rx_sclk is judged on the four whole-design seeds.
     - rx_sclk timing of the four whole-design seeds of the release-3.0 run
       (pass, 192.0 to 217.5 MHz, no rx_sclk path ending in the new logic)
   * - DR-34
     - In the transmit test mode the transmitter answers every launch at
       once, so the sequencer counts every row as sent and hands the frame's
       statistics over at its last launch. A SNAPSHOT write then publishes
       LAST_FRAME_ROWS = 720 for a frame of which no row left, while
       OUTPUT_ROWS does not move.
     - medium
     - The answer in the mode marks the launch as not sent. The core closes
       such a frame with no statistics, the register block drops waiting
       statistics when the last-row launch is not sent, and while
       LINK_TEST.TX_PRBS is set a snapshot takes LAST_FRAME_* only from
       published statistics (DR-43).
     - top_tx_test_snapshot, top_tx_test_entry_exit (pass)
   * - DP-1
     - LAST_FRAME_* in every snapshot come from the last published
       statistics. Release 2.1 took them from statistics that had arrived
       from the core, so a SNAPSHOT write between the arrival and the
       transmit frame end showed the new frame. It now shows the frame before.
     - departure, withdrawn
     - Withdrawn after DR-43. It changed what a host that never writes
       LINK_TEST reads before every frame end, and the mode needs the rule
       only for a frame whose last launch alone is not sent. A snapshot again
       shows the arrived statistics while LINK_TEST.TX_PRBS is 0. While it is
       1 they are shown only from the publish at the transmit frame end.
     - see DR-43
   * - DP-2
     - The lane error and bit counts clear at entry to the receive test mode
       (a LINK_TEST write that changes RX_PRBS from 0 to 1). The plan does
       not clear them.
     - departure
     - A count read after entry then belongs to that run alone. The host
       still works by differences of two snapshots. The host must leave 2 us
       between an exit and the next entry, which the SPI rate always gives.
     - top_rx_test_error_counts (pass)
   * - DP-3
     - The watchdog fires once per stoppage and then waits for a restart. The
       plan can be read as an expiry in every timeout period while frames
       stay away.
     - departure
     - One interrupt and one count per stoppage. Repeated expiries would set
       the interrupt again while the host handles the first, and
       FRAME_TIMEOUTS would count the length of a stoppage instead of the
       stoppages. The timer is held while the receive clock is absent and
       runs from its return, so a stoppage after a clock loss is a new one
       (DR-44).
     - top_watchdog (pass)
   * - DP-4
     - The kept taps are held in the register domain, reset only by RESET_N,
       and sent back to the lanes after every rx reset in the mode. The plan
       keeps the tap through the rx reset without saying where.
     - departure
     - Everything in rx_sclk is cleared by the rx reset, and a register-domain
       copy needs no exception to that reset. The cost is a tap command
       after every rx reset in the mode, and the lane moves back from the
       start tap.
     - top_rx_test_clock_loss, top_rx_test_soft_reset (pass)
   * - DP-5
     - A LANE_TAP write outside the receive test mode is refused with BUSY.
       The plan lets the host write a tap in the mode and says nothing of a
       write outside it.
     - departure
     - Outside the mode the trainer owns the delay, and a written tap would
       fight the training or be lost at the next sweep. A refused write
       tells the host at once.
     - top_rx_test_eye_scan (pass)
   * - DP-6
     - A locked lane that goes low counts the ones it misses as errors until
       the error limit ends the lock. The plan has the checker never count in
       the all-zero state.
     - departure
     - Dropping lock on seven zeros loses about one error in 100 (DR-42).
       The windows restart every 64 nibbles, so the zeros are counted for at
       most 19 nibbles (76 bits), with 16 to 34 errors (DR-46). A stuck lane
       still reads as failed.
     - unit_prbs_check ``zeros_while_locked_*``,
       ``zeros_at_window_position_*`` (pass)
   * - DR-35
     - The plan gives at most 8 correct PRBS-7 bits in a row for training
       and sync nibbles. Repeated training matches PRBS-7 over 9 bits (a
       seed of 7 and 2 predicted bits), and sync followed by training over
       10.
     - low
     - The specification gives the figures with their derivation. The lock
       run of 64 bits leaves a wide margin either way.
     - unit_prbs_check (pass), a long run of training and sync nibbles
   * - DR-36
     - The transmit generators were to start from 7'h7F rotated by the lane
       number, which is 7'h7F for every lane, so the four lanes would send
       one sequence in phase. A swap of two transmit lanes on the board, or a
       short between them, would pass the SoC's check of each lane.
     - low
     - Lane L starts from 7'h7F shifted right by L, so the four lanes run at
       four phases of the sequence.
     - unit_link tx bench, PRBS run (pass), top_tx_test_entry_exit (pass)
   * - DR-37
     - The RX_PRBS synchronizer resets to 0 with the rx domain, so after an
       rx reset inside the mode the rx side sees the mode off for its first
       two rx_sclk cycles, and the FIFO write side and the deframer may leave
       reset for those cycles.
     - low
     - None. No lane is trained in those cycles, so no packet can be
       accepted, and the trainers are in their reset sequence. The register
       block sends the kept taps only after STATUS.RX_IN_RESET has fallen.
     - top_rx_test_clock_loss, top_rx_test_soft_reset (pass)
   * - DR-38
     - Entry while a lane has never completed a training, for example soon
       after RESET_N, leaves that lane at whatever tap its sweep had reached,
       while after an rx reset in the mode it would sit at the start tap.
     - low
     - The specification states both cases, and the bit error rate procedure
       first checks STATUS.LINK_TRAINED so that every lane has a kept tap.
     - not covered, no planned test enters before the first training
   * - DR-39
     - A lane that loses lock and locks again during a run leaves no count
       of the loss, and the bits it missed fall short by less than the
       tolerance of the forwarded clock's rate.
     - low
     - In the mode lock is lost only by the error limit, which counts at
       least 16 errors, by a tap move or by an rx reset. The procedure checks
       CLOCK_LOSSES and compares each lane's bit count with the largest of
       the eight lanes, which share rx_sclk, to within 1,000 bits.
     - top_rx_test_error_counts (pass)
   * - DR-40
     - The sweep figures of a lane report are cleared by an rx reset. A
       register block that took the kept tap from every report would replace
       the tap of the last training with 0 after a clock loss in the mode.
     - medium
     - The kept tap is taken only from a report that carries a completed
       training. LANE_EYE reads 0 after an rx reset until the next sweep, as
       the specification states.
     - top_rx_test_clock_loss with the taps read back (pass)
   * - DR-41
     - A row-0 packet with a good CRC restarts the watchdog even when the
       core opens no frame for it (a width other than the committed one), so
       the watchdog stays quiet while no output frame leaves.
     - low
     - None. The watchdog reports a link that has stopped delivering frames.
       A width mismatch shows as OUTPUT_FRAMES standing still, and the
       specification states the restart exactly.
     - top_watchdog (pass)
   * - DR-42
     - A checker that also dropped lock when its last seven bits were zero
       lost the error on the one beside the sequence's run of six zeros: the
       error makes seven zeros, and when the seventh ends a nibble that
       nibble was not counted. About one error in 100 did this, so a lane at
       1e-3 lost lock about 6,000 times a second, its error rate read about 1%
       low, and an isolated error at a low rate was missed with a chance of
       0.8% (5 losses and 4 missed errors over 508 single-error placements).
     - medium
     - A locked checker has no zero rule and acts only on the error limit.
       The seed rule alone keeps a stuck lane from locking (DR-31, DP-6).
     - unit_prbs_check (pass: 508 single errors all counted with no loss,
       1,931 of 1,931 errors counted at 1e-3); with the zero rule planted
       back the same cases fail
   * - DR-43
     - A host that never writes LINK_TEST writes CONTROL.SNAPSHOT 5 us after
       the launch of row 719 of frame 7, while that row's packet is still
       leaving. Release 2.1 returns LAST_FRAME_NUMBER = 7 and this release
       returns 6, so the rule that such a host sees release 2.1's behaviour
       fails in a 17 us window of every frame. The reason given for DP-1
       covers only a frame whose last row alone is not sent, because every
       other row not sent already closes the frame with no statistics.
     - medium
     - A snapshot shows a frame's LAST_FRAME_* from the arrival of its
       statistics, as in release 2.1, while LINK_TEST.TX_PRBS is 0. While it
       is 1 the arrived statistics become the shown set only at the publish,
       once the transmitter has reported the frame's end, so a frame whose
       last launch is answered not sent never shows. DP-1 is withdrawn.
     - unit_ctrl (pass, fails with the TX_PRBS term removed),
       top_snapshot_at_stat_arrival (pass), top_tx_test_snapshot
       (pass)
   * - DR-44
     - FRAME_TIMEOUT is 50,000. The receive clock is lost 10 ms after a
       good frame start and the watchdog fires at 50 ms, while the clock is
       still absent. The host clears CLOCK_LOSS and FRAME_TIMEOUT. The clock
       returns at 200 ms and the lanes train, but the SoC sends no frame.
       No restart has come, so the watchdog never fires again and
       FRAME_TIMEOUTS stays at 1. The stoppage with a running clock, which
       the watchdog is for, gives no interrupt.
     - medium
     - The timer is held at its restart value, as at a restart, while the
       synchronized level of STATUS.RX_CLOCK_PRESENT is 0. The last held
       reg_clk cycle counts as the restart, so the timer runs from the
       clock's return and a loss is reported only as a clock loss.
     - unit_ctrl, case "held while the receive clock is absent" (pass,
       fails without the hold)
   * - DR-45
     - A station runs the bit error rate procedure, whose last step clears
       RX_PRBS, and then the eye scan, whose steps hold no entry. Every
       LANE_TAP write is refused with BUSY because the mode is off, and the
       procedure repeats the write for ever. BUSY from a busy tap crossing
       lasts about 0.1 us, and BUSY from the mode being off never ends, so
       the station cannot tell them apart.
     - low
     - The eye scan begins with steps 1 to 4 of the bit error rate
       procedure. A refused LANE_TAP write is repeated once, because the
       crossing is idle again long before the next access, and a second
       BUSY stops the scan because the mode is off. Fixed in
       ``doc/interface.rst`` (Eye scan of a receive lane).
     - not covered
   * - DR-46
     - DP-6 gives at most about 32 counted bits, and the checker section
       about 32 bits, before a locked lane that goes low loses lock. The
       window count restarts at 0 every 64 nibbles. On prbs_check, zeros
       from the last bit of locked nibble 53 of a window are counted for 19
       nibbles (76 bits, 31 errors). Over every phase of the sequence and
       every start bit the worst run is 52 to 76 bits. The unit test places
       its zero runs only at nibble 36 of a window, and its rule that lock
       ends at the first nibble reaching 16 run errors fails further on.
       Misaligned data loses lock in up to about 60 bits for the same
       reason.
     - low
     - The specification gives at most 76 bits (19 nibbles) and 16 to 34
       errors. The 31 errors above are those of one case. Over every nibble
       of a window, start bit and phase the count reaches 34, which is 15
       errors in the old window and 15 in the new one before a nibble of
       four errors. A stuck lane still reads as failed. The unit test places
       zero runs at every nibble of a window and checks these bounds.
     - unit_prbs_check ``zeros_at_window_position_*`` (pass, 32,512 runs,
       at most 19 nibbles, 16 to 34 errors, no relock). With a window of 128
       nibbles planted in the checker the case fails.
   * - DR-47
     - A PLL_CORE unlock stops reg_clk, for up to about 1 ms, while the rx
       lanes go on counting in the receive test mode. Each lane report
       carries 8-bit counts since the last report, so the counts of that
       time are lost modulo 256, and the lane monitor's simulation assertion
       on an increment overflow stops a simulation.
     - medium
     - None in this release. The specification states that a bit error rate
       run that spans a PLL_CORE unlock (STATUS.PLL_CORE_UNLOCK, IRQ bit 2)
       must be restarted, and the host procedure checks
       STATUS.PLL_CORE_UNLOCK at its end.
     - not covered
