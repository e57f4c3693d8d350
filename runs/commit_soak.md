# Configuration-commit soak

`make soak SEEDS="1 2 3 4 5 6"` (tests/top/run_soak.sh, scenario
top_commit_soak, three seeds side by side) on commit b730864, whose RTL is that
of the release run c527f14. It hunts the fault of the README's known issues,
item 10: frames after a commit that differed from the model in median values
only.

## What ran

Each seed runs 100 frames of 64 x 24 at P = 400 through the real top level,
each drawn from one of the six short scene files cut to that size, with a
random frame index and texture seed and a blanking of 12 to 20 lines. In every
blanking where the rule allows one, the host commits a new random setting:
threshold T, all 49 position weights, all 512 range weights. The threshold, 0
to 4 random table entries and the COMMIT go over SPI, the rest of the staging
tables through the backdoor of `tests/top/README.md` (Commit soak). About one
frame in eight has a row with a bad CRC. Every output word and every frame's
statistics are compared with the model, and every frame must use the setting
that the commit rule of `doc/interface.rst` (Configuration commit, Which frame
a commit reaches) gives, or either of two where the rule allows both.

| figure | value |
|---|---|
| seeds | 1 to 6 |
| frames | 600, 74 of them with a bad CRC |
| commits | 426, of which 397 change the next frame's words |
| blankings without a commit | 168 (a commit still pending by the rule, or no time left) |
| table entries over SPI | 1,193 (2.8 a commit), the rest (237,793) through the backdoor |
| result | 6 passed, 0 failed |
| wall time | 780 s for the six seeds, three at a time (366 to 392 s a seed, 17.9 to 18.0 ms simulated each) |

## Where the commits fell

The soak aims each commit from the start of row H-1 on the wire and lists,
after the run, its SCK edge s (bit 55 of the COMMIT write) against the core
frame end E that the probes saw, and against X = Qlast - 2T of the last apply
before the next frame (Y = X + 20 ns).

| place of s | commits | outcome |
|---|---|---|
| more than 1 us before E (early in the frame) | 35 | next frame |
| 50 ns to 1 us before E | 1 | next frame |
| within 50 ns of E, frame-end apply the last one (B up to 14) | 119 | 47 before X: next frame. 23 between X and Y: 14 next frame, 9 the frame after. 49 after Y: the frame after |
| within 50 ns of E, idle applies follow (B 15 and more) | 42 | all next frame: 26 taken by the frame-end apply, 16 by idle apply 1 |
| more than 1 us after E: at idle applies, between them, after the next frame opened | 229 | by the rule, see below |

Blanking after a frame with a bad CRC (67 commits, counted in the rows above):
26 reached the next frame through an idle apply, 35 the frame after, 6 lay
between X and Y. 14 commits that were pending when the next frame's CRC error
came were taken by that frame's error apply, and the frame still used the old
setting in its valid rows, as the rule says.

Around the last apply before the next frame, over all 426:

| s against X of the last apply | commits | outcome |
|---|---|---|
| up to 20 ns before X | 99 | all next frame (closest 0.1 ns before X) |
| between X and Y | 53 | 26 next frame, 27 the frame after, each confirmed by COMMIT_PENDING |
| up to 20 ns after Y | 99 | all the frame after (closest 0.1 ns after Y) |

The commits were taken by the frame-end apply 123 times, by idle applies 127
times (1st 83, 2nd 26, 3rd 18), and 176 by a later apply, as the rule gave.

The parts of the rule held on every apply and commit: the apply handshake rose
exactly at E + 3 core cycles and at L + 1024 j + 2; the grant came 42.2 to
60.0 ns after the handshake (2T to 3T), or up to 80.0 ns when a commit's copy
start took that cycle first; a COMMIT took effect 60.0 to 79.9 ns after its SCK
edge (3T to 4T). The core frame end lay 51,148.4 to 51,159.4 ns after the start
of row H-1 on the wire, and the idle start 57,935.4 to 57,946.4 ns.

## Result

No mismatch in 600 frames and 426 commits: every output word, every frame's
statistics, every COMMIT_PENDING read and every apply handshake agreed with the
model and the rule. The fault of item 10 did not recur, and the soak gives no
lead to its cause. It was seen while a receive fault was present; the soak
adds CRC errors, but not the receive fault itself, which has been fixed.

The short version, top_commit_soak_short (40 frames, seed 1), is part of the
top_scenarios check: 29 commits, PASS, 165 s wall while the other scenarios ran
beside it.

## Again on the release RTL

`make soak SEEDS="1 2 3 4 5 6" SOAK_JOBS=6` on commit ddd796a, whose RTL is
that of release 1.0 (fb06772: frame start held for the committed scalars,
launch from registers, statistics at the packet end). The six seeds passed
again with the same frames and commits, 426 commits (397 that change the next
frame's words), 74 frames with a bad CRC, 6 min 8 s to 6 min 23 s wall a
seed, all six side by side:

    PASS top_commit_soak (simulated 17903.1 us, wall 373.1 s)     seed 1, 70 commits
    PASS top_commit_soak (simulated 17974.2 us, wall 372.0 s)     seed 2, 70 commits
    PASS top_commit_soak (simulated 17925.3 us, wall 383.0 s)     seed 3, 71 commits
    PASS top_commit_soak (simulated 17867.5 us, wall 368.1 s)     seed 4, 70 commits
    PASS top_commit_soak (simulated 17934.2 us, wall 376.6 s)     seed 5, 73 commits
    PASS top_commit_soak (simulated 17983.1 us, wall 371.3 s)     seed 6, 72 commits

## The commit rule

The documents said that the core applies a commit at its next core frame end,
that a commit during an apply without one is applied at the next apply, and
that an idle core asks for an apply every 1,024 cycles. They did not say where
the boundary lies, nor that these idle applies also run in the vertical
blanking of a running stream. From ctrl_top.v, cfg_apply.v and
line_sequencer.v (apply_wanted, idle_timer, apply_request) the rule is now in
`doc/interface.rst`: an apply carries a commit whose SCK edge comes at or
before Q - 2T, where Q is its handshake request, and never one after Q - T. A
frame uses the last apply asked for before it opens: the frame-end apply at E
+ 3 cycles, or the last idle apply at L + 1024 j + 2. At the soak's timing that
is the frame-end apply for a blanking of 12 to 14 lines and an idle apply for
15 to 20; at the nominal timing it is the 35th idle apply, 157 cycles before
the next row 0.

## Planted expectation

`tests/top/run_scenarios.sh --planted` runs the first eight frames of
top_commit_soak_short with `--plant commit`, which tells the bench that the
first frame that must use a new setting uses the previous one:

    490.417 us: planted: frame 257 is expected with setting 0 instead of 1
    error at 658.513 us: frame 257 statistics: frame 257 occluded 1260 invalid 0 rows 24 dropped 0, model frame 257 occluded 1246 invalid 0 rows 24 dropped 0
    error at 1699.587 us: frame 257 row 0 x 0: 0x03ffdfe8, model 0x03ffdff0
    ...
    error at 1699.587 us: frame 257: 24 rows differ from the model
    FAIL top_commit_soak_short (simulated 1699.6 us, wall 32.6 s)
    PASS planted commit: the bench reports it

## Planted RTL fault (scratch copy, not committed)

In a copy of the tree, ctrl_top.v's idle state gave the grant before a due
commit copy start instead of after it, so that a commit landing one reg_clk
cycle before a grant is applied with the new tables and the old scalars. The
short soak failed on all three seeds tried (1, 2, 3), with 6, 3 and 4 frames
that matched no setting whole, for example:

    error at 646.323 us: frame 257 statistics: frame 257 occluded 240 invalid 0 rows 24 dropped 0, model frame 257 occluded 364 invalid 0 rows 24 dropped 0
    error at 646.323 us: frame 257 matches no setting whole; 528 words differ from setting 1, flags too

## Reach 9

On commit 300491e, the first build at reach 9 (DL = 14), top_commit_soak_short
stopped at its first frame:

    error at 494.858 us: frame 256: core frame end (missing), idle start (missing) or next header (seen) not seen, now h+169.1 us
    FAIL top_commit_soak_short (simulated 494.9 us, wall 10.8 s)

The cause was the bench, not the RTL. The soak looked for the core frame end
51.15 us after the start of row H-1 on the wire and for the idle start at
57.94 us, both measured at reach 8, and it drew a blanking of 12 to 20 lines,
whose 12 lies below the minimum of 13 at reach 9. At reach 9 the tail has one
more step and the launch one more line, so both events come one line period
(4.44 us) later. The soak now derives both aims from the configuration, as
(R+3) P and DL P core cycles plus the W = 64 pipeline (203.7 and 14.5 cycles,
measured at reach 8 and unchanged at 9), and draws the blanking as the
minimum of the configuration plus 0 to 8 lines. The windows that fail the run
when E or L leave the aim stay at 25 ns.

| figure | reach 8 (runs above) | reach 9 |
|---|---|---|
| E - h | 51,148.4 to 51,159.4 ns | 55,593.0 to 55,604.0 ns |
| L - h | 57,935.4 to 57,946.4 ns | 62,380.0 to 62,391.0 ns |
| blanking drawn | 12 to 20 lines | 13 to 21 lines |
| apply handshake after E, after L | 3 cycles, 1024 j + 2 cycles | the same |
| grant after handshake | 42.2 to 60.0 ns | 42.2 to 60.0 ns |
| COMMIT effect after its SCK edge | 60.0 to 79.9 ns | 60.0 to 80.0 ns |

The rule itself did not change: an apply carries a commit whose SCK edge comes
at or before Q - 2T, never one after Q - T. Only the core frame end and the
idle start moved. At the nominal timing (P = 2,000, 30 blank lines) the launch
of row H-1 is at S(H-1) + 14 P + 1 cycle and the next row 0 reaches the core at
S(H-1) + 31 P, 33,999 cycles later, so the core asks for 33 idle applies (not
35), the last one 205 cycles (2.28 us) before that row 0. A commit whose SCK
edge comes 2.318 us or more before the next row 0 reaches the core is used by
that frame, one 2.298 us or less before it by the frame after, and one in
between by either, as COMMIT_PENDING shows.

`top_commit_soak_short` (seeds 1, 2 and 3, 40 frames each) then passed with 27,
31 and 30 commits in 160 s each. `make soak SEEDS="1 2 3"` on commit 8fa4589:

    PASS top_commit_soak seed 1: (simulated 18347.5 us, wall 380.8 s)
    PASS top_commit_soak seed 2: (simulated 18418.6 us, wall 384.7 s)
    PASS top_commit_soak seed 3: (simulated 18369.7 us, wall 394.6 s)
    wall time 394 s for 3 seeds, 3 side by side
    3 passed, 0 failed

| figure | value |
|---|---|
| frames | 300, 24 of them with a bad CRC |
| commits | 208, of which 197 change the next frame's words |
| rule: next frame, frame after, either | 100, 80, 28 (17 of these reached the next frame) |
| closest to the boundaries | 0.1 ns before X, 0.2 ns after Y |
| table entries over SPI | 627, the rest (116,061) through the backdoor |
| result | 3 passed, 0 failed |

## All-SPI mode at reach 9

The soak above stages most of each table through the backdoor.
`top_commit_soak_spi` writes every entry of every setting over SPI instead (512
range weights, 49 position weights, then the threshold and the aimed COMMIT),
at 5 MHz with CS_N high for 100 ns between accesses. `make soak-spi SEEDS="1 2
3"` on commit c206efc, three seeds side by side, and seed 4 alone on commit
34e25a8 (which changes only the summary line for a side with no commit):

    PASS top_commit_soak_spi seed 1: (simulated 72664.2 us, wall 1442.4 s)
    PASS top_commit_soak_spi seed 2: (simulated 72708.7 us, wall 1454.7 s)
    PASS top_commit_soak_spi seed 3: (simulated 72628.7 us, wall 1434.8 s)
    PASS top_commit_soak_spi seed 4: (simulated 72566.5 us, wall 1410.0 s)

| figure | value |
|---|---|
| seeds | 1 to 4 |
| frames | 1,600, 189 of them with a bad CRC |
| whole settings written over SPI and committed | 12 (3 a seed), each changing the next frame's words |
| table entries and thresholds over SPI | 8,407, none through the backdoor |
| rule: next frame, frame after, either | 5, 6, 1 (reached the next frame) |
| closest to the boundaries | 4.4 ns before X, 7.8 ns after Y |
| result | 4 passed, 0 failed |
| wall time | 24 min 15 s for seeds 1 to 3 side by side, 23 min 30 s for seed 4 |

A setting takes about 95 frames to write, because only about six writes fit
between the statistics reads of a frame, so a seed of 400 frames makes three
commits and starts a fourth. With so few commits a seed covers only some of
the aims (after Y 4, before X 4, between X and Y 2, between applies 1, late
1); the backdoor soak covers the rest. Every word, every frame's statistics,
every COMMIT_PENDING read and every apply handshake agreed with the model and
the rule, so the SPI write path of the tables, which the backdoor soak leaves
out, showed no fault either.

## On the release-2.0 RTL

The soaks above ran before the launch command carried each row's width and
the header tests moved to the ingest. `make soak SEEDS="1 2 3"` was run again
on commit 2dac285, whose RTL is that of release 2.0 (e18e716), three seeds
side by side:

    PASS top_commit_soak seed 1: (simulated 18347.5 us, wall 359.2 s)
    PASS top_commit_soak seed 2: (simulated 18418.6 us, wall 343.1 s)
    PASS top_commit_soak seed 3: (simulated 18369.7 us, wall 376.9 s)

| figure | value |
|---|---|
| frames | 300, 24 of them with a bad CRC |
| commits | 208, of which 197 change the next frame's words |
| rule: next frame, frame after, either | 100, 80, 28 (17 of these reached the next frame) |
| closest to the boundaries | 0.1 ns before X, 0.2 ns after Y |
| result | 3 passed, 0 failed, 6 min 17 s |

`make soak-spi SEEDS="5"` on the same commit, one seed:

    PASS top_commit_soak_spi seed 5: (simulated 72633.1 us, wall 1383.1 s)

400 frames, 59 of them with a bad CRC, 3 whole settings (2,101 table entries
and thresholds) written over SPI and committed, each changing the next frame's
words; every word and every frame's statistics as the model.

## On the release-2.1 RTL

Release 2.1 (commit 20f8698) adds the apply guard: a frame-start header waits
in the ingest while an apply is asked for, and an apply is dropped once a
frame start has been taken. The soak's aim constants were measured again for
it (E - h and L - h grew by 2.2 and 1.2 core cycles with the registered
crossings). `make soak SEEDS="1 2 3"` on 20f8698, three seeds side by side:

    PASS top_commit_soak (simulated 18347.9 us, wall 325.4 s)
    PASS top_commit_soak (simulated 18419.0 us, wall 321.2 s)
    PASS top_commit_soak (simulated 18370.1 us, wall 315.4 s)

| figure | value |
|---|---|
| frames | 300, 24 of them with a bad CRC |
| commits | 207, of which 194 change the next frame's words |
| rule: next frame, frame after, either | 94, 91, 22 (17 of these reached the next frame) |
| closest to the boundaries | 1.1 ns before X, 0.0 ns after Y |
| taken by | the frame-end apply 63, an idle apply 49, a later apply 95 |
| result | 3 passed, 0 failed, 5 min 26 s |

The all-SPI soak was not run on this RTL.
