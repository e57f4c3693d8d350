# Probe runs: lane delays, clock stops and the output offset c

Measurements made with the top-level testbench on commit 3d21fe8, whose RTL is
that of release 3.1, for the specification's Frame timebase and Launch and
latency. `runs/probe_figures.patch` adds the probe scenarios to the bench at
that commit. For these runs it gained static bit delays of the SoC lanes
(`PROBE_SHIFTS`, lane l shows SoC bit b - shift), lane-to-clock skews at the
pins (`PROBE_SKEWS`), word delays per lane drawn afresh for every packet
(`PROBE_WORD_SKEW`, 0 to that many words), and a stop of the clock and data at
any instant (the first clock edge due at or after it comes later by the
length of the stop, and each lane's data stops with its clock). Each run was
`Vmansard_top --cases tests/cases probe_NAME` with the settings in the
environment. Frames are 16 x 24 at P = 110 with 20 blank lines unless noted.
The bench's end checks fail in most probes, as they must; only the printed
figures are used.

The bench samples a lane at random within 100 ps of a bit boundary. Training
set the sample point (skew plus DELAYF delay) to 775 ps after the clock edge
for a skew of 0 and to 2,475 ps for skews of 200 to 1,600 ps, so the edge that
samples a bit comes 1.0 to 1.9 bit times after the bit starts at the pins.

## Clock stop against the lane delays

`probe_lane_stop`: in rows 1 to 23 of the second frame a 60 ns stop, one bit
time later in each row (`PROBE_CLOCK_REF=1 PROBE_START=1362 PROBE_STEP=25`).
A row counts as delayed when its header reaches the core more than 30 ns later
than in the clean frames. 216 runs: lanes 1, 3, 5 and 7 late by s bits, every
lane late by a further p = 0 to 3 bits (which sets the phase against
rx_sclk), and one skew on all lanes, 0 to 1,600 ps in steps of 200 ps. In
every run the delayed rows came first and the undelayed rows after, with no
mixing. The point is where a stop stops delaying, in words after the first
sync bit at the pins.

| s, bits | runs | from the latest lane | from the earliest lane |
|---|---|---|---|
| 0 | 36 | 14.00 to 14.97 | 14.00 to 14.97 |
| 3 | 36 | 14.00 to 14.97 | 14.75 to 15.72 |
| 4 | 36 | 14.00 to 14.97 | 15.00 to 15.97 |
| 6 | 36 | 14.00 to 14.97 | 15.50 to 16.47 |
| 8 | 36 | 14.00 to 14.97 | 16.00 to 16.97 |
| 12 | 36 | 14.00 to 14.97 | 17.00 to 17.97 |

With the bench's default skews (120 to 700 ps, five lanes sampled 2.4 ns
after their edge) the point is 14.90 words after the latest lane's first bit
and 15.00 after the earliest lane's, the case of `runs/probe_figures.md`.
With all lanes aligned at a skew of 0 it is 14.00, 14.75, 14.50 and 14.25
words for p = 0, 1, 2 and 3, and at p = 0 it is 14.97 words at 200 ps and
14.76 words at 1,600 ps.

The edge that decides is always an rx_sclk edge, a multiple of four bit times
from the first sync edge: the first one at least 55 bit times after the edge
that samples the latest lane's first sync bit. With that edge 1 to 2 bit times
after the bit starts, the point lies 56 to 60 bit times (14 to 15 words) after
it. No edge samples a bit before it arrives, so the point is never earlier
than 55 bit times (13.75 words); the specification gives that bound and
15 words, and the testbench range between them.

Only the 24 runs at a skew of 0 lost no bit. In the others each stop cost a
bit on every lane (CRC_ERRORS 20 to 23 per run), the loss of README known
issue 28; it does not move the header.

## Output offset c

c is each output row's first sync bit at the transmit pins less its input
row's first sync bit on the latest lane at the receive pins, less DL P core
cycles of the exact core period. `probe_lane_offset`, four frames a run:

| runs | lanes | clock offsets (oscillator, SoC) ppm | c, ns |
|---|---|---|---|
| 896 | p = 0 to 3 bits on all lanes; lane 3 late by 0, 2, 4, 5, 8 or 12 bits, or lanes 1, 3, 5, 7 by 3 or 6 bits; skew 0, 100, 200, 400, 833, 1,250 or 1,600 ps | +35, -60; 0, 0; +100, -100; -100, +100 | 252.0 to 280.6 |
| 48 | p = 0 to 3; every lane 0 to 3 words late, drawn per packet (three draws); skew 0, 200, 833 or 1,600 ps | +35, -60 | 252.1 to 279.8 |
| 18 | lanes 0 to 7 late by 0, 1, 2, 3, 0, 1, 2, 3 bits and 0 to 2 words, drawn per packet (two draws); skew 0, 200 or 833 ps | 0, 0; +35, -60; +100, -100 | 252.3 to 279.4 |

No run counted a CRC or framing error. The spread over one run reached
22.0 ns in the first two rows and 25.5 ns in the third (+35, -60 ppm, 200 ps,
second draw), where the latest lane changes from packet to packet between
lanes of different phase; at 0, 0 ppm those runs spread 18.3 ns against
13.3 ns with one phase. At 0, 0 ppm with aligned lanes at a skew of 0, c was
265.0 to 271.6, 263.3 to 270.0, 261.6 to 268.3 and 260.0 to 273.3 ns for p = 0
to 3. Measured from the earliest lane c reached 300.6 ns (lane 3 12 bits late,
200 ps, +100, -100 ppm).

`probe_offset_restarts` with `PROBE_REFERENCE_PS` set to the latest lane's
offset from the clock edge: before each frame a receive clock loss (4 us), a
soft rx reset, a soft tx reset, 5 us in either test mode, RESET_N with the
configuration written again, or none, in turn. P = 400 runs use 64-pixel rows
and end at the time limit after 18 frames.

| lanes (bit delays, skew) | P | ppm | frames | c, ns | spread, ns |
|---|---|---|---|---|---|
| bench default (0; 120 to 700 ps) | 110 | +35, -60 | 21 | 254.8 to 280.1 | 25.3 |
| bench default | 110 | -50, +80 | 21 | 254.6 to 280.1 | 25.5 |
| bench default | 110 | 0, 0 | 21 | 257.6 to 270.9 | 13.3 |
| bench default | 110 | +100, -100 | 21 | 255.0 to 279.8 | 24.8 |
| bench default | 110 | -100, +100 | 21 | 254.8 to 279.7 | 24.9 |
| bench default | 400 | +35, -60 | 18 | 254.7 to 279.7 | 25.0 |
| bench default | 400 | 0, 0 | 18 | 259.8 to 273.1 | 13.3 |
| aligned, 0 ps | 110 | +35, -60 | 21 | 253.5 to 277.5 | 24.0 |
| aligned, 0 ps | 110 | -50, +80 | 21 | 252.2 to 276.7 | 24.5 |
| aligned, 0 ps | 110 | 0, 0 | 21 | 258.3 to 271.6 | 13.3 |
| aligned, 0 ps | 110 | +100, -100 | 21 | 252.0 to 277.1 | 25.1 |
| aligned, 0 ps | 110 | -100, +100 | 21 | 251.9 to 277.2 | 25.3 |
| aligned, 833 ps | 110 | +35, -60 | 21 | 254.7 to 279.9 | 25.2 |
| aligned, 833 ps | 110 | -50, +80 | 21 | 254.4 to 280.0 | 25.6 |
| aligned, 833 ps | 110 | 0, 0 | 21 | 257.5 to 270.8 | 13.3 |
| aligned, 833 ps | 110 | +100, -100 | 21 | 254.9 to 279.9 | 25.0 |
| aligned, 833 ps | 110 | -100, +100 | 21 | 254.9 to 279.3 | 24.4 |
| lane 3 12 bits late, 200 ps | 110 | +35, -60 | 21 | 255.3 to 280.6 | 25.3 |
| lane 3 12 bits late, 200 ps | 110 | -50, +80 | 21 | 255.1 to 280.5 | 25.4 |
| lane 3 12 bits late, 200 ps | 110 | 0, 0 | 21 | 258.1 to 271.4 | 13.3 |
| lane 3 12 bits late, 200 ps | 110 | +100, -100 | 21 | 256.8 to 280.5 | 23.7 |
| lane 3 12 bits late, 200 ps | 110 | -100, +100 | 21 | 256.8 to 280.6 | 23.8 |
| lane 3 12 bits late, 200 ps | 400 | +35, -60 | 18 | 255.6 to 280.4 | 24.8 |
| lane 3 12 bits late, 200 ps | 400 | 0, 0 | 18 | 260.3 to 273.6 | 13.3 |
| lanes 1, 3, 5, 7 8 bits, others 2 bits late, 100 ps | 110 | +35, -60 | 21 | 251.9 to 274.0 | 22.1 |
| lanes 1, 3, 5, 7 8 bits, others 2 bits late, 100 ps | 110 | -50, +80 | 21 | 252.0 to 277.3 | 25.3 |
| lanes 1, 3, 5, 7 8 bits, others 2 bits late, 100 ps | 110 | 0, 0 | 21 | 264.9 to 271.5 | 6.6 |
| lanes 1, 3, 5, 7 8 bits, others 2 bits late, 100 ps | 110 | +100, -100 | 21 | 252.3 to 280.3 | 28.0 |
| lanes 1, 3, 5, 7 8 bits, others 2 bits late, 100 ps | 110 | -100, +100 | 21 | 252.2 to 276.8 | 24.6 |

The largest move of a frame's range from the frame before, over all 29 runs:
10.2 ns with no restart, 10.2 ns after a clock loss, 12.8 ns after an rx reset,
7.3 ns after the receive test mode, 10.3 ns after a tx reset, 7.5 ns after the
transmit test mode and 11.1 ns after RESET_N. The 28.0 ns run moved up by
about 9 ns at its second clock loss (frame 8, 263.0 to 280.3 ns) after frames
that had reached down to 252.3 ns. At 0, 0 ppm the range moved only at a tx
reset or RESET_N, by one tx_sclk cycle, or not at all.

Over the 991 runs c lay between 251.9 and 280.6 ns. The release-3.1 full-size
frames gave 259.1 to 281.1 ns from the clock edge with the bench's default
skews, whose latest lane (lane 5) follows the edge by 0.7 ns, so 258.4 to
280.4 ns from the latest lane.

## Not run

No stop probe ran with word delays that change from packet to packet, or with
clock offsets (the stop and the header both lie in the receive domain). The
restart runs used static lane delays only. The ends of the range of c are
measured, not derived: the parts of c allow up to 37.8 ns between them.
