// Receive link fabric with the lane registers of rx_phy and the tap command register in front, for out-of-context timing.
`default_nettype none

module rx_link_ooc (
    input  wire        rx_sclk,
    input  wire        rx_reset,
    input  wire [31:0] gear_word,     // IDDRX2F outputs of the eight lanes
    output wire [7:0]  dly_loadn,
    output wire [7:0]  dly_move,
    output wire [7:0]  dly_direction,
    output wire [7:0]  align_word,
    output wire [7:0]  lane_trained,
    output wire [55:0] lane_tap,
    output wire        link_trained,
    output wire        stat_row_good,
    output wire        stat_frame_good,
    output wire        stat_crc_error,
    output wire        stat_framing_error,
    output wire        stat_restart,
    output wire        stat_overflow,
    input  wire        command_valid,  // tap command crossing, target side
    input  wire [63:0] command,

    input  wire        core_clk,
    input  wire        core_reset,
    output wire        fifo_valid,
    output wire [65:0] fifo_data,
    input  wire        fifo_credit,
    output wire        fifo_in_reset,

    input  wire        rx_test_request,
    input  wire        reg_clk,
    input  wire        reg_reset,
    output wire [7:0]  lane_report_valid,
    output wire [383:0] lane_report
);

    // LANE REGISTERS
    reg [31:0] rx_nibble;

    always @(posedge rx_sclk)
        rx_nibble <= gear_word;

    // TAP COMMAND REGISTERS
    // The command reaches link_rx from the target flops of a hold_cross.
    reg        tap_command_valid;
    reg [63:0] tap_command;

    always @(posedge rx_sclk) begin
        tap_command_valid <= command_valid;
        tap_command       <= command;
    end

    // LINK
    link_rx link (
        .rx_clk             (rx_sclk),
        .rx_reset           (rx_reset),
        .rx_nibble          (rx_nibble),
        .dly_loadn          (dly_loadn),
        .dly_move           (dly_move),
        .dly_direction      (dly_direction),
        .align_word         (align_word),
        .lane_trained       (lane_trained),
        .lane_tap           (lane_tap),
        .link_trained       (link_trained),
        .stat_row_good      (stat_row_good),
        .stat_frame_good    (stat_frame_good),
        .stat_crc_error     (stat_crc_error),
        .stat_framing_error (stat_framing_error),
        .stat_restart       (stat_restart),
        .stat_overflow      (stat_overflow),
        .tap_command_valid  (tap_command_valid),
        .tap_command        (tap_command),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_data),
        .fifo_credit        (fifo_credit),
        .fifo_in_reset      (fifo_in_reset),
        .rx_test_request    (rx_test_request),
        .reg_clk            (reg_clk),
        .reg_reset          (reg_reset),
        .lane_report_valid  (lane_report_valid),
        .lane_report        (lane_report)
    );

endmodule

`default_nettype wire
