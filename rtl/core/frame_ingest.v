// Pixel FIFO reader that writes rows into the stores and reports packet events.
`default_nettype none

module frame_ingest (
    input  wire        clk,
    input  wire        reset,

    // PIXEL FIFO READ SIDE
    input  wire        fifo_valid,
    input  wire [65:0] fifo_data,
    output wire        fifo_read,

    input  wire        hold,              // previous row's step not started yet
    input  wire        config_ready,      // configuration loaded since reset
    input  wire [10:0] cfg_width,
    input  wire [10:0] expect_row,        // the sequencer's next row and frame
    input  wire [15:0] expect_frame,

    // STORE WRITES
    output reg         ingest_valid,
    output reg  [10:0] ingest_x,
    output reg  [10:0] ingest_row,
    output reg  [63:0] ingest_pixel,

    // PACKET EVENTS
    output reg         header_event,
    output reg  [31:0] header_time,       // arrival, as the sequencer's time
    output reg  [15:0] header_frame,
    output reg  [10:0] header_row,
    output reg         header_frame_start,
    output reg  [10:0] header_count,
    output reg         header_width_ok,   // pixel count equal to the frame width
    output reg         header_opens,      // frame start, row 0 and width good
    output reg         header_expected,   // row and frame equal to the expected ones
    output reg         row_end_event,
    output reg         row_end_good,      // CRC good and pixel count as announced
    output reg         link_error_event
);

    localparam [1:0] KIND_PIXEL  = 2'b00;
    localparam [1:0] KIND_HEADER = 2'b01;
    localparam [1:0] KIND_END    = 2'b10;

    // TIME
    // A copy of the sequencer's time, counted here so that the time does not
    // have to travel from the launch logic to the FIFO side of the core. Both
    // counters leave the same reset and count every cycle, so they agree.
    reg [31:0] now;
    always @(posedge clk) begin
        if (reset)
            now <= 32'd0;
        else
            now <= now + 32'd1;
    end

    // ENTRY REGISTER
    // The FIFO block RAM has no output register, so its data goes straight
    // into this one before any decoding.
    reg        entry_valid;
    reg [65:0] entry;
    reg [31:0] entry_time;

    wire [1:0] kind = entry[65:64];

    reg        in_row;
    reg [10:0] row;
    reg [10:0] announced;
    reg [11:0] received;

    // Pixels wait while the step of the row before has not started, because
    // their delay slot is the one that step reads. A header waits only after
    // a reset, until the committed configuration is loaded, and keeps its
    // arrival time so that the frame's slot grid does not move. The ready
    // level is registered here because it comes from the register side of the
    // array and feeds the FIFO read enable; the header then waits one cycle
    // more, once after each reset.
    reg config_loaded;
    always @(posedge clk) begin
        if (reset)
            config_loaded <= 1'b0;
        else
            config_loaded <= config_ready;
    end

    wire take = entry_valid && !(hold && kind == KIND_PIXEL) && !(!config_loaded && kind == KIND_HEADER);
    assign fifo_read = fifo_valid && (!entry_valid || take);

    always @(posedge clk) begin
        if (reset)
            entry_valid <= 1'b0;
        else if (fifo_read)
            entry_valid <= 1'b1;
        else if (take)
            entry_valid <= 1'b0;
        if (fifo_read) begin
            entry      <= fifo_data;
            entry_time <= now + 32'd2;
        end
    end

    always @(posedge clk) begin
        ingest_valid     <= 1'b0;
        header_event     <= 1'b0;
        row_end_event    <= 1'b0;
        link_error_event <= 1'b0;

        if (reset) begin
            in_row   <= 1'b0;
            row      <= 11'd0;
            announced <= 11'd0;
            received <= 12'd0;
        end else if (take) begin
            case (kind)
                KIND_HEADER: begin
                    header_event       <= 1'b1;
                    header_time        <= entry_time;
                    header_frame       <= entry[15:0];
                    header_row         <= entry[26:16];
                    header_frame_start <= entry[27];
                    header_count       <= entry[38:28];
                    header_width_ok    <= entry[38:28] == cfg_width;
                    header_opens       <= entry[27] && entry[26:16] == 11'd0 && entry[38:28] == cfg_width;
                    header_expected    <= entry[26:16] == expect_row && entry[15:0] == expect_frame;
                    in_row    <= 1'b1;
                    row       <= entry[26:16];
                    announced <= entry[38:28];
                    received  <= 12'd0;
                end
                KIND_PIXEL: begin
                    if (in_row && received < {1'b0, announced}) begin
                        ingest_valid <= 1'b1;
                        ingest_x     <= received[10:0];
                        ingest_row   <= row;
                        ingest_pixel <= entry[63:0];
                    end
                    received <= received + 12'd1;
                end
                KIND_END: begin
                    row_end_event <= in_row;
                    row_end_good  <= in_row && entry[0] && received == {1'b0, announced};
                    in_row <= 1'b0;
                end
                default: begin
                    link_error_event <= 1'b1;
                    in_row <= 1'b0;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
