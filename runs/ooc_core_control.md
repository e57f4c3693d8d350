# Ingest and sequencer out of context

We time `frame_ingest` and `line_sequencer` together with `scripts/ooc.sh` at
120 MHz, a third above the 90 MHz core clock, on seeds 1 and 2 (`make ooc`).
The wrapper `scripts/ooc/core_control.v` connects the two units as `core_top`
does at reach 9 and puts a flop on every port, so only paths from flop to
flop are timed. The wrapper flops stand in for the neighbours (pixel FIFO,
stores, datapath, launch handshake, register block), so a path that leaves a
unit through logic is timed into the first flop of its neighbour, as in the
full design. Each run was made with

    scripts/ooc.sh -o <build>/ooc/core_control -s "1 2" core_control clk 120 \
        scripts/ooc/core_control.v rtl/core/frame_ingest.v rtl/core/line_sequencer.v

All runs use yosys 0.69 `synth_ecp5` and nextpnr-ecp5 0.11 with the heap
placer, on a shared machine.

## Before

The release 2.0 RTL of both units (as in e18e716, unchanged up to b76eee5)
reaches 104.82 and 107.43 MHz. Both seeds end on the path that limited seed 1
of the release run: the queue head selects the head entry's due time (16 to 1),
a 32-bit subtraction gives the distance from the time, and a compare sets
`launch_due`. Seed 2:

    clk-to-q  0.40  0.40  u_sequencer.queue_head ... .Q
    routing   1.72  2.12  (57,15) -> (36,19)
    logic     0.18  2.30  queue_due[head] read, three LUT and mux levels
    routing   1.83  5.61  -> due-time subtraction (CCU2C chain)
    logic     0.29  6.49  ... CCU2_COMB0
    logic     0.19  7.90  distance compare
    routing   0.47  9.31  -> u_sequencer.launch_due .M
    2.68 ns logic, 6.63 ns routing, 107.43 MHz

## Causes and fixes

The release paths were long because every decision of the sequencer ran
through logic fed straight from the ingest or from the queue. We changed the
sequencer so that each decision starts from flops and takes few levels:

- The due time of the head is read into `head_due`, its distance from the
  time is registered as `head_wait`, and `launch_due` and `keep_head` are set
  from that. A move of the head or a write of its due time empties the
  pipeline, and both flags stay low until it has refilled (three cycles). Only
  an end marker is due that soon, and it leaves two cycles later.
- `queue_filled` is a flop, so `frame_active` is one LUT of two flops.
- The header and row-end events are registered at the sequencer's input, and
  the header's in-line test is combined as it is registered. The error
  decision goes from the ingest's flops into `frame_error` with about four
  LUT levels and one endpoint, and the step counters follow `frame_error`
  alone, so the release seed 3 path (frame active, error decision, step
  enables) is gone.
- `ingest_hold` is a flop. It rises in the cycle after the ingest reports a
  row end and falls one cycle later than before.
- `launch_now` is the `launch_due` flop. An end marker that meets a busy
  handshake stays at the head, and the cut treats a due marker like a
  launched head, so the queue write enables no longer wait for the
  handshake.
- A pushed entry is written one cycle after the push from registers (tail
  one-hot, row, due time), through one fill port shared with row 0 of a frame
  start. The due time of a missing row is summed every cycle.
- The row tests of the next step, the overdue test and both line-buffer bank
  compares are registered or split so that no compare waits for a select.

Simulation checks under `ifndef SYNTHESIS` compare `launch_due`, `keep_head`,
the registered missing-row due time and the registered step tests with the
direct ones, and the one-hot copies and the queue-filled flag with the
pointers. The `keep_head` and missing-row checks were seen to stop the unit
tests with a wrong guard threshold and a wrong sum planted in a copy of the RTL.

## Runs

LUT4 and FF are synthesis counts of the wrapper, whose port flops (about 420)
are among the FF. Fmax in MHz.

| run | change | LUT4 | FF | seed 1 | seed 2 |
|---|---|---|---|---|---|
| before | release RTL | 2,817 | 2,389 | 104.82 | 107.43 |
| r1 | registered events, due-time pipeline, hold and queue-filled flops | 3,043 | 2,702 | 123.76 | 117.86 |
| r2 | `launch_now` from a flop, registered step tests | 3,037 | 2,704 | 117.08 | 116.58 |
| r3 | in-line test at the input, tail one-hot, registered missing-row due | 2,966 | 2,746 | 127.15 | 112.49 |
| r4 | pushed entry written a cycle later | 4,688 | 2,807 | 136.76 | 137.31 |
| r5 | r4 with the delayed write in the same branch as the frame start | 2,924 | 2,807 | 130.16 | 130.74 |
| r6 | bank compares in parallel | 2,998 | 2,829 | 132.98 | 132.63 |
| r7 | one fill port for row 0 and the pushed entry | 2,616 | 2,829 | 140.15 | 135.56 |
| r8 | error decision from the ingest's flops, DR-27 fix | 2,624 | 2,828 | 129.74 | 142.39 |
| r9 | frame-start selects and head entry copy a cycle ahead | 3,188 | 3,162 | 155.84 | 153.66 |

r1 moved the worst path into the step start (`step_next` through the row
tests into `step_guard`) and into the queue write enables behind the
handshake. r2 and r3 left the write enables as the worst path, six to seven
levels that are mostly long routes across the 1,200 queue flops. r4 cut them
to a few levels from flops, but its delayed write in a separate `if` kept
yosys from using the clock enables and cost 1,700 LUT4. r5 put it back into
one branch. r8 gave back some margin on seed 1 with the same worst path as r7.

## After

The worst path of both seeds in r8 is the head entry read for the next launch:
the queue head selects the head row (16 to 1), which is compared with the row
of each line-buffer bank, into `head_ready` or `head_last`. Seed 1:

    clk-to-q  0.40  0.40  u_sequencer.queue_head .Q
    routing   1.34  1.73  head_index[1] (7,6) -> (22,6)
    logic     0.18  1.91  queue_row[head] read, mux levels to 6.15
    routing   0.60  6.75  -> (25,6)
    logic     0.18  6.93  bank compare and select
    routing   0.47  7.71  -> u_sequencer.head_ready .M
    2.11 ns logic, 5.60 ns routing, 129.74 MHz

The ingest's own take logic (entry kind and hold into the clock enables of
`ingest_pixel`) came second in r4 and r6 at 7.3 to 7.5 ns.

## Selects a cycle ahead

In r9 the one-hot entry selects of a frame start and the row and kept flag of
the next head entry are registered a cycle ahead, so a queue write enable is
`new_frame` and one select flop, and `head_ready` compares flops. The RTL
before it gives 2,930 LUT4, 3,102 FF, 135.83 and 137.89 MHz with the current
wrapper, and r9 ends on seed 1 in the due-time compare into the new select
flops (`head_wait` to `old_select`, 6.42 ns) and on seed 2 in the head entry
copy (`new_frame` to `entry_row`, 6.51 ns).

## Cycle relations

Measured at the ingest's ports, every decision is where it was, except these:

- A header compare is stale for two cycles after a move of the expected row
  or frame, against one before. Only a header within two cycles after a
  missing-row deadline is affected, and its frame is in error already.
- A row due in the cycle in which the sequencer acts on a frame start, a cycle
  after the ingest's report, leaves as the last row of its frame, as every
  row due within the guard does.
- A row step starts a cycle later after its row end, `ingest_hold` falls a
  cycle later after the step, and an end marker leaves two cycles later.
- One more step may start in the cycle after an input error is detected.

The unit tests of the sequencer pass unchanged, and the top-level near-launch
scenarios place their detections on their plans.

## Not checked

- The full design was not placed and routed with this RTL here.
- The nextpnr logs contain no hold analysis.
- `ingest_enable` is still combinational, about three LUT levels from the
  sequencer's flops to the first flop of the check path.
- An out-of-context run places the two units together, while the full design
  spreads them. The figures show the depth of the logic, not the routing of
  the full design.
