// Transmit link fabric with the core flops in front and the gearing register of tx_phy behind, for out-of-context timing.
`default_nettype none

module tx_link_ooc (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        lb_we,
    input  wire        lb_bank,
    input  wire [10:0] lb_x,
    input  wire [25:0] lb_word,
    input  wire        launch_req,
    output wire        launch_ack,
    output wire        launch_blocked,
    output wire        launch_sent,
    input  wire [10:0] launch_row,
    input  wire [15:0] launch_frame,
    input  wire        launch_valid,
    input  wire [10:0] launch_width,
    input  wire        launch_last,

    input  wire        tx_test_request,

    input  wire        tx_sclk,
    input  wire        tx_reset,
    output reg  [15:0] half_word,     // ODDRX2F inputs of the four data lanes
    output wire        tx_packet_end,
    output wire [10:0] tx_packet_row,
    output wire        tx_frame_end,
    output wire        tx_frame_unsent
);

    // CORE FLOPS
    reg        core_we;
    reg        core_bank;
    reg [10:0] core_x;
    reg [25:0] core_word;
    reg        core_launch;
    reg [10:0] core_row;
    reg [15:0] core_frame;
    reg        core_valid;
    reg [10:0] core_width;
    reg        core_last;

    always @(posedge core_clk) begin
        core_we     <= lb_we;
        core_bank   <= lb_bank;
        core_x      <= lb_x;
        core_word   <= lb_word;
        core_launch <= launch_req;
        core_row    <= launch_row;
        core_frame  <= launch_frame;
        core_valid  <= launch_valid;
        core_width  <= launch_width;
        core_last   <= launch_last;
    end

    // LINK
    wire [15:0] tx_half;

    link_tx link (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .lb_we           (core_we),
        .lb_bank         (core_bank),
        .lb_x            (core_x),
        .lb_word         (core_word),
        .launch_req      (core_launch),
        .launch_ack      (launch_ack),
        .launch_blocked  (launch_blocked),
        .launch_row      (core_row),
        .launch_frame    (core_frame),
        .launch_valid    (core_valid),
        .launch_width    (core_width),
        .launch_last     (core_last),
        .launch_sent     (launch_sent),
        .tx_test_request (tx_test_request),
        .tx_clk          (tx_sclk),
        .tx_reset        (tx_reset),
        .tx_half         (tx_half),
        .tx_packet_end   (tx_packet_end),
        .tx_packet_row   (tx_packet_row),
        .tx_frame_end    (tx_frame_end),
        .tx_frame_unsent (tx_frame_unsent)
    );

    // GEARING REGISTER
    always @(posedge tx_sclk)
        half_word <= tx_half;

endmodule

`default_nettype wire
