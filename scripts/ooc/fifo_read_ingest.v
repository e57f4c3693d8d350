// Pixel FIFO and ingest out of context, with the ingest's inputs from flops as in the core.
`default_nettype none

module fifo_read_ingest (
    // WRITE SIDE
    input  wire        wr_clk,
    input  wire        wr_reset,
    input  wire        wr_en,
    input  wire [65:0] wr_data,
    output wire        wr_ready,
    output wire        wr_full,

    // CORE SIDE
    input  wire        clk,
    input  wire        reset,
    input  wire        hold_in,
    input  wire        config_ready_in,
    input  wire        apply_guard_in,
    input  wire [10:0] cfg_width_in,
    input  wire [10:0] expect_row_in,
    input  wire [15:0] expect_frame_in,

    output wire        ingest_valid,
    output wire [10:0] ingest_x,
    output wire [10:0] ingest_row,
    output wire [63:0] ingest_pixel,
    output wire        header_event,
    output wire [31:0] header_time,
    output wire [15:0] header_frame,
    output wire [10:0] header_row,
    output wire        header_frame_start,
    output wire        header_row_zero,
    output wire [10:0] header_count,
    output wire        header_width_ok,
    output wire        header_opens,
    output wire        header_expected,
    output wire        row_end_event,
    output wire        row_end_good,
    output wire        link_error_event
);

    // SEQUENCER AND REGISTER SIDE
    reg        hold;
    reg        config_ready;
    reg        apply_guard;
    reg [10:0] cfg_width;
    reg [10:0] expect_row;
    reg [15:0] expect_frame;

    always @(posedge clk) begin
        hold         <= hold_in;
        config_ready <= config_ready_in;
        apply_guard  <= apply_guard_in;
        cfg_width    <= cfg_width_in;
        expect_row   <= expect_row_in;
        expect_frame <= expect_frame_in;
    end

    // FIFO
    wire        fifo_valid;
    wire [65:0] fifo_data;
    wire        fifo_credit;
    wire        fifo_in_reset;

    async_fifo #(
        .WIDTH     (66),
        .ADDR_BITS (10),
        .CREDITS   (3'd4)
    ) pixel_fifo (
        .wr_clk      (wr_clk),
        .wr_reset    (wr_reset),
        .wr_en       (wr_en),
        .wr_data     (wr_data),
        .wr_ready    (wr_ready),
        .wr_full     (wr_full),
        .rd_clk      (clk),
        .rd_reset    (reset),
        .rd_valid    (fifo_valid),
        .rd_data     (fifo_data),
        .rd_credit   (fifo_credit),
        .rd_in_reset (fifo_in_reset)
    );

    // INGEST
    frame_ingest ingest (
        .clk                (clk),
        .reset              (reset),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_data),
        .fifo_credit        (fifo_credit),
        .fifo_in_reset      (fifo_in_reset),
        .hold               (hold),
        .config_ready       (config_ready),
        .apply_guard        (apply_guard),
        .cfg_width          (cfg_width),
        .expect_row         (expect_row),
        .expect_frame       (expect_frame),
        .ingest_valid       (ingest_valid),
        .ingest_x           (ingest_x),
        .ingest_row         (ingest_row),
        .ingest_pixel       (ingest_pixel),
        .header_event       (header_event),
        .header_time        (header_time),
        .header_frame       (header_frame),
        .header_row         (header_row),
        .header_frame_start (header_frame_start),
        .header_row_zero    (header_row_zero),
        .header_count       (header_count),
        .header_width_ok    (header_width_ok),
        .header_opens       (header_opens),
        .header_expected    (header_expected),
        .row_end_event      (row_end_event),
        .row_end_good       (row_end_good),
        .link_error_event   (link_error_event)
    );

endmodule

`default_nettype wire
