// Ingest and sequencer of core_top at reach 9, for out-of-context timing.
`default_nettype none

// Every input port goes into a flop and every output comes from one, so that
// only paths that start and end at flops are timed. The wrapper flops stand in
// for the neighbours of the two units in core_top (pixel FIFO, stores,
// datapath, launch handshake, register block), so a path that leaves a unit
// through logic is timed into the neighbour's first flop as in the full design.
module core_control (
    input  wire         clk,
    input  wire         reset,

    input  wire         fifo_valid,
    input  wire [65:0]  fifo_data,
    output reg          fifo_credit,
    input  wire         link_fault,
    input  wire         fifo_in_reset,

    input  wire [10:0]  cfg_width,
    input  wire [10:0]  cfg_height,
    input  wire [15:0]  cfg_line_period,
    input  wire [3:0]   cfg_launch_lines,
    input  wire         cfg_ready,
    output reg          apply_request,
    input  wire         apply_busy,
    input  wire         apply_loaded,

    output reg          ingest_valid,
    output reg  [10:0]  ingest_x,
    output reg  [10:0]  ingest_row,
    output reg  [63:0]  ingest_pixel,

    output reg          step_start,
    output reg  [10:0]  step_check_row,
    output reg          step_check_active,
    output reg  [10:0]  step_median_row,
    output reg          step_median_active,
    input  wire         steps_busy,
    input  wire         row_done_event,
    input  wire [10:0]  row_done_row,
    input  wire [10:0]  row_done_occluded,
    input  wire [10:0]  row_done_empty,

    output reg          launch_req,
    input  wire         launch_ack,
    input  wire         launch_blocked,
    input  wire         launch_sent,
    output reg  [10:0]  launch_row,
    output reg  [15:0]  launch_frame,
    output reg          launch_valid,
    output reg  [10:0]  launch_width,
    output reg          launch_last,

    output reg          stat_event,
    output reg  [15:0]  stat_frame,
    output reg  [31:0]  stat_occluded,
    output reg  [31:0]  stat_invalid,
    output reg  [15:0]  stat_rows,
    output reg  [15:0]  stat_dropped,
    output reg          frame_error
);

    // INPUT FLOPS
    reg         reset_q;
    reg         fifo_valid_q;
    reg  [65:0] fifo_data_q;
    reg         link_fault_q;
    reg         fifo_in_reset_q;
    reg  [10:0] cfg_width_q;
    reg  [10:0] cfg_height_q;
    reg  [15:0] cfg_line_period_q;
    reg  [3:0]  cfg_launch_lines_q;
    reg         cfg_ready_q;
    reg         apply_busy_q;
    reg         apply_loaded_q;
    reg         steps_busy_q;
    reg         row_done_event_q;
    reg  [10:0] row_done_row_q;
    reg  [10:0] row_done_occluded_q;
    reg  [10:0] row_done_empty_q;
    reg         launch_ack_q;
    reg         launch_blocked_q;
    reg         launch_sent_q;

    always @(posedge clk) begin
        reset_q             <= reset;
        fifo_valid_q        <= fifo_valid;
        fifo_data_q         <= fifo_data;
        link_fault_q        <= link_fault;
        fifo_in_reset_q     <= fifo_in_reset;
        cfg_width_q         <= cfg_width;
        cfg_height_q        <= cfg_height;
        cfg_line_period_q   <= cfg_line_period;
        cfg_launch_lines_q  <= cfg_launch_lines;
        cfg_ready_q         <= cfg_ready;
        apply_busy_q        <= apply_busy;
        apply_loaded_q      <= apply_loaded;
        steps_busy_q        <= steps_busy;
        row_done_event_q    <= row_done_event;
        row_done_row_q      <= row_done_row;
        row_done_occluded_q <= row_done_occluded;
        row_done_empty_q    <= row_done_empty;
        launch_ack_q        <= launch_ack;
        launch_blocked_q    <= launch_blocked;
        launch_sent_q       <= launch_sent;
    end

    // INGEST
    wire        ingest_hold;
    wire        apply_guard;
    wire        ingest_enable;
    wire        fifo_credit_d;
    wire        ingest_valid_d;
    wire [10:0] ingest_x_d;
    wire [10:0] ingest_row_d;
    wire [63:0] ingest_pixel_d;
    wire        header_event;
    wire [31:0] header_time;
    wire [15:0] header_frame;
    wire [10:0] header_row;
    wire        header_frame_start;
    wire        header_row_zero;
    wire [10:0] header_count;
    wire        header_width_ok;
    wire        header_opens;
    wire        header_expected;
    wire [10:0] expect_row;
    wire [15:0] expect_frame;
    wire        row_end_event;
    wire        row_end_good;
    wire        link_error_event;

    frame_ingest u_ingest (
        .clk                (clk),
        .reset              (reset_q),
        .fifo_valid         (fifo_valid_q),
        .fifo_data          (fifo_data_q),
        .fifo_credit        (fifo_credit_d),
        .fifo_in_reset      (fifo_in_reset_q),
        .hold               (ingest_hold),
        .config_ready       (cfg_ready_q),
        .apply_guard        (apply_guard),
        .cfg_width          (cfg_width_q),
        .expect_row         (expect_row),
        .expect_frame       (expect_frame),
        .ingest_valid       (ingest_valid_d),
        .ingest_x           (ingest_x_d),
        .ingest_row         (ingest_row_d),
        .ingest_pixel       (ingest_pixel_d),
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

    // SEQUENCER
    wire        step_start_d;
    wire [10:0] step_check_row_d;
    wire        step_check_active_d;
    wire [10:0] step_median_row_d;
    wire        step_median_active_d;
    wire        launch_req_d;
    wire [10:0] launch_row_d;
    wire [15:0] launch_frame_d;
    wire        launch_valid_d;
    wire [10:0] launch_width_d;
    wire        launch_last_d;
    wire        apply_request_d;
    wire        stat_event_d;
    wire [15:0] stat_frame_d;
    wire [31:0] stat_occluded_d;
    wire [31:0] stat_invalid_d;
    wire [15:0] stat_rows_d;
    wire [15:0] stat_dropped_d;
    wire        frame_error_d;

    line_sequencer #(
        .REACH (9)
    ) u_sequencer (
        .clk                (clk),
        .reset              (reset_q),
        .cfg_width          (cfg_width_q),
        .cfg_height         (cfg_height_q),
        .cfg_line_period    (cfg_line_period_q),
        .cfg_launch_lines   (cfg_launch_lines_q),
        .header_event       (header_event),
        .header_time        (header_time),
        .header_frame       (header_frame),
        .header_row         (header_row),
        .header_frame_start (header_frame_start),
        .header_row_zero    (header_row_zero),
        .header_width_ok    (header_width_ok),
        .header_opens       (header_opens),
        .header_expected    (header_expected),
        .expect_row         (expect_row),
        .expect_frame       (expect_frame),
        .row_end_event      (row_end_event),
        .row_end_good       (row_end_good),
        .link_error_event   (link_error_event),
        .link_fault         (link_fault_q),
        .ingest_hold        (ingest_hold),
        .ingest_enable      (ingest_enable),
        .step_start         (step_start_d),
        .step_check_row     (step_check_row_d),
        .step_check_active  (step_check_active_d),
        .step_median_row    (step_median_row_d),
        .step_median_active (step_median_active_d),
        .steps_busy         (steps_busy_q),
        .row_done_event     (row_done_event_q),
        .row_done_row       (row_done_row_q),
        .row_done_occluded  (row_done_occluded_q),
        .row_done_empty     (row_done_empty_q),
        .launch_req         (launch_req_d),
        .launch_ack         (launch_ack_q),
        .launch_blocked     (launch_blocked_q),
        .launch_sent        (launch_sent_q),
        .launch_row         (launch_row_d),
        .launch_frame       (launch_frame_d),
        .launch_valid       (launch_valid_d),
        .launch_width       (launch_width_d),
        .launch_last        (launch_last_d),
        .apply_request      (apply_request_d),
        .apply_busy         (apply_busy_q),
        .apply_loaded       (apply_loaded_q),
        .apply_guard        (apply_guard),
        .stat_event         (stat_event_d),
        .stat_frame         (stat_frame_d),
        .stat_occluded      (stat_occluded_d),
        .stat_invalid       (stat_invalid_d),
        .stat_rows          (stat_rows_d),
        .stat_dropped       (stat_dropped_d),
        .frame_error        (frame_error_d)
    );

    // OUTPUT FLOPS
    always @(posedge clk) begin
        fifo_credit        <= fifo_credit_d;
        ingest_valid       <= ingest_valid_d && ingest_enable;
        ingest_x           <= ingest_x_d;
        ingest_row         <= ingest_row_d;
        ingest_pixel       <= ingest_pixel_d;
        step_start         <= step_start_d;
        step_check_row     <= step_check_row_d;
        step_check_active  <= step_check_active_d;
        step_median_row    <= step_median_row_d;
        step_median_active <= step_median_active_d;
        launch_req         <= launch_req_d;
        launch_row         <= launch_row_d;
        launch_frame       <= launch_frame_d;
        launch_valid       <= launch_valid_d;
        launch_width       <= launch_width_d;
        launch_last        <= launch_last_d;
        apply_request      <= apply_request_d;
        stat_event         <= stat_event_d;
        stat_frame         <= stat_frame_d;
        stat_occluded      <= stat_occluded_d;
        stat_invalid       <= stat_invalid_d;
        stat_rows          <= stat_rows_d;
        stat_dropped       <= stat_dropped_d;
        frame_error        <= frame_error_d;
    end

endmodule

`default_nettype wire
