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
    input  wire [10:0] launch_width,       // 0 for an end marker, which sends no packet
    input  wire        launch_last,
    output wire        launch_sent,        // the answered launch started a packet or end marker, held under launch_ack

    // REG_CLK DOMAIN
    input  wire        tx_test_request,    // LINK_TEST.TX_PRBS

    // TX_SCLK DOMAIN
    input  wire        tx_clk,
    input  wire        tx_reset,
    output wire [15:0] tx_half,
    output wire        tx_packet_end,
    output wire [10:0] tx_packet_row,
    output wire        tx_frame_end,       // the last launch of a frame has left
    output reg         tx_frame_unsent     // a last-row launch was answered without a packet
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

    // LINE BUFFER SLOTS
    // The two banks hold 4096 words, enough for three rows of up to 1280, so
    // each row takes the next of three slots rather than the bank of its
    // parity. A row then stays until the third row after it starts, which is
    // after the core has replaced its launch, so a launch held across a
    // transmitter reset still finds its row. A slot is words 0 to 1023 in one
    // quarter of the address range and words 1024 to 1279 in the fourth.
    function [11:0] slot_address;
        input [1:0]  slot;
        input [10:0] x;
        begin
            slot_address = x[10] ? {2'b11, slot, x[7:0]} : {slot, x[9:0]};
        end
    endfunction

    reg  [1:0] last_slot;      // slot of the row being written
    reg  [1:0] newest_even;    // slot of the newest row of each parity
    reg  [1:0] newest_odd;
    wire       row_start  = lb_we && lb_x == 11'd0;
    wire [1:0] next_slot  = last_slot == 2'd2 ? 2'd0 : last_slot + 2'd1;
    wire [1:0] write_slot = row_start ? next_slot : last_slot;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            last_slot   <= 2'd1;
            newest_even <= 2'd0;
            newest_odd  <= 2'd1;
        end else if (row_start) begin
            last_slot <= next_slot;
            if (lb_bank)
                newest_odd <= next_slot;
            else
                newest_even <= next_slot;
        end

    // WRITE PORT
    reg        write_enable;
    reg [11:0] write_address;
    reg [25:0] write_word;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            write_enable <= 1'b0;
        else
            write_enable <= lb_we;

    always @(posedge core_clk) begin
        write_address <= slot_address(write_slot, lb_x);
        write_word    <= lb_word;
    end

    // LINE BUFFER
    // One memory per half of the address range, 2048 x 26 bits in three
    // blocks each. Both halves are read together and their outputs registered
    // before the half select, because the block output alone takes most of a
    // tx_clk cycle.
    wire        lb_read;
    wire [12:0] lb_slot_address;  // slot and column from the framer
    wire [11:0] lb_address = slot_address(lb_slot_address[12:11], lb_slot_address[10:0]);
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
    wire [26:0] padded_word = {1'b0, write_word};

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
            wire       write   = write_enable && write_address[11] == BANK[0];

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
                .ADA13 (write_address[10]), .ADA12 (write_address[9]), .ADA11 (write_address[8]),
                .ADA10 (write_address[7]), .ADA9 (write_address[6]), .ADA8 (write_address[5]),
                .ADA7  (write_address[4]), .ADA6 (write_address[3]), .ADA5 (write_address[2]),
                .ADA4  (write_address[1]), .ADA3 (write_address[0]),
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
        if (write_enable && !write_address[11])
            bank0[write_address[10:0]] <= write_word;
        if (write_enable && write_address[11])
            bank1[write_address[10:0]] <= write_word;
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

    // LAUNCH SLOT
    // The slot of the launched row is taken when the core raises or replaces
    // its request, so a later row of the same parity cannot move it. The
    // request goes to the tx side a core cycle later, together with its slot.
    reg        launch_delayed;
    reg [10:0] delayed_row;
    reg [15:0] delayed_frame;
    reg [1:0]  launch_slot;

    wire launch_new = launch_req &&
                      (!launch_delayed || launch_row != delayed_row || launch_frame != delayed_frame);

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            launch_delayed <= 1'b0;
            delayed_row    <= 11'd0;
            delayed_frame  <= 16'd0;
            launch_slot    <= 2'd0;
        end else begin
            launch_delayed <= launch_req;
            delayed_row    <= launch_row;
            delayed_frame  <= launch_frame;
            if (launch_new)
                launch_slot <= launch_row[0] ? newest_odd : newest_even;
        end

    // LAUNCH HANDSHAKE
    // Row, frame, valid, width, last-row flag and slot are held while the
    // request is high and are sampled here only after the request has passed
    // two flops. A third flop gives the row-0 test of the held row a register
    // of its own, so the launch decision starts from tx_clk flops only.
    reg  [2:0] request_sync;
    reg        acknowledge;
    reg        request_fresh;   // request seen low since reset
    reg        wait_row0;
    reg        row0_held;       // the held launch is row 0 with a packet

    wire request      = request_sync[2];
    wire framer_ready;
    // The core may replace a held request while this side is in reset. It
    // sees the reset end two or three core cycles late and the slot follows a
    // cycle later still, so a request is taken only from eight tx cycles
    // after the reset.
    reg  [3:0] settle;
    wire accept       = request && !acknowledge && framer_ready && settle == 4'd8;
    wire test_mode;
    wire start        = accept && request_fresh && !test_mode && (!wait_row0 || row0_held);

    always @(posedge tx_clk or posedge tx_side_reset)
        if (tx_side_reset) begin
            request_sync  <= 3'b000;
            row0_held     <= 1'b0;
            settle        <= 4'd0;
            acknowledge   <= 1'b0;
            request_fresh <= 1'b0;
            wait_row0     <= 1'b1;
        end else begin
            request_sync <= {request_sync[1:0], launch_delayed};
            row0_held    <= launch_row == 11'd0 && launch_width != 11'd0;
            if (settle != 4'd8)
                settle <= settle + 4'd1;
            if (!request)
                request_fresh <= 1'b1;
            if (accept)
                acknowledge <= 1'b1;
            else if (!request)
                acknowledge <= 1'b0;
            if (test_mode)
                wait_row0 <= 1'b1;
            else if (start)
                wait_row0 <= 1'b0;
        end

    // LAUNCH ANSWER
    // The sent flag is read in core_clk as data held under the acknowledge. It
    // has no reset, because a tx reset clears the acknowledge at once while
    // the core may still see it high for two cycles and sample the flag. Both
    // leave through a register of their own, so the flops that the launch
    // decision drives stay beside it and the long route to the core is a
    // flop-to-flop path.
    reg sent;
    reg sent_out;
    reg acknowledge_out;

    always @(posedge tx_clk) begin
        if (accept)
            sent <= start;
        sent_out <= sent;
    end

    always @(posedge tx_clk or posedge tx_side_reset)
        if (tx_side_reset)
            acknowledge_out <= 1'b0;
        else
            acknowledge_out <= acknowledge;

    assign launch_sent = sent_out;

    always @(posedge tx_clk or posedge tx_side_reset)
        if (tx_side_reset)
            tx_frame_unsent <= 1'b0;
        else
            tx_frame_unsent <= accept && launch_last && !start;

    reg [1:0] acknowledge_sync;
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            acknowledge_sync <= 2'b00;
        else
            acknowledge_sync <= {acknowledge_sync[0], acknowledge_out};

    assign launch_ack = acknowledge_sync[1];

    reg [1:0] blocked_sync;
    always @(posedge core_clk or posedge tx_side_reset)
        if (tx_side_reset)
            blocked_sync <= 2'b11;
        else
            blocked_sync <= {blocked_sync[0], 1'b0};

    assign launch_blocked = blocked_sync[1];

    // TEST MODE REQUEST
    wire test_requested;

    sync_bit test_sync (
        .clk   (tx_clk),
        .reset (tx_side_reset),
        .in    (tx_test_request),
        .out   (test_requested)
    );

    // FRAMER
    tx_framer framer (
        .clk         (tx_clk),
        .reset       (tx_side_reset),
        .start       (start),
        .start_row   (launch_row),
        .start_frame (launch_frame),
        .start_valid (launch_valid),
        .start_buffer_slot (launch_slot),
        .start_width (launch_width),
        .start_last  (launch_last),
        .ready       (framer_ready),
        .lb_read     (lb_read),
        .lb_address  (lb_slot_address),
        .lb_data     (lb_data),
        .tx_half     (tx_half),
        .packet_end  (tx_packet_end),
        .packet_row  (tx_packet_row),
        .frame_end   (tx_frame_end),
        .test_request (test_requested),
        .launch_waiting (request && !acknowledge),
        .test_mode   (test_mode)
    );

endmodule

`default_nettype wire
