# Three 1280x720 frames at 60 frame/s with a commit, offsets and link rates

`make full-frames` (tests/top/run_scenarios.sh top_full_frames) on commit
02fde26, RTL as in c527f14. The testbench drives the eight receive lanes bit by
bit with frames 0, 1 and 2 of `tests/cases/moving_objects_full.scene` at
1280x720, one after the other at a line period of 2,000 core cycles (750 line
times a frame, 30 blank lines, 60 frame/s). During the first frame the host
rewrites the threshold (256 to 100), all 49 position weights (255 falling by 40
a ring from the centre) and all 512 range entries (`max(0, 255 - d)`) over SPI
and commits them. The core applies the commit at the end of the first frame, so
the second and third frames run on the new setting. The bench compares every
output word and every frame's statistics with the model, and measures the output
offset of every row and the payload of both links.

Before the run the scenario checks that frames 2 and 3 on the model differ
between the old and the new setting, and that frame 2 differs again when any
one part (threshold, weights, range table) is left at its old value.

    303.496 us: staging writes start, line 2 of frame 1
    7611.156 us: commit after 562 staging writes (threshold, 49 position weights, 512 range entries), line 330 of frame 1
    16634.923 us: frame 1 statistics match: occluded 7194 invalid 16 rows 720
    33300.586 us: frame 2 statistics match: occluded 7658 invalid 18 rows 720
    49966.263 us: frame 3 statistics match: occluded 7684 invalid 11 rows 720
    frame 1 output offset: min 289.140 us (13.012 line times), max 289.162 us (13.013 line times) over 720 rows
    frame 2 output offset: min 289.140 us (13.012 line times), max 289.162 us (13.013 line times) over 720 rows
    frame 3 output offset: min 289.140 us (13.012 line times), max 289.162 us (13.013 line times) over 720 rows
    output offset over 2160 rows of 3 frames: min 289.140 us (13.012 line times), max 289.162 us (13.013 line times), spread 22.1 ns, limit 355.6 us (16 line times)
    nominal frame period 16666.667 us (750 lines of 2000 core cycles): input 3.5389 Gb/s, output 1.7695 Gb/s, 55.296 Mpix/s
    frame 1 period 16665.667 us (row 0 to the next row 0 on the SoC line grid)
    input link frame 1: 720 packets, 1846800 words, 1843200 payload words = 58982400 payload bits, 921600 pixels
    output link frame 1: 720 packets, 924480 words, 921600 payload words = 29491200 payload bits, 921600 pixels
    input link: 3.5392 Gb/s average over frame 1 (stated 3.54)
    output link: 1.7696 Gb/s average over frame 1 (stated 1.77)
    pixel rate in: 55.2993 Mpix/s average over frame 1 (stated 55.3)
    pixel rate out: 55.2993 Mpix/s average over frame 1 (stated 55.3)
    output frame interval frame 1 to 2: 16665.663 us (input 16665.667 us)
    ...                                  (frames 2 and 3 give the same figures)
    output frame interval frame 2 to 3: 16665.677 us (input 16665.667 us)
    input link: 3.5392 Gb/s average over the run (3 frame periods) (stated 3.54)
    output link: 1.7696 Gb/s average over the run (3 frame periods) (stated 1.77)
    pixel rate in: 55.2993 Mpix/s average over the run (3 frame periods) (stated 55.3)
    output offset 289.140 to 289.162 us (13.01 line times, spread 22.1 ns) over 2160 rows
    PASS top_full_frames (simulated 50404.3 us, wall 1144.5 s)

| figure | value |
|---|---|
| rows compared | 2,160 of 2,160 (720 in each of 3 frames), every word equal to the model |
| frame statistics | frame 1 occluded 7,194 invalid 16, frame 2 occluded 7,658 invalid 18, frame 3 occluded 7,684 invalid 11, 720 rows each, equal to the model |
| counters | 3 input frames, 3 output frames, 2,160 output rows, no CRC, framing or clock-loss error |
| commit | 562 writes from line 2, commit at line 330 of frame 1 (7.3 ms), applied at the end of frame 1; committed threshold, weight 48 and range entry 511 read back |
| output offset | min 289.140 us (13.012 line times), max 289.162 us (13.013 line times), spread 22.1 ns, over all 2,160 rows |
| latency limit | 355.6 us (16 line times) |
| input link | 58,982,400 payload bits a frame, 3.5392 Gb/s in each frame period (stated 3.54) |
| output link | 29,491,200 payload bits a frame, 1.7696 Gb/s in each frame period (stated 1.77) |
| pixel rate | 921,600 pixels a frame in and out, 55.299 Mpix/s (stated 55.3) |
| simulated time | 50.40 ms |
| wall time | 1,144.5 s (19.1 min, Verilator, one thread; the machine had a load of 12 to 17 on 15 cores from other runs) |

How the rates are computed: payload only, without the sync, header and CRC
words, so 64 bits a pixel in and 32 bits a pixel out. The bench counts each
receive word as its first bit leaves on the wire and each transmit packet as
its receiver collects it, by frame number. Each count is divided by the frame
period measured on the SoC's line grid, from row 0 of the frame to row 0 of the
next, 750 line times. Each figure is therefore an average over one frame
period, blanking included. The measured period is 16,665.667 us rather than
16,666.667 us because the bench's SoC clock runs 60 ppm fast (the default
`rx_ppm = -60`), so the measured rates are 60 ppm above the nominal 3.5389
Gb/s, 1.7695 Gb/s and 55.296 Mpix/s. The scenario fails when a figure is more
than half a unit of its last digit away from the stated one. The wire carries
1,846,800 words in (2,565 a row) and 924,480 out (1,284 a row, sync word
included).

Frame 1 runs on the default setting and gives the same statistics and offset as
top_full (`runs/full_frame.md`). The offset is the same in all three frames,
before and after the apply.

## Checks that fail

On the short variant top_frames_short (three 96x32 frames, P = 400, threshold,
3 weights and 4 range entries committed in the first frame, same code, about
18 s):

- `--plant stats` (each expected occluded count and counter one too high):
  FAIL with the three frame statistics and the six counters reported, nothing
  else.
- `--plant rate` (expected rates 10% too high): FAIL with the 15 rate lines,
  for example `input link 0.9217 Gb/s over frame 1, expected 1.0138 +- 0.0009`.
  `run_scenarios.sh --planted` now runs this plant too: 4 passed, 0 failed.
- The commit write taken out of the scenario (a temporary edit, not committed):
  FAIL with the commit not pending, the committed copies not updated, the
  statistics of frames 2 and 3 different from the model's, and 31 rows of
  frame 2 differing from the model.

The short scenarios (15 with top_frames_short) pass on the same tree.
