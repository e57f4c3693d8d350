`timescale 1ns / 1ps
`default_nettype none

module tb_four_state;

    reg rx_clk = 1'b0;
    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg rx_reset = 1'b1;
    reg core_reset = 1'b1;
    reg tx_reset = 1'b1;
    reg reg_clk = 1'b0;
    reg reg_reset = 1'b1;

    always #3.333 rx_clk = !rx_clk;
    always #5.556 core_clk = !core_clk;
    always #3.333 tx_clk = !tx_clk;
    always #10 reg_clk = !reg_clk;

    // RECEIVE
    wire [7:0]  dly_loadn;
    wire [7:0]  dly_move;
    wire [7:0]  dly_direction;
    wire [7:0]  align_word;
    wire [7:0]  lane_trained;
    wire [55:0] lane_tap;
    wire        link_trained;
    wire        stat_row_good;
    wire        stat_crc_error;
    wire        stat_framing_error;
    wire        stat_restart;
    wire        stat_overflow;
    wire        fifo_valid;
    wire [65:0] fifo_data;
    wire        fifo_in_reset;
    wire [7:0]  lane_report_valid;
    reg         fifo_credit = 1'b0;   // every push taken at once

    always @(posedge core_clk or posedge fifo_in_reset)
        if (fifo_in_reset)
            fifo_credit <= 1'b0;
        else
            fifo_credit <= fifo_valid;

    link_rx receiver (
        .rx_clk             (rx_clk),
        .rx_reset           (rx_reset),
        .rx_nibble          (32'hCCCCCCCC),
        .dly_loadn          (dly_loadn),
        .dly_move           (dly_move),
        .dly_direction      (dly_direction),
        .align_word         (align_word),
        .lane_trained       (lane_trained),
        .lane_tap           (lane_tap),
        .link_trained       (link_trained),
        .stat_row_good      (stat_row_good),
        .stat_crc_error     (stat_crc_error),
        .stat_framing_error (stat_framing_error),
        .stat_restart       (stat_restart),
        .stat_overflow      (stat_overflow),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_data),
        .fifo_credit        (fifo_credit),
        .fifo_in_reset      (fifo_in_reset),
        .tap_command_valid  (1'b0),
        .tap_command        (64'd0),
        .rx_test_request    (1'b0),
        .reg_clk            (reg_clk),
        .reg_reset          (reg_reset),
        .lane_report_valid  (lane_report_valid),
        .lane_report        ()
    );

    // TRANSMIT
    reg         launch_req = 1'b0;
    wire        launch_ack;
    wire [15:0] tx_half;
    wire        tx_packet_end;
    wire        tx_frame_end;
    wire        tx_frame_unsent;
    wire [10:0] tx_packet_row;

    link_tx transmitter (
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .lb_we         (1'b0),
        .lb_bank       (1'b0),
        .lb_x          (11'd0),
        .lb_word       (26'd0),
        .launch_req    (launch_req),
        .launch_ack    (launch_ack),
        .launch_row    (11'd0),
        .launch_frame  (16'd1),
        .launch_valid  (1'b0),
        .launch_width  (11'd16),
        .launch_last   (1'b1),
        .launch_sent   (),
        .tx_test_request (1'b0),
        .tx_clk        (tx_clk),
        .tx_reset      (tx_reset),
        .tx_half       (tx_half),
        .tx_packet_end (tx_packet_end),
        .tx_packet_row (tx_packet_row),
        .tx_frame_end  (tx_frame_end),
        .tx_frame_unsent (tx_frame_unsent)
    );

    wire [75:0] controls = {dly_loadn, dly_move, dly_direction, align_word, lane_trained, link_trained,
                            stat_row_good, stat_crc_error, stat_framing_error, stat_restart, stat_overflow,
                            fifo_valid, fifo_in_reset, lane_report_valid, launch_ack, tx_packet_end,
                            tx_frame_end, tx_frame_unsent, tx_half};

    integer cycle;
    integer unknown = 0;
    integer packets = 0;

    initial begin
        #50;
        @(posedge rx_clk) rx_reset <= 1'b0;
        @(posedge core_clk) core_reset <= 1'b0;
        @(posedge reg_clk) reg_reset <= 1'b0;
        @(posedge tx_clk) tx_reset <= 1'b0;

        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            @(negedge tx_clk);
            if (^controls === 1'bx) begin
                if (unknown < 5)
                    $display("FAIL: unknown control output at cycle %0d: %b", cycle, controls);
                unknown = unknown + 1;
            end
            if (tx_packet_end)
                packets = packets + 1;
            if (cycle == 100)
                launch_req <= 1'b1;
            if (launch_req && launch_ack)
                launch_req <= 1'b0;
        end

        if (packets != 1) begin
            $display("FAIL: %0d packets sent, expected 1", packets);
            unknown = unknown + 1;
        end
        if (unknown == 0)
            $display("PASSED: no unknown control output after reset");
        else
            $display("FAILED: %0d cycles with unknown control outputs", unknown);
        $finish;
    end

endmodule

`default_nettype wire
