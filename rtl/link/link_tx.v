// Transmit link fabric: dual-clock line buffer, launch handshake and framer.
`default_nettype none

module link_tx (
    // CORE_CLK DOMAIN
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        lb_we,
    input  wire        lb_bank,
    input  wire [10:0] lb_x,
    input  wire [25:0] lb_word,
    input  wire        launch_req,
    output wire        launch_ack,
    input  wire [10:0] launch_row,
    input  wire [15:0] launch_frame,
    input  wire        launch_valid,

    // TX_SCLK DOMAIN
    input  wire        tx_clk,
    input  wire        tx_reset,
    input  wire [10:0] cfg_width,
    output wire [15:0] tx_half,
    output wire        tx_packet_end,
    output wire [10:0] tx_packet_row
);

    // RESETS
    // A core reset also resets the transmit side, so a packet in flight is
    // cut and the launch handshake restarts from idle at both ends.
    wire reset_any = tx_reset | core_reset;

    reg [1:0] tx_reset_sync;
    always @(posedge tx_clk or posedge reset_any)
        if (reset_any)
            tx_reset_sync <= 2'b11;
        else
            tx_reset_sync <= {tx_reset_sync[0], 1'b0};
    wire tx_side_reset = tx_reset_sync[1];

    // LINE BUFFER
    // One memory per bank (row parity), 2048 x 26 bits in three blocks each.
    // Both banks are read together and their outputs registered before the
    // bank select, because the block output alone takes most of a tx_clk
    // cycle.
    reg [25:0] bank0 [0:2047];
    reg [25:0] bank1 [0:2047];
    reg [25:0] bank0_q;
    reg [25:0] bank1_q;
    reg [25:0] bank0_hold;
    reg [25:0] bank1_hold;
    reg        bank_select_q;
    reg        bank_select_hold;

    always @(posedge core_clk) begin
        if (lb_we && !lb_bank)
            bank0[lb_x] <= lb_word;
        if (lb_we && lb_bank)
            bank1[lb_x] <= lb_word;
    end

    wire        lb_read;
    wire [11:0] lb_address;

    always @(posedge tx_clk)
        if (lb_read) begin
            bank0_q       <= bank0[lb_address[10:0]];
            bank1_q       <= bank1[lb_address[10:0]];
            bank_select_q <= lb_address[11];
        end

    always @(posedge tx_clk) begin
        bank0_hold       <= bank0_q;
        bank1_hold       <= bank1_q;
        bank_select_hold <= bank_select_q;
    end

    wire [25:0] lb_data = bank_select_hold ? bank1_hold : bank0_hold;

    // LAUNCH HANDSHAKE
    // Row, frame and valid are held by the core while launch_req is high and
    // are sampled here only after the request has passed two flops.
    reg  [1:0] request_sync;
    reg        acknowledge;
    reg        request_fresh;   // request seen low since reset
    reg        wait_row0;

    wire request      = request_sync[1];
    wire framer_ready;
    wire accept       = request && !acknowledge && framer_ready;
    wire start        = accept && request_fresh && (!wait_row0 || launch_row == 11'd0);

    always @(posedge tx_clk or posedge tx_side_reset)
        if (tx_side_reset) begin
            request_sync  <= 2'b00;
            acknowledge   <= 1'b0;
            request_fresh <= 1'b0;
            wait_row0     <= 1'b1;
        end else begin
            request_sync <= {request_sync[0], launch_req};
            if (!request)
                request_fresh <= 1'b1;
            if (accept)
                acknowledge <= 1'b1;
            else if (!request)
                acknowledge <= 1'b0;
            if (start)
                wait_row0 <= 1'b0;
        end

    reg [1:0] acknowledge_sync;
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            acknowledge_sync <= 2'b00;
        else
            acknowledge_sync <= {acknowledge_sync[0], acknowledge};

    assign launch_ack = acknowledge_sync[1];

    // FRAMER
    tx_framer framer (
        .clk         (tx_clk),
        .reset       (tx_side_reset),
        .start       (start),
        .start_row   (launch_row),
        .start_frame (launch_frame),
        .start_valid (launch_valid),
        .start_width (cfg_width),
        .ready       (framer_ready),
        .lb_read     (lb_read),
        .lb_address  (lb_address),
        .lb_data     (lb_data),
        .tx_half     (tx_half),
        .packet_end  (tx_packet_end),
        .packet_row  (tx_packet_row)
    );

endmodule

`default_nettype wire
