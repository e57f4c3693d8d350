# Top-level testbench

The bench runs the real `mansard_top` in Verilator with the primitive models of
`sim/ecp5/` in their cycle mode, drives every pin from C++ and compares what
leaves the transmit link with the bit-exact model in `model/`. Each scenario is
a short script of host accesses and link events on top of a free-running
board: clocks, the SoC's receive link and an SoC-side receiver of the transmit
link.

## Board model

Time is kept in picoseconds. Every clock edge is an event, and edges that fall
together are applied before one evaluation.

| source | rate | notes |
|---|---|---|
| clk25 | 25 MHz | oscillator offset set per scenario (ppm) |
| PLL_TX CLKOP | 300 MHz | toggled by the bench, gated by the model's lock |
| PLL_CORE CLKOP, CLKOS | 90 MHz, 50 MHz | as above, same origin, so their edges coincide every 100 ns |
| rx_clk | 300 MHz | SoC clock, its own offset plus an optional sine swing |
| SPI SCK | 5 MHz | mode 0, 50 % duty, CS_N high for 100 ns between accesses and 100 ns ahead of the first SCK edge |

The SoC launches one bit on every rx_clk edge, edge-aligned. Before each edge
the bench sets every lane to the bit that the wire shows at the sampling
instant, which is the edge moved back by the lane's skew and by its DELAYF
setting. We take the DELAYF step as 25 ps and read the tap count from the
model. Within 100 ps of a bit boundary (a 200 ps window) the sampled value is
either neighbour at random, so the lanes only work once training has centred
them.

The SoC sends training from power-up, one packet a line and then vertical
blanking, on a line grid derived from its own clock. A stopped receive clock
keeps the SoC's timeline running, so the frame grid is unchanged when the clock
returns.

The transmit receiver samples the data lanes once per tx_clk half period, in
the middle of the bit, finds the packet start by the training nibble followed
by the two sync nibbles on all four lanes, and collects the words with the
time of the first sync bit.

## Checks

- Every output row of every frame equals `output_rows` of the model, with the
  frame errors that the scenario implies (error slot, reset slot, next frame
  start). Header, length and CRC are part of the packet comparison. Rows that
  must not be sent, packets of unknown frames and repeated rows fail.
- The row on the wire at a core or tx reset may arrive cut. It is the only row
  allowed to be short or to carry a bad CRC.
- Where an input error is detected within a few core cycles of a launch, the
  row of that launch may leave valid as computed or invalid, as the
  specification allows (Placement in the testbench); every row launched after
  it must be invalid and every other row as computed. The frame statistics are
  checked against the row as it left. A scenario names that row in
  `FramePlan::either_valid`.
- A row that a scenario sends off its line start (`FramePlan::row_shift`, in
  SoC words) has its output offset measured from where it was sent, and a
  missing row from one line period after the row before it.
- The output offset, from the first sync bit of an input row to the first sync
  bit of the output row of the same row and frame, must stay within 25.4 ns
  over every row and frame of a run: one core_clk cycle for the crossing into
  the core, two tx_sclk cycles for the launch crossing and the framer's word
  phase, and 1 ns for rounding. It must stay below the specification's limit of
  16 line times.
- top_full_frames and top_frames_short also print the minimum and maximum
  output offset of each frame and over all rows, in us and in line times,
  beside the 16-line limit, and the rates of both links per frame period
  (see Link rates below).
- top_full_link_test and top_link_test_short print the same offsets for the
  two frames after the receive test mode and fail when a row of them lies
  outside the window of the scenario table.
- After every frame that publishes statistics, the snapshot sequence rises by
  one and the frame number, occluded, invalid and row counts equal the model's.
  A frame cut by a reset must not publish. The scenarios of
  `scenarios_settings.cpp` also time the publish by the snapshot interrupt.
- Every edge on the SPI pins, whoever drives it, is checked against the host
  port budget of the timing budgets document: SCK period at least 200 ns, high
  and low times at least 90 ns, MOSI stable from 5 ns before to 30 ns after
  each rising edge, CS_N falling at least 50 ns before the first rising edge
  and high for at least 100 ns between accesses, CS_N and SCK changing only
  while SCK is low. The budget gives no hold after the last SCK edge, and the
  bench keeps a whole SCK low time (90 ns) there too. A timed access that
  would break a figure fails the scenario rather than move.
- Every wait has a deadline, and each scenario has a limit on simulated time.
  A time-out, a `$stop` in the design, a missing model signal or a scene file
  that does not load ends the scenario as a failure.

Verilator is two-state. A register without an initial value starts at zero, as
the ECP5 configuration leaves it. The option `--random-init` starts such
registers at random instead.

## Scenarios

Short frames are 64 x 24 (`occluded_region_short`) or 96 x 32 for the smoke
test and top_frames_short (`moving_objects_short`), with a line period of 400
core cycles and 16 blank lines. The period lets a clock loss, detected within
2 us, fall inside one slot with 0.1 line time to spare on both sides. Errors and
resets are placed in the middle frame of three, except in the scenarios near a
launch, which run one good frame and then six frames with one placement each.

| scenario | event | expected |
|---|---|---|
| top_smoke | three good frames, frame numbers through 0xFFFF | every row as the model, counters |
| top_crc_error | bad CRC in row 18 | rows 0 to 4 as computed, rows 5 and later invalid |
| top_framing_missing_row | row 17 not sent | rows 4 and later invalid |
| top_row0_bad | bad CRC in row 0 | whole frame invalid |
| top_clock_loss_mid_row | rx_clk stops for 4 us inside row 19's packet | rows 6 and later invalid, an rx counter read right after the rx reset |
| top_clock_loss_blank | rx_clk stops in slot 26, all rows good | rows 13 and later invalid |
| top_reset_rx | rx soft reset in slot DL + 7 (21 at reach 9) | rows 8 and later invalid, a packet started right after the reset is dropped |
| top_reset_core | core soft reset in slot 22 | rows 9 and later not sent, row 8 cut, no statistics |
| top_reset_tx | tx soft reset in slot 22, released after the next row 0 launch | as above, the held row 0 leaves at once |
| top_pll_core_unlock | PLL_CORE unlocked for 1.5 us in slot 22 | as a core reset, registers kept, sticky status and IRQ |
| top_spi_unlock_abort | unlock cuts one write and returns inside the next | neither write done, abort status |
| top_commit_pending | commit during a frame, then a second one 5 us before a core frame end | writes and a second commit refused BUSY, the next frame uses the commit, the frame after the late commit uses one setting whole |
| top_core_reset_uncommitted | core reset with an uncommitted change staged | next frame uses the last commit |
| top_drift | lane skews up to 3.1 ns, SoC clock swinging 250 ppm | four good frames |
| top_reset_pin | RESET_N low for 3 us in slot DL + 7, frames before it far from the default configuration; the host then writes width, height and line period only and commits | rows 8 and later not sent, row 7 cut, no statistics; an identification read with CS_N 10 ns into the first reg_clk cycle after the register reset; every register read at its default; the link retrains; the next frame uses the default threshold and weights |
| top_pll_tx_unlock | PLL_TX unlocked in slot 22 for 58 us, four accesses during it | as a tx reset; a tx counter read refused, a status read, a core counter read and a write served; after the relock a tx counter read that reaches the tx domain in its first tx_sclk cycle is served; PLL_TX unlock interrupt status |
| top_pll_core_relock_access | PLL_CORE unlocked for 1.5 us in slot 22 | as a core reset; a core counter read as early as the pins allow after the relock (4.8 us) is served |
| top_crc_near_launch | bad CRC in row 18, its detection planned 6, 3 and 2 core cycles before and 1, 3 and 6 after the launch of row 4, in six frames | row 4 valid or invalid, rows 5 and later invalid |
| top_missing_row_near_launch | row 17 not sent, detected as above around the launch of row 3 | row 3 valid or invalid, rows 4 and later invalid |
| top_clock_loss_near_launch | rx_clk stops in slot 18, the loss detected as above around the launch of row 5 | row 5 valid or invalid, rows 6 and later invalid, six losses counted |
| top_relock_before_frame_start | committed 64 x 24 and T = 400, PLL_CORE unlocked from slot 22 until the core reset ends 1 us before the next frame start | the frame opens with the committed setting, every row as the model, same output offset |
| top_relock_frame_start_first_cycle | as above, the frame start moved by whole rx words so that its first sync bit falls between the core reset release and the first core_clk edge after it | as above |
| top_relock_default_width | 1280 x 16 frames at a line period of 2000, committed width the default, T and tables not, relock 1 us before a frame start | every row with the committed T, weights and height |
| top_full | one 1280 x 720 frame at a line period of 2000 | every row as the model |
| top_frames_short | three frames, threshold, 3 position weights and 4 range entries staged and committed in the first | frames 2 and 3 on the new setting, each part of the change seen in the output, committed copies read back, counters, offsets and rates within 0.1% of the nominal figures |
| top_full_frames | three 1280 x 720 frames at a line period of 2000 (60 frame/s, 30 blank lines), threshold and all 49 position weights and 512 range entries rewritten and committed in the first | as top_frames_short, every word and the statistics of all 2,160 rows, rates against the stated 3.54 Gb/s in, 1.77 Gb/s out and 55.3 Mpix/s |
| top_settings_width | 1280 x 16 frames at P = 2000 and the minimum blanking, W committed to 640 and back to 1280, each commit's bit 55 a few ns before X of the frame-end apply | rows H-2 and H-1 of each frame at their own width and as the model, the statistics published at the end of row H-1's packet, every word of the next frame |
| top_settings_height | 64-pixel frames of 16, 24 and 16 rows, H committed as above | as above |
| top_settings_line_period | 64 x 24 frames, P committed to 380 and back to 400 as above, the SoC's line following the committed period | as above, and the middle frame's rows leave DL P after their start, 14 x 20 core cycles sooner than the others |
| top_settings_error_tail | bad CRC in row 18, W committed to 48 after that row has been sent and before its error is found | the error apply takes the commit, rows 5 to 23 leave invalid at W = 64, the next frame at 48 |
| top_frame_cut | three frames cut by a frame start 8 blank lines after row 23: 30 core cycles before the launch of row 18, 30 cycles after it with that row on the wire, and half a line after it | rows 0 to 18 sent whole, the statistics published at the end of row 18's packet, or within 0.5 us of the frame start in the core when no packet is in flight, every word of the next frame |
| top_commit_soak_short | 40 frames, a commit of a random setting in nearly every blanking, aimed at the apply boundaries (see below) | every frame uses the setting that the commit rule gives, every row and every frame's statistics as the model |
| top_commit_soak | as above with 100 frames, one run per seed (`make soak`), not in the default list | as above |
| top_flow_limits | three 96 x 32 frames of the flow-limits scene: flows of 8R-1, 8R and 8R+1 eighths up and down near both frame edges, landings exactly R rows away and outside the frame | every row and the statistics as the model, each kind of edge pixel present in every frame (the log gives the counts) |
| top_flow_limits_full | two 1280 x 720 frames of the same scene at P = 2000 (`make flow-limits-full`, not in the default list) | as above |
| top_crc_row13_whole_frame | bad CRC in row 13, injected as in top_crc_error | at reach 9 the whole frame invalid, because row 0 is launched in slot 14 after the detection |
| top_crc_row719_tall_frame | a 16 x 720 frame at P = 101 with a bad CRC in row 719, then a good frame | rows 706 to 719 invalid, rows 705 and before as computed, counters |
| top_commit_soak_spi | 400 frames, each setting written whole over SPI (`make soak-spi`), not in the default list | as above |
| top_frame_start_near_launch | frames at P = 800 and the minimum blanking, each next frame moved so that its row 0 reaches the core 75 cycles before to 75 after the launch of row 23 | row 23 whole as computed when due at most 64 cycles after the frame start, otherwise not sent; every other row as the model |
| top_core_reset_near_launch | core soft reset 36, 12 and 2 core cycles before and after the launch of row 9, in six frames | row 9 not sent when the reset comes first, otherwise not sent or cut; rows 10 and later not sent, no statistics |
| top_tx_reset_near_launch | tx soft reset, placed as above | as above |
| top_reset_pin_near_launch | RESET_N 30 and 2 core cycles before and after the launch of row 9, four frames, each followed by a new configuration | as above |
| top_rx_reset_near_launch | rx soft reset, its detection in the core placed as above | row 9 invalid when the detection comes first, valid otherwise; rows 10 and later invalid |
| top_tx_reset_between_launches | frames at P = 4000, a tx soft reset in slot 22 that ends 11 us before the next launch | no statistics for the cut frame |
| top_reset_pin_early_frame | RESET_N, then a default 1280 x 720 frame at P = 2000 starting 0.5 us after the link has trained (16.3 us after RESET_N), before the first apply, and a second frame; no host write after RESET_N | row 0 held for the apply (at least 1 us), both frames as the model at the usual output offset |
| top_frame_starts_in_guard | 16 x 16 frames at the minimum blanking, a lone row-0 packet of another frame and then the next frame's row 0 both taken 6 to 60 core cycles before the launch of row 15 is due, three frames: row 15's frame in error, good with a bad CRC in the lone packet, in error | row 15 whole at width 16, invalid in a frame in error and as computed otherwise, the frame between sends nothing, statistics of each frame |
| top_reset_after_last_launch | 64 x 16 frames at P = 2000, a core soft reset and in the next frame a tx soft reset rising 1.5 us after the launch of row 15 (within 0.1 line time, after the row's packet has ended) | every row as the model, the frame's statistics published once before the reset (SNAPSHOT_SEQUENCE read during the reset, the domain's counter refused), OUTPUT_ROWS and OUTPUT_FRAMES of that snapshot count every row sent |
| top_snapshot_at_stat_arrival | CONTROL.SNAPSHOT taking effect one reg_clk cycle before, in and one cycle after the cycle in which a frame's statistics arrive from the core, three frames | SNAPSHOT_SEQUENCE rises by two over each frame end, the last-frame registers then hold the frame's statistics |
| top_pll_core_unlock_near_launch | PLL_CORE unlocked for 1.5 us, the core reset 30 and 6 core cycles before and after the launch of row 9, four frames; a write to IRQ_ENABLE cut by each unlock | as top_core_reset_near_launch; the cut write answers 0x00 and has no effect, the next access answers ABORTED, both sticky bits and interrupts set, a core counter read served after the relock |
| top_pll_tx_unlock_near_launch | PLL_TX unlock placed as above, held through four register accesses | as top_tx_reset_near_launch; during the unlock a status read shows the tx domain in reset, a tx counter read is refused, a core counter read and a write are served; after the relock a tx counter read is served and the unlock interrupt is set |
| top_startup_untrained_frame | 64 x 24 frames committed at P = 2000 and one sent, then RESET_N and a 1280-wide frame of 24 rows whose row 0 starts 4 us after RESET_N, while the lanes train, then a default 1280 x 720 frame; no host write after RESET_N | the link untrained at the end of the early frame's header, no header of that frame reaching the core, nothing sent for it, the default frame as the model with the defaults |
| top_startup_narrow_frame | as above, the early frame 64 x 24 and starting 0.5 us after the link has trained, before the first apply | its row 0 held for the apply (at least 1 us), nothing sent for it, the default frame as the model with the defaults |
| top_apply_frame_start_race | 64 x 16 frames at P = 400 and 18 blank lines, a commit of the other width (64 or 48), T and a weight of each table made between idle requests 1 and 2, the next row-0 header placed 4 core cycles before to 3 after idle request 2 in eight frames sent at the old width | each such frame on exactly one setting whole: the old one, every row and the statistics as the model, or the new one, which opens no frame and sends nothing; the old setting when the header comes 4 or more cycles before the request, the new one from 1 cycle after it; the frame after on the new setting |
| top_frame_start_flag_apply | 16 x 16 frames at P = 400, two of them with the frame-start flag and a matching CRC in row 14 and a commit made after their row 0. The first sends row 14 on its line start, the second so that the core takes its header one cycle after the row's deadline S(13) + P + M, as the error apply is asked for. The next frame follows 14 blank lines later | rows 1 to 15 of both flagged frames invalid (row 0 of the first either way), COMMIT_PENDING clear and IRQ_STATUS.COMMIT_APPLIED set within 600 core cycles of the input error in slot 14, the frame after on the new setting, INPUT_FRAMES counting row-0 packets only |

The two scenarios of `scenarios_reach.cpp` and top_frame_start_flag_row also
check the output itself: every row from the first row that the slot rule
invalidates must arrive with no valid word, and the row before it with some.
The tall frame runs at the smallest line period that the short-frame conditions
of the specification allow for its width, P = 101 core cycles (a step must fit,
P > W + 84), with the minimum blanking of 18 lines at reach 9. Its two frames
take about 2 ms of simulated time and 40 s of wall time, so it runs in CI with
the others.

Every scenario also checks the register port around the register reset: a
transfer open when the reset ends is ignored, and one whose CS_N falls a
reg_clk period later is served.

top_full, top_full_frames, top_full_link_test, top_reset_pin_early_frame and
the two top_startup scenarios are full size: they are left out of the default list and
run with a time limit of 4 hours instead of 15 minutes. The two top_startup
scenarios take about 19 ms of simulated time and 7 minutes of wall time each,
so they run in the full_size stage of `make release` beside top_full_frames,
not in CI. The first frames they
send are short, but after RESET_N only a default frame can open without a host
write. top_tx_reset_between_launches is left out of the default list too (it
runs in CI by name). The soak scenarios are also left out, and run as full
size.

### Link rates

The bench counts the words of every packet it puts on the receive wire, as
each word's first bit leaves, and of every packet the transmit receiver
collects, by frame number. The rates are payload only (no sync, header or CRC
words): 64 bits a pixel in, 32 bits a pixel out, and the pixels of whole
packets. Each is divided by the frame period measured on the SoC's line grid,
from row 0 of the frame to row 0 of the next (750 line times, 16.667 ms at
full size), so it is an average over one frame period with the blanking, and
again over the whole run. top_full_frames fails when a figure is off the
stated one by more than half a unit of its last digit (3.54 +- 0.005 Gb/s,
1.77 +- 0.005 Gb/s, 55.3 +- 0.05 Mpix/s), top_frames_short when it is off the
nominal figure of its geometry by more than 0.1%.

## Commit soak

`top_commit_soak` and `top_commit_soak_short` hunt faults of the configuration
commit, such as frames after a commit that differ from the model (README,
known issues, item 10). Every frame is 64 x 24 at P = 400, drawn from the six
short scene files of `tests/cases` cut to that size, with a random frame
index and texture seed, and a blanking drawn for each frame (see below), so
that the core asks for no idle apply or for up to three of them before the
next frame. About one frame in eight has a row with a bad CRC, whose error
apply then takes the place of the frame-end apply, and before half of these a
commit may still be pending when the error comes. In nearly every blanking the
host commits a new random setting: the threshold T, all 49 position weights and
all 512 range weights. The seed is the bench's `--seed`.

The blanking is the minimum of the configuration (13 lines at reach 9 for
64 x 24 at P = 400) plus 0 to 8 lines. The host aims from the start of row
H-1 on the wire (h). The core frame end lies (R+3) P + 203.7 core cycles after
h, and the idle start DL P + 14.5 cycles, the constants being the W = 64 row
step and the header crossing. At reach 9 the soak saw E - h from 55,593.0 to
55,604.0 ns and L - h from 62,380.0 to 62,391.0 ns.

Each commit is aimed, from the start of row H-1 on the wire, at one of the
boundaries of the rule in `doc/interface.rst` (Configuration commit, Which
frame a commit reaches): just before X (at most 15 ns), between X and Y, just
after Y (at most 15 ns), of the last apply before the next frame or of an
earlier one, between two applies, early in the frame, or after the next frame
has opened. The expectation of the next frame is then set by the rule from the
core frame end, the idle start and the apply handshakes that the probes of
`probes.vlt` saw: the new setting if the SCK edge of bit 55 came at or before
X, the old one if it came after Y. Between the two, COMMIT_PENDING read back
after the commit copy tells which, and the frame must then use that one (when
the next frame's error apply has already taken the commit, either is allowed). The
soak also fails if COMMIT_PENDING disagrees with the rule, if the handshakes
seen differ from the ones the rule gives, if an apply before the next frame
took a commit that the rule gives to the frame after or none took one that it
gives to the next frame, or if the core frame end drifts away from where the
host aims. At the end it lists every commit with where it fell (SCK edge
against E and against X), the rule's outcome and the apply that took it.

The backdoor. One SPI transaction takes about 13 us, so a whole setting over
SPI (1 + 49 + 512 writes) would take 7.3 ms, 40 frame times, and the soak
could make a commit only every 40 frames. The soak therefore writes most of
the staging range table and position weights directly into banks 0 and 2 of
the staging memory (`staging_memory.memory`, made public in `probes.vlt`),
where a host write would put them, and only while no commit is pending (it
checks the commit state through probes first). It writes there every entry of
the new setting except a random subset of the 561, which goes over SPI: as
many entries as fit before the aimed commit (0 to 4, about 2.8 a commit on
average, each with a value that differs from the staged one). Every scalar
goes over SPI: the threshold before each commit, and frame width, height, line
period and launch lines, which the soak never changes, at bring-up. Then the
COMMIT itself goes over SPI, and the bench reads STATUS and the frame
statistics over SPI. The
commit, the copy into the committed banks, the apply with its handshake, the
range-table broadcast and the load of the active setting are all the real RTL.
What the backdoor leaves untested is only the SPI write path of the table
entries it writes, which every other scenario and the ctrl unit test use.

### All-SPI mode

`top_commit_soak_spi` (`make soak-spi SEEDS="1 2 3"`) leaves the backdoor out.
Before each commit the host writes every one of the 512 range entries and 49
position weights over SPI, then the threshold, then the aimed COMMIT, at
5 MHz with CS_N high for 100 ns between accesses, the shortest timing that the
host port allows and the timing of every access of the bench. The writes go between the statistics reads, as many as fit
before the launch of each frame's last row (about six a frame), so a setting
takes about 95 frames. A new setting is started only once the last commit has
been applied. Everything else is as in the backdoor mode, and the summary adds
the whole settings written and the frames spent writing them.

`--planted` also runs the first eight frames of `top_commit_soak_short` with
`--plant commit`, which expects the previous setting in the first frame that
must use a new one. The bench must report that frame's rows or statistics, and
nothing else.

## Receive test mode

Each receive lane can take its own source instead of the SoC stream
(`Bench::set_lane_source`, `bench_prbs_rx.cpp`): PRBS-7, a level stuck low,
or training alone. The PRBS source launches bit e + phase of the x^7 + x^6 + 1
sequence on rx_clk edge e, so a link word carries four bits of it on each
lane, most significant first, as the link's bit order gives. Each lane has its
own phase, and `add_prbs_error` inverts the bit launched on one edge. The
wire's eye model applies to every source, so a PRBS lane is clean only at a
tap that samples more than 100 ps from a bit boundary.

The scenarios read the lane block after a CONTROL.SNAPSHOT and follow each
lane's checker (`locked`, `errors` at every rx_sclk edge) and its report
crossing (the load on the rx side, the arrival and the report word in the
register domain) through the public signals of `probes_prbs_rx.vlt`. A
scenario that sends no frame calls `expect_no_frames`, so that no packet may
leave and no output offset is measured.

| scenario | event | expected |
|---|---|---|
| top_rx_test_entry_mid_packet | LINK_TEST.RX_PRBS written with bit 55 inside the packet of row 21 of the middle frame, cleared in slot 32 | rows 8 and later invalid as after a clock loss in slot 21, INPUT_FRAMES 3, CRC_ERRORS, FRAMING_ERRORS and CLOCK_LOSSES 0, STATUS.LINK_TRAINED 0 in the mode, the next frame whole |
| top_rx_test_entry_blanking | as above in slot 28, cleared in slot 38 | rows 15 and later invalid, the rest as above |
| top_rx_test_exit_resume | entry after the last launch of a frame, exit after row 10 of the next | nothing sent for the frame that started in the mode, LANE_TRAININGS up by one on every lane, the next frame as the model |
| top_rx_test_error_counts | PRBS on every lane, 3 to 18 errors a lane at set bit positions, two of them in adjacent bits and 9 of them in 120 bits, all 20 to 45 us after the first of two snapshots | LANE_ERRORS up by exactly the errors sent, LANE_BITS up by exactly 4 x the rx_sclk cycles between the report loads that end the two snapshots, no lock lost; a new entry clears both |
| top_rx_test_stuck_lane | lane 5 stuck low from the entry, lane 2 stuck low while locked | lane 5 never locks and counts nothing, lane 2 drops its lock and counts nothing more, the other lanes count on |
| top_rx_test_zero_frame | a 64 x 24 frame with zero flow sent in the mode (about 520 zero bits a packet on lanes 4 to 7) | no checker locks, nothing counted, the frame not taken, the frame after the exit whole |
| top_rx_test_clock_loss | lane skews that put the start tap within 100 ps of a bit boundary on lanes 1 and 5, lanes 3 and 6 written to a tap in their other eye, rx_clk stopped for 4 us in the mode | every lane back at its kept tap in LANE_STATUS and on its DELAYF, LANE_TAP keeps the written taps, the mode on, no training, every checker locked and counting, one clock loss counted |
| top_rx_test_soft_reset | as above with CONTROL.RX_RESET | as above, LANE_STATUS read and LANE_TAP write refused with DOMAIN_IN_RESET during the reset |
| top_rx_test_eye_scan | lane 3 written to every tap from 0 to 127, about 10 us measured at each | error-free taps as the eye model gives them (0-40, 49-106, 115-127), LANE_STATUS at every sixteenth tap, LANE_BITS and LANE_ERRORS equal to the checker over the scan, LANE_EYE within 5 taps at both edges and 4 at the centre |
| top_rx_prbs_outside_mode | PRBS on every lane in normal operation, then training again, then training in the mode | the link leaves training, IDENTIFICATION and STATUS answer throughout, nothing counted, the link trains again and a frame passes; in the mode no checker locks |
| top_watchdog | FRAME_TIMEOUT of 60 us with training only, rewritten after 30 us, 0, 190 us with four frames 177.8 us apart, 60 us across the mode | one expiry within 1 us of the timeout after each restart with nothing after it (IRQ_STATUS bit 7, FRAME_TIMEOUTS), none while frames arrive, at 0 or in the mode |
| top_link_test_registers | LINK_TEST, FRAME_TIMEOUT, LANE_TAP, FRAME_TIMEOUTS and LANE_STATUS accessed with CS_N in the first reg_clk cycle after RESET_N, then the value and address rules, then a soft rx reset | writes accepted and read back, reads at their reset values, LANE_STATUS refused exactly while rx is in reset; BAD_VALUE, BUSY and BAD_ADDRESS as the register map gives them; every lane figure refused during the rx reset |
| top_link_test_rx_reset_edge | in the mode with every lane locked, a soft rx reset, then clock losses of 6 us with a LANE_TRAININGS read decided in the last cycle in reset and in the first cycle out of reset, and two LANE_TAP writes decided in the first cycle out of reset | the read refused during the soft reset and served with the snapshot value right after it; each placed access answers as the register block's synchronized rx reset state gives it, DOMAIN_IN_RESET in the last cycle, OK with the snapshot value in the first; both writes accepted and the lane moves to each tap |
| top_watchdog_clock_return | FRAME_TIMEOUT of 60 us with training only, the receive clock stopped 20 us after the write for 150 us | no expiry while the clock is absent, exactly one within 1 us of 60 us after RX_CLOCK_PRESENT returns in the register block, IRQ_STATUS bit 7, FRAME_TIMEOUTS 1 |
| top_link_test_short | a 96 x 32 frame at P = 400, then PRBS-7 on every lane for one frame period (48 line times), the exit with the SoC's training back on the lanes, and two more frames with no host write from the exit to their end | every lane locked, LANE_ERRORS 0 and LANE_BITS within the time locked (see below), CRC_ERRORS, FRAMING_ERRORS and CLOCK_LOSSES 0 in the mode and after, the link trained before the next frame, LANE_TRAININGS up by one on every lane, both frames as the model with every output offset within 62.40 to 62.60 us |
| top_full_link_test | as above at 1280 x 720 and P = 2000, 16.67 ms of PRBS (`make full-link-test`, not in the default list) | as above, every output offset of the two frames within 311.30 to 311.50 us, the release-2.1 figure of 311.37 to 311.40 us with some margin |
| top_frame_start_flag_row | a 16 x 16 frame at P = 110 whose row 14 carries the frame-start flag under a good CRC, FRAME_TIMEOUT of 25 us written just before it | rows 1 to 15 invalid (a header error in slot 14, detected at least 0.1 line time after the launch of row 0), INPUT_FRAMES 1, CRC_ERRORS and FRAMING_ERRORS 0, one expiry, IRQ_N 1,250 to 1,252 reg_clk cycles after row 0 reaches INPUT_FRAMES, IRQ_STATUS bit 7 set halfway to the expiry that a restart at row 14 would give, none after it, FRAME_TIMEOUTS 1 |
| top_rx_reset_clock_present | FRAME_TIMEOUT of 40 us with training only, then CONTROL.RX_RESET written 1, held past the timeout and written 0 | STATUS 0x047 in the reset, one expiry, IRQ_N 2,000 to 2,002 reg_clk cycles after the write takes effect, with the rx reset still held, IRQ_STATUS bit 7 set 43 us after the write, the link trained again with LANE_TRAININGS up by one on every lane, no expiry after the release, FRAME_TIMEOUTS 1 |

The last two scenarios time the watchdog to the reg_clk cycle. The timer
restarts at the edge where the register block's INPUT_FRAMES count changes,
or at the edge after the data event of a FRAME_TIMEOUT write (probes in
`probes.vlt`), fires 50 x FRAME_TIMEOUT cycles after that edge, and IRQ_N
follows within two cycles.

The exact count rule of top_rx_test_error_counts needs the capture point of
each snapshot in rx_sclk cycles. The register domain adds a lane's reports as
they arrive, so a snapshot ends on the last report that arrived before its
request. The bench finds that report as the one whose running sum of checked
nibbles equals the snapshot, checks that it is the last to arrive before the
request, and counts the rx_sclk cycles between the loads of the two reports
from the rx_clk edges. A locked lane checks one nibble every cycle, so
LANE_BITS must rise by four bits a cycle.

The two link test scenarios between frames take one snapshot after a frame
period of PRBS. Each lane's LANE_BITS must lie between the bits sent from the
lock of the last lane to the snapshot request, less 1 us of reports that may
still be in flight, and the bits sent since PRBS began. The first frame's
blanking is one frame period and 2 ms longer than usual, for the drain of that
frame, the reads and the training after the exit. The frames after the exit
keep the usual blanking of 30 lines (16 on short frames).

The eye scan writes LANE_TAP over SPI and measures from the checker outputs,
because four accesses a tap (the write, a snapshot and two reads) would take
6.6 ms of simulated time, 190 s of wall time. The 128 taps span 3.2 ns, nearly
two bit times, so the scan crosses two bit boundaries and the eye model has
three windows.

## Transmit test mode

The SoC model checks PRBS-7 on the four transmit data lanes
(`bench_prbs_tx.cpp`): each lane bit must be the xor of the bits six and seven
before it, from the first seven bits of a run to its end, and a run begins and
ends only between packets. The clock lane is checked on every tx_clk edge as
before. `--plant prbs` inverts one lane bit of the first run and every
scenario below must fail on it.

| scenario | event | expected |
|---|---|---|
| top_tx_test_entry_exit | LINK_TEST.TX_PRBS set 60 ns before a launch, in the launch cycle and in mid-packet, and cleared near a row-0 launch | no packet cut, every launch at its slot time and acknowledged within 32 core cycles, rows in the mode not sent and not in OUTPUT_ROWS, PRBS-7 clean on all four lanes, training after the exit, the first packet after it a row 0 and that frame as the model |
| top_tx_test_snapshot | CONTROL.SNAPSHOT in the mode and after the exit, the mode also set just before the last row of a frame | a snapshot in the mode shows the last frame sent whole, never a frame with a row not sent, and the next whole frame is published at its end |
| top_link_test_both | RX_PRBS and TX_PRBS set together with PRBS-7 on the receive lanes | receive lanes locked and counting, PRBS-7 on the transmit lanes, both cleared, the link trains and the next frame is as the model |
| top_tx_test_launch_race | eight entries 0 to 28.9 ns after a launch request, measured in tx_sclk cycles at the transmitter | a mode request two cycles or more ahead of the launch request keeps the row off the wire, one cycle ahead, the same cycle or behind lets it leave whole, both outcomes seen |

## Reach

The bench is built for one reach, `REACH` (9 unless set). mansard_top gets
`-GREACH` and the C++ `-DREACH`, and each reach builds into a folder of its own
(`$BUILD/top/rtl-reach9`, `rtl-reach8`). Every frame's model configuration
takes that reach with DL = R + 5. At power-up the bench reads IDENTIFICATION
and stops when its low byte is another reach or its release byte is not the
bench's own (`kRelease`, 0x31 for release 3.1). A run at reach 8 writes
`build-reach8.log` and `logs-reach8/`. CI runs top_smoke at reach 8 besides
the default list at reach 9.

The expected rows in the scenario table are those of reach 9. At reach 8 an
error or reset in slot k reaches from row k - 12 on instead of k - 13, except
in top_reset_rx and top_reset_pin, whose slot DL + 7 follows the reach.

## Running

```
tests/top/run_scenarios.sh                   # the short scenarios, two at a time
tests/top/run_scenarios.sh top_smoke         # named scenarios
REACH=8 tests/top/run_scenarios.sh top_smoke # the design and the bench at reach 8
tests/top/run_scenarios.sh --full            # top_full, prints wall and simulated time (make full-frame)
tests/top/run_scenarios.sh top_full_frames   # three full frames, offsets and rates (make full-frames)
tests/top/run_scenarios.sh top_reset_pin_early_frame   # a default frame right after RESET_N, full size
tests/top/run_scenarios.sh top_full_link_test   # PRBS between full frames, offsets (make full-link-test)
tests/top/run_scenarios.sh --coverage        # line coverage build, merged RTL figure
tests/top/run_scenarios.sh --planted         # wrong expectations that the bench must report
make soak SEEDS="1 2 3 4"                     # the long commit soak, 3 seeds side by side (SOAK_JOBS)
make soak-spi SEEDS="1 2 3"                   # the same with every table entry over SPI
tests/top/run_scenarios.sh --jobs 3 --seeds "5 6 7" top_commit_soak   # the soak for seeds 5, 6 and 7
make netlist-smoke                           # top_smoke on the synth_ecp5 netlist, see below
NETLIST=netlist.v tests/top/run_scenarios.sh top_smoke        # a netlist of your own
NETLIST=netlist.v tests/top/run_scenarios.sh --planted        # the plants on a netlist
```

`--planted` runs top_smoke with a wrong model word, wrong statistics and a
wrong offset, and top_frames_short with expected rates 10% too high (bench
option `--plant rate`).

With `--seeds` every named scenario runs once for each seed, logs to
`logs/NAME.seedS.log` and is summed up by its soak lines, with the wall time of
the whole run. The last line of the script is `N passed, N failed`, and it
exits nonzero if any run failed. The bench builds into `$BUILD/top` (default `build/top`).
A netlist run adds `--no-probes`, writes `build-netlist.log` and its scenario
logs into `logs-netlist/`, and fails when the netlist file is missing.
`make netlist-smoke` puts everything under `$BUILD/netlist/`, apart from the
RTL bench.

### Placing events near a launch and in a first cycle

The scenarios near a launch plan each placement from a trace of the core
(public signals in `probes.vlt`: headers, row ends, launches and the first
error of each frame, in cycles of the sequencer's count) and log the distance
they reached. A CRC error is detected at its row end and a missing row at
S(k-1) + P + P/8, so the bench moves rows by whole SoC words (0.6 core cycle),
each by less than the framing margin: the bad row or the row before the missing
one early, and the racing row late by a fixed 40 or 25 core cycles. A clock
loss is declared 35 reg_clk edges after the edge that took the last edge of
the activity divider, so the bench stops rx_clk just after a chosen divider
edge and moves the racing row to match. A placement that lands on the wrong
side of the launch, or more than one cycle from its plan, fails. The prediction
misses by one cycle where a header crossing into core_clk lands on the other
side of an edge, so the two placements next to the launch are planned at 2
cycles before and 1 after it.

The frame starts and resets near a launch (`scenarios_edges.cpp`) use the
same trace and place each event within 0.1 line time of the launch of one
row, on both sides of it. They measure the distance in core cycles (frame
starts and the rx detection) or from the bench time of the reset probe and of
the launch edge (resets), check it against the plan and the window, and then
check the outcome against that distance, as the specification states it:

- A frame start is placed by moving every row of the next frame by whole SoC
  words. The distance is the cycle at which the launch of row H-1 is due
  (its header plus DL P) less the cycle at which the core takes the new
  header. Row H-1 must leave whole as computed at 64 cycles or less, and not
  at all above. P is 800 here, so that the tenth of a line (80 cycles)
  contains that guard. The frame's statistics are read once the next row 0
  has left and must count row H-1 as it left.
- A soft reset takes effect on the third (core) or fourth (tx, rx) reg_clk
  edge after the first edge that meets bit 55 of its CONTROL write. The bench
  measures that number once before the frames and times each write 1 ns
  before its edge, so the reset rises on the reg_clk edge nearest its plan.
  RESET_N is set to the picosecond. A core, tx or RESET_N reset at or before
  the launch edge must leave row 9 unsent, and one after it unsent or cut. An
  rx reset is detected by the core about one cycle after it rises. Row 9 must
  leave invalid if the detection came before the launch cycle and valid
  otherwise.
- After each RESET_N the host configures the frame size and line period
  again and the next frame starts 60 lines after the reset slot.

A PLL unlock is placed by the time at which the bench drops the PLL's lock.
The PLL model drops LOCK on the next clk25 edge and the domain reset rises
with it, so the bench sets the unlock half a clk25 period (20 ns) before the
planned time, and measures the reset against the launch as for a soft reset.

top_frame_starts_in_guard moves the next frame as top_frame_start_near_launch
does and puts a lone row-0 packet of another frame (a number that no plan
has) 50 to 55 words before its row 0, so that both frame starts reach the core
within the guard before the launch of row 15. Each frame before such a pair
is 16 x 16, so a packet is 37 words and the two fit in 0.7 us.

top_frame_start_flag_apply predicts the core cycle of the late row-14 header
from the header of row 13 and moves row 14 by whole SoC words (85 words in the
logged run) so that the header is taken one cycle after the row's deadline,
and fails when it lands more than a cycle off. That row goes missing and is
launched on its predicted start, so its output offset is not checked. The apply's STATUS read is timed
so that its SCK edge of bit 23 falls 600 core cycles and 3 reg_clk cycles after
the detection.

A register access reaches a domain where the first flop of the register
block's status synchronizer samples that domain's reset, one reg_clk edge
before the slave raises `address_event`. top_pll_tx_unlock holds SCK low
before the last address bit until the transmit start-up sequence is one
reg_clk cycle from its end, so that sample falls in the first tx_sclk cycle
after the tx reset, and logs how far into it.

top_link_test_rx_reset_edge places accesses on the end of an rx reset as the
register block sees it, that is when its own synchronizer of the rx reset
falls. A read takes the state that this synchronizer shows in the cycle in
which the slave raises `address_event` (bit 23), and a write the state in the
cycle of `data_event` (bit 55). The next reg_clk edge decides the access. The
bench holds SCK low before that bit until the rx start-up sequence is one or
two reg_clk cycles from READY. The raw release crosses from rx_sclk, whose
phase to reg_clk drifts, so a placement that misses its cycle is moved by the
miss and tried on the next clock loss, four times at most. The logged
decision edges fell 25 to 45 ns after the raw release, inside the 3 reg_clk
cycles in which the interface allows either answer, so each answer is checked
against the synchronized state (probes in `probes.vlt`).

The relock scenarios first unlock PLL_CORE briefly and measure when the core
reset ends. Every bench clock derived from the oscillator repeats its phase
every 5 oscillator cycles, so a second relock a whole number of those periods
later ends the core reset at a predicted picosecond (the logs show the miss,
0 ps). With no lead the frame start is then moved later by whole rx words
(6.67 ns) so that its first sync bit falls within the first core_clk cycle
after the release.

## Not covered

- A register access in the first core cycle after a core reset, from the
  pins. A soft reset is released by an SPI write and a PLL_CORE relock clears
  the SPI transaction, so the earliest following access reaches its address
  24 SCK bits (4.8 us) later; top_pll_core_relock_access makes that access.
  The unit testbench (`tests/unit/ctrl`) drives the register block so that a
  counter read of each of the core, rx and tx domains reaches the domain in
  its first cycle after the reset. At the top level the first cycle is reached
  for the tx reset after a PLL_TX relock (top_pll_tx_unlock) and for the
  register reset (top_reset_pin), and on the data ports (the held launch after
  a tx reset, a packet right after an rx reset). After a clock loss an rx
  counter read follows the rx reset by four reg_clk cycles, and lane figure
  reads and LANE_TAP writes reach the first cycle
  (top_link_test_rx_reset_edge).
- The first cycle after a soft rx reset. The rx start-up sequence releases
  the domain 88 reg_clk cycles (1.8 us) after bit 55 of the clearing write,
  and the next access reaches bit 23 at least 32 SCK periods (6.4 us) after
  that bit. top_link_test_rx_reset_edge reads a lane figure 4.8 us after the
  release instead.
- The released level of IRQ_N. A high-impedance output reads 0 in a two-state
  model, so the bench reads the interrupt request inside the register block.
- A netlist has no reset probes, so only top_smoke runs on it, with the reset
  edge checks of the register port left out and named in its log.

## Netlist run

`make netlist-smoke` depends on the synth stage through make, writes the
synth_ecp5 netlist as Verilog to `$BUILD/netlist/mansard_top.v` and runs
top_smoke on it. The Verilog comes from the JSON of the synth stage in a yosys
call of its own (`read_json`, `write_verilog -noattr`), so the synth stage and
its outputs are unchanged. The two `$_TBUF_` cells of the open-drain pins
(SPI_MISO, IRQ_N) become `assign pin = enable ? value : 1'bz` through the yosys
`simcells.v` map, the same construct as in the RTL.

### Cell models

| cells | model for the netlist run | why |
|---|---|---|
| LUT4, PFUMX, L6MUX21, TRELLIS_FF, TRELLIS_DPR16X4, CCU2C | yosys `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`, from `yosys-config --datdir` at build time | these are the cells synth_ecp5 mapped to, and the yosys models define them |
| EHXPLLL, DCCA, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F | `sim/ecp5/` | yosys has only blackboxes for them (`cells_bb.v`), and the bench drives and reads their public signals |
| DP16KD, MULT18X18D | `scripts/netlist/` | yosys has only blackboxes for them: `cells_sim.v` declares DP16KD empty, MULT18X18D is in `cells_bb.v` only |

Overlaps: a cell that both sets define takes the yosys model, since that is
the model of the cell that synthesis mapped to. `tests/top/Makefile` leaves
`sim/ecp5/X.v` out of a netlist build when a netlist model file declares module
`X`. Today this is CCU2C only: the netlist run uses `ccu2c_sim.vh`, the RTL run
keeps `sim/ecp5/CCU2C.v` for the adders that `wmedian_add` instantiates. The two
compute the same sum and carry (LUT4 for propagate, the LUT2 half of INIT for
generate, INJECT1 cutting the carry in).

`cells_sim.v` itself is not read, because its empty DP16KD would leave every
block RAM output at zero; the build reads the two files it includes, with
`NO_INCLUDES` to leave out the Diamond flip-flop and I/O wrappers, which
synth_ecp5 does not emit. Nothing from the yosys installation is copied into
the repository. `NETLIST_MODELS` set by hand replaces this default set.

The DP16KD model covers what synth_ecp5 writes: x9 and x18 ports, the three
write modes (NORMAL keeps the port output during a write, WRITETHROUGH shows
the new data, READBEFOREWRITE the old), NOREG and OUTREG, SYNC and ASYNC reset,
the chip-select decode, INITVAL, and the x18 byte enables on AD[1:0]. The
MULT18X18D model is the unregistered multiplier with SIGNEDA and SIGNEDB. Any
other width or a registered multiplier stops the run at time zero. A x9 and a
x18 port on one array share it as the yosys mapping assumes, the even x9 word
on DO[8:0]; the seven mixed-width blocks of mansard_top use port A only, so
the smoke run does not depend on that layout.
`scripts/netlist_check_models.sh [DIR]` synthesizes memories and multipliers
of the shapes that mansard_top uses (byte-enabled x18 on two clocks, x9 single
port with old and new data, x9 simple dual port, unsigned 18 x 18 and signed
16 x 16 products), simulates the netlist with these models in Icarus and
compares it with the RTL for 50,000 random cycles.

### Primitive models

The `sim/ecp5/` models behave the same in both runs and are not changed: the
same cycle mode, the same public signals (`clkop_drive`, `clkos_drive`,
`force_unlock`, `taps`). Only the scope names differ. The netlist is flat, so
the instances are escaped names such as `\u_clock_reset.pll_tx` and
`\u_rx_phy.lanes[0].delay`, which the loose matching of `build_probes` finds.
Registers start as their cell model says: a TRELLIS_FF at its REGSET value, a
DP16KD at its INITVAL (all zero here), so `--random-init` has no effect on
them.

### Checks left out

Every check of top_smoke runs on the netlist (every word of every row against
the model, header, length and CRC, statistics, counters, the output offset, the
identification read after reset) except these two, which are named at the
head of each netlist log:

- the register reset edge checks of the register port (a transfer open across
  the end of the register reset is ignored, a read one reg_clk period after it
  is served, IRQ enable unchanged by the ignored write). They need the reset
  probes; the bench also notes them as not run.
- the simulation-only order checks in `win_store` and `check_path`, which sit
  under `` `ifndef SYNTHESIS `` and are not in a netlist.

### Cost

Measured with Verilator 5.046 and Yosys 0.69 on a 15-core host that other jobs
shared (load 8 to 15), two builds: writing the Verilog 9 s (50 MB, 950,000
lines), verilating 262 s and 267 s, compiling the C++ 1,150 s and 1,085 s at
`-O2` with 4 jobs (`JOBS=N` changes that), the run 77 s and 81 s for 1,013 us
simulated (the RTL bench takes about 20 s). `make netlist-smoke` took 25.6
minutes on top of the synth stage (4.1 minutes). Verilating alone is over
four minutes, so the run is not part of `tests/checks.list`.

The RTL bench run with `--no-probes` prints the same log as the netlist run,
line for line apart from the wall time: the same statistics and the same
output offsets to the picosecond.
