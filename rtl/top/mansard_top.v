// Flow-refinement FPGA top level on the LFE5U-85F-8BG554.
`default_nettype none

module mansard_top #(
    parameter REACH = 9
) (
    input  wire       clk25,
    input  wire       reset_n,

    input  wire       rx_clk,
    input  wire [7:0] rx_data,
    output wire       tx_clk,
    output wire [3:0] tx_data,

    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq_n
);

    // CLOCKS AND RESETS
    wire core_clk, reg_clk, tx_eclk, tx_sclk, rx_sclk;
    wire core_reset, reg_reset, rx_reset, tx_reset;
    wire rx_eclk_stop, rx_gear_reset, tx_gear_reset;
    wire core_soft_reset, rx_soft_reset, tx_soft_reset;
    wire pll_tx_locked, rx_clock_present, rx_clock_lost, pll_core_unlocked;

    clock_reset u_clock_reset (
        .clk25                  (clk25),
        .reset_n                (reset_n),
        .rx_sclk                (rx_sclk),
        .rx_eclk_stop           (rx_eclk_stop),
        .rx_gear_reset          (rx_gear_reset),
        .soft_reset_core        (core_soft_reset),
        .soft_reset_rx          (rx_soft_reset),
        .soft_reset_tx          (tx_soft_reset),
        .pll_core_unlock_clear  (1'b0),
        .core_clk               (core_clk),
        .reg_clk                (reg_clk),
        .tx_eclk                (tx_eclk),
        .tx_sclk                (tx_sclk),
        .tx_gear_reset          (tx_gear_reset),
        .core_reset             (core_reset),
        .reg_reset              (reg_reset),
        .rx_reset               (rx_reset),
        .tx_reset               (tx_reset),
        .pll_core_locked        (),
        .pll_tx_locked          (pll_tx_locked),
        .rx_clock_present       (rx_clock_present),
        .rx_gear_done           (),
        .tx_gear_done           (),
        .rx_clock_lost          (rx_clock_lost),
        .core_in_reset          (),
        .rx_in_reset            (),
        .tx_in_reset            (),
        .pll_core_unlock_sticky (),
        .pll_core_unlocked      (pll_core_unlocked)
    );

    // RECEIVE
    wire [7:0]  dly_loadn, dly_move, dly_direction, align_word;
    wire [31:0] rx_nibble;

    rx_phy u_rx_phy (
        .rx_clk        (rx_clk),
        .rx_data       (rx_data),
        .eclk_stop     (rx_eclk_stop),
        .gear_reset    (rx_gear_reset),
        .rx_eclk       (),
        .rx_sclk       (rx_sclk),
        .dly_loadn     (dly_loadn),
        .dly_move      (dly_move),
        .dly_direction (dly_direction),
        .dly_cflag     (),
        .align_word    (align_word),
        .rx_nibble     (rx_nibble)
    );

    wire        fifo_valid, fifo_credit, fifo_in_reset;
    wire [65:0] fifo_data;
    wire        link_trained;
    wire        rx_frame_good, rx_crc_error, rx_framing_error;
    wire        link_test_rx, link_test_tx;
    wire        tap_command_valid;
    wire [63:0] tap_command;
    wire [7:0]  lane_report_valid;
    wire [383:0] lane_report;

    link_rx u_link_rx (
        .rx_clk             (rx_sclk),
        .rx_reset           (rx_reset),
        .rx_nibble          (rx_nibble),
        .dly_loadn          (dly_loadn),
        .dly_move           (dly_move),
        .dly_direction      (dly_direction),
        .align_word         (align_word),
        .lane_trained       (),
        .lane_tap           (),
        .link_trained       (link_trained),
        .stat_row_good      (),
        .stat_frame_good    (rx_frame_good),
        .stat_crc_error     (rx_crc_error),
        .stat_framing_error (rx_framing_error),
        .stat_restart       (),
        .stat_overflow      (),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_data),
        .fifo_credit        (fifo_credit),
        .fifo_in_reset      (fifo_in_reset),
        .rx_test_request    (link_test_rx),
        .tap_command_valid  (tap_command_valid),
        .tap_command        (tap_command),
        .reg_clk            (reg_clk),
        .reg_reset          (reg_reset),
        .lane_report_valid  (lane_report_valid),
        .lane_report        (lane_report)
    );

    // CONFIGURATION
    wire         apply_request, apply_busy, apply_loaded;
    wire         apply_handshake_request, apply_handshake_complete, apply_grant, apply_new;
    wire [10:0]  committed_width, committed_height;
    wire [15:0]  committed_line_period;
    wire [3:0]   committed_launch_lines;
    wire [25:0]  committed_threshold;
    wire [10:0]  table_read_address;
    wire [7:0]   table_read_data;
    wire         table_we;
    wire [8:0]   table_address;
    wire [7:0]   table_data;
    wire [10:0]  cfg_width, cfg_height;
    wire [15:0]  cfg_line_period;
    wire [3:0]   cfg_launch_lines;
    wire [25:0]  cfg_threshold;
    wire [391:0] cfg_position_weights;
    wire         cfg_ready;

    cfg_apply #(
        .REACH (REACH)
    ) u_cfg_apply (
        .clk                      (core_clk),
        .reset                    (core_reset),
        .apply_request            (apply_request),
        .apply_busy               (apply_busy),
        .apply_loaded             (apply_loaded),
        .apply_done               (),
        .apply_handshake_request  (apply_handshake_request),
        .apply_handshake_complete (apply_handshake_complete),
        .apply_grant              (apply_grant),
        .apply_new                (apply_new),
        .committed_width          (committed_width),
        .committed_height         (committed_height),
        .committed_line_period    (committed_line_period),
        .committed_launch_lines   (committed_launch_lines),
        .committed_threshold      (committed_threshold),
        .table_read_address       (table_read_address),
        .table_read_data          (table_read_data),
        .table_we                 (table_we),
        .table_address            (table_address),
        .table_data               (table_data),
        .cfg_width                (cfg_width),
        .cfg_height               (cfg_height),
        .cfg_line_period          (cfg_line_period),
        .cfg_launch_lines         (cfg_launch_lines),
        .cfg_threshold            (cfg_threshold),
        .cfg_position_weights     (cfg_position_weights),
        .cfg_ready                (cfg_ready)
    );

    // CORE
    wire        lb_we, lb_bank;
    wire [10:0] lb_x;
    wire [25:0] lb_word;
    wire        launch_req, launch_ack, launch_blocked, launch_valid, launch_last;
    wire        launch_sent;
    wire [10:0] launch_row, launch_width;
    wire [15:0] launch_frame;
    wire        stat_event;
    wire [15:0] stat_frame, stat_rows, stat_dropped;
    wire [31:0] stat_occluded, stat_invalid;

    core_top #(
        .REACH (REACH)
    ) u_core (
        .clk                  (core_clk),
        .reset                (core_reset),
        .fifo_valid           (fifo_valid),
        .fifo_data            (fifo_data),
        .fifo_credit          (fifo_credit),
        .link_fault           (fifo_in_reset),
        .cfg_width            (cfg_width),
        .cfg_height           (cfg_height),
        .cfg_line_period      (cfg_line_period),
        .cfg_launch_lines     (cfg_launch_lines),
        .cfg_threshold        (cfg_threshold),
        .cfg_position_weights (cfg_position_weights),
        .cfg_ready            (cfg_ready),
        .table_we             (table_we),
        .table_address        (table_address),
        .table_data           (table_data),
        .apply_request        (apply_request),
        .apply_busy           (apply_busy),
        .apply_loaded         (apply_loaded),
        .lb_we                (lb_we),
        .lb_bank              (lb_bank),
        .lb_x                 (lb_x),
        .lb_word              (lb_word),
        .launch_req           (launch_req),
        .launch_ack           (launch_ack),
        .launch_sent          (launch_sent),
        .launch_blocked       (launch_blocked),
        .launch_row           (launch_row),
        .launch_frame         (launch_frame),
        .launch_valid         (launch_valid),
        .launch_width         (launch_width),
        .launch_last          (launch_last),
        .stat_event           (stat_event),
        .stat_frame           (stat_frame),
        .stat_occluded        (stat_occluded),
        .stat_invalid         (stat_invalid),
        .stat_rows            (stat_rows),
        .stat_dropped         (stat_dropped),
        .frame_error          ()
    );

    // TRANSMIT
    wire [15:0] tx_half;
    wire        tx_packet_end, tx_frame_end, tx_frame_unsent;
    wire [10:0] tx_packet_row;

    link_tx u_link_tx (
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .lb_we         (lb_we),
        .lb_bank       (lb_bank),
        .lb_x          (lb_x),
        .lb_word       (lb_word),
        .launch_req    (launch_req),
        .launch_ack    (launch_ack),
        .launch_blocked (launch_blocked),
        .launch_row    (launch_row),
        .launch_frame  (launch_frame),
        .launch_valid  (launch_valid),
        .launch_width  (launch_width),
        .launch_last   (launch_last),
        .launch_sent   (launch_sent),
        .tx_test_request (link_test_tx),
        .tx_clk        (tx_sclk),
        .tx_reset      (tx_reset),
        .tx_half       (tx_half),
        .tx_packet_end (tx_packet_end),
        .tx_packet_row (tx_packet_row),
        .tx_frame_end  (tx_frame_end),
        .tx_frame_unsent (tx_frame_unsent)
    );

    tx_phy u_tx_phy (
        .tx_eclk    (tx_eclk),
        .tx_sclk    (tx_sclk),
        .gear_reset (tx_gear_reset),
        .tx_half    (tx_half),
        .tx_clk     (tx_clk),
        .tx_data    (tx_data)
    );

    // HOST PORT
    wire spi_miso_out, spi_miso_enable, irq_active;

    ctrl_top #(
        .REACH (REACH)
    ) u_ctrl (
        .reg_clk                  (reg_clk),
        .reg_reset                (reg_reset),
        .pll_core_unlocked        (pll_core_unlocked),
        .core_clk                 (core_clk),
        .core_reset               (core_reset),
        .rx_sclk                  (rx_sclk),
        .rx_reset                 (rx_reset),
        .tx_sclk                  (tx_sclk),
        .tx_reset                 (tx_reset),
        .spi_sck                  (spi_sck),
        .spi_cs_n                 (spi_cs_n),
        .spi_mosi                 (spi_mosi),
        .spi_miso                 (spi_miso_out),
        .spi_miso_enable          (spi_miso_enable),
        .irq_active               (irq_active),
        .core_soft_reset          (core_soft_reset),
        .rx_soft_reset            (rx_soft_reset),
        .tx_soft_reset            (tx_soft_reset),
        .pll_tx_locked            (pll_tx_locked),
        .rx_clock_present         (rx_clock_present),
        .link_trained             (link_trained),
        .rx_clock_loss_event      (rx_clock_lost),
        .rx_frame_event           (rx_frame_good),
        .rx_crc_error_event       (rx_crc_error),
        .rx_framing_error_event   (rx_framing_error),
        .tx_frame_event           (tx_packet_end && tx_packet_row == 11'd0),
        .tx_row_event             (tx_packet_end),
        .tx_frame_end_event       (tx_frame_end),
        .tx_frame_unsent_event    (tx_frame_unsent),
        .stat_event               (stat_event),
        .stat_frame               (stat_frame),
        .stat_occluded            (stat_occluded),
        .stat_invalid             (stat_invalid),
        .stat_rows                (stat_rows),
        .stat_dropped             (stat_dropped),
        .apply_handshake_request  (apply_handshake_request),
        .apply_handshake_complete (apply_handshake_complete),
        .apply_grant              (apply_grant),
        .apply_new                (apply_new),
        .committed_width          (committed_width),
        .committed_height         (committed_height),
        .committed_line_period    (committed_line_period),
        .committed_launch_lines   (committed_launch_lines),
        .committed_threshold      (committed_threshold),
        .table_read_address       (table_read_address),
        .table_read_data          (table_read_data),
        .link_test_rx             (link_test_rx),
        .link_test_tx             (link_test_tx),
        .tap_command_valid        (tap_command_valid),
        .tap_command              (tap_command),
        .lane_report_valid        (lane_report_valid),
        .lane_report              (lane_report)
    );

    assign spi_miso = spi_miso_enable ? spi_miso_out : 1'bz;
    assign irq_n    = irq_active ? 1'b0 : 1'bz;

endmodule

`default_nettype wire
