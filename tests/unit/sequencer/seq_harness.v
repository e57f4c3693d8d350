// Sequencer fed either by frame_ingest from a pixel FIFO or by direct packet events.
`default_nettype none

// The reach comes in as a macro, because a -G override of an untyped
// parameter makes it 32 bits wide and raises width warnings in the unit.
`ifndef SEQ_REACH
`define SEQ_REACH 8
`endif

module seq_harness #(
    parameter REACH = `SEQ_REACH
) (
    input  wire        clk,
    input  wire        reset,

    // CONFIGURATION
    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    input  wire [15:0] cfg_line_period,
    input  wire [3:0]  cfg_launch_lines,

    // EVENT SOURCE
    input  wire        direct,            // events from the pins below, not from the FIFO
    input  wire        event_header,
    input  wire [15:0] event_frame,
    input  wire [10:0] event_row,
    input  wire        event_frame_start,
    input  wire [10:0] event_count,
    input  wire        event_row_end,
    input  wire        event_row_good,
    input  wire        event_link_error,

    // PIXEL FIFO
    input  wire        fifo_valid,
    input  wire [65:0] fifo_data,
    output wire        fifo_read,
    output wire        ingest_valid,
    output wire [10:0] ingest_x,
    output wire [10:0] ingest_row,
    output wire [63:0] ingest_pixel,
    input  wire        link_fault,

    // EVENTS AS THE SEQUENCER SEES THEM
    output wire        seen_header,
    output wire [15:0] seen_frame,
    output wire [10:0] seen_row,
    output wire        seen_frame_start,
    output wire [10:0] seen_count,
    output wire        seen_row_end,
    output wire        seen_row_good,
    output wire        seen_link_error,
    output wire        ingest_hold,
    output wire        ingest_enable,

    // ROW STEPS
    output wire        step_start,
    output wire [10:0] step_check_row,
    output wire        step_check_active,
    output wire [10:0] step_median_row,
    output wire        step_median_active,
    input  wire        steps_busy,
    input  wire        row_done_event,
    input  wire [10:0] row_done_row,
    input  wire [10:0] row_done_occluded,
    input  wire [10:0] row_done_empty,

    // LAUNCH AND APPLY
    output wire        launch_req,
    input  wire        launch_ack,
    input  wire        launch_sent,
    output wire [10:0] launch_row,
    output wire [15:0] launch_frame,
    output wire        launch_valid,
    output wire [10:0] launch_width,
    output wire        launch_last,
    output wire        apply_request,
    input  wire        apply_busy,
    input  wire        apply_loaded,
    output wire        apply_guard,

    // FRAME STATISTICS
    output wire        stat_event,
    output wire [15:0] stat_frame,
    output wire [31:0] stat_occluded,
    output wire [31:0] stat_invalid,
    output wire [15:0] stat_rows,
    output wire [15:0] stat_dropped,
    output wire        frame_error
);

    // INGEST
    wire        fifo_header;
    wire [31:0] fifo_time;
    reg  [31:0] time_now;                 // the sequencer's time, for direct events

    always @(posedge clk) begin
        if (reset)
            time_now <= 32'd0;
        else
            time_now <= time_now + 32'd1;
    end
    wire [15:0] fifo_frame;
    wire [10:0] fifo_row;
    wire        fifo_frame_start;
    wire        fifo_row_zero;
    wire [10:0] fifo_count;
    wire        fifo_width_ok;
    wire        fifo_opens;
    wire        fifo_expected;
    wire [10:0] expect_row;
    wire [15:0] expect_frame;
    wire        fifo_row_end;
    wire        fifo_row_good;
    wire        fifo_link_error;

    // The bench's FIFO shows its head entry, and the harness pushes it to
    // the ingest against four credits, as the FIFO's read side does. The
    // read side's reset is a flop that follows the core reset.
    wire       fifo_credit;
    reg  [2:0] credits;
    reg        fifo_in_reset;

    always @(posedge clk)
        fifo_in_reset <= reset;

    assign fifo_read = fifo_valid && !direct && !fifo_in_reset && credits != 3'd0;

    always @(posedge clk or posedge fifo_in_reset) begin
        if (fifo_in_reset)
            credits <= 3'd4;
        else
            credits <= credits - {2'd0, fifo_read} + {2'd0, fifo_credit};
    end

    frame_ingest u_ingest (
        .clk                (clk),
        .reset              (reset),
        .fifo_valid         (fifo_read),
        .fifo_data          (fifo_data),
        .fifo_credit        (fifo_credit),
        .fifo_in_reset      (fifo_in_reset),
        .hold               (ingest_hold),
        .config_ready       (1'b1),
        .apply_guard        (apply_guard),
        .cfg_width          (cfg_width),
        .expect_row         (expect_row),
        .expect_frame       (expect_frame),
        .ingest_valid       (ingest_valid),
        .ingest_x           (ingest_x),
        .ingest_row         (ingest_row),
        .ingest_pixel       (ingest_pixel),
        .header_event       (fifo_header),
        .header_time        (fifo_time),
        .header_frame       (fifo_frame),
        .header_row         (fifo_row),
        .header_frame_start (fifo_frame_start),
        .header_row_zero    (fifo_row_zero),
        .header_count       (fifo_count),
        .header_width_ok    (fifo_width_ok),
        .header_opens       (fifo_opens),
        .header_expected    (fifo_expected),
        .row_end_event      (fifo_row_end),
        .row_end_good       (fifo_row_good),
        .link_error_event   (fifo_link_error)
    );

    // EVENT SELECT
    assign seen_header      = direct ? event_header      : fifo_header;
    assign seen_frame       = direct ? event_frame       : fifo_frame;
    assign seen_row         = direct ? event_row         : fifo_row;
    assign seen_frame_start = direct ? event_frame_start : fifo_frame_start;
    assign seen_count       = direct ? event_count       : fifo_count;
    assign seen_row_end     = direct ? event_row_end     : fifo_row_end;
    assign seen_row_good    = direct ? event_row_good    : fifo_row_good;
    assign seen_link_error  = direct ? event_link_error  : fifo_link_error;

    // SEQUENCER
    line_sequencer #(
        .REACH (REACH)
    ) u_sequencer (
        .clk                (clk),
        .reset              (reset),
        .cfg_width          (cfg_width),
        .cfg_height         (cfg_height),
        .cfg_line_period    (cfg_line_period),
        .cfg_launch_lines   (cfg_launch_lines),
        .header_event       (seen_header),
        .header_time        (direct ? time_now : fifo_time),
        .header_frame       (seen_frame),
        .header_row         (seen_row),
        .header_frame_start (seen_frame_start),
        .header_row_zero    (direct ? event_row == 11'd0 : fifo_row_zero),
        .header_width_ok    (direct ? event_count == cfg_width : fifo_width_ok),
        .header_opens       (direct ? event_frame_start && event_row == 11'd0 && event_count == cfg_width
                                    : fifo_opens),
        .header_expected    (direct ? event_row == expect_row && event_frame == expect_frame : fifo_expected),
        .expect_row         (expect_row),
        .expect_frame       (expect_frame),
        .row_end_event      (seen_row_end),
        .row_end_good       (seen_row_good),
        .link_error_event   (seen_link_error),
        .link_fault         (link_fault),
        .ingest_hold        (ingest_hold),
        .ingest_enable      (ingest_enable),
        .step_start         (step_start),
        .step_check_row     (step_check_row),
        .step_check_active  (step_check_active),
        .step_median_row    (step_median_row),
        .step_median_active (step_median_active),
        .steps_busy         (steps_busy),
        .row_done_event     (row_done_event),
        .row_done_row       (row_done_row),
        .row_done_occluded  (row_done_occluded),
        .row_done_empty     (row_done_empty),
        .launch_req         (launch_req),
        .launch_ack         (launch_ack),
        .launch_blocked     (1'b0),
        .launch_sent        (launch_sent),
        .launch_row         (launch_row),
        .launch_frame       (launch_frame),
        .launch_valid       (launch_valid),
        .launch_width       (launch_width),
        .launch_last        (launch_last),
        .apply_request      (apply_request),
        .apply_busy         (apply_busy),
        .apply_loaded       (apply_loaded),
        .apply_guard        (apply_guard),
        .stat_event         (stat_event),
        .stat_frame         (stat_frame),
        .stat_occluded      (stat_occluded),
        .stat_invalid       (stat_invalid),
        .stat_rows          (stat_rows),
        .stat_dropped       (stat_dropped),
        .frame_error        (frame_error)
    );

endmodule

`default_nettype wire
