// Receive link fabric: lane training, deskew, deframing and the pixel FIFO to the core.
`default_nettype none

module link_rx (
    // RX_SCLK DOMAIN
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire [31:0] rx_nibble,
    output wire [7:0]  dly_loadn,
    output wire [7:0]  dly_move,
    output wire [7:0]  dly_direction,
    output wire [7:0]  align_word,
    output wire [7:0]  lane_trained,
    output wire [55:0] lane_tap,
    output reg         link_trained,
    output reg         stat_row_good,
    output reg         stat_frame_good,    // row 0 of a frame with a good CRC
    output reg         stat_crc_error,
    output reg         stat_framing_error,
    output reg         stat_restart,
    output reg         stat_overflow,
    input  wire        tap_command_valid,  // from the tap command crossing
    input  wire [63:0] tap_command,        // [63:56] lane mask, [7L+6:7L] tap of lane L

    // CORE_CLK DOMAIN
    input  wire        core_clk,
    input  wire        core_reset,
    output wire        fifo_valid,         // one entry pushed, against a credit
    output wire [65:0] fifo_data,
    input  wire        fifo_credit,
    output wire        fifo_in_reset,

    // REG_CLK DOMAIN
    input  wire        rx_test_request,    // LINK_TEST.RX_PRBS
    input  wire        reg_clk,
    input  wire        reg_reset,
    output wire [7:0]  lane_report_valid,
    output wire [383:0] lane_report        // 48 bits a lane
);

    localparam [65:0] FRAMING_ERROR = {2'b11, 62'd0, 2'd0};

    reg  [31:0] nibbles;

    always @(posedge rx_clk)
        nibbles <= rx_nibble;

    // TEST MODE
    // In the mode the deframer and the FIFO write side stay in reset, which
    // the core sees as after a clock loss, and no statistics event fires.
    // After an rx reset the synchronizer shows its reset value for two edges,
    // so the reset flop waits for it. Else the FIFO would leave reset for two
    // cycles after an rx reset in the mode.
    wire       rx_test;
    reg  [1:0] test_settle;
    reg        frame_reset;

    sync_bit test_sync (
        .clk   (rx_clk),
        .reset (rx_reset),
        .in    (rx_test_request),
        .out   (rx_test)
    );

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset) begin
            test_settle <= 2'b11;
            frame_reset <= 1'b1;
        end else begin
            test_settle <= {test_settle[0], 1'b0};
            frame_reset <= rx_test || test_settle[1];
        end

    // LANES
    // Each lane takes its nibble straight from the PHY register and keeps
    // its own copy, so nibbles only feeds the deframer.
    wire [7:0] sync_found;
    wire       packet_active;
    wire       packet_done;
    wire [7:0] lane_moving;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            wire [6:0] eye_first;
            wire [7:0] eye_width;
            wire [6:0] chosen_tap;
            wire       training_done;

            rx_lane_train train (
                .clk           (rx_clk),
                .reset         (rx_reset),
                .nibble_in     (rx_nibble[4*lane +: 4]),
                .packet_active (packet_active),
                .packet_done   (packet_done),
                .dly_loadn     (dly_loadn[lane]),
                .dly_move      (dly_move[lane]),
                .dly_direction (dly_direction[lane]),
                .align_word    (align_word[lane]),
                .trained       (lane_trained[lane]),
                .sync_found    (sync_found[lane]),
                .tap           (lane_tap[7*lane +: 7]),
                .test          (rx_test),
                .command_valid (tap_command_valid && tap_command[56+lane]),
                .command_tap   (tap_command[7*lane +: 7]),
                .moving        (lane_moving[lane]),
                .eye_first     (eye_first),
                .eye_width     (eye_width),
                .chosen_tap    (chosen_tap),
                .training_done (training_done)
            );

            lane_monitor monitor (
                .clk           (rx_clk),
                .rx_reset      (rx_reset),
                .enable        (rx_test && !lane_moving[lane]),
                .nibble        (rx_nibble[4*lane +: 4]),
                .tap           (lane_tap[7*lane +: 7]),
                .trained       (lane_trained[lane]),
                .eye_first     (eye_first),
                .eye_width     (eye_width),
                .chosen_tap    (chosen_tap),
                .training_done (training_done),
                .reg_clk       (reg_clk),
                .reg_reset     (reg_reset),
                .report_valid  (lane_report_valid[lane]),
                .report        (lane_report[48*lane +: 48])
            );
        end
    endgenerate

    always @(posedge rx_clk or posedge rx_reset)
        if (rx_reset)
            link_trained <= 1'b0;
        else
            link_trained <= &lane_trained;

    // DEFRAMER
    wire        entry_valid;
    wire [65:0] entry;
    wire        row_good;
    wire        crc_error;
    wire        framing_error;
    wire        restart;

    rx_deframe deframe (
        .clk                (rx_clk),
        .reset              (frame_reset),
        .nibbles            (nibbles),
        .sync_found         (sync_found),
        .link_trained       (link_trained),
        .packet_active      (packet_active),
        .packet_done        (packet_done),
        .entry_valid        (entry_valid),
        .entry              (entry),
        .stat_row_good      (row_good),
        .stat_crc_error     (crc_error),
        .stat_framing_error (framing_error),
        .stat_restart       (restart)
    );

    // FIFO WRITER
    // After any FIFO reset nothing is written until the reader is ready and
    // a frame-start header arrives. After an overflow one framing error is
    // written as soon as there is room, and the rest of that packet is
    // dropped up to the next header.
    wire fifo_ready;
    wire fifo_full;

    reg  wait_frame_start;
    reg  in_frame_start;
    reg  drop_packet;
    reg  overflow_pending;

    wire is_header       = entry[65:64] == 2'b01;
    wire is_frame_start  = is_header && entry[27] && entry[26:16] == 11'd0;
    wire is_error        = entry[65:64] == 2'b11;
    wire entry_allowed   = entry_valid && (wait_frame_start ? is_frame_start : (!drop_packet || is_header || is_error));
    wire write_error     = overflow_pending && !fifo_full;
    wire write_entry     = !overflow_pending && entry_allowed && !fifo_full;
    wire entry_lost      = !overflow_pending && entry_allowed && fifo_full;

    always @(posedge rx_clk or posedge frame_reset)
        if (frame_reset) begin
            wait_frame_start   <= 1'b1;
            drop_packet        <= 1'b0;
            overflow_pending   <= 1'b0;
            stat_row_good      <= 1'b0;
            stat_frame_good    <= 1'b0;
            in_frame_start     <= 1'b0;
            stat_crc_error     <= 1'b0;
            stat_framing_error <= 1'b0;
            stat_restart       <= 1'b0;
            stat_overflow      <= 1'b0;
        end else begin
            stat_row_good      <= row_good;
            stat_frame_good    <= row_good && in_frame_start;
            if (entry_valid && is_header)
                in_frame_start <= is_frame_start;
            stat_crc_error     <= crc_error;
            stat_framing_error <= framing_error;
            stat_restart       <= restart;
            stat_overflow      <= entry_lost;

            if (!fifo_ready) begin
                wait_frame_start <= 1'b1;
                drop_packet      <= 1'b0;
                overflow_pending <= 1'b0;
            end else begin
                if (write_entry && is_frame_start)
                    wait_frame_start <= 1'b0;
                if (write_entry && is_header)
                    drop_packet <= 1'b0;
                if (entry_lost) begin
                    overflow_pending <= 1'b1;
                    drop_packet      <= 1'b1;
                end else if (write_error) begin
                    overflow_pending <= 1'b0;
                end
            end
        end

    // PIXEL FIFO
    async_fifo #(
        .WIDTH     (66),
        .ADDR_BITS (10),
        .CREDITS   (3'd4)
    ) pixel_fifo (
        .wr_clk      (rx_clk),
        .wr_reset    (frame_reset),
        .wr_en       (write_entry || write_error),
        .wr_data     (write_error ? FRAMING_ERROR : entry),
        .wr_ready    (fifo_ready),
        .wr_full     (fifo_full),
        .rd_clk      (core_clk),
        .rd_reset    (core_reset),
        .rd_valid    (fifo_valid),
        .rd_data     (fifo_data),
        .rd_credit   (fifo_credit),
        .rd_in_reset (fifo_in_reset)
    );

endmodule

`default_nettype wire
