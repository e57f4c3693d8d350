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
    input  wire [3:0] nibble,
    input  wire       packet_active,   // deframer is between a sync and the end of a packet
    input  wire       packet_done,     // the packet ended with training after its CRC word

    output reg        dly_loadn,
    output reg        dly_move,
    output wire       dly_direction,
    output reg        align_word,

    output reg        trained,
    output reg        sync_found,
    output reg  [6:0] tap
);

    localparam [3:0] TRAINING   = 4'b1100;
    localparam [3:0] SYNC_FIRST = 4'b0101;
    localparam [3:0] SYNC_LAST  = 4'b1010;

    localparam [3:0] S_LOAD    = 4'd0;
    localparam [3:0] S_GOTO    = 4'd1;
    localparam [3:0] S_QUIET   = 4'd2;
    localparam [3:0] S_SWEEP   = 4'd3;
    localparam [3:0] S_PICK    = 4'd4;
    localparam [3:0] S_SETTLE  = 4'd5;
    localparam [3:0] S_ALIGN   = 4'd6;
    localparam [3:0] S_CONFIRM = 4'd7;
    localparam [3:0] S_TRAINED = 4'd8;

    localparam [12:0] SWEEP_END    = 13'd256 + PIPE_LAG;
    localparam [12:0] SAMPLE_FIRST = PIPE_LAG - 13'd1;
    localparam [12:0] SAMPLE_LAST  = SWEEP_END - 13'd1;
    localparam [6:0]  ARM_LAST     = ARM_RUN - 7'd1;
    localparam [6:0]  GAP_LAST     = GAP_OPEN_RUN - 7'd1;
    localparam [12:0] QUIET_LAST   = QUIET_TIMEOUT - 13'd1;
    localparam [4:0]  QUIET_COUNT  = QUIET_RUN - 5'd1;
    localparam [12:0] ALIGN_LAST   = ALIGN_WAIT - 13'd1;
    localparam [12:0] CONFIRM_LAST = CONFIRM_RUN - 13'd1;

    // The delay is only ever stepped upward after a LOADN. DELAYF samples
    // DIRECTION around the MOVE edge, and its simulation model applies a new
    // direction one move late, so a constant direction avoids the question.
    assign dly_direction = 1'b0;

    function is_rotation;
        input [3:0] value;
        is_rotation = value == 4'b1100 || value == 4'b0110 || value == 4'b0011 || value == 4'b1001;
    endfunction

    reg  [3:0]  state;
    reg  [3:0]  after_load;
    reg  [3:0]  after_goto;
    reg  [6:0]  target;
    reg  [12:0] timer;

    // quiet detection
    reg  [3:0]  quiet_value;
    reg  [4:0]  quiet_count;

    // sweep
    reg         moving;
    reg         sampling;
    reg  [3:0]  group_value;
    reg         group_good;
    reg  [4:0]  run_start;
    reg  [5:0]  run_length;
    reg  [3:0]  run_value;
    reg  [4:0]  best_start;
    reg  [5:0]  best_length;
    reg         run_updated;

    // alignment and gap check
    reg  [1:0]  align_count;
    reg  [6:0]  training_run;
    reg         armed;           // at least ARM_RUN training nibbles in a row
    reg         long_training;   // at least GAP_OPEN_RUN
    reg         sync_half;
    reg         gap_open;

    wire [7:0]  sample_index = timer[7:0] - PIPE_LAG[7:0];
    wire [4:0]  group        = sample_index[7:3];
    wire        group_first  = sample_index[2:0] == 3'd0;
    wire        group_last   = sample_index[2:0] == 3'd7;
    wire        group_result = group_good && nibble == group_value;

    wire        sync_now   = trained && sync_half && nibble == SYNC_LAST;
    wire        gap_error  = gap_open && nibble != TRAINING && !(nibble == SYNC_FIRST && armed) && !sync_now;

    wire [6:0]  centre = {best_start, 2'b00} + {best_length, 1'b0} - 7'd1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            state        <= S_LOAD;
            after_load   <= S_GOTO;
            after_goto   <= S_QUIET;
            target       <= START_TAP;
            timer        <= 13'd0;
            tap          <= 7'd0;
            dly_loadn    <= 1'b1;
            dly_move     <= 1'b0;
            align_word   <= 1'b0;
            trained      <= 1'b0;
            quiet_value  <= 4'd0;
            quiet_count  <= 5'd0;
            group_value  <= 4'd0;
            group_good   <= 1'b0;
            run_start    <= 5'd0;
            run_length   <= 6'd0;
            run_value    <= 4'd0;
            best_start   <= 5'd0;
            best_length  <= 6'd0;
            run_updated  <= 1'b0;
            align_count  <= 2'd0;
            training_run  <= 7'd0;
            armed         <= 1'b0;
            long_training <= 1'b0;
            sampling      <= 1'b0;
            moving        <= 1'b0;
            sync_half     <= 1'b0;
            gap_open      <= 1'b0;
            sync_found    <= 1'b0;
        end else begin
            sync_found  <= sync_now;
            dly_loadn   <= 1'b1;
            dly_move    <= 1'b0;
            align_word  <= 1'b0;
            run_updated <= 1'b0;

            // BEST EYE SO FAR
            if (run_updated && run_length > best_length) begin
                best_start  <= run_start;
                best_length <= run_length;
            end

            case (state)

            // LOADN holds for two cycles and returns the delay to tap 0
            S_LOAD: begin
                dly_loadn <= 1'b0;
                tap       <= 7'd0;
                timer     <= timer + 1'b1;
                if (timer == 13'd1) begin
                    dly_loadn <= 1'b1;
                    timer     <= 13'd0;
                    state     <= after_load;
                end
            end

            S_GOTO:
                if (dly_move)
                    tap <= tap + 1'b1;
                else if (tap == target)
                    state <= after_goto;
                else
                    dly_move <= 1'b1;

            // WAIT FOR A TRAINING GAP
            S_QUIET: begin
                timer <= timer + 1'b1;
                if (is_rotation(nibble) && nibble == quiet_value)
                    quiet_count <= quiet_count + 1'b1;
                else
                    quiet_count <= 5'd0;
                quiet_value <= nibble;

                if (quiet_count == QUIET_COUNT) begin
                    timer       <= 13'd0;
                    moving      <= 1'b1;
                    quiet_count <= 5'd0;
                    run_length  <= 6'd0;
                    best_length <= 6'd0;
                    after_load  <= S_SWEEP;
                    state       <= S_LOAD;
                end else if (timer == QUIET_LAST) begin
                    timer      <= 13'd0;
                    target     <= tap + 7'd32;
                    after_load <= S_GOTO;
                    after_goto <= S_QUIET;
                    state      <= S_LOAD;
                end
            end

            // EYE SWEEP
            // One move every second cycle takes the delay from tap 0 to 127.
            // Each group of four taps is good when its eight samples are one
            // and the same rotation of the training nibble.
            S_SWEEP: begin
                timer <= timer + 1'b1;
                if (timer == 13'd253)
                    moving <= 1'b0;
                if (timer == SAMPLE_FIRST)
                    sampling <= 1'b1;
                if (timer == SAMPLE_LAST)
                    sampling <= 1'b0;
                if (!timer[0] && moving)
                    dly_move <= 1'b1;
                if (dly_move)
                    tap <= tap + 1'b1;

                if (sampling) begin
                    if (group_first) begin
                        group_value <= nibble;
                        group_good  <= is_rotation(nibble);
                    end else begin
                        group_good <= group_result;
                    end

                    if (group_last) begin
                        run_updated <= 1'b1;
                        if (group_result && run_length != 6'd0 && group_value == run_value) begin
                            run_length <= run_length + 1'b1;
                        end else if (group_result) begin
                            run_start  <= group;
                            run_length <= 6'd1;
                            run_value  <= group_value;
                        end else begin
                            run_length <= 6'd0;
                        end
                    end
                end

                if (timer == SWEEP_END) begin
                    timer <= 13'd0;
                    state <= S_PICK;
                end
            end

            S_PICK: begin
                after_load <= S_GOTO;
                state      <= S_LOAD;
                if (best_length >= MIN_EYE_GROUPS) begin
                    target     <= centre;
                    after_goto <= S_SETTLE;
                end else begin
                    target     <= START_TAP;
                    after_goto <= S_QUIET;
                end
            end

            S_SETTLE: begin
                timer <= timer + 1'b1;
                if (timer == ALIGN_LAST) begin
                    timer       <= 13'd0;
                    align_count <= 2'd0;
                    state       <= S_ALIGN;
                end
            end

            // WORD ALIGNMENT
            S_ALIGN:
                if (nibble == TRAINING) begin
                    state <= S_CONFIRM;
                end else if (is_rotation(nibble) && align_count != 2'd3) begin
                    align_word  <= 1'b1;
                    align_count <= align_count + 1'b1;
                    state       <= S_SETTLE;
                end else begin
                    state <= S_QUIET;
                end

            S_CONFIRM: begin
                timer <= timer + 1'b1;
                if (nibble != TRAINING) begin
                    timer <= 13'd0;
                    state <= S_QUIET;
                end else if (timer == CONFIRM_LAST) begin
                    timer         <= 13'd0;
                    trained       <= 1'b1;
                    training_run  <= 7'd0;
                    armed         <= 1'b0;
                    long_training <= 1'b0;
                    sync_half     <= 1'b0;
                    gap_open      <= 1'b1;
                    state         <= S_TRAINED;
                end
            end

            // GAP CHECK
            // Between packets every nibble must be training or the lane's own
            // sync. Anything else means the eye has moved, so the lane retrains.
            S_TRAINED: begin
                if (nibble == TRAINING) begin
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
                sync_half <= nibble == SYNC_FIRST && armed;

                if (sync_now)
                    gap_open <= 1'b0;
                else if (packet_done || (!packet_active && long_training))
                    gap_open <= 1'b1;

                if (gap_error) begin
                    trained     <= 1'b0;
                    gap_open    <= 1'b0;
                    timer       <= 13'd0;
                    quiet_count <= 5'd0;
                    state       <= S_QUIET;
                end
            end

            default:
                state <= S_LOAD;

            endcase
        end

endmodule

`default_nettype wire
