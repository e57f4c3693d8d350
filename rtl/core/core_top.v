// Core datapath: ingest, round-trip check, window weights, medians and row launch.
`default_nettype none

module core_top #(
    parameter REACH     = 8,
    parameter WIDTH_MAX = 1280
) (
    input  wire         clk,
    input  wire         reset,

    // PIXEL FIFO
    input  wire         fifo_valid,
    input  wire [65:0]  fifo_data,
    output wire         fifo_credit,
    input  wire         link_fault,

    // ACTIVE CONFIGURATION
    input  wire [10:0]  cfg_width,
    input  wire [10:0]  cfg_height,
    input  wire [15:0]  cfg_line_period,
    input  wire [3:0]   cfg_launch_lines,
    input  wire [25:0]  cfg_threshold,
    input  wire [391:0] cfg_position_weights,
    input  wire         cfg_ready,
    input  wire         table_we,
    input  wire [8:0]   table_address,
    input  wire [7:0]   table_data,
    output wire         apply_request,
    input  wire         apply_busy,
    input  wire         apply_loaded,

    // LINE BUFFER AND LAUNCH
    output reg          lb_we,
    output reg          lb_bank,
    output reg  [10:0]  lb_x,
    output reg  [25:0]  lb_word,
    output wire         launch_req,
    input  wire         launch_ack,
    input  wire         launch_blocked,
    input  wire         launch_sent,
    output wire [10:0]  launch_row,
    output wire [15:0]  launch_frame,
    output wire         launch_valid,
    output wire [10:0]  launch_width,
    output wire         launch_last,

    // FRAME STATISTICS
    output wire         stat_event,
    output wire [15:0]  stat_frame,
    output wire [31:0]  stat_occluded,
    output wire [31:0]  stat_invalid,
    output wire [15:0]  stat_rows,
    output wire [15:0]  stat_dropped,
    output wire         frame_error
);

    // INGEST
    wire        ingest_hold;
    wire        ingest_enable;
    wire        ingest_valid;
    wire [10:0] ingest_x;
    wire [10:0] ingest_row;
    wire [63:0] ingest_pixel;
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
    wire        apply_guard;
    wire [10:0] expect_row;
    wire [15:0] expect_frame;
    wire        row_end_event;
    wire        row_end_good;
    wire        link_error_event;

    frame_ingest u_ingest (
        .clk                (clk),
        .reset              (reset),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_data),
        .fifo_credit        (fifo_credit),
        .fifo_in_reset      (link_fault),
        .hold               (ingest_hold),
        .config_ready       (cfg_ready),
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

    // SEQUENCER
    wire        step_start;
    wire [10:0] step_check_row;
    wire        step_check_active;
    wire [10:0] step_median_row;
    wire        step_median_active;
    wire        check_busy;
    wire        window_busy;

    reg         row_done_event;
    reg  [10:0] row_done_row;
    reg  [10:0] row_done_occluded;
    reg  [10:0] row_done_empty;

    line_sequencer #(
        .REACH (REACH)
    ) u_sequencer (
        .clk                (clk),
        .reset              (reset),
        .cfg_width          (cfg_width),
        .cfg_height         (cfg_height),
        .cfg_line_period    (cfg_line_period),
        .cfg_launch_lines   (cfg_launch_lines),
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
        .link_fault         (link_fault),
        .ingest_hold        (ingest_hold),
        .ingest_enable      (ingest_enable),
        .step_start         (step_start),
        .step_check_row     (step_check_row),
        .step_check_active  (step_check_active),
        .step_median_row    (step_median_row),
        .step_median_active (step_median_active),
        .steps_busy         (check_busy || window_busy),
        .row_done_event     (row_done_event),
        .row_done_row       (row_done_row),
        .row_done_occluded  (row_done_occluded),
        .row_done_empty     (row_done_empty),
        .launch_req         (launch_req),
        .launch_ack         (launch_ack),
        .launch_blocked     (launch_blocked),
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

    // ROUND-TRIP CHECK
    wire        smp_valid;
    wire [10:0] smp_x;
    wire [7:0]  smp_y;
    wire [7:0]  smp_c;
    wire [11:0] smp_u;
    wire [11:0] smp_v;
    wire        smp_occ;

    check_path #(
        .WIDTH_MAX (WIDTH_MAX),
        .REACH     (REACH)
    ) u_check (
        .clk           (clk),
        .rst           (reset),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .cfg_threshold (cfg_threshold),
        .ingest_valid  (ingest_valid && ingest_enable),
        .ingest_x      (ingest_x),
        .ingest_row    (ingest_row),
        .ingest_pixel  (ingest_pixel),
        .step_start    (step_start),
        .step_row      (step_check_row),
        .step_active   (step_check_active),
        .step_busy     (check_busy),
        .smp_valid     (smp_valid),
        .smp_x         (smp_x),
        .smp_y         (smp_y),
        .smp_c         (smp_c),
        .smp_u         (smp_u),
        .smp_v         (smp_v),
        .smp_occ       (smp_occ)
    );

    // WINDOW AND WEIGHTS
    wire [83:0]  col_u;
    wire [83:0]  col_v;
    wire [391:0] weight;
    wire         tag_window;
    wire [10:0]  tag_x;
    wire         tag_occ;
    wire [10:0]  tag_row;

    window_path u_window (
        .core_clk             (clk),
        .core_reset           (reset),
        .cfg_width            (cfg_width),
        .cfg_height           (cfg_height),
        .cfg_position_weights (cfg_position_weights),
        .table_we             (table_we),
        .table_address        (table_address),
        .table_data           (table_data),
        .step_start           (step_start),
        .step_median_row      (step_median_row),
        .step_median_active   (step_median_active),
        .step_check_active    (step_check_active),
        .step_busy            (window_busy),
        .smp_valid            (smp_valid),
        .smp_x                (smp_x),
        .smp_y                (smp_y),
        .smp_c                (smp_c),
        .smp_u                (smp_u),
        .smp_v                (smp_v),
        .smp_occ              (smp_occ),
        .col_u                (col_u),
        .col_v                (col_v),
        .weight               (weight),
        .tag_window           (tag_window),
        .tag_x                (tag_x),
        .tag_occ              (tag_occ),
        .tag_row              (tag_row)
    );

    // MEDIANS
    localparam TAG_W = 24;

    wire [11:0]      median_u;
    wire [11:0]      median_v;
    wire             median_nonempty;
    wire [TAG_W-1:0] median_tag;

    wmedian_pair #(
        .TAG_W (TAG_W)
    ) u_median (
        .clk          (clk),
        .col_u        (col_u),
        .col_v        (col_v),
        .weight       (weight),
        .tag          ({tag_window, tag_occ, tag_row, tag_x}),
        .out_u        (median_u),
        .out_v        (median_v),
        .out_nonempty (median_nonempty),
        .out_tag      (median_tag)
    );

    wire        result_window = median_tag[23];
    wire        result_occ    = median_tag[22];
    wire [10:0] result_row    = median_tag[21:11];
    wire [10:0] result_x      = median_tag[10:0];

    // LINE BUFFER WRITE AND ROW COUNTS
    reg [10:0] count_occluded;
    reg [10:0] count_empty;

    wire [10:0] occluded_next = (result_x == 11'd0 ? 11'd0 : count_occluded) + {10'd0, result_occ};
    wire [10:0] empty_next    = (result_x == 11'd0 ? 11'd0 : count_empty) + {10'd0, !median_nonempty};

    always @(posedge clk) begin
        lb_we          <= 1'b0;
        row_done_event <= 1'b0;
        if (reset) begin
            count_occluded <= 11'd0;
            count_empty    <= 11'd0;
        end else if (result_window) begin
            lb_we   <= 1'b1;
            lb_bank <= result_row[0];
            lb_x    <= result_x;
            lb_word <= {median_nonempty, result_occ, median_v, median_u};
            count_occluded <= occluded_next;
            count_empty    <= empty_next;
            if (result_x + 11'd1 == cfg_width) begin
                row_done_event    <= 1'b1;
                row_done_row      <= result_row;
                row_done_occluded <= occluded_next;
                row_done_empty    <= empty_next;
            end
        end
    end

endmodule

`default_nettype wire
