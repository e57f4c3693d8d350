// Transmit framer: training between packets, then sync, header, row words and CRC as 16-bit halves.
`default_nettype none

module tx_framer (
    input  wire        clk,
    input  wire        reset,

    input  wire        start,
    input  wire [10:0] start_row,
    input  wire [15:0] start_frame,
    input  wire        start_valid,
    input  wire [1:0]  start_buffer_slot, // line buffer slot of the row
    input  wire [10:0] start_width,       // 0 ends the frame with no packet
    input  wire        start_last,
    output wire        ready,

    output wire        lb_read,
    output wire [12:0] lb_address,        // buffer slot and column
    input  wire [25:0] lb_data,

    output reg  [15:0] tx_half,
    output reg         packet_end,
    output reg  [10:0] packet_row,
    output reg         frame_end,         // end of a last-row packet, or an end marker

    input  wire        test_request,      // send PRBS-7 on the data lanes
    input  wire        launch_waiting,    // a launch request not yet accepted
    output reg         test_mode
);

    localparam [31:0] TRAINING_WORD = 32'hCCCCCCCC;
    localparam [31:0] SYNC_WORD     = 32'hAAAA5555;

    localparam [2:0] K_TRAIN = 3'd0;
    localparam [2:0] K_SYNC  = 3'd1;
    localparam [2:0] K_HEAD0 = 3'd2;
    localparam [2:0] K_HEAD1 = 3'd3;
    localparam [2:0] K_PIXEL = 3'd4;
    localparam [2:0] K_CRC   = 3'd5;

    // Each word takes two cycles. In the first cycle of a slot the next word
    // is staged and the high half of the word on the wire goes out. In the
    // second the low half of the word staged one slot earlier goes out.
    // Output lags staging by a slot so that the CRC, three cycles behind its
    // data, is complete when its own word leaves. A pixel is read from the
    // line buffer a slot ahead of staging, because its data arrives through
    // two registers.
    reg         first_half;
    reg  [2:0]  next_kind;
    reg  [2:0]  staged_kind;
    reg  [2:0]  delayed_kind;
    reg  [2:0]  output_kind;
    reg  [31:0] staged;
    reg  [31:0] delayed;
    reg  [15:0] high_half;
    reg  [10:0] next_x;
    reg  [10:0] output_row;
    reg         output_last;

    // launch waiting for the training gap
    reg         pending;
    reg  [10:0] pending_row;
    reg  [15:0] pending_frame;
    reg         pending_valid;
    reg  [1:0]  pending_buffer_slot;
    reg  [10:0] pending_width;
    reg         pending_last;

    // packet being staged
    reg  [10:0] row;
    reg  [15:0] frame;
    reg         row_valid;
    reg  [1:0]  buffer_slot;
    reg  [10:0] width;
    reg         last;

    // An end marker waits until the packet in flight has left the framer.
    reg         end_marker;
    wire        framer_idle = staged_kind == K_TRAIN && delayed_kind == K_TRAIN && output_kind == K_TRAIN;

    // next_x and width change only in the first cycle of a slot, so the test
    // is registered in the second, ready for the next first cycle.
    reg         at_width;      // next_x == width

    wire [31:0] crc;

    crc32 crc_accumulator (
        .clk    (clk),
        .clear  (!first_half && staged_kind == K_SYNC),
        .enable (!first_half && (staged_kind == K_HEAD0 || staged_kind == K_HEAD1 || staged_kind == K_PIXEL)),
        .data   (staged),
        .crc    (crc)
    );

    wire [31:0] output_word = delayed_kind == K_CRC ? ~crc : delayed;

    // TEST PATTERN
    // PRBS-7 (x^7 + x^6 + 1), four bits a cycle on each data lane. A lane's
    // state holds the next seven bits to leave, the first in bit 6, and is
    // loaded with its seed whenever the mode is off.
    localparam [6:0]  PRBS_SEED    = 7'h7F;

    wire [15:0] prbs_half;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            // Each lane starts at its own phase, so a short between two lanes
            // shows as errors on both.
            localparam [6:0] SEED = PRBS_SEED >> lane;

            reg [6:0] prbs;

            always @(posedge clk or posedge reset)
                if (reset)
                    prbs <= SEED;
                else if (!test_mode)
                    prbs <= SEED;
                else
                    prbs <= {prbs[2:0], prbs[6] ^ prbs[5], prbs[5] ^ prbs[4], prbs[4] ^ prbs[3], prbs[3] ^ prbs[2]};

            assign prbs_half[4*lane +: 4] = prbs[6:3];
        end
    endgenerate

    // The mode changes only with nothing in the framer and no launch waiting,
    // so no packet is cut and a launch raised before the switch still leaves.
    // Every term is a flop, which keeps start out of the switch's timing path.
    reg  mode_change;      // test_request differs from test_mode
    wire mode_switch = mode_change && ready && framer_idle && !launch_waiting;

    assign ready      = !pending && !end_marker && next_kind == K_TRAIN;
    assign lb_read    = first_half && (next_kind == K_HEAD1 || (next_kind == K_PIXEL && !at_width));
    assign lb_address = {buffer_slot, next_x};

    always @(posedge clk or posedge reset)
        if (reset) begin
            first_half    <= 1'b1;
            next_kind     <= K_TRAIN;
            staged_kind   <= K_TRAIN;
            delayed_kind  <= K_TRAIN;
            output_kind   <= K_TRAIN;
            staged        <= TRAINING_WORD;
            delayed       <= TRAINING_WORD;
            high_half     <= TRAINING_WORD[31:16];
            tx_half       <= TRAINING_WORD[15:0];
            next_x        <= 11'd0;
            output_row    <= 11'd0;
            output_last   <= 1'b0;
            pending       <= 1'b0;
            pending_row   <= 11'd0;
            pending_frame <= 16'd0;
            pending_valid <= 1'b0;
            pending_buffer_slot <= 2'd0;
            pending_width <= 11'd0;
            pending_last  <= 1'b0;
            row           <= 11'd0;
            frame         <= 16'd0;
            row_valid     <= 1'b0;
            buffer_slot   <= 2'd0;
            width         <= 11'd0;
            last          <= 1'b0;
            end_marker    <= 1'b0;
            at_width      <= 1'b1;
            packet_end    <= 1'b0;
            packet_row    <= 11'd0;
            frame_end     <= 1'b0;
            test_mode     <= 1'b0;
            mode_change   <= 1'b0;
        end else begin
            first_half <= !first_half;
            packet_end <= 1'b0;
            frame_end  <= 1'b0;

            // The launch fields follow the held launch while nothing is
            // pending, so start only sets the flag and drives no wide enable.
            if (start)
                pending <= 1'b1;
            if (!pending) begin
                pending_row   <= start_row;
                pending_frame <= start_frame;
                pending_valid <= start_valid;
                pending_buffer_slot <= start_buffer_slot;
                pending_width <= start_width;
                pending_last  <= start_last;
            end

            if (first_half) begin
                // STAGE
                tx_half      <= high_half;
                delayed      <= staged;
                delayed_kind <= staged_kind;
                staged_kind  <= next_kind;
                case (next_kind)
                    K_SYNC:  staged <= SYNC_WORD;
                    K_HEAD0: staged <= {4'd0, row == 11'd0, row, frame};
                    K_HEAD1: staged <= {21'd0, width};
                    K_PIXEL: staged <= row_valid ? {6'd0, lb_data} : 32'd0;
                    K_CRC:   staged <= 32'd0;
                    default: staged <= TRAINING_WORD;
                endcase
                if (output_kind == K_CRC) begin
                    packet_end <= 1'b1;
                    packet_row <= output_row;
                    frame_end  <= output_last;
                end
                if (end_marker && framer_idle) begin
                    end_marker <= 1'b0;
                    frame_end  <= 1'b1;
                end

                // choose the following word
                case (next_kind)
                    K_TRAIN:
                        if (pending && pending_width == 11'd0) begin
                            pending    <= 1'b0;
                            end_marker <= 1'b1;
                        end else if (pending) begin
                            pending     <= 1'b0;
                            row         <= pending_row;
                            frame       <= pending_frame;
                            row_valid   <= pending_valid;
                            buffer_slot <= pending_buffer_slot;
                            width       <= pending_width;
                            last        <= pending_last;
                            next_x      <= 11'd0;
                            next_kind   <= K_SYNC;
                        end
                    K_SYNC:
                        next_kind <= K_HEAD0;
                    K_HEAD0:
                        next_kind <= K_HEAD1;
                    K_HEAD1: begin
                        next_x    <= 11'd1;
                        next_kind <= K_PIXEL;
                    end
                    K_PIXEL:
                        if (at_width)
                            next_kind <= K_CRC;
                        else
                            next_x <= next_x + 1'b1;
                    default:
                        next_kind <= K_TRAIN;
                endcase
            end else begin
                // SEND
                at_width    <= next_x == width;
                tx_half     <= output_word[15:0];
                high_half   <= output_word[31:16];
                output_kind <= delayed_kind;
                if (delayed_kind == K_SYNC) begin
                    output_row  <= row;
                    output_last <= last;
                end
            end

            if (test_mode)
                tx_half <= prbs_half;
            mode_change <= test_request != test_mode;
            if (mode_switch)
                test_mode <= test_request;
        end

endmodule

`default_nettype wire
