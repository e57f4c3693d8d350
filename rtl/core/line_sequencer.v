// Frame timebase, row steps, output launches and the input error rule.
`default_nettype none

module line_sequencer #(
    parameter REACH = 8
) (
    input  wire        clk,
    input  wire        reset,

    // CONFIGURATION
    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    input  wire [15:0] cfg_line_period,
    input  wire [3:0]  cfg_launch_lines,

    // PACKET EVENTS
    input  wire        header_event,
    input  wire [31:0] header_time,
    input  wire [15:0] header_frame,
    input  wire [10:0] header_row,
    input  wire        header_frame_start,
    input  wire        header_row_zero,
    input  wire        header_width_ok,
    input  wire        header_opens,      // frame start, row 0 and width good
    input  wire        header_expected,   // row and frame as expected one cycle before
    output wire [10:0] expect_row,
    output wire [15:0] expect_frame,
    input  wire        row_end_event,
    input  wire        row_end_good,
    input  wire        link_error_event,
    input  wire        link_fault,        // rx clock lost or pixel FIFO in reset
    output reg         ingest_hold,
    output wire        ingest_enable,     // pixels of an accepted row in a good frame

    // ROW STEPS
    output reg         step_start,
    output reg  [10:0] step_check_row,
    output reg         step_check_active,
    output reg  [10:0] step_median_row,
    output reg         step_median_active,
    input  wire        steps_busy,

    // FINISHED ROWS
    input  wire        row_done_event,
    input  wire [10:0] row_done_row,
    input  wire [10:0] row_done_occluded,
    input  wire [10:0] row_done_empty,

    // LAUNCH HANDSHAKE
    output reg         launch_req,
    input  wire        launch_ack,        // already synchronized into clk
    input  wire        launch_blocked,    // transmitter in reset, synchronized
    input  wire        launch_sent,       // held with launch_ack, the answered launch left
    output reg  [10:0] launch_row,
    output reg  [15:0] launch_frame,
    output reg         launch_valid,
    output reg  [10:0] launch_width,      // 0 for the end marker of a cut frame
    output reg         launch_last,

    // CONFIGURATION APPLY
    output reg         apply_request,
    input  wire        apply_busy,
    input  wire        apply_loaded,      // scalars of the apply loaded, a flop
    output reg         apply_guard,       // frame-start headers wait in the ingest

    // FRAME STATISTICS
    output reg         stat_event,
    output reg  [15:0] stat_frame,
    output reg  [31:0] stat_occluded,
    output reg  [31:0] stat_invalid,
    output reg  [15:0] stat_rows,
    output reg  [15:0] stat_dropped,

    output reg         frame_error
);

    localparam [31:0] REACH_ROWS = REACH;
    localparam [3:0]  TAIL_STEPS = REACH_ROWS[3:0] + 4'd3;
    localparam [11:0] CHECK_LAG  = REACH_ROWS[11:0];
    localparam [11:0] MEDIAN_LAG = REACH_ROWS[11:0] + 12'd3;

    // FREE-RUNNING TIME
    reg [31:0] now;
    always @(posedge clk) begin
        if (reset)
            now <= 32'd0;
        else
            now <= now + 32'd1;
    end


    reg [19:0] launch_delay;
    always @(posedge clk)
        launch_delay <= cfg_launch_lines * cfg_line_period;

    // PACKET EVENTS
    // The header and row-end events of the ingest are registered here before
    // the queue and the step counters act on them, one cycle after the ingest
    // reports them. The header's own tests are combined on the way in. Only
    // the error decision is made straight from the ingest's flops, into
    // frame_error, so that an error meets the launches as it is reported.
    reg        packet_header;
    wire       start_event = header_event && header_frame_start && header_row_zero;
    reg        packet_opens;              // the header opens a frame
    reg        packet_in_line;            // the header is the expected next row
    reg [31:0] packet_time;
    reg [15:0] packet_frame;
    reg [10:0] packet_row;
    reg        packet_row_end;
    reg        packet_row_good;
    reg        packet_start;              // the header is row 0 with the frame-start flag

    always @(posedge clk) begin
        packet_time     <= header_time;
        packet_frame    <= header_frame;
        packet_row      <= header_row;
        packet_row_good <= row_end_good;
        if (reset) begin
            packet_header  <= 1'b0;
            packet_opens   <= 1'b0;
            packet_in_line <= 1'b0;
            packet_row_end <= 1'b0;
            packet_start   <= 1'b0;
        end else begin
            packet_header  <= header_event;
            packet_start   <= start_event;
            packet_opens   <= header_event && header_opens;
            packet_in_line <= header_event && !header_opens && !header_frame_start && header_expected &&
                              header_width_ok;
            packet_row_end <= row_end_event;
        end
    end

    // FRAME SETTINGS
    // A frame keeps the setting it opened with until its last row has left,
    // because an apply at its core frame end or after an error comes while
    // rows of it are still owed.
    reg [10:0] frame_width;
    reg [10:0] frame_height;
    reg [15:0] frame_period;
    reg [19:0] frame_delay;
    reg [10:0] frame_last_row;            // H - 1

    wire [15:0] margin = {3'd0, frame_period[15:3]};

    // LAUNCH QUEUE
    reg [10:0] queue_row   [0:15];
    reg [31:0] queue_due   [0:15];
    reg [15:0] queue_frame [0:15];
    reg [10:0] queue_width [0:15];
    reg        queue_old   [0:15];    // kept from the frame before a cut
    reg        queue_bad   [0:15];    // error state of that frame when first kept
    reg        queue_end   [0:15];    // end marker of a cut frame, no row
    reg [4:0]  queue_head;
    reg [4:0]  queue_tail;
    reg        queue_filled;          // queue_head differs from queue_tail
    wire [3:0] head_index = queue_head[3:0];

    // A launch due within CUT_GUARD cycles of a new frame start still goes out,
    // so that at the minimum blanking the last row never races the cut.
    localparam [31:0] CUT_GUARD = 32'd64;

    // HEAD DUE TEST
    // The head's due time is read into head_due, its distance from the time
    // into head_wait in the next cycle, and the two flags are set from that
    // in the cycle after. A move of the head or a write of its due time
    // empties this pipeline, and both flags stay low until it has refilled.
    // Only an end marker is due that soon after such a change, and it leaves
    // two cycles later for it. Every other entry is due at least a line
    // period after it is written or reaches the head.
    reg [31:0] head_due;
    reg        head_due_valid;
    reg [31:0] head_wait;                 // due time minus the time of this cycle
    reg        head_wait_valid;
    reg        launch_due;                // the head is due in this cycle
    reg        keep_head;                 // due within CUT_GUARD cycles of the ingest's report
    wire       due_ahead  = head_wait_valid && (head_wait[31] || head_wait <= 32'd1);
    wire       keep_ahead = head_wait_valid && (head_wait[31] || head_wait <= CUT_GUARD);

    // FRAME STATE
    reg        frame_open;
    reg [15:0] frame_number;
    reg [10:0] expected_row;
    reg [31:0] last_start;
    reg        row_in_frame;          // the last accepted header belongs to this frame
    reg [10:0] current_row;
    wire       frame_active = frame_open || queue_filled;

    // A row is overdue when the ingest has reported no header by
    // S(k-1) + P + M. The distance is compared one cycle early and the result
    // is held low in the cycle after a move of the row start, which was
    // compared with the old start. The decision is registered and acted on
    // a cycle after the deadline, where a header reported at the deadline
    // would be, and the error takes it straight from the decision.
    reg  [16:0] overdue_limit;            // P + M - 1
    reg         overdue_soon;             // the row is overdue in this cycle
    reg         row_overdue;
    wire [31:0] since_start = now - last_start;

    always @(posedge clk) begin
        overdue_limit <= {1'b0, frame_period} + {1'b0, margin} - 17'd1;
        overdue_soon  <= frame_open && expected_row < frame_height && since_start >= {15'd0, overdue_limit};
    end

    // The opening test is made in the ingest and registered with the header,
    // because new_frame fans out to the whole queue.
    wire new_frame    = packet_opens;
    // The ingest compares the header's row and frame with the expected ones
    // as it takes the header, two cycles before this test. A header within
    // two cycles after a cycle that moved them is not taken in line, because
    // its compare saw the old values.
    reg  expect_moved;                    // moved in the last cycle
    reg  expect_stale;                    // moved in one of the last two cycles
    assign expect_row   = expected_row;
    assign expect_frame = frame_number;

    wire header_inline = packet_in_line && frame_open && !row_overdue && !expect_stale;
    wire queue_push    = header_inline || (row_overdue && !new_frame);

    // A missing row is launched on its predicted start. Its due time is
    // summed every cycle, because the row start has not moved for a line
    // period when a row goes overdue.
    reg  [31:0] missing_due;
    always @(posedge clk)
        missing_due <= last_start + {16'd0, frame_period} + {12'd0, frame_delay};

    wire row_overdue_next  = overdue_soon && !expect_moved && !new_frame && !header_inline && !row_overdue;
    wire row_in_frame_next = new_frame || header_inline || (row_in_frame && !packet_header);

    // ERROR DECISION
    // A wrong header is not taken as a row start, so the row goes overdue and
    // fails at its predicted start plus the margin. Acting at the header itself
    // would race the launch that falls on the same slot boundary. A row end
    // belongs to the header that the registers hold or to the one before.
    reg  link_fault_seen;
    wire fault_rise  = link_fault && !link_fault_seen;
    wire input_error = ((row_end_event && !row_end_good && row_in_frame_next) || link_error_event ||
                        fault_rise || row_overdue_next) && (frame_active || new_frame);
    wire frame_error_next = input_error || (frame_error && !new_frame);

    // Rows of a frame in error are dropped at the stores, because their steps
    // no longer run and an unchecked row must never stay behind in a slot.
    // The level follows the registered header without a further cycle,
    // because the first pixel of a row can follow its header at once.
    assign ingest_enable = row_in_frame_next && (new_frame || !frame_error);

    // ROW STEP BOOKKEEPING
    reg        apply_busy_seen;
    reg [11:0] step_next;             // n of the next step
    reg [3:0]  steps_owed;
    reg [3:0]  tail_remaining;
    reg [15:0] tail_timer;
    reg [3:0]  step_guard;
    reg [3:0]  hold_timer;
    reg [3:0]  row_steps_owed;

    wire row_step_added  = packet_row_end && packet_row_good && row_in_frame;
    wire tail_step_added = tail_remaining != 4'd0 && tail_timer == 16'd1;

    wire [11:0] check_row_signed  = step_next - CHECK_LAG;
    wire [11:0] median_row_signed = step_next - MEDIAN_LAG;

    // The row tests of the next step are registered. step_next and the
    // frame height never change in the cycle before a step can start.
    reg  step_check_next;                 // the next step checks a row
    reg  step_median_next;                // the next step filters a row
    always @(posedge clk) begin
        step_check_next  <= !check_row_signed[11] && check_row_signed[10:0] < frame_height;
        step_median_next <= !median_row_signed[11] && median_row_signed[10:0] < frame_height;
    end

    // Steps before row 8 neither check nor filter, so they may run during an
    // apply. Holding them would hold the pixels behind them and with those the
    // next row headers, which must be taken when they arrive.
    wire step_idle = !step_check_next && !step_median_next;

    // The busy flags of the check and window units are registered here, so
    // the route from those units has a cycle of its own. A step start then
    // holds off the next one for two cycles, until the registered flag shows
    // the unit that took it busy.
    reg  units_busy;       // steps_busy, one cycle late
    reg  step_started;     // step_start, one cycle late

    always @(posedge clk)
        if (reset) begin
            units_busy   <= 1'b0;
            step_started <= 1'b0;
        end else begin
            units_busy   <= steps_busy;
            step_started <= step_start;
        end

    wire step_go = steps_owed != 4'd0 && !units_busy && !step_start && !step_started &&
                   (step_idle || (step_guard == 4'd0 && !apply_guard && !apply_busy && !apply_busy_seen));

    // steps are counted and started only in a running, error-free frame
    wire steps_enabled = !new_frame && !frame_error;

    // FINISHED ROWS PER LINE-BUFFER BANK
    reg        bank_valid [0:1];
    reg [10:0] bank_row [0:1];
    reg [10:0] bank_occluded [0:1];
    reg [10:0] bank_empty [0:1];

    reg        frame_generation;
    reg        bank_generation [0:1];
    reg  [10:0] entry_row;                // row of the head entry
    reg         entry_old;                // kept flag of the head entry
    wire        head_bank = entry_row[0];

    // HEAD ENTRY, ONE CYCLE AHEAD
    // A frame start in the cycle before the launch marks the head as kept, so
    // its marks are taken here as well. A row finished in that same cycle
    // leaves invalid, one cycle earlier than its launch would allow.
    wire       head_marked = new_frame && keep_head;
    reg        head_ready;
    reg        head_old;
    reg        head_bad;
    reg        head_last;
    reg        head_end;
    reg [10:0] head_row;
    reg [15:0] head_frame;
    reg [10:0] head_occluded;
    reg [10:0] head_empty;
    reg [10:0] head_width;

    // Both banks are compared with the head's row, and its parity then picks
    // one, so that the compare does not wait for the bank select.
    reg  [1:0] bank_holds;
    integer    bank;
    always @* begin
        for (bank = 0; bank < 2; bank = bank + 1)
            bank_holds[bank] = bank_valid[bank] && bank_row[bank] == entry_row &&
                               (entry_old || head_marked || bank_generation[bank] == frame_generation);
    end

    always @(posedge clk) begin
        head_ready    <= bank_holds[head_bank];
        head_old      <= entry_old || head_marked;
        head_bad      <= entry_old ? queue_bad[head_index] : frame_error;
        head_last     <= entry_row == frame_last_row || entry_old || head_marked;
        head_end      <= queue_end[head_index];
        head_row      <= entry_row;
        head_frame    <= queue_frame[head_index];
        head_occluded <= bank_occluded[head_bank];
        head_empty    <= bank_empty[head_bank];
        head_width    <= queue_end[head_index] ? 11'd0 : queue_width[head_index];
    end

    reg        handshake_busy;
    wire       head_sent = !handshake_busy || launch_blocked;
    wire       head_good = head_ready && (head_old ? !head_bad : !frame_error);

    // An end marker is never dropped. It stays at the head while the
    // handshake is busy, which frees within a packet time, because the
    // register block publishes the statistics of its frame only when the
    // transmitter reports it. The cut below takes a due marker like a
    // launched entry in either case, so it does not wait for the handshake.
    wire       launch_now = launch_due;
    wire       head_moves = launch_now && !(head_end && !head_sent);

    // FRAME COUNTERS
    reg [31:0] count_occluded;
    reg [31:0] count_invalid;
    reg [15:0] count_rows;
    reg        rows_counted;              // count_rows is not zero
    reg [15:0] count_dropped;
    reg        count_blocked;             // a launch of this frame met a transmitter reset or left no packet
    reg        blocked_seen;
    wire        head_row_launch = launch_now && !head_end;
    wire [31:0] occluded_sum = count_occluded +
                               (head_row_launch && head_sent && head_good ? {21'd0, head_occluded} : 32'd0);
    wire [31:0] invalid_sum  = count_invalid +
                               (!head_row_launch || !head_sent ? 32'd0 :
                                head_good ? {21'd0, head_empty} : {21'd0, head_width});
    wire [15:0] rows_sum     = count_rows + {15'd0, head_row_launch && head_sent};
    wire [15:0] dropped_sum  = count_dropped + {15'd0, head_row_launch && !head_sent};

    // A row answered as not sent blocks the statistics of its frame. The
    // answer of a frame's last launch comes after the frame has closed, and
    // so can that of a row launched just before a frame start closes the
    // frame with a marker. rows_counted is low by then, so such an answer
    // marks no frame, and the register block drops the statistics when the
    // transmitter reports the last launch or the marker as not sent.
    wire        answer_unsent = launch_req && launch_ack && !launch_sent && !launch_last && rows_counted;

    // CUT BY A FRAME START
    // A row due within the guard is kept as the frame's last row, and so is a
    // row that leaves in the cycle of the frame start, because the ingest
    // reported the frame start a cycle earlier. Otherwise a frame with rows
    // sent and not closed ends with an end marker. The kept row and the
    // marker take the head entry, and row 0 goes behind them or behind a
    // launched head.
    wire        cut_keeps   = keep_head && !launch_now;
    wire        cut_marks   = !keep_head && !launch_now && rows_counted;
    wire        cut_old     = cut_keeps || cut_marks;     // the head stays as an entry of the old frame
    wire        row0_after  = launch_now || cut_old;      // row 0 goes behind the head

    // The entries written are selected from one-hot copies of the head and
    // the tail, so that the write enables of the queue do not wait for the
    // sums above or for a decode.
    reg  [15:0] head_select;
    reg  [15:0] tail_select;
    integer     entry;
    wire [15:0] next_select  = {head_select[14:0], head_select[15]};
    reg  [15:0] row0_select;              // row 0 of a frame start goes here
    reg  [15:0] old_select;               // the head, if a frame start keeps it
    reg  [15:0] mark_select;              // the head, if a frame start writes a marker into it
    wire [31:0] row0_due     = packet_time + {12'd0, launch_delay};
    wire [31:0] inline_due   = packet_time + {12'd0, frame_delay};
    reg         push_pending;
    reg  [15:0] push_select;
    reg  [10:0] push_row;
    reg  [31:0] push_due;
    reg         push_to_head;             // the pending entry is the head

    // One entry is filled in a cycle: row 0 at a frame start, else an entry
    // pushed in the cycle before. A frame start drops a pending push, because
    // it rewrites the queue behind the head.
    wire [15:0] fill_select = new_frame ? row0_select : push_pending ? push_select : 16'd0;
    wire [10:0] fill_row    = new_frame ? 11'd0 : push_row;
    wire [31:0] fill_due    = new_frame ? row0_due : push_due;
    wire [15:0] fill_frame  = new_frame ? packet_frame : frame_number;
    wire [10:0] fill_width  = new_frame ? cfg_width : frame_width;

    // The head entry's due time changes when the head moves, when a frame
    // start writes a marker or row 0 into it, and in the two cycles of a push
    // into an empty queue.
    wire        head_changes  = head_moves || (new_frame && !launch_now && !keep_head) ||
                                (queue_push && !queue_filled) || push_to_head;
    wire        queue_drained = head_moves && queue_head + 5'd1 == queue_tail;

    // A frame closes with the launch of its last row, or at a cut that ends it
    // with a marker, where the counts are final.
    wire        cut_closes   = new_frame && cut_marks;
    wire        frame_closes = (head_row_launch && (head_last || new_frame)) || cut_closes;

    // ENTRY SELECTS, ONE CYCLE AHEAD
    // The entries that a frame start writes are selected in the cycle before
    // from the next values of the head select and of the flags that decide the
    // cut, so that a write enable of the queue is new_frame and a select flop.
    // A due launch implies keep_head in the next values as well.
    wire [15:0] head_select_next = head_moves ? next_select : head_select;
    wire        keep_next    = keep_ahead && !head_changes;
    wire        due_next     = due_ahead && !head_changes;
    wire        counted_next = !frame_closes && (rows_counted || (head_row_launch && head_sent));
    wire        marks_next   = !keep_next && counted_next;
    wire        old_next     = (keep_next && !due_next) || marks_next;
    wire        after_next   = keep_next || counted_next;

    always @(posedge clk) begin
        if (reset) begin
            row0_select <= 16'd1;
            old_select  <= 16'd0;
            mark_select <= 16'd0;
        end else begin
            row0_select <= after_next ? {head_select_next[14:0], head_select_next[15]} : head_select_next;
            old_select  <= old_next ? head_select_next : 16'd0;
            mark_select <= marks_next ? head_select_next : 16'd0;
        end
    end

    // The row and kept flag of the next head entry are copied a cycle ahead,
    // together with what the fill or a cut writes into it, so that the head
    // read compares flops with the line-buffer banks.
    reg  [10:0] ahead_row;
    reg         ahead_old;
    integer     ahead_entry;
    always @* begin
        ahead_row = 11'd0;
        ahead_old = 1'b0;
        for (ahead_entry = 0; ahead_entry < 16; ahead_entry = ahead_entry + 1)
            if (head_select_next[ahead_entry]) begin
                ahead_row = ahead_row | queue_row[ahead_entry];
                ahead_old = ahead_old | queue_old[ahead_entry];
            end
    end

    wire        fill_ahead = |(fill_select & head_select_next);

    always @(posedge clk) begin
        if (reset) begin
            entry_row <= queue_row[0];
            entry_old <= queue_old[0];
        end else begin
            entry_row <= fill_ahead ? fill_row : ahead_row;
            entry_old <= !fill_ahead && (ahead_old || (new_frame && cut_old));
        end
    end

    // APPLY GUARD
    // An apply is asked for in two stages. The guard goes up first and stops
    // the ingest from taking a frame-start header, and the request follows a
    // cycle after the guard only if no frame-start header was taken before
    // the guard reached the ingest. Otherwise the apply is dropped, because
    // that frame has opened, or is about to open, with the setting in force.
    // The guard stays up until the apply has loaded the scalars, so a frame
    // start that arrives meanwhile opens with the new setting. Its row steps
    // that read T, ws and wr wait for the whole apply as usual.
    reg        apply_wanted;
    reg        apply_armed;               // guard up, request due
    reg        start_seen;                // frame-start header since the apply was wanted
    reg        reset_apply;               // the apply after a reset is not yet asked for
    reg [9:0]  idle_timer;
    reg        error_apply_done;

    // A frame-end or error apply wanted while the frame start that the
    // trigger did not yet see is in the packet register is dropped as well.
    wire frame_end_apply = row_done_event && !new_frame && !frame_open && row_done_row == frame_last_row &&
                           !frame_error;
    wire error_apply     = frame_error && !error_apply_done;
    wire apply_trigger   = frame_end_apply || error_apply || idle_timer == 10'd1023;
    // The apply after a reset is never dropped. The ingest takes no header
    // until it has loaded the scalars, so no frame can open before it.
    wire apply_cancel    = (start_seen || start_event) && !reset_apply;
    wire apply_ready     = apply_wanted && !apply_cancel && !apply_guard && !apply_busy && !units_busy &&
                           !step_start && !step_go && step_guard == 4'd0;

    always @(posedge clk) begin
        step_start    <= 1'b0;
        apply_request <= 1'b0;
        stat_event    <= 1'b0;

        if (reset) begin
            frame_open      <= 1'b0;
            frame_error     <= 1'b0;
            frame_width     <= cfg_width;
            frame_height    <= cfg_height;
            frame_period    <= cfg_line_period;
            frame_delay     <= 20'd0;
            frame_last_row  <= cfg_height - 11'd1;
            frame_number    <= 16'd0;
            expected_row    <= 11'd0;
            last_start      <= 32'd0;
            row_in_frame    <= 1'b0;
            ingest_hold     <= 1'b0;
            current_row     <= 11'd0;
            queue_head      <= 5'd0;
            head_select     <= 16'd1;
            queue_tail      <= 5'd0;
            tail_select     <= 16'd1;
            queue_filled    <= 1'b0;
            push_pending    <= 1'b0;
            push_to_head    <= 1'b0;
            head_due_valid  <= 1'b0;
            head_wait_valid <= 1'b0;
            step_next       <= 12'd0;
            steps_owed      <= 4'd0;
            row_steps_owed  <= 4'd0;
            step_check_row  <= 11'd0;
            step_check_active <= 1'b0;
            step_median_row <= 11'd0;
            step_median_active <= 1'b0;
            tail_remaining  <= 4'd0;
            tail_timer      <= 16'd0;
            step_guard      <= 4'd0;
            hold_timer      <= 4'd0;
            bank_valid[0]   <= 1'b0;
            bank_valid[1]   <= 1'b0;
            frame_generation <= 1'b0;
            launch_req      <= 1'b0;
            launch_due      <= 1'b0;
            keep_head       <= 1'b0;
            launch_row      <= 11'd0;
            launch_frame    <= 16'd0;
            launch_valid    <= 1'b0;
            launch_width    <= 11'd0;
            launch_last     <= 1'b0;
            handshake_busy  <= 1'b0;
            count_occluded  <= 32'd0;
            count_invalid   <= 32'd0;
            count_rows      <= 16'd0;
            rows_counted    <= 1'b0;
            expect_moved    <= 1'b0;
            expect_stale    <= 1'b0;
            count_dropped   <= 16'd0;
            count_blocked   <= 1'b0;
            blocked_seen    <= 1'b1;
            apply_busy_seen <= 1'b0;
            apply_guard     <= 1'b0;
            apply_armed     <= 1'b0;
            start_seen      <= 1'b0;
            reset_apply     <= 1'b1;
            idle_timer      <= 10'd0;
            apply_wanted    <= 1'b1;      // re-apply the committed setting after every reset
            error_apply_done <= 1'b0;
            link_fault_seen <= 1'b0;
            row_overdue     <= 1'b0;
            stat_frame      <= 16'd0;
            stat_occluded   <= 32'd0;
            stat_invalid    <= 32'd0;
            stat_rows       <= 16'd0;
            stat_dropped    <= 16'd0;
        end else begin
            link_fault_seen <= link_fault;
            expect_moved    <= new_frame || header_inline || row_overdue;
            expect_stale    <= new_frame || header_inline || row_overdue || expect_moved;
            row_overdue     <= row_overdue_next;
            // The range-table copies take their last write a few cycles
            // after the apply ends, so a step waits before reading them.
            apply_busy_seen <= apply_busy;
            if (apply_busy_seen && !apply_busy)
                step_guard <= 4'd8;
            else if (step_guard != 4'd0)
                step_guard <= step_guard - 4'd1;
            if (hold_timer != 4'd0)
                hold_timer <= hold_timer - 4'd1;

            // ERRORS
            frame_error  <= frame_error_next;
            row_in_frame <= row_in_frame_next;

            if (frame_error) begin
                steps_owed     <= 4'd0;
                row_steps_owed <= 4'd0;
                tail_remaining <= 4'd0;
                error_apply_done <= 1'b1;
            end

            // HEADERS AND TIMEBASE
            if (new_frame) begin
                frame_width  <= cfg_width;
                frame_height <= cfg_height;
                frame_last_row <= cfg_height - 11'd1;
                frame_period <= cfg_line_period;
                frame_delay  <= launch_delay;
                frame_open   <= 1'b1;
                error_apply_done <= 1'b0;
                frame_number <= packet_frame;
                expected_row <= 11'd1;
                last_start   <= packet_time;
                current_row  <= 11'd0;
                step_next    <= 12'd0;
                steps_owed   <= 4'd0;
                row_steps_owed <= 4'd0;
                tail_remaining <= 4'd0;
                frame_generation <= !frame_generation;
                // Rows still owed by the previous frame are cut here. The
                // marker leaves no packet, and the transmitter reports it
                // after the packet on the wire, so the statistics follow it.
                for (entry = 0; entry < 16; entry = entry + 1) begin
                    // An entry keeps the error state of its own frame when a
                    // later frame start within the guard cuts again.
                    if (old_select[entry] && !queue_old[entry]) begin
                        queue_old[entry] <= 1'b1;
                        queue_bad[entry] <= frame_error;
                    end
                    if (mark_select[entry]) begin
                        queue_end[entry]   <= 1'b1;
                        queue_due[entry]   <= now;
                        queue_frame[entry] <= frame_number;
                    end
                end
                queue_tail  <= queue_head + (row0_after ? 5'd2 : 5'd1);
                tail_select <= row0_after ? {next_select[14:0], next_select[15]} : next_select;
            end else if (queue_push) begin
                queue_tail   <= queue_tail + 5'd1;
                tail_select  <= {tail_select[14:0], tail_select[15]};
                last_start   <= header_inline ? packet_time : last_start + {16'd0, frame_period};
                expected_row <= expected_row + 11'd1;
                if (header_inline)
                    current_row <= packet_row;
                if (expected_row == frame_last_row)
                    frame_open <= 1'b0;
            end

            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (fill_select[entry]) begin
                    queue_row[entry]   <= fill_row;
                    queue_due[entry]   <= fill_due;
                    queue_frame[entry] <= fill_frame;
                    queue_width[entry] <= fill_width;
                    queue_old[entry]   <= 1'b0;
                    queue_end[entry]   <= 1'b0;
                end
            end
            queue_filled <= new_frame || queue_push || (queue_filled && !queue_drained);

            // A missing row leaves invalid.
            push_pending <= queue_push;
            push_select  <= tail_select;
            push_row     <= header_inline ? packet_row : expected_row;
            push_due     <= header_inline ? inline_due : missing_due;
            push_to_head <= queue_push && !queue_filled;

            // ROW STEPS
            if (steps_enabled) begin
                steps_owed     <= steps_owed + {3'd0, row_step_added} + {3'd0, tail_step_added}
                                  - {3'd0, step_go};
                row_steps_owed <= row_steps_owed + {3'd0, row_step_added}
                                  - {3'd0, step_go && row_steps_owed != 4'd0};
                if (row_step_added && current_row == frame_last_row) begin
                    tail_remaining <= TAIL_STEPS;
                    tail_timer     <= frame_period;
                end else if (tail_step_added) begin
                    tail_remaining <= tail_remaining - 4'd1;
                    tail_timer     <= frame_period;
                end else if (tail_remaining != 4'd0) begin
                    tail_timer <= tail_timer - 16'd1;
                end
            end

            // The hold is up in the cycle after the ingest reports a row end
            // and stays up until the row's step has started and hold_timer
            // has run out.
            ingest_hold <= row_end_event || packet_row_end || row_steps_owed != 4'd0 || hold_timer != 4'd0;

            if (step_go && steps_enabled) begin
                step_start         <= 1'b1;
                step_check_row     <= check_row_signed[10:0];
                step_check_active  <= step_check_next;
                step_median_row    <= median_row_signed[10:0];
                step_median_active <= step_median_next;
                step_next  <= step_next + 12'd1;
                step_guard <= 4'd4;
                hold_timer <= 4'd8;
            end

            // FINISHED ROWS
            if (row_done_event && !new_frame) begin
                bank_valid[row_done_row[0]]    <= 1'b1;
                bank_row[row_done_row[0]]      <= row_done_row;
                bank_generation[row_done_row[0]] <= frame_generation;
                bank_occluded[row_done_row[0]] <= row_done_occluded;
                bank_empty[row_done_row[0]]    <= row_done_empty;
            end

            // CONFIGURATION APPLY
            // While no frame is in progress a pending commit is picked up
            // about every 1024 cycles, so the first frame after a commit in
            // idle time already runs with it.
            if (frame_active || start_event || steps_owed != 4'd0 || units_busy)
                idle_timer <= 10'd0;
            else
                idle_timer <= idle_timer + 10'd1;

            if (apply_trigger) begin
                apply_wanted <= 1'b1;
                start_seen   <= start_event || packet_start;
            end else begin
                if (apply_cancel)
                    apply_wanted <= 1'b0;
                start_seen <= apply_cancel;
            end

            if (apply_ready) begin
                apply_guard  <= 1'b1;
                apply_armed  <= 1'b1;
                apply_wanted <= 1'b0;
            end

            // The ingest may have taken a frame-start header in the cycle
            // before the guard reached it.
            if (apply_armed) begin
                apply_armed <= 1'b0;
                if (apply_cancel)
                    apply_guard <= 1'b0;
                else
                    apply_request <= 1'b1;
                reset_apply <= 1'b0;
            end
            if (apply_loaded || (apply_busy_seen && !apply_busy))
                apply_guard <= 1'b0;

            // LAUNCHES
            if (launch_req && launch_ack)
                launch_req <= 1'b0;
            if (!launch_req && !launch_ack && handshake_busy)
                handshake_busy <= 1'b0;

            head_due        <= queue_due[head_index];
            head_due_valid  <= queue_filled && !head_changes;
            head_wait       <= head_due + ~now;       // head_due - now - 1
            head_wait_valid <= head_due_valid && !head_changes;
            launch_due      <= due_ahead && !head_changes;
            keep_head       <= keep_ahead && !head_changes;

            // A due launch implies keep_head, so a frame start never moves
            // the entry that is launched in the same cycle.
            if (head_moves) begin
                queue_head  <= queue_head + 5'd1;
                head_select <= next_select;
                // A transmitter in reset takes nothing, so the held request is
                // replaced by the newest one and the row 0 after the reset is
                // never stuck behind an older row.
                if (head_sent) begin
                    launch_req     <= 1'b1;
                    handshake_busy <= 1'b1;
                    launch_row     <= head_row;
                    launch_frame   <= head_frame;
                    launch_valid   <= head_good;
                    launch_width   <= head_width;
                    launch_last    <= head_last || new_frame;
                end
                // A row other than row 0 launched into a transmitter in reset is
                // lost, because the transmitter restarts at the next row 0. A held
                // row 0 leaves after the reset unless a later row replaces it.
                if (head_row_launch && launch_blocked && head_row != 11'd0)
                    count_blocked <= 1'b1;
            end

            // A transmitter reset that begins after a row of the frame has
            // been launched cuts the frame even when no launch meets it,
            // because the transmitter then waits for the next row 0.
            blocked_seen <= launch_blocked;
            if ((launch_blocked && !blocked_seen && rows_counted) || answer_unsent)
                count_blocked <= 1'b1;

            // The statistics leave ahead of the marker, which only carries the
            // last-row flag to the transmitter.
            if (frame_closes) begin
                // a frame cut by a transmitter reset or with a row not sent publishes nothing
                stat_event    <= !(count_blocked || launch_blocked || answer_unsent);
                count_blocked <= 1'b0;
                stat_frame    <= cut_closes ? frame_number : head_frame;
                stat_occluded <= occluded_sum;
                stat_invalid  <= invalid_sum;
                stat_rows     <= rows_sum;
                stat_dropped  <= dropped_sum;
                count_occluded <= 32'd0;
                count_invalid  <= 32'd0;
                count_rows     <= 16'd0;
                rows_counted   <= 1'b0;
                count_dropped  <= 16'd0;
            end else if (head_row_launch) begin
                count_occluded <= occluded_sum;
                count_invalid  <= invalid_sum;
                count_rows     <= rows_sum;
                rows_counted   <= rows_counted || head_sent;
                count_dropped  <= dropped_sum;
            end
        end
    end

`ifndef SYNTHESIS
    // PIPELINED TESTS AGAINST THE DIRECT ONES
    wire [31:0] head_distance = queue_due[head_index] - now;
    always @(posedge clk) begin
        if (!reset && launch_due && !head_distance[31] && head_distance != 32'd0) begin
            $display("line_sequencer: launch_due with the head due in %0d cycles", head_distance);
            $stop;
        end
        if (!reset && keep_head && !head_distance[31] && head_distance >= CUT_GUARD) begin
            $display("line_sequencer: keep_head with the head due in %0d cycles", head_distance);
            $stop;
        end
        if (!reset && queue_filled && !launch_due && $signed(head_distance) < -32'sd4) begin
            $display("line_sequencer: head overdue by %0d cycles without launch_due", -$signed(head_distance));
            $stop;
        end
        if (!reset && row_overdue && !new_frame &&
            missing_due != last_start + {16'd0, frame_period} + {12'd0, frame_delay}) begin
            $display("line_sequencer: missing row due at %0d, registered %0d",
                     last_start + {16'd0, frame_period} + {12'd0, frame_delay}, missing_due);
            $stop;
        end
        if (!reset && step_go && (step_check_next != (!check_row_signed[11] && check_row_signed[10:0] < frame_height) ||
                                  step_median_next != (!median_row_signed[11] && median_row_signed[10:0] < frame_height))) begin
            $display("line_sequencer: registered row tests differ from step %0d", step_next);
            $stop;
        end
    end

    // HEAD DUE WINDOW
    // In the three cycles after a head change launch_due and keep_head are
    // held low. The head must then not be a row due within the guard, and a
    // frame start must not meet an end marker there. In every other cycle
    // the two flags must equal the tests made straight on the head entry.
    // An entry pushed into the head is written at the end of its cycle, so
    // the push is read in its place.
    reg  [2:0]  recent_changes;           // head_changes one, two and three cycles ago
    wire        head_filling  = push_pending && push_select == head_select;
    wire [31:0] head_due_now  = head_filling ? push_due : queue_due[head_index];
    wire        head_marker   = !head_filling && queue_end[head_index];
    wire [31:0] head_left     = head_due_now - now;
    wire        head_keep_now = queue_filled && (head_left[31] || head_left < CUT_GUARD);
    wire        head_due_here = queue_filled && (head_left[31] || head_left == 32'd0);

    always @(posedge clk) begin
        if (reset)
            recent_changes <= 3'b111;
        else
            recent_changes <= {recent_changes[1:0], head_changes};
    end

    always @(posedge clk) begin
        if (!reset && recent_changes != 3'b000 && head_keep_now && (!head_marker || new_frame))
            $fatal(1, "line_sequencer: %0s due in %0d cycles in cycle %0d after a head change, keep_head held low%0s",
                   head_marker ? "end marker" : "row", $signed(head_left),
                   recent_changes[0] ? 1 : recent_changes[1] ? 2 : 3, new_frame ? " at a frame start" : "");
        if (!reset && recent_changes == 3'b000 && (launch_due != head_due_here || keep_head != head_keep_now))
            $fatal(1, "line_sequencer: launch_due %0d keep_head %0d with the head due in %0d cycles", launch_due,
                   keep_head, $signed(head_left));
    end

    // HEAD COPY CHECK
    always @(posedge clk) begin
        if (!reset && (row0_select != (row0_after ? next_select : head_select) ||
                       old_select != (cut_old ? head_select : 16'd0) ||
                       mark_select != (cut_marks ? head_select : 16'd0))) begin
            $display("line_sequencer: entry selects %h %h %h differ from head select %h", row0_select,
                     old_select, mark_select, head_select);
            $stop;
        end
        if (!reset && (entry_row != queue_row[head_index] || entry_old != queue_old[head_index])) begin
            $display("line_sequencer: head entry copy %0d %0d differs from entry %0d", entry_row, entry_old,
                     head_index);
            $stop;
        end
        if (!reset && head_select != (16'd1 << queue_head[3:0])) begin
            $display("line_sequencer: head select %h differs from head %0d", head_select, queue_head[3:0]);
            $stop;
        end
        if (!reset && tail_select != (16'd1 << queue_tail[3:0])) begin
            $display("line_sequencer: tail select %h differs from tail %0d", tail_select, queue_tail[3:0]);
            $stop;
        end
        if (!reset && queue_filled != (queue_head != queue_tail)) begin
            $display("line_sequencer: queue filled flag %0d with head %0d and tail %0d", queue_filled,
                     queue_head, queue_tail);
            $stop;
        end
    end
`endif

endmodule

`default_nettype wire
