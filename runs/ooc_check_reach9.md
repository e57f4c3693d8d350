# Check path out of context at reach 9

At reach 9 the backward store holds 22 row slots instead of 20, so the
bilinear fetch selects two of 22. We timed `check_path` alone with
`--out-of-context` at 120 MHz, a third above the 90 MHz core clock, to see
whether the slot select needs another register stage before the full build.

Command: `make -C tests/unit/check ooc` (reach 8 through `scripts/ooc.sh`,
reach 9 through `chparam -set REACH 9`), on the RTL of commit 300491e, placer
static. Seed 2 of reach 9 was run by hand with the same netlist and options
plus `--seed 2`.

| reach | seed | LUT4 | FF | DP16KD | MULT18X18D | fmax MHz |
|---|---|---|---|---|---|---|
| 8 | 1 | 2,101 | 1,823 | 105 | 10 | 140.9 |
| 9 | 1 | 2,307 | 1,828 | 116 | 10 | 136.3 |
| 9 | 2 | 2,307 | 1,828 | 116 | 10 | 133.4 |

The limiting path is the same at both reaches: the unregistered output of a
backward-store block through the first 4:1 level of the slot select into the
group register (`back.odd_group`). At reach 9, seed 1:

```
clk-to-q  4.10  back.row_slot[5].memory.0.2 DOB
routing   0.67
logic     0.31  back.row_slot[9].left_q ... PFUMX
routing   1.96
logic     0.18
routing   0.12
setup           back.odd_group_TRELLIS_FF_Q_25.DI    total 7.34 ns
```

The eleven slots of each parity are selected in groups of four into
registers, and the three groups are selected after those registers, so the
added slots lengthen only the second level, which is not limiting. Both
seeds meet 120 MHz with 11 to 14 percent to spare, and no stage was added.
The block count is 3 x 22 + 5 x 10 = 116, as `ooc_summary.py` checks.

Not run: a third seed, and the check path in the full device at reach 9,
which is part of the release run.
