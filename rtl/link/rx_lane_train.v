// Receive lane training: DELAYF eye search, ALIGNWD word alignment and the gap check.
`default_nettype none

module rx_lane_train #(
    parameter [6:0]  START_TAP      = 7'd32,     // about half a bit time for an edge-aligned clock
    parameter [12:0] PIPE_LAG       = 13'd4,     // rx_clk cycles from a MOVE pulse to its effect on the nibble
    parameter [4:0]  QUIET_RUN      = 5'd16,
    parameter [12:0] QUIET_TIMEOUT  = 13'd4096,  // longer than a line time, so every eye tap meets a gap
    parameter [5:0]  MIN_EYE_GROUPS = 6'd2,
    parameter [12:0] ALIGN_WAIT     = 13'd8,
    parameter [12:0] CONFIRM_RUN    = 13'd16,
    parameter [6:0]  ARM_RUN        = 7'd8,
    parameter [6:0]  GAP_OPEN_RUN   = 7'd64
) (
    input  wire       clk,
    input  wire       reset,
    input  wire [3:0] nibble_in,       // this lane's bits of rx_nibble, a PHY register
    input  wire       packet_active,   // deframer is between a sync and the end of a packet
    input  wire       packet_done,     // the packet ended with training after its CRC word
    input  wire       test,            // receive test mode
    input  wire       command_valid,   // tap command for this lane
    input  wire [6:0] command_tap,

    output reg        dly_loadn,
    output reg        dly_move,
    output wire       dly_direction,
    output reg        align_word,

    output reg        trained,
    output reg        sync_found,
    output reg  [6:0] tap,
    output wire       moving,          // LOAD or GOTO in progress

    output reg  [6:0] eye_first,       // of the eye picked by the last sweep
    output reg  [7:0] eye_width,       // in taps, 0 when no eye was found
    output reg  [6:0] chosen_tap,
    output reg        training_done
);

    localparam [3:0] TRAINING   = 4'b1100;
    localparam [3:0] SYNC_FIRST = 4'b0101;
    localparam [3:0] SYNC_LAST  = 4'b1010;

    function integer count_bits;
        input [12:0] count;
        count_bits = count > 13'd2 ? $clog2(count) : 1;
    endfunction

    localparam integer QUIET_BITS   = count_bits(QUIET_TIMEOUT);
    localparam integer SETTLE_BITS  = count_bits(ALIGN_WAIT);
    localparam integer CONFIRM_BITS = count_bits(CONFIRM_RUN);

    localparam [8:0]  SWEEP_END    = 9'd256 + PIPE_LAG[8:0];
    localparam [8:0]  MOVES_END    = 9'd253;
    localparam [8:0]  SAMPLE_FIRST = PIPE_LAG[8:0] - 9'd1;
    localparam [8:0]  SAMPLE_LAST  = 9'd255 + PIPE_LAG[8:0];
    localparam [12:0] QUIET_END    = QUIET_TIMEOUT - 13'd1;
    localparam [12:0] SETTLE_END   = ALIGN_WAIT - 13'd1;
    localparam [12:0] CONFIRM_END  = CONFIRM_RUN - 13'd1;
    localparam [QUIET_BITS-1:0]   QUIET_LAST   = QUIET_END[QUIET_BITS-1:0];
    localparam [SETTLE_BITS-1:0]  ALIGN_LAST   = SETTLE_END[SETTLE_BITS-1:0];
    localparam [CONFIRM_BITS-1:0] CONFIRM_LAST = CONFIRM_END[CONFIRM_BITS-1:0];
    localparam [4:0]  REPEAT_LAST  = QUIET_RUN - 5'd1;
    localparam [6:0]  ARM_LAST     = ARM_RUN - 7'd1;
    localparam [6:0]  GAP_LAST     = GAP_OPEN_RUN - 7'd1;

    // The delay is only ever stepped upward after a LOADN. DELAYF samples
    // DIRECTION around the MOVE edge, and its simulation model applies a new
    // direction one move late, so a constant direction avoids the question.
    assign dly_direction = 1'b0;

    function is_rotation;
        input [3:0] value;
        is_rotation = value == 4'b1100 || value == 4'b0110 || value == 4'b0011 || value == 4'b1001;
    endfunction

    // STATES, ONE FLOP EACH
    reg in_load;
    reg in_goto;
    reg in_quiet;
    reg in_sweep;
    reg in_pick;
    reg in_settle;
    reg in_align;
    reg in_confirm;
    reg in_trained;
    reg in_hold;       // test mode, the tap held
    reg in_aim;        // test mode, a command's target checked against the tap

    reg after_load_sweep;    // LOAD goes on to SWEEP, else to GOTO
    reg after_goto_settle;   // GOTO goes on to SETTLE, else to QUIET

    // NIBBLE AND ITS CLASS
    // rx_nibble leaves a PHY register, so the class is decoded on the way in
    // and every test below starts from a flop.
    reg  [3:0] nibble;
    reg        is_training;
    reg        is_sync_first;
    reg        is_sync_last;
    reg        is_turn;        // a rotation of the training nibble
    reg        is_repeat;      // equal to the nibble before
    reg        is_quiet;       // equal to the last nibble seen in QUIET
    reg  [3:0] quiet_value;

    always @(posedge clk) begin
        nibble        <= nibble_in;
        is_training   <= nibble_in == TRAINING;
        is_sync_first <= nibble_in == SYNC_FIRST;
        is_sync_last  <= nibble_in == SYNC_LAST;
        is_turn       <= is_rotation(nibble_in);
        is_repeat     <= nibble_in == nibble;
        is_quiet      <= nibble_in == (in_quiet ? nibble : quiet_value);
    end

    // Each timed state has its own counter, cleared in every cycle outside
    // the state. No state is entered from itself, so each count starts at 0,
    // and none passes its exit value. A compare against the exit value then
    // needs only the bits that are set in it. The longer counts are compared
    // a cycle ahead, as a count only ever steps by one inside its state.
    reg                     load_count;
    reg  [QUIET_BITS-1:0]   quiet_count;
    reg  [8:0]              sweep_count;
    reg  [SETTLE_BITS-1:0]  settle_count;
    reg  [CONFIRM_BITS-1:0] confirm_count;
    reg                     quiet_expired;     // quiet_count == QUIET_LAST
    reg                     confirm_expired;   // confirm_count == CONFIRM_LAST

    // goto
    reg  [6:0]  target;
    reg  [6:0]  tap_ahead;     // tap + 1
    reg         at_target;     // tap == target, registered from the next tap

    // quiet detection
    reg  [4:0]  repeat_run;
    reg         repeat_full;   // repeat_run == REPEAT_LAST

    // sweep
    reg         sweep_moving;
    reg         sampling;
    reg  [7:0]  sample_count;
    reg  [3:0]  group_value;
    reg         group_good;
    reg  [4:0]  run_start;
    reg  [5:0]  run_length;
    reg         run_nonzero;
    reg  [3:0]  run_value;
    reg         run_same;      // group_value == run_value
    reg         run_better;    // the run as updated beats the best eye
    reg         run_updated;
    reg  [4:0]  best_start;
    reg  [5:0]  best_length;
    reg  [6:0]  centre;        // of the best eye, kept with it
    reg         eye_found;     // best_length >= MIN_EYE_GROUPS

    // alignment and gap check
    reg  [1:0]  align_count;
    reg  [6:0]  training_run;
    reg         armed;           // at least ARM_RUN training nibbles in a row
    reg         long_training;   // at least GAP_OPEN_RUN
    reg         sync_half;
    reg         gap_open;

    // TEST MODE
    // The mode level reaches every lane from one synchronizer, so each lane
    // takes it into flops of its own before any logic, kept apart from those
    // of the other lanes, which synthesis would merge. In the mode the lane
    // holds its tap and moves only on a command, by LOAD and GOTO. A command
    // is kept until the lane is back in HOLD, and a newer one replaces it.
    reg        test_on;
    reg        test_before;
    reg        command_pending;
    reg  [6:0] command_target;
    reg        aim_count;

    wire training_on = !test_on && !test_before;
    wire restart     = test_before && !test_on;
    wire aim_start   = in_hold && command_pending;
    wire aim_done    = in_aim && aim_count;
    wire hold_enter  = test_on && (in_quiet || in_sweep || in_pick || in_settle || in_align || in_confirm ||
                                   in_trained || (in_load && after_load_sweep));

    assign moving = in_load || in_goto;

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset) begin
            test_on     <= 1'b0;
            test_before <= 1'b0;
        end else begin
            test_on     <= test;
            test_before <= test_on;
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            command_pending <= 1'b0;
            command_target  <= 7'd0;
            aim_count       <= 1'b0;
        end else begin
            aim_count <= in_aim && !aim_count;

            // A command can arrive in the cycle the mode reaches this lane,
            // as both cross from reg_clk side by side, so the input level
            // counts as well.
            if (!test && !test_on)
                command_pending <= 1'b0;
            else if (command_valid)
                command_pending <= 1'b1;
            else if (aim_start)
                command_pending <= 1'b0;

            if (command_valid)
                command_target <= command_tap;
        end

    // EVENTS
    wire load_done     = in_load && load_count;
    wire goto_done     = in_goto && !dly_move && at_target;
    wire goto_step     = in_goto && !dly_move && !at_target;
    wire quiet_found   = in_quiet && repeat_full;
    wire quiet_timeout = in_quiet && !repeat_full && quiet_expired;
    wire sweep_end     = in_sweep && (sweep_count & SWEEP_END) == SWEEP_END;
    wire settle_done   = in_settle && (settle_count & ALIGN_LAST) == ALIGN_LAST;
    wire align_ok      = in_align && is_training;
    wire align_step    = in_align && !is_training && is_turn && align_count != 2'd3;
    wire align_fail    = in_align && !is_training && !(is_turn && align_count != 2'd3);
    wire confirm_fail  = in_confirm && !is_training;
    wire confirm_done  = in_confirm && is_training && confirm_expired;

    // gap_open holds only in TRAINED, so gap_error needs no state term
    wire sync_now   = in_trained && sync_half && is_sync_last;
    wire gap_error  = gap_open && !is_training && !(is_sync_first && armed) && !(sync_half && is_sync_last);

    wire sweep_setup  = in_load && after_load_sweep;
    wire group_first  = sample_count[2:0] == 3'd0;
    wire group_last   = sample_count[2:0] == 3'd7;
    wire group_result = group_good && is_repeat;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_load           <= 1'b1;
            in_goto           <= 1'b0;
            in_quiet          <= 1'b0;
            in_sweep          <= 1'b0;
            in_pick           <= 1'b0;
            in_settle         <= 1'b0;
            in_align          <= 1'b0;
            in_confirm        <= 1'b0;
            in_trained        <= 1'b0;
            in_hold           <= 1'b0;
            in_aim            <= 1'b0;
            after_load_sweep  <= 1'b0;
            after_goto_settle <= 1'b0;
        end else begin
            // The training states run only with the mode off in this cycle
            // and the one before, so the cycle of the exit restarts at LOAD.
            in_load    <= restart || (in_load && !load_done && !(test_on && after_load_sweep)) ||
                          (training_on && (quiet_found || quiet_timeout || in_pick)) || (aim_done && !at_target);
            in_goto    <= !restart && ((in_goto && !goto_done) || (load_done && !after_load_sweep));
            in_sweep   <= training_on && ((in_sweep && !sweep_end) || (load_done && after_load_sweep));
            in_quiet   <= training_on && ((in_quiet && !quiet_found && !quiet_timeout) ||
                                          (goto_done && !after_goto_settle) || align_fail || confirm_fail || gap_error);
            in_pick    <= training_on && sweep_end;
            in_settle  <= training_on && ((in_settle && !settle_done) || (goto_done && after_goto_settle) || align_step);
            in_align   <= training_on && settle_done;
            in_confirm <= training_on && ((in_confirm && !confirm_fail && !confirm_done) || align_ok);
            in_trained <= training_on && ((in_trained && !gap_error) || confirm_done);
            in_hold    <= test_on && ((in_hold && !command_pending) || hold_enter || goto_done ||
                                      (aim_done && at_target));
            in_aim     <= test_on && (aim_start || (in_aim && !aim_done));

            if (test_on)
                after_load_sweep <= 1'b0;
            else if (quiet_found)
                after_load_sweep <= 1'b1;
            else if (quiet_timeout || in_pick)
                after_load_sweep <= 1'b0;

            if (quiet_timeout || test_on)
                after_goto_settle <= 1'b0;
            else if (in_pick)
                after_goto_settle <= eye_found;
        end

    // TIMERS
    always @(posedge clk or posedge reset)
        if (reset) begin
            load_count    <= 1'b0;
            quiet_count   <= {QUIET_BITS{1'b0}};
            sweep_count   <= 9'd0;
            settle_count  <= {SETTLE_BITS{1'b0}};
            confirm_count <= {CONFIRM_BITS{1'b0}};
            quiet_expired   <= 1'b0;
            confirm_expired <= 1'b0;
        end else begin
            load_count    <= in_load && !load_count;
            quiet_count   <= in_quiet ? quiet_count + 1'b1 : {QUIET_BITS{1'b0}};
            sweep_count   <= in_sweep ? sweep_count + 1'b1 : 9'd0;
            settle_count  <= in_settle ? settle_count + 1'b1 : {SETTLE_BITS{1'b0}};
            confirm_count <= in_confirm ? confirm_count + 1'b1 : {CONFIRM_BITS{1'b0}};
            quiet_expired   <= in_quiet && quiet_count == QUIET_LAST - 1'b1;
            confirm_expired <= in_confirm && confirm_count == CONFIRM_LAST - 1'b1;
        end

    // DELAY CONTROL
    // LOADN is low for one cycle and returns the delay to tap 0. A target
    // changes only on the way into LOAD, so at_target is right again by the
    // time GOTO reads it.
    always @(posedge clk or posedge reset)
        if (reset) begin
            dly_loadn  <= 1'b1;
            dly_move   <= 1'b0;
            align_word <= 1'b0;
            tap        <= 7'd0;
            tap_ahead  <= 7'd1;
            target     <= START_TAP;
            at_target  <= 1'b0;
        end else begin
            dly_loadn  <= !(in_load && !load_count);
            dly_move   <= goto_step || (in_sweep && sweep_moving && !sweep_count[0] && !test_on);
            align_word <= align_step;
            at_target  <= dly_move ? tap_ahead == target : tap == target;

            if (in_load) begin
                tap       <= 7'd0;
                tap_ahead <= 7'd1;
            end else if (dly_move) begin
                tap       <= tap_ahead;
                tap_ahead <= tap_ahead + 1'b1;
            end

            if (restart)
                target <= START_TAP;
            else if (aim_start)
                target <= command_target;
            else if (quiet_timeout)
                target <= tap + 7'd32;
            else if (in_pick)
                target <= eye_found ? centre : START_TAP;
        end

    // QUIET DETECTION
    // A gap is a run of one and the same rotation of the training nibble.
    always @(posedge clk or posedge reset)
        if (reset) begin
            quiet_value <= 4'd0;
            repeat_run  <= 5'd0;
            repeat_full <= 1'b0;
        end else begin
            if (in_quiet)
                quiet_value <= nibble;

            // The run is cleared all through TRAINED, which leaves it as a
            // gap error would, without the error in this logic.
            if (in_trained || quiet_found || test_on) begin
                repeat_run  <= 5'd0;
                repeat_full <= REPEAT_LAST == 5'd0;
            end else if (in_quiet) begin
                repeat_run  <= is_turn && is_quiet ? repeat_run + 1'b1 : 5'd0;
                repeat_full <= is_turn && is_quiet ? repeat_run == REPEAT_LAST - 1'b1 : REPEAT_LAST == 5'd0;
            end
        end

    // EYE SWEEP
    // One move every second cycle takes the delay from tap 0 to 127. Each
    // group of four taps is good when its eight samples are one and the same
    // rotation of the training nibble, which is the same as every sample
    // repeating the one before. The sweep is set up during the LOAD before it.
    always @(posedge clk or posedge reset)
        if (reset) begin
            sweep_moving <= 1'b0;
            sampling     <= 1'b0;
            sample_count <= 8'd0;
            group_value  <= 4'd0;
            group_good   <= 1'b0;
            run_start    <= 5'd0;
            run_length   <= 6'd0;
            run_nonzero  <= 1'b0;
            run_value    <= 4'd0;
            run_same     <= 1'b0;
            run_better   <= 1'b0;
            run_updated  <= 1'b0;
            best_start   <= 5'd0;
            best_length  <= 6'd0;
            centre       <= 7'd0;
            eye_found    <= 1'b0;
        end else begin
            run_updated  <= 1'b0;
            run_same     <= group_value == run_value;
            sample_count <= sampling ? sample_count + 1'b1 : 8'd0;

            if (sweep_setup)
                sweep_moving <= 1'b1;
            else if (hold_enter || (in_sweep && sweep_count == MOVES_END))
                sweep_moving <= 1'b0;

            if (in_sweep && sweep_count == SAMPLE_FIRST)
                sampling <= 1'b1;
            else if (hold_enter || (in_sweep && sweep_count == SAMPLE_LAST))
                sampling <= 1'b0;

            if (sampling) begin
                if (group_first) begin
                    group_value <= nibble;
                    group_good  <= is_turn;
                end else begin
                    group_good <= group_result;
                end
            end

            if (sweep_setup) begin
                run_length  <= 6'd0;
                run_nonzero <= 1'b0;
            end else if (sampling && group_last) begin
                run_updated <= 1'b1;
                if (group_result && run_nonzero && run_same) begin
                    run_length <= run_length + 1'b1;
                    run_better <= run_length >= best_length;
                end else if (group_result) begin
                    run_start   <= sample_count[7:3];
                    run_length  <= 6'd1;
                    run_nonzero <= 1'b1;
                    run_value   <= group_value;
                    run_better  <= best_length == 6'd0;
                end else begin
                    run_length  <= 6'd0;
                    run_nonzero <= 1'b0;
                    run_better  <= 1'b0;
                end
            end

            // best eye so far
            if (sweep_setup) begin
                best_length <= 6'd0;
                centre      <= {best_start, 2'b00} - 7'd1;
                eye_found   <= MIN_EYE_GROUPS == 6'd0;
            end else if (run_updated && run_better) begin
                best_start  <= run_start;
                best_length <= run_length;
                centre      <= {run_start, 2'b00} + {run_length, 1'b0} - 7'd1;
                eye_found   <= run_length >= MIN_EYE_GROUPS;
            end
        end

    // WORD ALIGNMENT AND GAP CHECK
    // Between packets every nibble must be training or the lane's own sync.
    // Anything else means the eye has moved, so the lane retrains.
    always @(posedge clk or posedge reset)
        if (reset) begin
            align_count   <= 2'd0;
            trained       <= 1'b0;
            training_run  <= 7'd0;
            armed         <= 1'b0;
            long_training <= 1'b0;
            sync_half     <= 1'b0;
            gap_open      <= 1'b0;
            sync_found    <= 1'b0;
        end else begin
            sync_found <= sync_now;

            if (settle_done)
                align_count <= 2'd0;
            else if (align_step)
                align_count <= align_count + 1'b1;

            if (test_on) begin
                trained  <= 1'b0;
                gap_open <= 1'b0;
            end else if (confirm_done) begin
                trained       <= 1'b1;
                training_run  <= 7'd0;
                armed         <= 1'b0;
                long_training <= 1'b0;
                sync_half     <= 1'b0;
                gap_open      <= 1'b1;
            end else if (in_trained) begin
                if (is_training) begin
                    if (training_run != 7'h7F)
                        training_run <= training_run + 1'b1;
                    if (training_run == ARM_LAST)
                        armed <= 1'b1;
                    if (training_run == GAP_LAST)
                        long_training <= 1'b1;
                end else begin
                    training_run  <= 7'd0;
                    armed         <= 1'b0;
                    long_training <= 1'b0;
                end
                sync_half <= is_sync_first && armed;

                if (gap_error) begin
                    trained  <= 1'b0;
                    gap_open <= 1'b0;
                end else if (sync_now) begin
                    gap_open <= 1'b0;
                end else if (packet_done || (!packet_active && long_training)) begin
                    gap_open <= 1'b1;
                end
            end
        end

    // TRAINING REPORT
    always @(posedge clk or posedge reset)
        if (reset) begin
            eye_first     <= 7'd0;
            eye_width     <= 8'd0;
            chosen_tap    <= 7'd0;
            training_done <= 1'b0;
        end else begin
            training_done <= confirm_done && !test_on;
            if (in_pick) begin
                eye_first  <= {best_start, 2'b00};
                eye_width  <= eye_found ? {best_length, 2'b00} : 8'd0;
                chosen_tap <= eye_found ? centre : START_TAP;
            end
        end

endmodule

`default_nettype wire
