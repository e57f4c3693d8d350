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
    output wire        launch_blocked,     // tx side in reset, seen in core_clk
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
    wire        lb_read;
    wire [11:0] lb_address;
    wire [25:0] bank0_data;
    wire [25:0] bank1_data;
    reg         bank_select_q;
    reg         bank_select_hold;

    always @(posedge tx_clk) begin
        if (lb_read)
            bank_select_q <= lb_address[11];
        bank_select_hold <= bank_select_q;
    end

`ifdef SYNTHESIS
    // Synthesis does not infer the block output register, so the blocks are
    // instantiated with REGMODE_B = OUTREG. It takes the place of the hold
    // register below and gives the data 0.7 ns after the clock instead of
    // 4.3 ns. Both ports are 2048 x 9 with the address on AD[13:3].
    wire [26:0] padded_word = {1'b0, lb_word};

    // bits 26 and 53 are padding
    /* verilator lint_off UNUSEDSIGNAL */
    wire [53:0] bank_data;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar block;
    generate
        for (block = 0; block < 6; block = block + 1) begin : blocks
            localparam integer BANK  = block / 3;
            localparam integer FIRST = 9 * (block % 3);

            wire [8:0] data_in = padded_word[FIRST +: 9];
            wire [8:0] data_out;
            wire       write   = lb_we && lb_bank == BANK[0];

            /* verilator lint_off PINMISSING */
            DP16KD #(
                .DATA_WIDTH_A (9),
                .DATA_WIDTH_B (9),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .GSR          ("DISABLED")
            ) ram (
                .CLKA  (core_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write), .RSTA (1'b0),
                .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (lb_x[10]), .ADA12 (lb_x[9]), .ADA11 (lb_x[8]), .ADA10 (lb_x[7]),
                .ADA9  (lb_x[6]), .ADA8 (lb_x[5]), .ADA7 (lb_x[4]), .ADA6 (lb_x[3]),
                .ADA5  (lb_x[2]), .ADA4 (lb_x[1]), .ADA3 (lb_x[0]),
                .ADA2  (1'b0), .ADA1 (1'b0), .ADA0 (1'b0),
                .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0),
                .DIA12 (1'b0), .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0),
                .DIA8  (data_in[8]), .DIA7 (data_in[7]), .DIA6 (data_in[6]), .DIA5 (data_in[5]),
                .DIA4  (data_in[4]), .DIA3 (data_in[3]), .DIA2 (data_in[2]), .DIA1 (data_in[1]),
                .DIA0  (data_in[0]),

                .CLKB  (tx_clk), .CEB (lb_read), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (lb_address[10]), .ADB12 (lb_address[9]), .ADB11 (lb_address[8]),
                .ADB10 (lb_address[7]), .ADB9 (lb_address[6]), .ADB8 (lb_address[5]),
                .ADB7  (lb_address[4]), .ADB6 (lb_address[3]), .ADB5 (lb_address[2]),
                .ADB4  (lb_address[1]), .ADB3 (lb_address[0]),
                .ADB2  (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
                .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0),
                .DIB7  (1'b0), .DIB6 (1'b0), .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0),
                .DIB2  (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
                .DOB8  (data_out[8]), .DOB7 (data_out[7]), .DOB6 (data_out[6]), .DOB5 (data_out[5]),
                .DOB4  (data_out[4]), .DOB3 (data_out[3]), .DOB2 (data_out[2]), .DOB1 (data_out[1]),
                .DOB0  (data_out[0])
            );
            /* verilator lint_on PINMISSING */

            assign bank_data[27*BANK + FIRST +: 9] = data_out;
        end
    endgenerate

    assign bank0_data = bank_data[25:0];
    assign bank1_data = bank_data[52:27];
`else
    reg [25:0] bank0 [0:2047];
    reg [25:0] bank1 [0:2047];
    reg [25:0] bank0_q;
    reg [25:0] bank1_q;
    reg [25:0] bank0_hold;
    reg [25:0] bank1_hold;

    always @(posedge core_clk) begin
        if (lb_we && !lb_bank)
            bank0[lb_x] <= lb_word;
        if (lb_we && lb_bank)
            bank1[lb_x] <= lb_word;
    end

    always @(posedge tx_clk) begin
        if (lb_read) begin
            bank0_q <= bank0[lb_address[10:0]];
            bank1_q <= bank1[lb_address[10:0]];
        end
        bank0_hold <= bank0_q;
        bank1_hold <= bank1_q;
    end

    assign bank0_data = bank0_hold;
    assign bank1_data = bank1_hold;
`endif

    wire [25:0] lb_data = bank_select_hold ? bank1_data : bank0_data;

    // LAUNCH HANDSHAKE
    // Row, frame and valid are held by the core while launch_req is high and
    // are sampled here only after the request has passed two flops.
    reg  [1:0] request_sync;
    reg        acknowledge;
    reg        request_fresh;   // request seen low since reset
    reg        wait_row0;

    wire request      = request_sync[1];
    wire framer_ready;
    // The core may replace a held request while this side is in reset, and it
    // sees the reset end two or three core cycles late, so a request is taken
    // only from eight tx cycles after the reset.
    reg  [3:0] settle;
    wire accept       = request && !acknowledge && framer_ready && settle == 4'd8;
    wire start        = accept && request_fresh && (!wait_row0 || launch_row == 11'd0);

    always @(posedge tx_clk or posedge tx_side_reset)
        if (tx_side_reset) begin
            request_sync  <= 2'b00;
            settle        <= 4'd0;
            acknowledge   <= 1'b0;
            request_fresh <= 1'b0;
            wait_row0     <= 1'b1;
        end else begin
            request_sync <= {request_sync[0], launch_req};
            if (settle != 4'd8)
                settle <= settle + 4'd1;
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

    reg [1:0] blocked_sync;
    always @(posedge core_clk or posedge tx_side_reset)
        if (tx_side_reset)
            blocked_sync <= 2'b11;
        else
            blocked_sync <= {blocked_sync[0], 1'b0};

    assign launch_blocked = blocked_sync[1];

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
