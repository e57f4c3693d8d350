# wmedian_pair out of context

`wmedian_pair` returns the lower weighted median of u and of v for one 7x7
window per core clock. We time it alone with `scripts/ooc.sh` at 120 MHz, a
third above the 90 MHz core clock, on the LFE5U-85F, speed grade 8, CABGA554.
The final design (run r6) meets 120 MHz on both seeds with 20,863 LUT cells
and 18,564 flip-flops. Each run was made with

    scripts/ooc.sh -o build/median/<run> -s "1 2" wmedian_pair clk 120 rtl/median/wmedian_*.v

## Unit

| port | direction | width | meaning |
|---|---|---|---|
| clk | in | 1 | core clock, no enable, no reset |
| col_u, col_v | in | 84 | column k+3 of the window, row r at [12r+11:12r] |
| weight | in | 392 | weights of the window centred at k, sample 7r+j at [8(7r+j)+7:8(7r+j)] |
| tag | in | TAG_W | carried with the window |
| out_u, out_v | out | 12 | lower weighted median, 0 when the weights sum to 0 |
| out_nonempty | out | 1 | weight sum above 0 |
| out_tag | out | TAG_W | tag of the same window |

The result for the window whose weights are presented in cycle t is on the
outputs in cycle t + 27 (localparam LATENCY). That is 300 ns at 90 MHz. The
outputs are registered and no logic sits between an input port and its first
register. The pipeline has no reset, so out_tag is only defined LATENCY cycles
after the clock starts. A core reset held for at least 27 clocks flushes it.

## How the search is built

The search runs on the 12-bit value with its sign bit inverted, MSB first, one
bit per stage. Instead of the weight known to lie below the candidates, each
stage carries

    half = floor((Wsum - 1) / 2) - (weight below the candidates)

and its adder tree sums the weights of the candidates whose current bit is
clear (Z) together with ~half as a 50th operand. The result test = Z - half - 1
is negative exactly when 2 * (below + Z) < Wsum, which sets the bit. When the
bit is set, the next half is ~test. No comparator follows the tree, because
the comparison is the sign of the sum. An empty window keeps half at -1 in
every stage, so out_nonempty is the inverted sign of half after the last stage.

The first stage has no half yet. A third tree sums all 49 weights from a start
of -1, and the first test is one extra cycle with a 15-bit subtraction. Every
other stage takes two cycles:

- the first cycle runs adder levels 1 to 4, starting from the registered enables
- the second cycle runs levels 5 and 6, the decision and the enables of the next stage

The enables of the next stage (candidate and bit clear) are formed and
registered at the end of cycle 2, because the decision leaves the tree late
and has to reach all 49 samples. The candidate set is narrowed in cycle 1 from
the registered decision. The samples come from one delay line of window
columns, split into bit planes that each run only as far as their last reader.

Every adder is an explicit CCU2C chain (`wmedian_add`). Each half cell takes
a_i, a_en, b_i, b_en on A, B, C, D with contents 16'h7888, so the adder adds
two gated operands and the 392 gating LUTs of a tree disappear. This works
because the carry generate of a CCU2C half is its own LUT with C and D low,
which is a_i & a_en. `make -C tests/unit/median equiv` proves every adder shape
against plain arithmetic with both the synthesis library model and the
simulation model of the cell.

## Resources

The flip-flops below are counted per module with `synth_ecp5 -noflatten`.
Flattening then removes 627 registers that hold constants or feed nothing
(such as the undecided median bits and the last stage's candidate outputs).

| group | flip-flops |
|---|---|
| weight pipeline, 24 positions x 392 | 9,408 |
| column delay line, 249 taps over the 12 bit planes, x 7 rows x 2 flows | 3,486 |
| first stage, 3 trees x 96 plus first enables | 416 |
| bit stages, 20 x 251, and 202 for each of the two last stages | 5,424 |
| tag pipeline (TAG_W 16) and outputs | 457 |
| sum before flattening | 19,191 |
| after flattening (r6) | 18,564 |

A tree has about 265 CCU2C and no other logic. A bit stage adds 127 LUT4 for the
candidate update, the next enables and the half select. nextpnr counts 20,863
TRELLIS_COMB cells: 2,693 LUT4, 13,260 halves of the 6,630 CCU2C, and 4,910
cells of its own. Those are a feed-in and a feed-out CCU2C at the two ends of
each of the 1,227 carry chains (4,908 halves) and its two constant drivers.

Beside the rest of the design (about 15,000 LUTs and 10,000 flip-flops) the
pair takes the device to about 36,000 of 83,640 LUT cells (43%) and 28,600 of
83,640 flip-flops (34%).

## Runs

All runs use yosys 0.69 `synth_ecp5` and nextpnr-ecp5 0.11 with the heap
placer unless noted, seeds 1 and 2 side by side. LUT cells and flip-flops are
nextpnr's TRELLIS_COMB and TRELLIS_FF. Times are wall seconds of each nextpnr.

| run | change | LUT4 | CCU2C | LUT cells | FF | fmax seed 1 | fmax seed 2 | seconds | latency |
|---|---|---|---|---|---|---|---|---|---|
| r1 | behavioural trees, LUT gating | 28,961 | 1,241 | 32,209 | 17,837 | 95.72 | 100.40 | 703, 702 | 26 |
| r2 | CCU2C adders with gating in the carry LUT | 2,665 | 6,630 | 20,835 | 17,856 | 128.75 | 127.63 | 578, 491 | 26 |
| r3 | chain starts with a carry-clearing half | 2,665 | 7,007 | 21,589 | 17,856 | 129.58 | 126.44 | 653, 689 | 26 |
| r4 | decision copied per window row, candidates narrowed in cycle 2 | 2,665 | 6,630 | 20,835 | 18,030 | 121.21 | 125.61 | 616, 612 | 26 |
| r5 | tree cut after level 4, first stage in 3 cycles | 2,665 | 6,630 | 20,835 | 18,080 | 116.62 | 114.98 | 644, 740 | 27 |
| r6 | next enables registered at the end of each stage | 2,693 | 6,630 | 20,863 | 18,564 | 127.91 | 132.93 | 741, 904 | 27 |
| r6 | the same netlist, `--placer static` | | | 20,863 | 18,564 | 109.23 | 105.41 | 593, 530 | 27 |

Synthesis took 179 s in r1 and 69 to 95 s afterwards.

r1 wrote each tree as plain additions. yosys merges every adder tree between
two registers into one $macc cell and maps it to carry-save full adders in
LUTs, which gave 29,000 LUT4 and 3,400 PFUMX, and the gating took a LUT per
weight bit. r2 builds the adders from CCU2C with the gating inside, and drops
to 2,665 LUT4.

r3 tried to save nextpnr's feed-in cell by clearing the carry in the first
half of each chain and leaving CIN open. abc9 ties the open CIN to 0 again, so
nextpnr still adds the feed-in, and the extra half cost 377 CCU2C. We went back
to the r2 chains.

From r2 on the worst path ran from the decision register of one stage, across
about 2.3 ns of routing, to the 49 enable LUTs of the next. r4 gave each window
row its own copy of the decision register (separate always blocks with keep,
or synthesis merges them). That moved the long route in front of the copies,
into the second cycle, and fmax fell. r5 moved the tree cut to after level 4
to make room in the second cycle, and the first cycle became too long. r6
computes the next stage's enables at the end of the second cycle and registers
them, so the broadcast of the decision and the enable LUT share the second
cycle with two adder levels while the first cycle holds four adder levels and
no LUT. This balances the two cycles and costs 484 flip-flops over r5.

`-nowidelut` and `-abc9` each give a netlist identical to r6 (same
checksum), so neither was placed. In yosys 0.69 `synth_ecp5` always maps with
abc9 and takes `-abc9` without effect, and `-nowidelut` changes nothing
because no LUT in the design is wider than four inputs. The static placer lost
18.7 and 27.5 MHz against heap on the same netlist, so heap stays.

## Critical path, r6 seed 1

Carry hops of zero delay are left out.

    clk-to-q  0.40  0.40  stage[9].v.tree.level[1].pairs.pair[0].from_leaf.add.a_en  (enable register)
    routing   1.60  2.00  enable_v[392]  (104,4) -> (104,23)
    logic     0.35  2.35  level[1] ... slice[0].ccu  FCO
    logic     0.33  2.68  level[1] ... slice[1].ccu  F
    routing   1.09  3.78
    logic     0.35  4.13  level[2] ... slice[1].ccu  FCO
    logic     0.33  4.51  level[2] ... slice[3].ccu  F
    routing   0.80  5.32
    logic     0.35  5.67  level[3] ... slice[3].ccu  FCO
    logic     0.33  6.00  level[3] ... slice[4].ccu  F
    routing   1.02  7.02
    logic     0.35  7.37  level[4] ... slice[4].ccu  FCO
    logic     0.33  7.70  level[4] ... slice[5].ccu  F
    routing   0.12  7.82  pair_sum[10] -> cut register
    3.18 ns logic, 4.64 ns routing, 127.91 MHz

Seed 2 ends on the same kind of path (weight register through levels 1 to 4,
7.52 ns). Four adder levels and the routing between them now set the clock.

## Checks

The RTL of r6 passes `make -C tests/unit/median`: Verilator lint with -Wall,
the adder proofs, and 200,000 streamed windows against a scan of all 4,096
values for each window (seeds 1 to 3, no mismatch). With seed 1 the windows
include 20,087 empty ones and 3,845 where twice the weight up to the median
equals Wsum exactly, the case that separates the lower median from the upper.

## Not checked

- The nextpnr logs contain no hold analysis, so hold was not checked.
- Timing in the full design at its real fill. The out-of-context margin over
  the core clock is 42% (127.91 MHz against 90 MHz).
- The smoke test simulates the CCU2C with `sim/ecp5/CCU2C.v`. That
  model and the library model are each proven equal to the arithmetic for the
  adder shapes, but no gate-level simulation of the full netlist was run.
