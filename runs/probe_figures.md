# Probe runs: figures of the specification, interface and budgets

Measurements made with the top-level testbench for the documents, on the RTL
of commit b243f74 (reach 9), which differs from release 3.1 only in the
release byte of IDENTIFICATION. The probe scenarios are not part of the
testbench. `runs/probe_figures.patch` adds them to the bench: a pause of the
forwarded clock with its data held, a lane delayed by whole words, edits of a
row's packet words, and the `probe_*` scenarios of
`tests/top/scenarios_probe.cpp`. It now applies at commit 3d21fe8 (the same
RTL) and also holds the probes of `runs/probe_lane_delays.md`; the version
applied at b243f74 is the one in commit cbef3bf. Each was run as
`Vmansard_top --cases tests/cases probe_NAME`, with the settings below in the
environment (`PROBE_ROW`, `PROBE_WORD`, `PROBE_NS`, `PROBE_EIGHTHS`,
`PROBE_WIDTH`, `PROBE_PERIOD`, `PROBE_OSC_PPM`, `PROBE_RX_PPM`). The bench's
own end checks fail in most probes, as they must, because a probe breaks the
frames it measures or adds snapshots that the statistics check does not
expect. Only the printed figures are used.

Frames are 16 x 24 at P = 110 (M = 13 cycles) with 20 blank lines unless
noted, the first frame clean, the probe in the second, a clean third.

## Forwarded clock stopped inside a packet

`probe_pause_word`, row 10, 98 ns, at each word of the packet (the stop
begins after the second bit of the word). The header of row 10 is taken by
the core 162.2 ns after its first sync bit without a stop.

| stop at word | header after its first sync bit | CRC_ERRORS | lanes retrained |
|---|---|---|---|
| 0, 1 | no header (row missing) | 0 | 1, 3, 4, 5, 7 |
| 2 | no header (row missing) | 1 | none |
| 3 to 14 | 262.2 ns | 0 or 1 by word | none |
| 15 to 20 | 162.2 ns | 0 or 1 by word | none |

A stop after the last bit of word 14 still delayed the header (262.2 ns), a
stop after the second bit of word 15 did not (162.2 ns). Word 14 is the last
word that delays the header with these lane delays: words are counted from
the clock edge of the first sync bit, and the bench's default skews put the
latest lane (lane 5) 0.42 bit times after it. How the point moves with the
lane delays is in `runs/probe_lane_delays.md`.

The CRC errors come from the lanes, not the RTL: the bench holds the data at
the last bit during the stop, and five lanes were trained to sample 2.4 ns
after their clock edge, more than one bit time. At the first edge after the
stop such a lane takes the held bit in place of the bit before it. A stop of
1 ns at word 4 gave the same CRC error. A temporary print in the bench's lane
sampling showed it at that edge:

    DEBUG lane 1 edge 170030 instant-now -2465 bit 170029 chosen 170029 start -2666 end 0 value 1

`probe_pause_late_row` (98 ns at word 4 of row 10): row 10's header 100 ns
late, row 10 left 94.5 ns from the median offset of the frame, no clock loss.

`probe_pause_missing` (200 ns at word 9 of row 20): row 20's header 128
cycles after row 19's, against P + M = 123, so row 20 went missing; rows 0 to
6 valid, 7 to 23 all-zero; CLOCK_LOSSES 0, CRC_ERRORS 1 (the held bit above),
FRAMING_ERRORS 0.

## Errors that are counted

`probe_lane_late`: lane 5 of rows 5, 10 and 15 sent 4 words late. FRAMING_ERRORS
read 6, CRC_ERRORS 0, and the frame left all-zero (first error in row 5).

`probe_sync_corrupt`: row 20's second sync word replaced by 0xA5A5A5A5.

    LANE_TRAININGS at bring-up: 1 1 1 1 1 1 1 1
    LANE_TRAININGS after: 2 1 2 1 2 1 2 1
    frame error at cycle 17899
    launch of row 5 at cycle 17791 valid 1
    launch of row 6 at cycle 17901 valid 0
    counters after: input 3 crc 0 framing 0 losses 0 output 3 rows 72

Row 19's header was taken at cycle 17790, so row 20's was due at about 17900.
Rows 20 to 23 went missing, rows 6 to 23 left all-zero, and no counter moved.

## Lane trainings over frames

`probe_trainings`, six frames after bring-up, at W = 16, P = 110 and at
W = 64, P = 400: LANE_TRAININGS read 1 on every lane after each frame.

## Output offset over link restarts

`probe_offset_restarts`: c here is counted from the clock edge of the first
sync bit, 0.7 ns before the first sync bit of the latest lane (lane 5), and
`runs/probe_lane_delays.md` repeats these runs from that lane. Before each
frame one restart, in turn a receive clock loss (4 us), a soft rx reset, a
soft tx reset, 5 us in the receive test mode, 5 us in the transmit test mode,
RESET_N with the configuration written again, and none; three rounds. c is the
offset of each row less DL P core cycles. The scenario printed c with the
bench's core period rounded to a picosecond; the table gives it with the exact
period (0.8 ns more at P = 110 and 2.8 ns more at P = 400 for the oscillator
35 ppm slow, at most 0.7 ns either way for the other offsets); the patch
at 3d21fe8 prints it with the exact period. The spread and the moves are
unchanged.

| frames | clock offsets (oscillator, SoC) ppm, positive slow | c, ns | spread, ns | largest move of a frame's range |
|---|---|---|---|---|
| 16 x 24, P = 110 | +35, -60 | 255.5 to 280.8 | 25.3 | 10.5 ns (rx reset), 10.2 ns (none) |
| 16 x 24, P = 110 | -50, +80 | 255.3 to 280.8 | 25.5 | 7.8 ns (RESET_N), 5.3 ns (none) |
| 16 x 24, P = 110 | 0, 0 | 258.3 to 271.6 | 13.3 | 6.7 ns (tx reset, RESET_N), 0 otherwise |
| 16 x 24, P = 110 | +100, -100 | 255.8 to 280.6 | 24.8 | 8.3 ns (rx reset), 7.1 ns (none) |
| 16 x 24, P = 110 | -100, +100 | 255.5 to 280.4 | 24.9 | 5.4 ns (rx reset), 2.2 ns (none) |
| 64 x 24, P = 400 | +35, -60 | 255.4 to 280.4 | 25.0 | (18 frames in the time limit) |
| 64 x 24, P = 400 | 0, 0 | 260.5 to 273.9 | 13.4 | 6.7 ns (tx reset), 0 otherwise |

With both clocks exact the range moved only at a tx reset or RESET_N, by one
tx_sclk cycle. With offsets the frame-to-frame variation is as large as the
move of any restart. One run spread 25.5 ns, 0.1 ns over the bench's 25.4 ns
bound for a run.

## Transmit reset past the launch of row 1

`probe_tx_reset_400` and `probe_tx_reset_800`: 64 x 24 frames at P = 400 and
P = 800 with 48 blank lines. CONTROL.TX_RESET written 2 us before the launch of
row 0 of the second frame and CONTROL = 0 written to take effect 11.4 us after
it (rows 1 and 2 launched 4.4 and 8.9 us, or 8.9 and 17.8 us, after row 0). No
packet of the second frame was sent, LAST_FRAME_NUMBER still read 1 after it,
and the third frame left whole.

The release-3.1 full-size frames give c = 311.381 to 311.403 us less
28,000 core cycles of 11.1115 ns (the oscillator 35 ppm slow), 259.1 to
281.1 ns, the same range as the short frames.
