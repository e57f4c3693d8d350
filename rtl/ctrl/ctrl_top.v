// Host register port with configuration commit, counters and interrupt.
`default_nettype none

module ctrl_top #(
    parameter REACH = 8
) (
    // CLOCKS AND RESETS
    input  wire         reg_clk,
    input  wire         reg_reset,
    input  wire         pll_core_unlocked,     // asynchronous, resets the SPI transaction only
    // Each domain reset also feeds the status synchronizer as a level (see
    // STATUS SYNCHRONIZERS).
    input  wire         core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire         core_reset,
    input  wire         rx_sclk,
    input  wire         rx_reset,
    input  wire         tx_sclk,
    input  wire         tx_reset,
    /* verilator lint_on SYNCASYNCNET */

    // SPI PINS
    input  wire         spi_sck,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         spi_miso_enable,
    output reg          irq_active,

    // SOFT RESET REQUESTS
    output reg          core_soft_reset,
    output reg          rx_soft_reset,
    output reg          tx_soft_reset,

    // STATUS LEVELS
    input  wire         pll_tx_locked,
    input  wire         rx_clock_present,
    input  wire         link_trained,

    // COUNTED EVENTS
    input  wire         rx_clock_loss_event,   // reg_clk
    input  wire         rx_frame_event,        // rx_sclk
    input  wire         rx_crc_error_event,    // rx_sclk
    input  wire         rx_framing_error_event,// rx_sclk
    input  wire         tx_frame_event,        // tx_sclk
    input  wire         tx_row_event,          // tx_sclk
    input  wire         tx_frame_end_event,    // tx_sclk, last launch of a frame left
    input  wire         tx_frame_unsent_event, // tx_sclk, last launch of a frame not sent

    // CORE FRAME STATISTICS (core_clk)
    input  wire         stat_event,
    input  wire [15:0]  stat_frame,
    input  wire [31:0]  stat_occluded,
    input  wire [31:0]  stat_invalid,
    input  wire [15:0]  stat_rows,
    input  wire [15:0]  stat_dropped,

    // APPLY HANDSHAKE
    input  wire         apply_handshake_request,   // core_clk
    input  wire         apply_handshake_complete,  // core_clk
    output reg          apply_grant,
    output reg          apply_new,

    // COMMITTED SHADOW, STABLE WHILE GRANTED
    output reg  [10:0]  committed_width,
    output reg  [10:0]  committed_height,
    output reg  [15:0]  committed_line_period,
    output reg  [3:0]   committed_launch_lines,
    output reg  [25:0]  committed_threshold,

    // TABLE MEMORY PORT B (core_clk)
    input  wire [10:0]  table_read_address,
    output wire [7:0]   table_read_data,

    // LINK TEST
    output reg          link_test_rx,          // LINK_TEST.RX_PRBS
    output reg          link_test_tx,          // LINK_TEST.TX_PRBS
    output wire         tap_command_valid,     // rx_sclk
    output wire [63:0]  tap_command,           // rx_sclk, [63:56] lane mask, 7 bits a lane below
    input  wire [7:0]   lane_report_valid,
    input  wire [383:0] lane_report            // 48 bits a lane
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;

    localparam [7:0] STATUS_OK              = 8'hA0;
    localparam [7:0] STATUS_BUSY            = 8'hA1;
    localparam [7:0] STATUS_DOMAIN_IN_RESET = 8'hA2;
    localparam [7:0] STATUS_BAD_ADDRESS     = 8'hA3;
    localparam [7:0] STATUS_ABORTED         = 8'hA4;
    localparam [7:0] STATUS_BAD_VALUE       = 8'hA5;
    localparam [7:0] STATUS_BAD_COMMAND     = 8'hA6;

    localparam [7:0]  RELEASE        = 8'h31;   // major and minor nibbles, release 3.1
    localparam [31:0] IDENTIFICATION = {16'h4D46, RELEASE, REACH[7:0]};
    localparam [31:0] LAUNCH_MIN     = REACH + 5;
    localparam [3:0]  LAUNCH_DEFAULT = LAUNCH_MIN[3:0];

    localparam [1:0] APPLY_INIT    = 2'd0;
    localparam [1:0] APPLY_IDLE    = 2'd1;
    localparam [1:0] APPLY_GRANTED = 2'd2;

    localparam [31:0] IRQ_ENABLE_DEFAULT = 32'h0000_0004;

    localparam [5:0]  CYCLES_PER_US = 6'd50;    // reg_clk

    // SPI RESET
    // A PLL_CORE unlock clears the transaction state at once and never the
    // registers. The release is synchronous to reg_clk.
    //
    // After an unlock the slave stays in reset for two reg_clk edges once the
    // clock runs again, so that its pin synchronizers hold samples taken after
    // the relock before it looks at CS_N. After a register reset it stays in
    // reset for one edge only: the pin synchronizers kept sampling through the
    // reset, so on its first edge the slave sees CS_N as it was on the edge
    // that ended the reset, and an access whose CS_N falls in the first
    // reg_clk cycle after the reset is served.
    wire spi_reset_request = pll_core_unlocked | reg_reset;
    reg  spi_unlock_stage;
    reg  spi_reset;

    always @(posedge reg_clk or posedge pll_core_unlocked) begin
        if (pll_core_unlocked)
            spi_unlock_stage <= 1'b1;
        else
            spi_unlock_stage <= 1'b0;
    end

    always @(posedge reg_clk or posedge spi_reset_request) begin
        if (spi_reset_request)
            spi_reset <= 1'b1;
        else
            spi_reset <= spi_unlock_stage;
    end

    // PLL_CORE UNLOCK CAPTURE
    // reg_clk stops while PLL_CORE is unlocked, so the unlock is caught by an
    // asynchronous set and read back once the clock runs again.
    reg  register_running;
    reg  unlock_capture;
    wire unlock_seen;

    always @(posedge reg_clk or posedge pll_core_unlocked) begin
        if (pll_core_unlocked)
            unlock_capture <= 1'b1;
        else if (!register_running || unlock_seen)
            unlock_capture <= 1'b0;
    end

    sync_bit unlock_sync (.clk(reg_clk), .reset(reg_reset), .in(unlock_capture), .out(unlock_seen));

    // STATUS SYNCHRONIZERS
    wire pll_core_locked_sync;
    wire pll_tx_locked_sync;
    wire rx_clock_present_sync;
    wire link_trained_sync;
    wire core_in_reset;
    wire rx_in_reset;
    wire tx_in_reset;
    wire apply_request_sync;
    wire apply_complete_sync;

    sync_bit pll_core_sync     (.clk(reg_clk), .reset(reg_reset), .in(!pll_core_unlocked),       .out(pll_core_locked_sync));
    sync_bit pll_tx_sync       (.clk(reg_clk), .reset(reg_reset), .in(pll_tx_locked),            .out(pll_tx_locked_sync));
    sync_bit rx_clock_sync     (.clk(reg_clk), .reset(reg_reset), .in(rx_clock_present),         .out(rx_clock_present_sync));
    sync_bit link_trained_sync_bit (.clk(reg_clk), .reset(reg_reset), .in(link_trained),         .out(link_trained_sync));
    // Each domain reset is the output flop of its reset synchronizer (in
    // rtl/top), so it crosses like any other level. It falls on the edge that
    // ends the reset, so a sample taken in the domain's first cycle after the
    // reset already reads it released.
    sync_bit core_reset_sync   (.clk(reg_clk), .reset(reg_reset), .in(core_reset),               .out(core_in_reset));
    sync_bit rx_reset_sync     (.clk(reg_clk), .reset(reg_reset), .in(rx_reset),                 .out(rx_in_reset));
    sync_bit tx_reset_sync     (.clk(reg_clk), .reset(reg_reset), .in(tx_reset),                 .out(tx_in_reset));
    sync_bit apply_request_sync_bit  (.clk(reg_clk), .reset(reg_reset), .in(apply_handshake_request),  .out(apply_request_sync));
    sync_bit apply_complete_sync_bit (.clk(reg_clk), .reset(reg_reset), .in(apply_handshake_complete), .out(apply_complete_sync));

    // SPI SLAVE
    wire        access_begin;
    wire        access_end;
    wire        address_event;
    wire        data_event;
    wire [7:0]  command;
    wire [15:0] address;
    wire [31:0] write_data;
    reg  [31:0] response_data;
    reg  [7:0]  response_status;

    spi_slave slave (
        .clk             (reg_clk),
        .reset           (spi_reset),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .access_begin    (access_begin),
        .access_end      (access_end),
        .address_event   (address_event),
        .data_event      (data_event),
        .command         (command),
        .address         (address),
        .write_data      (write_data),
        .response_data   (response_data),
        .response_status (response_status)
    );

    // MISO is enabled straight from the pin so that it releases the line as
    // soon as CS_N rises.
    assign spi_miso_enable = !spi_cs_n;

    // COUNTER CROSSINGS
    wire        rx_increment_valid;
    wire [23:0] rx_increment;
    wire        tx_increment_valid;
    wire [31:0] tx_increment;
    wire        stat_arrived;
    wire [111:0] stat_word;

    event_cross #(.COUNT(3)) rx_counts (
        .source_clk       (rx_sclk),
        .source_reset     (rx_reset),
        .source_event     ({rx_framing_error_event, rx_crc_error_event, rx_frame_event}),
        .target_clk       (reg_clk),
        .target_reset     (reg_reset),
        .target_valid     (rx_increment_valid),
        .target_increment (rx_increment)
    );

    // The transmit events take one register on their way, so the framer
    // flops that make them are not pulled over to the count logic and the
    // long route has a cycle of its own.
    reg [3:0] tx_events;

    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset)
            tx_events <= 4'd0;
        else
            tx_events <= {tx_frame_unsent_event, tx_frame_end_event, tx_row_event, tx_frame_event};

    event_cross #(.COUNT(4)) tx_counts (
        .source_clk       (tx_sclk),
        .source_reset     (tx_reset),
        .source_event     (tx_events),
        .target_clk       (reg_clk),
        .target_reset     (reg_reset),
        .target_valid     (tx_increment_valid),
        .target_increment (tx_increment)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    hold_cross #(.WIDTH(112)) core_stats (
        .source_clk   (core_clk),
        .source_reset (core_reset),
        .source_load  (stat_event),
        .source_data  ({stat_frame, stat_occluded, stat_invalid, stat_rows, stat_dropped}),
        .source_idle  (),
        .target_clk   (reg_clk),
        .target_reset (reg_reset),
        .target_valid (stat_arrived),
        .target_data  (stat_word)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // TAP COMMAND CROSSING
    wire        tap_idle;
    reg         tap_load;
    reg  [63:0] tap_word;

    hold_cross #(.WIDTH(64)) tap_cross (
        .source_clk   (reg_clk),
        .source_reset (reg_reset),
        .source_load  (tap_load),
        .source_data  (tap_word),
        .source_idle  (tap_idle),
        .target_clk   (rx_sclk),
        .target_reset (rx_reset),
        .target_valid (tap_command_valid),
        .target_data  (tap_command)
    );

    // TABLE MEMORY
    // Banks: 0 staging range table, 1 committed range table, 2 staging
    // position weights, 3 committed position weights.
    reg        port_a_enable;
    reg        port_a_write;
    reg [10:0] port_a_address;
    reg [7:0]  port_a_write_data;
    wire [7:0] port_a_read_data;

    staging_memory table_block (
        .clock_a      (reg_clk),
        .enable_a     (port_a_enable),
        .write_a      (port_a_write),
        .address_a    (port_a_address),
        .write_data_a (port_a_write_data),
        .read_data_a  (port_a_read_data),
        .clock_b      (core_clk),
        .address_b    (table_read_address),
        .read_data_b  (table_read_data)
    );

    // STAGING REGISTERS
    reg [10:0]  staging_width;
    reg [10:0]  staging_height;
    reg [15:0]  staging_line_period;
    reg [3:0]   staging_launch_lines;
    reg [25:0]  staging_threshold;

    // CONTROL, STATUS AND INTERRUPT STATE
    reg [31:0] irq_status;
    reg [31:0] irq_enable;
    reg        unlock_sticky;
    reg        aborted_sticky;
    reg        abort_report;              // next access answers ABORTED
    reg        access_marker;             // an access is open and not past its last data bit
    reg        pll_tx_locked_last;

    // COMMIT STATE
    reg [1:0]  apply_state;
    reg        apply_outstanding;         // committed, not yet applied by the core
    reg        commit_start_due;          // shadow and bank copy wait for an idle handshake
    reg        copy_running;
    reg        copy_read_issued;
    reg [9:0]  copy_index;                // [9] selects the weight banks
    reg [10:0] init_index;

    wire commit_pending = apply_state == APPLY_INIT || apply_outstanding ||
                          commit_start_due || copy_running;
    reg  progress_last;               // commit in progress, one cycle back

    // COUNTERS
    reg [31:0] live_input_frames;
    reg [31:0] live_crc_errors;
    reg [31:0] live_framing_errors;
    reg [31:0] live_clock_losses;
    reg [31:0] live_output_frames;
    reg [31:0] live_output_rows;
    reg [31:0] snapshot [0:12];
    reg        stat_publish;
    reg        stat_waiting;              // statistics held until the frame's last launch has left
    reg        snapshot_request;
    reg [31:0] live_frame_timeouts;
    reg [111:0] stat_published;           // statistics a snapshot shows

    // LINK TEST AND LANE FIGURES
    reg [19:0] frame_timeout;
    reg [6:0]  written_tap [0:7];
    reg [7:0]  tap_written;               // a tap was written since the mode was entered
    reg [6:0]  trained_tap [0:7];         // chosen tap of the last completed training
    reg [7:0]  lane_trained_once;
    reg        tap_send_due;              // kept taps wait for an idle crossing
    reg        rx_in_reset_last;
    reg [30:0] live_lane_state     [0:7]; // lane report [47:17]
    reg [31:0] live_lane_trainings [0:7];
    reg [31:0] live_lane_errors    [0:7];
    reg [47:0] live_lane_bits      [0:7];
    reg [30:0] snapshot_lane_state     [0:7];
    reg [31:0] snapshot_lane_trainings [0:7];
    reg [31:0] snapshot_lane_errors    [0:7];
    reg [47:0] snapshot_lane_bits      [0:7];

    // FRAME WATCHDOG
    reg [5:0]  watchdog_prescale;
    reg [19:0] watchdog_remaining;        // whole microseconds to the expiry
    reg        watchdog_running;

    // ADDRESS DECODE
    wire        is_identification   = address == 16'h0000;
    wire        is_control          = address == 16'h0001;
    wire        is_status           = address == 16'h0002;
    wire        is_irq_status       = address == 16'h0003;
    wire        is_irq_enable       = address == 16'h0004;
    wire        is_link_test        = address == 16'h0005;
    wire        is_frame_timeout    = address == 16'h0006;
    wire        is_staging_scalar   = address >= 16'h0010 && address <= 16'h0014;
    wire        is_weight           = address >= 16'h0040 && address <= 16'h0070;
    wire        is_committed_scalar = address >= 16'h0110 && address <= 16'h0114;
    wire        is_committed_weight = address >= 16'h0140 && address <= 16'h0170;
    wire        is_counter          = address >= 16'h0200 && address <= 16'h020C;
    wire        is_lane             = address[15:7] == 9'h006 && address[3:0] <= 4'd6;
    wire        is_lane_tap         = is_lane && address[3:0] == 4'd0;
    wire [2:0]  lane_index          = address[6:4];
    wire        is_table            = address[15:10] == 6'b000100;
    wire        is_memory           = is_table || is_weight || is_committed_weight;
    wire        is_staging_memory   = (is_table && !address[9]) || is_weight;
    wire [10:0] memory_address      = is_table ? {1'b0, address[9:0]}
                                               : {1'b1, address[8], 3'b000, address[5:0]};
    wire [3:0]  counter_index       = address[3:0];

    wire readable = is_identification || is_control || is_status || is_irq_status ||
                    is_irq_enable || is_link_test || is_frame_timeout || is_staging_scalar ||
                    is_committed_scalar || is_counter || is_lane || is_memory;
    wire writable = is_control || is_status || is_irq_status || is_irq_enable ||
                    is_link_test || is_frame_timeout || is_staging_scalar ||
                    is_staging_memory || is_lane_tap;
    wire staging_target = is_staging_scalar || is_staging_memory;

    wire counter_in_reset =
        (is_counter && ((counter_index >= 4'd1 && counter_index <= 4'd3 && rx_in_reset) ||
                        (counter_index >= 4'd5 && counter_index <= 4'd6 && tx_in_reset) ||
                        (counter_index >= 4'd7 && counter_index <= 4'd11 && core_in_reset))) ||
        (is_lane && !is_lane_tap && rx_in_reset);

    // READ MULTIPLEXER
    wire [30:0] lane_state = snapshot_lane_state[lane_index];
    reg  [31:0] register_value;
    always @(*) begin
        register_value = 32'd0;
        if (is_identification)
            register_value = IDENTIFICATION;
        if (is_control)
            register_value = {25'd0, tx_soft_reset, rx_soft_reset, core_soft_reset, 4'd0};
        if (is_status)
            register_value = {22'd0, aborted_sticky, unlock_sticky, tx_in_reset, rx_in_reset,
                              core_in_reset, commit_pending, link_trained_sync,
                              rx_clock_present_sync, pll_tx_locked_sync, pll_core_locked_sync};
        if (is_irq_status)
            register_value = irq_status;
        if (is_irq_enable)
            register_value = irq_enable;
        if (is_link_test)
            register_value = {30'd0, link_test_tx, link_test_rx};
        if (is_frame_timeout)
            register_value = {12'd0, frame_timeout};
        if (is_staging_scalar) begin
            case (address[2:0])
                3'd0:    register_value = {21'd0, staging_width};
                3'd1:    register_value = {21'd0, staging_height};
                3'd2:    register_value = {16'd0, staging_line_period};
                3'd3:    register_value = {28'd0, staging_launch_lines};
                default: register_value = {6'd0, staging_threshold};
            endcase
        end
        if (is_committed_scalar) begin
            case (address[2:0])
                3'd0:    register_value = {21'd0, committed_width};
                3'd1:    register_value = {21'd0, committed_height};
                3'd2:    register_value = {16'd0, committed_line_period};
                3'd3:    register_value = {28'd0, committed_launch_lines};
                default: register_value = {6'd0, committed_threshold};
            endcase
        end
        if (is_counter)
            register_value = snapshot[counter_index];
        if (is_lane) begin
            case (address[2:0])
                3'd0:    register_value = {23'd0, tap_written[lane_index], 1'b0, written_tap[lane_index]};
                3'd1:    register_value = {22'd0, lane_state[8:7], 1'b0, lane_state[6:0]};
                3'd2:    register_value = {9'd0, lane_state[30:16], 1'b0, lane_state[15:9]};
                3'd3:    register_value = snapshot_lane_trainings[lane_index];
                3'd4:    register_value = snapshot_lane_errors[lane_index];
                3'd5:    register_value = snapshot_lane_bits[lane_index][31:0];
                default: register_value = {16'd0, snapshot_lane_bits[lane_index][47:32]};
            endcase
        end
    end

    // ACCESS DECISIONS
    wire command_read  = command == COMMAND_READ;
    wire command_write = command == COMMAND_WRITE;

    reg [7:0] read_status;
    always @(*) begin
        if (abort_report)
            read_status = STATUS_ABORTED;
        else if (!command_read)
            read_status = STATUS_BAD_COMMAND;
        else if (!readable)
            read_status = STATUS_BAD_ADDRESS;
        else if (counter_in_reset)
            read_status = STATUS_DOMAIN_IN_RESET;
        else if (is_memory && apply_state == APPLY_INIT)
            read_status = STATUS_BUSY;
        else
            read_status = STATUS_OK;
    end

    reg value_bad;
    always @(*) begin
        value_bad = 1'b0;
        if (is_staging_scalar) begin
            case (address[2:0])
                3'd0:    value_bad = write_data > 32'd1280 || write_data < 32'd16 || write_data[0];
                3'd1:    value_bad = write_data > 32'd720 || write_data < 32'd16 || write_data[0];
                3'd2:    value_bad = write_data > 32'd65535 || write_data == 32'd0;
                3'd3:    value_bad = write_data != LAUNCH_MIN;
                default: value_bad = write_data > 32'h03FF_FFFF;
            endcase
        end
        if (is_staging_memory)
            value_bad = write_data > 32'd255;
        if (is_link_test)
            value_bad = write_data > 32'd3;
        if (is_frame_timeout)
            value_bad = write_data > 32'h000F_FFFF;
        if (is_lane_tap)
            value_bad = write_data > 32'd127;
    end

    reg [7:0] write_status;
    always @(*) begin
        if (abort_report)
            write_status = STATUS_ABORTED;
        else if (!writable)
            write_status = STATUS_BAD_ADDRESS;
        else if (is_lane_tap && rx_in_reset)
            write_status = STATUS_DOMAIN_IN_RESET;
        else if ((commit_pending && (staging_target || (is_control && write_data[0]))) ||
                 (is_lane_tap && (!link_test_rx || !tap_idle)))
            write_status = STATUS_BUSY;
        else if (value_bad)
            write_status = STATUS_BAD_VALUE;
        else
            write_status = STATUS_OK;
    end

    wire write_now = data_event && command_write && write_status == STATUS_OK;

    // TAP COMMANDS
    // A LANE_TAP write sends its own lane. Entry to the receive test mode and
    // the end of an rx reset inside it send every lane with a kept tap.
    wire       tap_write  = write_now && is_lane_tap;
    wire       test_entry = write_now && is_link_test && write_data[0] && !link_test_rx;
    wire       test_exit  = write_now && is_link_test && !write_data[0] && link_test_rx;
    wire [7:0] kept_mask  = tap_written | lane_trained_once;

    integer tap_lane;
    always @(*) begin
        tap_load        = tap_write || (tap_send_due && tap_idle && kept_mask != 8'd0);
        tap_word[63:56] = tap_write ? 8'd1 << lane_index : kept_mask;
        for (tap_lane = 0; tap_lane < 8; tap_lane = tap_lane + 1) begin
            if (tap_write && lane_index == tap_lane[2:0])
                tap_word[7*tap_lane +: 7] = write_data[6:0];
            else if (tap_written[tap_lane])
                tap_word[7*tap_lane +: 7] = written_tap[tap_lane];
            else
                tap_word[7*tap_lane +: 7] = trained_tap[tap_lane];
        end
    end

    // WATCHDOG DECISIONS
    // The receive test mode holds the timer at its restart value, so the exit
    // from the mode restarts it as well.
    wire watchdog_restart = (rx_increment_valid && rx_increment[7:0] != 8'd0) ||
                            (write_now && is_frame_timeout);
    wire watchdog_tick    = watchdog_prescale == CYCLES_PER_US - 6'd1;
    wire watchdog_expiry  = watchdog_running && watchdog_tick && watchdog_remaining == 20'd1 &&
                            !watchdog_restart && !link_test_rx && rx_clock_present_sync;

    // TABLE PORT A ARBITRATION
    // A host access takes the port in its own cycle and the engines wait.
    wire host_table_read  = address_event && command_read && is_memory;
    wire host_table_write = write_now && is_staging_memory;
    wire port_free        = !host_table_read && !host_table_write;

    always @(*) begin
        port_a_enable     = 1'b0;
        port_a_write      = 1'b0;
        port_a_address    = memory_address;
        port_a_write_data = write_data[7:0];
        if (host_table_read) begin
            port_a_enable = 1'b1;
        end else if (host_table_write) begin
            port_a_enable = 1'b1;
            port_a_write  = 1'b1;
        end else if (apply_state == APPLY_INIT) begin
            port_a_enable     = 1'b1;
            port_a_write      = 1'b1;
            port_a_address    = init_index;
            port_a_write_data = init_index[10] ? 8'hFF : ~init_index[8:1];
        end else if (copy_running) begin
            port_a_enable     = 1'b1;
            port_a_write      = copy_read_issued;
            port_a_address    = {copy_index[9], copy_read_issued, copy_index[8:0]};
            port_a_write_data = port_a_read_data;
        end
    end

    // REGISTER DOMAIN STATE
    reg        read_stage;
    reg        read_from_memory;
    reg [7:0]  read_status_hold;
    reg [31:0] read_value_hold;

    wire commit_in_progress = apply_outstanding || commit_start_due || copy_running;
    wire publish            = stat_publish || snapshot_request;
    wire tx_frame_ended     = tx_increment_valid && tx_increment[23:16] != 8'd0;
    wire tx_frame_unsent    = tx_increment_valid && tx_increment[31:24] != 8'd0;
    wire abort_now          = spi_reset && access_marker && register_running;

    // A host snapshot shows a frame's statistics from their arrival, as
    // release 2.1 did. While LINK_TEST.TX_PRBS is set, a frame's last launch
    // may be answered unsent, so the statistics are shown only once the
    // transmitter has reported the frame's end.
    wire         stat_shown = stat_arrived && !link_test_tx;
    wire [111:0] last_frame = stat_shown || stat_publish ? stat_word : stat_published;

    wire [31:0] irq_events = {24'd0,
                              watchdog_expiry,
                              pll_tx_locked_last && !pll_tx_locked_sync,
                              rx_clock_loss_event,
                              rx_increment_valid && (rx_increment[23:8] != 16'd0),
                              abort_now,
                              unlock_seen && register_running,
                              progress_last && !commit_in_progress,
                              publish};

    integer slot;
    integer lane;
    always @(posedge reg_clk or posedge reg_reset) begin
        if (reg_reset) begin
            register_running     <= 1'b0;
            irq_active           <= 1'b0;
            core_soft_reset      <= 1'b0;
            rx_soft_reset        <= 1'b0;
            tx_soft_reset        <= 1'b0;
            apply_grant          <= 1'b0;
            apply_new            <= 1'b0;
            committed_width      <= 11'd1280;
            committed_height     <= 11'd720;
            committed_line_period <= 16'd2000;
            committed_launch_lines <= LAUNCH_DEFAULT;
            committed_threshold  <= 26'd256;
            staging_width        <= 11'd1280;
            staging_height       <= 11'd720;
            staging_line_period  <= 16'd2000;
            staging_launch_lines <= LAUNCH_DEFAULT;
            staging_threshold    <= 26'd256;
            irq_status           <= 32'd0;
            irq_enable           <= IRQ_ENABLE_DEFAULT;
            unlock_sticky        <= 1'b0;
            aborted_sticky       <= 1'b0;
            abort_report         <= 1'b0;
            access_marker        <= 1'b0;
            pll_tx_locked_last   <= 1'b0;
            apply_state          <= APPLY_INIT;
            apply_outstanding    <= 1'b0;
            commit_start_due     <= 1'b0;
            copy_running         <= 1'b0;
            copy_read_issued     <= 1'b0;
            copy_index           <= 10'd0;
            init_index           <= 11'd0;
            progress_last        <= 1'b0;
            live_input_frames    <= 32'd0;
            live_crc_errors      <= 32'd0;
            live_framing_errors  <= 32'd0;
            live_clock_losses    <= 32'd0;
            live_output_frames   <= 32'd0;
            live_output_rows     <= 32'd0;
            for (slot = 0; slot < 13; slot = slot + 1)
                snapshot[slot] <= 32'd0;
            stat_publish         <= 1'b0;
            stat_waiting         <= 1'b0;
            snapshot_request     <= 1'b0;
            live_frame_timeouts  <= 32'd0;
            stat_published       <= 112'd0;
            link_test_rx         <= 1'b0;
            link_test_tx         <= 1'b0;
            frame_timeout        <= 20'd0;
            tap_written          <= 8'd0;
            lane_trained_once    <= 8'd0;
            tap_send_due         <= 1'b0;
            rx_in_reset_last     <= 1'b0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                written_tap[lane]             <= 7'd0;
                trained_tap[lane]             <= 7'd0;
                live_lane_state[lane]         <= 31'd0;
                live_lane_trainings[lane]     <= 32'd0;
                live_lane_errors[lane]        <= 32'd0;
                live_lane_bits[lane]          <= 48'd0;
                snapshot_lane_state[lane]     <= 31'd0;
                snapshot_lane_trainings[lane] <= 32'd0;
                snapshot_lane_errors[lane]    <= 32'd0;
                snapshot_lane_bits[lane]      <= 48'd0;
            end
            watchdog_prescale    <= 6'd0;
            watchdog_remaining   <= 20'd0;
            watchdog_running     <= 1'b0;
            read_stage           <= 1'b0;
            read_from_memory     <= 1'b0;
            read_status_hold     <= 8'd0;
            read_value_hold      <= 32'd0;
            response_data        <= 32'd0;
            response_status      <= 8'd0;
        end else begin
            register_running    <= 1'b1;
            pll_tx_locked_last  <= pll_tx_locked_sync;
            progress_last <= commit_in_progress;
            rx_in_reset_last    <= rx_in_reset;
            irq_active          <= |(irq_status & irq_enable);

            // ACCESS MARKER AND ABORT
            if (access_begin)
                access_marker <= 1'b1;
            if (data_event || access_end)
                access_marker <= 1'b0;
            if (abort_now) begin
                access_marker  <= 1'b0;
                aborted_sticky <= 1'b1;
                abort_report   <= 1'b1;
            end
            if (address_event && !command_write)
                abort_report <= 1'b0;
            if (data_event && command_write)
                abort_report <= 1'b0;

            // READ PIPELINE
            if (address_event) begin
                read_stage       <= 1'b1;
                read_from_memory <= is_memory;
                read_value_hold  <= register_value;
                read_status_hold <= command_write ? 8'h00 : read_status;
            end
            if (read_stage) begin
                read_stage      <= 1'b0;
                response_status <= read_status_hold;
                if (read_status_hold != STATUS_OK)
                    response_data <= 32'd0;
                else if (read_from_memory)
                    response_data <= {24'd0, port_a_read_data};
                else
                    response_data <= read_value_hold;
            end

            // WRITES
            if (data_event && command_write)
                response_status <= write_status;

            if (write_now) begin
                if (is_control) begin
                    core_soft_reset <= write_data[4];
                    rx_soft_reset   <= write_data[5];
                    tx_soft_reset   <= write_data[6];
                    if (write_data[0]) begin
                        apply_outstanding <= 1'b1;
                        commit_start_due  <= 1'b1;
                    end
                    if (write_data[1])
                        snapshot_request <= 1'b1;
                end
                if (is_status) begin
                    if (write_data[8])
                        unlock_sticky <= 1'b0;
                    if (write_data[9])
                        aborted_sticky <= 1'b0;
                end
                if (is_irq_enable)
                    irq_enable <= {24'd0, write_data[7:0]};
                if (is_link_test) begin
                    link_test_rx <= write_data[0];
                    link_test_tx <= write_data[1];
                end
                if (is_frame_timeout)
                    frame_timeout <= write_data[19:0];
                if (is_lane_tap) begin
                    written_tap[lane_index] <= write_data[6:0];
                    tap_written[lane_index] <= 1'b1;
                end
                if (is_staging_scalar) begin
                    case (address[2:0])
                        3'd0:    staging_width        <= write_data[10:0];
                        3'd1:    staging_height       <= write_data[10:0];
                        3'd2:    staging_line_period  <= write_data[15:0];
                        3'd3:    staging_launch_lines <= write_data[3:0];
                        default: staging_threshold    <= write_data[25:0];
                    endcase
                end
            end

            // INTERRUPT STATUS
            // An event in the same cycle as a clearing write stays set.
            if (write_now && is_irq_status)
                irq_status <= (irq_status & ~write_data) | irq_events;
            else
                irq_status <= irq_status | irq_events;

            if (unlock_seen && register_running)
                unlock_sticky <= 1'b1;

            // APPLY HANDSHAKE AND BANK ENGINES
            case (apply_state)
                APPLY_INIT: begin
                    // Both range banks in full, then entries 0 to 48 of the
                    // two weight banks.
                    if (port_free) begin
                        init_index <= init_index + 11'd1;
                        if (init_index == {2'b10, 9'd48})
                            init_index <= {2'b11, 9'd0};
                        if (init_index == {2'b11, 9'd48})
                            apply_state <= APPLY_IDLE;
                    end
                end
                APPLY_IDLE: begin
                    if (commit_start_due) begin
                        commit_start_due           <= 1'b0;
                        committed_width            <= staging_width;
                        committed_height           <= staging_height;
                        committed_line_period      <= staging_line_period;
                        committed_launch_lines     <= staging_launch_lines;
                        committed_threshold        <= staging_threshold;
                        copy_running               <= 1'b1;
                        copy_read_issued           <= 1'b0;
                        copy_index                 <= 10'd0;
                    end else if (apply_request_sync) begin
                        apply_grant <= 1'b1;
                        apply_new   <= apply_outstanding || copy_running;
                        apply_state <= APPLY_GRANTED;
                    end
                end
                default: begin
                    if (!apply_request_sync) begin
                        apply_grant <= 1'b0;
                        apply_state <= APPLY_IDLE;
                        if (apply_complete_sync && apply_new)
                            apply_outstanding <= 1'b0;
                    end
                end
            endcase

            if (copy_running && apply_state != APPLY_INIT) begin
                if (!port_free) begin
                    copy_read_issued <= 1'b0;
                end else if (!copy_read_issued) begin
                    copy_read_issued <= 1'b1;
                end else begin
                    copy_read_issued <= 1'b0;
                    copy_index       <= copy_index + 10'd1;
                    if (copy_index == {1'b1, 9'd48})
                        copy_running <= 1'b0;
                end
            end

            // KEPT TAPS
            if (test_entry)
                tap_written <= 8'd0;
            if (test_entry || (rx_in_reset_last && !rx_in_reset && link_test_rx && !test_exit))
                tap_send_due <= 1'b1;
            else if (test_exit || (tap_idle && !tap_write))
                tap_send_due <= 1'b0;

            // LANE REPORTS
            // The entry clears the bit and error counts ahead of a report in
            // the same cycle. The host leaves 2 us between an exit and the
            // next entry, so the previous run has reported in full by then,
            // and the new run has not locked yet.
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (lane_report_valid[lane]) begin
                    live_lane_state[lane]     <= lane_report[48*lane+17 +: 31];
                    live_lane_trainings[lane] <= live_lane_trainings[lane] + {31'd0, lane_report[48*lane+16]};
                    live_lane_errors[lane]    <= live_lane_errors[lane] + {24'd0, lane_report[48*lane+8 +: 8]};
                    live_lane_bits[lane]      <= live_lane_bits[lane] + {38'd0, lane_report[48*lane +: 8], 2'b00};
                    if (lane_report[48*lane+16]) begin
                        trained_tap[lane]       <= lane_report[48*lane+41 +: 7];
                        lane_trained_once[lane] <= 1'b1;
                    end
                end
                if (test_entry) begin
                    live_lane_errors[lane] <= 32'd0;
                    live_lane_bits[lane]   <= 48'd0;
                end
            end

            // FRAME WATCHDOG
            // Held while the receive clock is absent, which has an interrupt
            // of its own, so the timer runs again from the clock's return.
            if (watchdog_restart || link_test_rx || !rx_clock_present_sync) begin
                watchdog_prescale  <= 6'd0;
                watchdog_remaining <= frame_timeout;
                watchdog_running   <= frame_timeout != 20'd0;
                if (write_now && is_frame_timeout) begin
                    watchdog_remaining <= write_data[19:0];
                    watchdog_running   <= write_data[19:0] != 20'd0;
                end
            end else if (watchdog_running) begin
                watchdog_prescale <= watchdog_tick ? 6'd0 : watchdog_prescale + 6'd1;
                if (watchdog_tick) begin
                    watchdog_remaining <= watchdog_remaining - 20'd1;
                    if (watchdog_remaining == 20'd1)
                        watchdog_running <= 1'b0;
                end
            end
            if (watchdog_expiry)
                live_frame_timeouts <= live_frame_timeouts + 32'd1;

            // COUNTERS AND SNAPSHOT
            if (rx_increment_valid) begin
                live_input_frames   <= live_input_frames   + {24'd0, rx_increment[7:0]};
                live_crc_errors     <= live_crc_errors     + {24'd0, rx_increment[15:8]};
                live_framing_errors <= live_framing_errors + {24'd0, rx_increment[23:16]};
            end
            if (tx_increment_valid) begin
                live_output_frames <= live_output_frames + {24'd0, tx_increment[7:0]};
                live_output_rows   <= live_output_rows   + {24'd0, tx_increment[15:8]};
            end
            if (rx_clock_loss_event)
                live_clock_losses <= live_clock_losses + 32'd1;
            // The core sends a frame's statistics when the frame closes, and
            // they are published when the transmitter reports the launch with
            // the last-row flag done. They arrive here at least two reg_clk
            // cycles ahead of that report, which crosses two more handshakes.
            // A core or tx reset cuts the packet, and a last launch that the
            // transmit test mode answers unsent leaves no packet, so the frame
            // publishes nothing.
            stat_publish <= (stat_waiting || stat_arrived) && tx_frame_ended;
            if (stat_arrived && !tx_frame_ended && !tx_frame_unsent)
                stat_waiting <= 1'b1;
            else if (tx_frame_ended || tx_frame_unsent || tx_in_reset || core_in_reset)
                stat_waiting <= 1'b0;
            if (stat_shown || stat_publish)
                stat_published <= stat_word;

            // Every counter of a snapshot is taken in the same cycle.
            if (publish) begin
                snapshot_request <= 1'b0;
                snapshot[0]  <= snapshot[0] + 32'd1;
                snapshot[1]  <= live_input_frames;
                snapshot[2]  <= live_crc_errors;
                snapshot[3]  <= live_framing_errors;
                snapshot[4]  <= live_clock_losses;
                snapshot[5]  <= live_output_frames;
                snapshot[6]  <= live_output_rows;
                snapshot[7]  <= {16'd0, last_frame[111:96]};
                snapshot[8]  <= last_frame[95:64];
                snapshot[9]  <= last_frame[63:32];
                snapshot[10] <= {16'd0, last_frame[31:16]};
                snapshot[11] <= {16'd0, last_frame[15:0]};
                snapshot[12] <= live_frame_timeouts;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    snapshot_lane_state[lane]     <= live_lane_state[lane];
                    snapshot_lane_trainings[lane] <= live_lane_trainings[lane];
                    snapshot_lane_errors[lane]    <= live_lane_errors[lane];
                    snapshot_lane_bits[lane]      <= live_lane_bits[lane];
                end
            end
        end
    end

endmodule

`default_nettype wire
