// Smoke test of the register port: commit and apply, an access cut by a PLL_CORE unlock, the link test registers and the frame watchdog.
`timescale 1ns/1ps
`default_nettype none

module ctrl_smoke_tb;

    localparam real SCK_HALF = 100.0;     // 5 MHz

    localparam [7:0] WRITE = 8'h02;
    localparam [7:0] READ  = 8'h03;

    localparam [7:0] OK              = 8'hA0;
    localparam [7:0] BUSY            = 8'hA1;
    localparam [7:0] DOMAIN_IN_RESET = 8'hA2;
    localparam [7:0] BAD_ADDRESS     = 8'hA3;
    localparam [7:0] ABORTED         = 8'hA4;
    localparam [7:0] BAD_VALUE       = 8'hA5;
    localparam [7:0] BAD_COMMAND     = 8'hA6;

    // CLOCKS
    // reg_clk and core_clk stop while PLL_CORE is unlocked, as behind the
    // DCCA gates of the real clock tree.
    reg reg_oscillator  = 1'b0;
    reg core_oscillator = 1'b0;
    reg rx_oscillator   = 1'b0;
    reg tx_sclk         = 1'b0;
    reg pll_core_unlocked = 1'b1;
    reg reg_gate  = 1'b0;
    reg core_gate = 1'b0;

    always #10.0    reg_oscillator  = !reg_oscillator;
    always #5.5556  core_oscillator = !core_oscillator;
    always #3.3333  rx_oscillator   = !rx_oscillator;
    always #3.3334  tx_sclk         = !tx_sclk;

    reg [2:0] lock_count_reg  = 3'd0;
    reg [2:0] lock_count_core = 3'd0;
    always @(negedge reg_oscillator) begin
        lock_count_reg <= pll_core_unlocked ? 3'd0 : (lock_count_reg == 3'd4 ? 3'd4 : lock_count_reg + 3'd1);
        reg_gate       <= !pll_core_unlocked && lock_count_reg == 3'd4;
    end
    always @(negedge core_oscillator) begin
        lock_count_core <= pll_core_unlocked ? 3'd0 : (lock_count_core == 3'd4 ? 3'd4 : lock_count_core + 3'd1);
        core_gate       <= !pll_core_unlocked && lock_count_core == 3'd4;
    end

    wire reg_clk  = reg_oscillator & reg_gate;
    wire core_clk = core_oscillator & core_gate;

    // rx_sclk stops while rx_run is low, as during a receive clock loss
    // before the supervisor resets the rx domain.
    reg rx_run  = 1'b1;
    reg rx_gate = 1'b1;
    always @(negedge rx_oscillator)
        rx_gate <= rx_run;
    wire rx_sclk = rx_oscillator & rx_gate;

    // RESETS
    reg reg_reset  = 1'b1;
    reg core_reset = 1'b1;
    reg rx_reset   = 1'b1;
    reg tx_reset   = 1'b1;

    // SPI
    reg  spi_sck  = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_enable;
    wire miso_line = spi_miso_enable ? spi_miso : 1'bz;
    wire irq_active;

    // EVENTS AND STATISTICS
    reg        rx_frame_event = 1'b0;
    reg        rx_crc_error_event = 1'b0;
    reg        rx_framing_error_event = 1'b0;
    reg        tx_frame_event = 1'b0;
    reg        tx_row_event = 1'b0;
    reg        tx_frame_end_event = 1'b0;
    reg        rx_clock_loss_event = 1'b0;
    reg        stat_event = 1'b0;
    reg [15:0] stat_frame = 16'd0;
    reg [31:0] stat_occluded = 32'd0;
    reg [31:0] stat_invalid = 32'd0;
    reg [15:0] stat_rows = 16'd0;
    reg [15:0] stat_dropped = 16'd0;
    reg        tx_frame_unsent_event = 1'b0;

    // LINK TEST
    reg  [7:0]   lane_report_valid = 8'd0;
    reg  [383:0] lane_report = 384'd0;
    wire         link_test_rx;
    wire         link_test_tx;
    wire         tap_command_valid;
    wire [63:0]  tap_command;

    // DUT
    wire         core_soft_reset;
    wire         rx_soft_reset;
    wire         tx_soft_reset;
    wire         apply_handshake_request;
    wire         apply_handshake_complete;
    wire         apply_grant;
    wire         apply_new;
    wire [10:0]  committed_width;
    wire [10:0]  committed_height;
    wire [15:0]  committed_line_period;
    wire [3:0]   committed_launch_lines;
    wire [25:0]  committed_threshold;
    wire [10:0]  table_read_address;
    wire [7:0]   table_read_data;

    reg        rx_clock_present = 1'b1;
    reg        clock_present_last = 1'b0;
    integer    clock_return_cycle = -1;

    ctrl_top dut (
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
        .spi_miso                 (spi_miso),
        .spi_miso_enable          (spi_miso_enable),
        .irq_active               (irq_active),
        .core_soft_reset          (core_soft_reset),
        .rx_soft_reset            (rx_soft_reset),
        .tx_soft_reset            (tx_soft_reset),
        .pll_tx_locked            (1'b1),
        .rx_clock_present         (rx_clock_present),
        .link_trained             (1'b1),
        .rx_clock_loss_event      (rx_clock_loss_event),
        .rx_frame_event           (rx_frame_event),
        .rx_crc_error_event       (rx_crc_error_event),
        .rx_framing_error_event   (rx_framing_error_event),
        .tx_frame_event           (tx_frame_event),
        .tx_row_event             (tx_row_event),
        .tx_frame_end_event       (tx_frame_end_event),
        .tx_frame_unsent_event    (tx_frame_unsent_event),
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

    reg          apply_request = 1'b0;
    wire         apply_busy;
    wire         apply_done;
    wire         table_we;
    wire [8:0]   table_address;
    wire [7:0]   table_data;
    wire [10:0]  cfg_width;
    wire [10:0]  cfg_height;
    wire [15:0]  cfg_line_period;
    wire [3:0]   cfg_launch_lines;
    wire [25:0]  cfg_threshold;
    wire [391:0] cfg_position_weights;

    cfg_apply apply (
        .clk                      (core_clk),
        .reset                    (core_reset),
        .apply_request            (apply_request),
        .apply_busy               (apply_busy),
        .apply_done               (apply_done),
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
        .cfg_position_weights     (cfg_position_weights)
    );

    // WEIGHT GENERATOR TABLE COPY
    reg [7:0] range_copy [0:511];
    integer   broadcast_writes = 0;
    always @(posedge core_clk) begin
        if (table_we) begin
            range_copy[table_address] <= table_data;
            broadcast_writes = broadcast_writes + 1;
        end
    end

    // CHECKING
    integer failures = 0;

    task expect_value(input [511:0] what, input [31:0] got, input [31:0] wanted);
        begin
            if (got !== wanted) begin
                $display("FAIL %0s: got 0x%08h, expected 0x%08h at %0t ns", what, got, wanted, $realtime);
                failures = failures + 1;
            end
        end
    endtask

    // SPI MASTER
    // Mode 0, MSB first. cut_bit < 64 cuts the access with a PLL_CORE unlock
    // just before that bit's rising edge and then clocks the rest out.
    task spi_access(input [7:0] command, input [15:0] address, input [31:0] data,
                    input integer cut_bit, output [31:0] read_data, output [7:0] status);
        reg [63:0] sent;
        reg [63:0] received;
        integer    position;
        begin
            sent = {command, address, data, 8'h00};
            spi_cs_n = 1'b0;
            #(SCK_HALF);
            for (position = 0; position < 64; position = position + 1) begin
                spi_mosi = sent[63 - position];
                #(SCK_HALF);
                if (position == cut_bit) begin
                    pll_core_unlocked = 1'b1;
                    #2000;
                    pll_core_unlocked = 1'b0;
                    #1000;
                end
                spi_sck = 1'b1;
                received[63 - position] = miso_line;
                #(SCK_HALF);
                spi_sck = 1'b0;
            end
            #(SCK_HALF);
            spi_cs_n = 1'b1;
            #(2 * SCK_HALF);
            read_data = received[39:8];
            status    = received[7:0];
        end
    endtask

    reg [31:0] read_data;
    reg [7:0]  status;

    task write_register(input [15:0] address, input [31:0] data, input [7:0] wanted_status);
        begin
            spi_access(WRITE, address, data, 64, read_data, status);
            expect_value("write status", {24'd0, status}, {24'd0, wanted_status});
        end
    endtask

    task read_register(input [15:0] address, input [31:0] wanted, input [7:0] wanted_status);
        begin
            spi_access(READ, address, 32'd0, 64, read_data, status);
            expect_value("read status", {24'd0, status}, {24'd0, wanted_status});
            expect_value("read data", read_data, wanted);
        end
    endtask

    integer apply_cycles;

    task pulse_apply;
        begin
            @(posedge core_clk);
            apply_request <= 1'b1;
            apply_cycles = 0;
            @(posedge core_clk);
            apply_request <= 1'b0;
            while (apply_done !== 1'b1) begin
                @(posedge core_clk);
                apply_cycles = apply_cycles + 1;
            end
            @(posedge core_clk);
        end
    endtask

    task release_core_reset;
        begin
            @(posedge core_clk);
            @(posedge core_clk);
            core_reset <= 1'b0;
        end
    endtask

    // FIRST-CYCLE COUNTER READS
    // A counter read of a domain must be served when it reaches the domain in
    // the domain's first cycle after its reset ends. The read reaches the domain
    // where the first flop of the register block's status synchronizer samples
    // the domain reset: the slave acts on a rising SCK edge three reg_clk edges
    // after the edge A that follows it (two synchronizer flops and the edge
    // detect), raising address_event on A+2, and the decode on A+3 takes the
    // status flop, which took the first flop's sample of A+1. SCK rises just
    // after a reg_clk edge A-1, the sample falls on A+1, and the domain reset is
    // released on the last edge of the domain clock before it.
    //
    // From the pins of the top level this cycle can only be reached for the tx
    // domain (tests/top, top_pll_tx_unlock): a core reset ends a few cycles
    // after the write or the PLL_CORE relock that releases it, and a following
    // access needs 24 SCK bits (4.9 us) to reach its address.
    real anchor_time;
    real release_time;

    task release_domain(input integer domain, input real sample);
        reg done;
        real period;
        begin
            period = domain == 0 ? 11.1112 : domain == 1 ? 6.6666 : 6.6668;
            done = 1'b0;
            while (!done) begin
                case (domain)
                    0:       @(posedge core_clk);
                    1:       @(posedge rx_sclk);
                    default: @(posedge tx_sclk);
                endcase
                if ($realtime + period > sample) begin
                    case (domain)
                        0:       core_reset <= 1'b0;
                        1:       rx_reset   <= 1'b0;
                        default: tx_reset   <= 1'b0;
                    endcase
                    release_time = $realtime;
                    done = 1'b1;
                end
            end
        end
    endtask

    task first_cycle_read(input integer domain, input [15:0] address, input [31:0] wanted);
        reg [63:0] sent;
        reg [63:0] received;
        integer    position;
        real       period;
        real       sample;
        begin
            period = domain == 0 ? 11.1112 : domain == 1 ? 6.6666 : 6.6668;
            case (domain)
                0:       @(posedge core_clk) core_reset <= 1'b1;
                1:       @(posedge rx_sclk)  rx_reset   <= 1'b1;
                default: @(posedge tx_sclk)  tx_reset   <= 1'b1;
            endcase
            #500;
            sent = {READ, address, 32'd0, 8'h00};
            spi_cs_n = 1'b0;
            #(SCK_HALF);
            for (position = 0; position < 64; position = position + 1) begin
                spi_mosi = sent[63 - position];
                #(SCK_HALF);
                if (position == 23) begin
                    @(posedge reg_clk);
                    anchor_time = $realtime;
                    sample = anchor_time + 40.0;
                    fork
                        release_domain(domain, sample);
                    join_none
                    #1;
                end
                spi_sck = 1'b1;
                received[63 - position] = miso_line;
                #(SCK_HALF);
                spi_sck = 1'b0;
            end
            #(SCK_HALF);
            spi_cs_n = 1'b1;
            #(2 * SCK_HALF);
            $display("%0s counter read: the status synchronizer took the domain %0.2f ns after its reset ended (cycle %0.2f ns), status 0x%02h",
                     domain == 0 ? "core" : domain == 1 ? "rx" : "tx", sample - release_time, period, received[7:0]);
            if (!(sample - release_time > 0.0 && sample - release_time < period)) begin
                $display("FAIL first-cycle read missed the first cycle of the domain");
                failures = failures + 1;
            end
            expect_value("first-cycle counter read status", {24'd0, received[7:0]}, {24'd0, OK});
            expect_value("first-cycle counter read data", received[39:8], wanted);
        end
    endtask

    // TAP COMMANDS SEEN IN RX_SCLK
    integer    tap_commands = 0;
    reg [63:0] tap_history [0:31];

    always @(posedge rx_sclk) begin
        if (tap_command_valid) begin
            if (tap_commands < 32)
                tap_history[tap_commands] = tap_command;
            tap_commands = tap_commands + 1;
        end
    end

    function [55:0] lane_tap(input integer lane, input [6:0] tap);
        lane_tap = {49'd0, tap} << (7 * lane);
    endfunction

    // Only the taps of the lanes in the mask are compared.
    task expect_tap_command(input integer index, input [7:0] mask, input [55:0] taps);
        integer lane;
        begin
            if (tap_commands <= index) begin
                $display("FAIL tap command %0d not sent at %0t ns", index, $realtime);
                failures = failures + 1;
            end else begin
                expect_value("tap command mask", {24'd0, tap_history[index][63:56]}, {24'd0, mask});
                for (lane = 0; lane < 8; lane = lane + 1)
                    if (mask[lane])
                        expect_value("tap command tap", {25'd0, tap_history[index][7*lane +: 7]},
                                     {25'd0, taps[7*lane +: 7]});
            end
        end
    endtask

    // LANE REPORTS
    function [47:0] report(input [7:0] nibbles, input [7:0] errors, input training_done,
                           input [6:0] tap, input locked, input trained,
                           input [6:0] eye_first, input [7:0] eye_width, input [6:0] chosen);
        report = {chosen, eye_width, eye_first, trained, locked, tap, training_done, errors, nibbles};
    endfunction

    task send_reports(input [7:0] lanes, input [383:0] words);
        begin
            @(posedge reg_clk);
            lane_report_valid <= lanes;
            lane_report       <= words;
            @(posedge reg_clk);
            lane_report_valid <= 8'd0;
        end
    endtask

    task send_report(input integer lane, input [47:0] word);
        begin
            send_reports(8'd1 << lane, {336'd0, word} << (48 * lane));
        end
    endtask

    // LANE SNAPSHOT CHECK
    // Every lane figure and FRAME_TIMEOUTS must take their live values in the
    // cycle in which SNAPSHOT_SEQUENCE moves, and hold them in every other.
    reg [142:0] live_before [0:7];
    reg [142:0] shot_before [0:7];
    reg [31:0]  timeouts_before;
    reg [31:0]  timeouts_shot_before;
    reg [31:0]  sequence_before;
    reg         snapshot_check_armed = 1'b0;
    integer     snapshot_mismatches = 0;
    integer     check_lane;

    function [142:0] live_figures(input integer lane);
        live_figures = {dut.live_lane_state[lane], dut.live_lane_trainings[lane],
                        dut.live_lane_errors[lane], dut.live_lane_bits[lane]};
    endfunction

    function [142:0] shot_figures(input integer lane);
        shot_figures = {dut.snapshot_lane_state[lane], dut.snapshot_lane_trainings[lane],
                        dut.snapshot_lane_errors[lane], dut.snapshot_lane_bits[lane]};
    endfunction

    always @(posedge reg_clk) begin
        if (snapshot_check_armed && !reg_reset) begin
            for (check_lane = 0; check_lane < 8; check_lane = check_lane + 1) begin
                if (shot_figures(check_lane) !== (dut.snapshot[0] != sequence_before ?
                                                  live_before[check_lane] : shot_before[check_lane]))
                    snapshot_mismatches = snapshot_mismatches + 1;
            end
            if (dut.snapshot[12] !== (dut.snapshot[0] != sequence_before ? timeouts_before
                                                                         : timeouts_shot_before))
                snapshot_mismatches = snapshot_mismatches + 1;
        end
        for (check_lane = 0; check_lane < 8; check_lane = check_lane + 1) begin
            live_before[check_lane] = live_figures(check_lane);
            shot_before[check_lane] = shot_figures(check_lane);
        end
        timeouts_before      = dut.live_frame_timeouts;
        timeouts_shot_before = dut.snapshot[12];
        sequence_before      = dut.snapshot[0];
        snapshot_check_armed = !reg_reset;
    end

    // WATCHDOG EVENTS IN REG_CLK CYCLES
    // An event of cycle k is seen at the edge that ends it. A FRAME_TIMEOUTS
    // step seen at an edge was made by the expiry in the cycle before.
    integer    reg_cycle = 0;
    integer    expiries = 0;
    integer    expiry_cycle = -1;
    integer    restart_cycle = -1;
    integer    arrival_cycle = -1;
    real       restart_time = 0.0;
    real       arrival_time = 0.0;
    real       event_time = 0.0;
    reg [31:0] timeouts_seen = 32'd0;

    always @(posedge reg_clk) begin
        reg_cycle = reg_cycle + 1;
        if (!reg_reset && dut.live_frame_timeouts != timeouts_seen) begin
            expiries     = expiries + 1;
            expiry_cycle = reg_cycle - 1;
        end
        timeouts_seen = dut.live_frame_timeouts;
        if (dut.write_now && (dut.is_frame_timeout || (dut.is_link_test && !dut.write_data[0]))) begin
            restart_cycle = reg_cycle;
            restart_time  = $realtime;
        end
        // the last cycle that holds the timer counts as its restart
        if (dut.rx_clock_present_sync && !clock_present_last)
            clock_return_cycle = reg_cycle - 1;
        clock_present_last = dut.rx_clock_present_sync;
        if (dut.rx_increment_valid && dut.rx_increment[7:0] != 8'd0) begin
            arrival_cycle = reg_cycle;
            arrival_time  = $realtime;
        end
    end

    task frame_start_event;
        begin
            @(posedge rx_sclk) rx_frame_event <= 1'b1;
            event_time = $realtime;
            @(posedge rx_sclk) rx_frame_event <= 1'b0;
        end
    endtask

    task expect_expiry(input [511:0] what, input integer wanted_count, input integer wanted_cycle);
        begin
            expect_value(what, expiries, wanted_count);
            expect_value({what, " cycle"}, expiry_cycle, wanted_cycle);
        end
    endtask

    // ACCESS IN THE FIRST CYCLE AFTER A REGISTER RESET
    task access_after_register_reset(input [7:0] command, input [15:0] address, input [31:0] data,
                                     input [31:0] wanted, input [7:0] wanted_status);
        begin
            @(posedge reg_clk) reg_reset <= 1'b1;
            repeat (3) @(posedge reg_clk);
            reg_reset <= 1'b0;
            #1;
            spi_access(command, address, data, 64, read_data, status);
            expect_value("status after register reset", {24'd0, status}, {24'd0, wanted_status});
            if (command == READ)
                expect_value("data after register reset", read_data, wanted);
        end
    endtask

    // SIMULATION TIME LIMIT
    initial begin
        #10_000_000;
        $display("FAIL watchdog expired");
        $fatal(1);
    end

    integer entry;
    integer writes_before;
    reg [383:0] report_words;
    reg [31:0]  sequence_value;
    real        arrival_latency;
    real        target_time;
    integer     planned_cycle;
    integer     expiries_before;
    integer     attempt;
    integer     placed;

    initial begin
        // START-UP
        #200;
        pll_core_unlocked = 1'b0;
        #400;
        fork
            begin
                release_core_reset;
                @(posedge rx_sclk) rx_reset <= 1'b0;
                @(posedge tx_sclk) tx_reset <= 1'b0;
            end
        join_none
        @(posedge reg_clk);
        reg_reset <= 1'b0;
        @(posedge reg_clk);
        #1;

        if (miso_line !== 1'bz) begin
            $display("FAIL MISO driven while CS_N is high");
            failures = failures + 1;
        end

        // first cycle after the register reset
        read_register(16'h1000, 32'd0, BUSY);              // table initialisation runs
        read_register(16'h0002, 32'h0000_001F, OK);        // locks, link and commit pending
        read_register(16'h0000, 32'h4D46_3108, OK);

        // FIRST APPLY AFTER RESET
        pulse_apply;
        $display("apply after reset: %0d core cycles", apply_cycles);
        expect_value("writes after reset apply", broadcast_writes, 512);
        for (entry = 0; entry < 512; entry = entry + 1)
            expect_value("default range weight", {24'd0, range_copy[entry]}, 255 - (entry >> 1));
        expect_value("default threshold", {6'd0, cfg_threshold}, 256);
        expect_value("default launch lines", {28'd0, cfg_launch_lines}, 13);
        expect_value("default weights", {24'd0, cfg_position_weights[391:384]}, 255);
        read_register(16'h0002, 32'h0000_000F, OK);

        // STAGING WRITES AND CHECKS
        write_register(16'h0010, 640, OK);
        read_register(16'h0010, 640, OK);
        write_register(16'h0010, 641, BAD_VALUE);
        write_register(16'h0013, 12, BAD_VALUE);
        write_register(16'h0011, 17, BAD_VALUE);
        write_register(16'h0014, 1000, OK);
        write_register(16'h004A, 7, OK);
        read_register(16'h004A, 7, OK);
        write_register(16'h1005, 8'h12, OK);
        read_register(16'h1005, 8'h12, OK);
        read_register(16'h1205, 253, OK);
        read_register(16'h0007, 0, BAD_ADDRESS);
        write_register(16'h0000, 1, BAD_ADDRESS);
        spi_access(8'h07, 16'h0000, 32'd0, 64, read_data, status);
        expect_value("bad command", {24'd0, status}, {24'd0, BAD_COMMAND});

        // COMMIT, REFUSED WRITES WHILE PENDING
        write_register(16'h0001, 32'h1, OK);
        read_register(16'h0002, 32'h0000_001F, OK);
        write_register(16'h0014, 5, BUSY);
        write_register(16'h1006, 5, BUSY);
        write_register(16'h0001, 32'h1, BUSY);
        read_register(16'h0014, 1000, OK);
        #25_000;
        read_register(16'h1205, 8'h12, OK);
        read_register(16'h0114, 1000, OK);
        read_register(16'h014A, 7, OK);
        read_register(16'h0002, 32'h0000_001F, OK);
        expect_value("threshold before apply", {6'd0, cfg_threshold}, 256);

        // APPLY AT A FRAME END
        writes_before = broadcast_writes;
        pulse_apply;
        $display("apply of a commit: %0d core cycles", apply_cycles);
        if (apply_cycles > 600) begin
            $display("FAIL apply took %0d core cycles", apply_cycles);
            failures = failures + 1;
        end
        expect_value("writes of a commit apply", broadcast_writes - writes_before, 512);
        expect_value("applied threshold", {6'd0, cfg_threshold}, 1000);
        expect_value("applied width", {21'd0, cfg_width}, 640);
        expect_value("applied weight", {24'd0, cfg_position_weights[87:80]}, 7);
        expect_value("applied range 5", {24'd0, range_copy[5]}, 8'h12);
        expect_value("applied range 6", {24'd0, range_copy[6]}, 252);
        read_register(16'h0002, 32'h0000_000F, OK);
        read_register(16'h0003, 32'h0000_0002, OK);
        write_register(16'h0003, 32'h0000_0002, OK);

        // FRAME END WITH NOTHING PENDING
        writes_before = broadcast_writes;
        pulse_apply;
        $display("apply with nothing pending: %0d core cycles", apply_cycles);
        expect_value("writes of an idle apply", broadcast_writes - writes_before, 0);

        // CORE RESET RE-APPLIES THE COMMITTED SETTING, NOT STAGING
        write_register(16'h0014, 77, OK);
        write_register(16'h1005, 8'h55, OK);
        @(posedge core_clk) core_reset <= 1'b1;
        #300;
        read_register(16'h0208, 0, DOMAIN_IN_RESET);
        release_core_reset;
        writes_before = broadcast_writes;
        pulse_apply;
        expect_value("writes after core reset", broadcast_writes - writes_before, 512);
        expect_value("re-applied threshold", {6'd0, cfg_threshold}, 1000);
        expect_value("re-applied range 5", {24'd0, range_copy[5]}, 8'h12);

        // COUNTERS
        @(posedge rx_sclk) rx_crc_error_event <= 1'b1;
        @(posedge rx_sclk) rx_crc_error_event <= 1'b0;
        repeat (5) @(posedge rx_sclk);
        @(posedge rx_sclk) rx_crc_error_event <= 1'b1;
        @(posedge rx_sclk) rx_crc_error_event <= 1'b0;
        #2000;
        @(posedge core_clk) begin
            stat_event    <= 1'b1;
            stat_frame    <= 16'd9;
            stat_occluded <= 32'd1234;
            stat_invalid  <= 32'd56;
            stat_rows     <= 16'd16;
        end
        @(posedge core_clk) stat_event <= 1'b0;

        // statistics wait for the frame end, not for any row end
        #2000;
        read_register(16'h0200, 0, OK);
        @(posedge tx_sclk) tx_row_event <= 1'b1;
        @(posedge tx_sclk) tx_row_event <= 1'b0;
        #2000;
        read_register(16'h0200, 0, OK);
        @(posedge tx_sclk) begin
            tx_row_event       <= 1'b1;
            tx_frame_end_event <= 1'b1;
        end
        @(posedge tx_sclk) begin
            tx_row_event       <= 1'b0;
            tx_frame_end_event <= 1'b0;
        end
        #2000;
        read_register(16'h0200, 1, OK);
        read_register(16'h0202, 2, OK);
        read_register(16'h0206, 2, OK);
        read_register(16'h0207, 9, OK);
        read_register(16'h0208, 1234, OK);
        read_register(16'h0209, 56, OK);
        read_register(16'h020A, 16, OK);
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h0200, 2, OK);

        // ACCESS CUT BY A PLL_CORE UNLOCK
        write_register(16'h0003, 32'hFFFF_FFFF, OK);
        spi_access(WRITE, 16'h0014, 4242, 40, read_data, status);
        if (status == OK || status == BUSY || status == DOMAIN_IN_RESET || status == BAD_ADDRESS ||
            status == ABORTED || status == BAD_VALUE || status == BAD_COMMAND) begin
            $display("FAIL cut access returned a status code 0x%02h", status);
            failures = failures + 1;
        end
        read_register(16'h0014, 0, ABORTED);
        read_register(16'h0014, 77, OK);
        read_register(16'h0002, 32'h0000_030F, OK);
        read_register(16'h0003, 32'h0000_000C, OK);
        if (irq_active !== 1'b1) begin
            $display("FAIL IRQ not asserted after the unlock");
            failures = failures + 1;
        end
        write_register(16'h0002, 32'h0000_0300, OK);
        write_register(16'h0003, 32'h0000_000C, OK);
        read_register(16'h0002, 32'h0000_000F, OK);
        #100;
        if (irq_active !== 1'b0) begin
            $display("FAIL IRQ still asserted after clearing");
            failures = failures + 1;
        end

        // FIRST CYCLE AFTER EACH DOMAIN RESET
        first_cycle_read(0, 16'h0207, 9);
        first_cycle_read(1, 16'h0202, 2);
        first_cycle_read(2, 16'h0206, 2);

        // LINK TEST REGISTERS
        read_register(16'h0005, 0, OK);
        read_register(16'h0006, 0, OK);
        read_register(16'h020C, 0, OK);
        write_register(16'h0005, 4, BAD_VALUE);
        write_register(16'h0005, 32'h8000_0001, BAD_VALUE);
        write_register(16'h0005, 2, OK);
        read_register(16'h0005, 2, OK);
        expect_value("TX_PRBS level", {31'd0, link_test_tx}, 1);
        expect_value("RX_PRBS level", {31'd0, link_test_rx}, 0);
        write_register(16'h0005, 0, OK);
        expect_value("TX_PRBS level after clearing", {31'd0, link_test_tx}, 0);
        write_register(16'h0006, 32'h0010_0000, BAD_VALUE);
        write_register(16'h0006, 32'h000F_FFFF, OK);
        read_register(16'h0006, 32'h000F_FFFF, OK);
        write_register(16'h0006, 0, OK);
        read_register(16'h0006, 0, OK);
        write_register(16'h020C, 0, BAD_ADDRESS);
        write_register(16'h0301, 0, BAD_ADDRESS);
        write_register(16'h0376, 0, BAD_ADDRESS);
        read_register(16'h0307, 0, BAD_ADDRESS);
        read_register(16'h037F, 0, BAD_ADDRESS);
        read_register(16'h0380, 0, BAD_ADDRESS);
        read_register(16'h0376, 0, OK);
        write_register(16'h0004, 32'h0000_0084, OK);
        read_register(16'h0004, 32'h0000_0084, OK);
        write_register(16'h0300, 5, BUSY);
        write_register(16'h0300, 200, BUSY);

        // ENTRY WITH NO KEPT TAP
        write_register(16'h0005, 1, OK);
        expect_value("RX_PRBS level in the mode", {31'd0, link_test_rx}, 1);
        write_register(16'h0005, 0, OK);
        #500;
        expect_value("tap commands with no kept tap", tap_commands, 0);

        // TRAINING REPORTS
        // report(nibbles, errors, training done, tap, locked, trained, eye first, eye width, chosen)
        send_report(0, report(8'd0, 8'd0, 1'b1, 7'd40, 1'b0, 1'b1, 7'd28, 8'd24, 7'd40));
        send_report(5, report(8'd0, 8'd0, 1'b1, 7'd21, 1'b0, 1'b1, 7'd12, 8'd20, 7'd21));
        send_report(5, report(8'd0, 8'd0, 1'b1, 7'd23, 1'b0, 1'b1, 7'd12, 8'd24, 7'd23));
        send_report(6, report(8'd0, 8'd0, 1'b0, 7'd90, 1'b0, 1'b0, 7'd0, 8'd0, 7'd90));

        // ENTRY SENDS THE TRAINED TAPS
        write_register(16'h0005, 1, OK);
        #500;
        expect_value("tap commands after entry", tap_commands, 1);
        expect_tap_command(0, 8'h21, lane_tap(0, 40) | lane_tap(5, 23));

        // LANE_TAP WRITES
        write_register(16'h0320, 128, BAD_VALUE);
        write_register(16'h0320, 32'h0001_0005, BAD_VALUE);
        write_register(16'h0320, 77, OK);
        #500;
        expect_value("tap commands after a LANE_TAP write", tap_commands, 2);
        expect_tap_command(1, 8'h04, lane_tap(2, 77));
        read_register(16'h0320, 32'h0000_014D, OK);
        read_register(16'h0300, 0, OK);

        // a write cut by an unlock is not done, and the next one is refused
        spi_access(WRITE, 16'h0320, 10, 40, read_data, status);
        write_register(16'h0320, 10, ABORTED);
        #500;
        expect_value("tap commands after an aborted write", tap_commands, 2);
        read_register(16'h0320, 32'h0000_014D, OK);
        write_register(16'h0002, 32'h0000_0300, OK);
        write_register(16'h0003, 32'h0000_000C, OK);

        // RX RESET IN THE MODE
        @(posedge rx_sclk) rx_reset <= 1'b1;
        #500;
        write_register(16'h0330, 5, DOMAIN_IN_RESET);
        write_register(16'h0330, 200, DOMAIN_IN_RESET);
        write_register(16'h0331, 0, BAD_ADDRESS);
        for (entry = 1; entry <= 6; entry = entry + 1)
            read_register(16'h0330 + entry, 0, DOMAIN_IN_RESET);
        read_register(16'h0320, 32'h0000_014D, OK);
        read_register(16'h020C, 0, OK);
        read_register(16'h0005, 1, OK);
        write_register(16'h0005, 1, OK);
        write_register(16'h0006, 0, OK);
        expect_value("tap commands during the rx reset", tap_commands, 2);
        @(posedge rx_sclk) rx_reset <= 1'b0;
        #1000;
        expect_value("tap commands after the rx reset", tap_commands, 3);
        expect_tap_command(2, 8'h25, lane_tap(0, 40) | lane_tap(2, 77) | lane_tap(5, 23));

        // CROSSING BUSY
        // With rx_sclk stopped the crossing keeps its request, so the next
        // LANE_TAP write is refused and the command of an entry waits.
        rx_run = 1'b0;
        #100;
        write_register(16'h0330, 60, OK);
        write_register(16'h0330, 61, BUSY);
        write_register(16'h0005, 0, OK);
        write_register(16'h0330, 61, BUSY);
        write_register(16'h0330, 200, BUSY);
        write_register(16'h0005, 1, OK);
        expect_value("tap commands while rx_sclk is stopped", tap_commands, 3);
        rx_run = 1'b1;
        #2000;
        expect_value("tap commands once rx_sclk runs", tap_commands, 5);
        expect_tap_command(3, 8'h08, lane_tap(3, 60));
        expect_tap_command(4, 8'h21, lane_tap(0, 40) | lane_tap(5, 23));
        read_register(16'h0320, 32'h0000_004D, OK);
        read_register(16'h0330, 32'h0000_003C, OK);

        // RX RESET WITH THE MODE OFF
        write_register(16'h0005, 0, OK);
        @(posedge rx_sclk) rx_reset <= 1'b1;
        #500;
        write_register(16'h0330, 5, DOMAIN_IN_RESET);
        @(posedge rx_sclk) rx_reset <= 1'b0;
        #1000;
        expect_value("tap commands after an rx reset with the mode off", tap_commands, 5);

        // LANE COUNTS
        send_report(1, report(8'd255, 8'd3, 1'b0, 7'd33, 1'b1, 1'b0, 7'd0, 8'd0, 7'd0));
        send_report(1, report(8'd255, 8'd3, 1'b0, 7'd33, 1'b1, 1'b0, 7'd0, 8'd0, 7'd0));
        send_report(1, report(8'd255, 8'd2, 1'b0, 7'd33, 1'b1, 1'b0, 7'd0, 8'd0, 7'd0));
        send_report(4, report(8'd255, 8'd255, 1'b0, 7'd50, 1'b1, 1'b1, 7'd0, 8'd0, 7'd0));
        // Lane 6 starts 16 bits short of the 32-bit carry (backdoor).
        @(posedge reg_clk) #1;
        dut.live_lane_bits[6] = 48'h0000_FFFF_FFF0;
        send_report(6, report(8'd8, 8'd0, 1'b0, 7'd90, 1'b1, 1'b0, 7'd0, 8'd0, 7'd0));
        for (entry = 0; entry < 8; entry = entry + 1)
            report_words[48*entry +: 48] = report(8'd10 + entry, 8'd1 + entry, 1'b1, 7'd1 + entry, entry % 2,
                                                  entry / 2 % 2, 7'd2 * entry, 8'd3 * entry + 8'd1, 7'd4 * entry + 7'd3);
        send_reports(8'hFF, report_words);

        read_register(16'h0314, 0, OK);
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h0311, 32'h0000_0102, OK);
        read_register(16'h0312, 32'h0007_0402, OK);
        read_register(16'h0313, 1, OK);
        read_register(16'h0314, 10, OK);
        read_register(16'h0315, 3104, OK);
        read_register(16'h0316, 0, OK);
        read_register(16'h0344, 260, OK);
        read_register(16'h0345, 1020 + 56, OK);
        read_register(16'h0361, 32'h0000_0207, OK);
        read_register(16'h0362, 32'h001B_130C, OK);
        read_register(16'h0365, 32'h0000_0050, OK);
        read_register(16'h0366, 32'h0000_0001, OK);
        read_register(16'h0371, 32'h0000_0308, OK);
        read_register(16'h0372, 32'h001F_160E, OK);
        read_register(16'h0373, 1, OK);
        read_register(16'h0374, 8, OK);
        read_register(16'h0375, 68, OK);
        read_register(16'h0303, 2, OK);
        read_register(16'h0353, 3, OK);
        for (entry = 0; entry < 8; entry = entry + 1)
            if (entry != 1 && entry != 4 && entry != 6)
                read_register(16'h0305 + 16 * entry, 4 * (10 + entry), OK);

        // ENTRY CLEARS THE BIT AND ERROR COUNTS
        write_register(16'h0005, 1, OK);
        #500;
        expect_value("tap commands after entry with every lane trained", tap_commands, 6);
        expect_tap_command(5, 8'hFF, lane_tap(0, 3) | lane_tap(1, 7) | lane_tap(2, 11) | lane_tap(3, 15) |
                                      lane_tap(4, 19) | lane_tap(5, 23) | lane_tap(6, 27) | lane_tap(7, 31));
        read_register(16'h0314, 10, OK);
        send_report(1, report(8'd100, 8'd5, 1'b0, 7'd7, 1'b1, 1'b0, 7'd0, 8'd0, 7'd0));
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h0313, 1, OK);
        read_register(16'h0314, 5, OK);
        read_register(16'h0315, 400, OK);
        read_register(16'h0344, 0, OK);
        read_register(16'h0365, 0, OK);
        read_register(16'h0366, 0, OK);
        read_register(16'h0373, 1, OK);
        read_register(16'h0372, 32'h001F_160E, OK);
        write_register(16'h0005, 0, OK);
        expect_value("lane figures out of step with SNAPSHOT_SEQUENCE", snapshot_mismatches, 0);

        // LAST FRAME FIGURES
        // With TX_PRBS clear a snapshot shows the statistics from their arrival
        @(posedge core_clk) begin
            stat_event    <= 1'b1;
            stat_frame    <= 16'd10;
            stat_occluded <= 32'd1111;
            stat_invalid  <= 32'd22;
            stat_rows     <= 16'd24;
            stat_dropped  <= 16'd1;
        end
        @(posedge core_clk) stat_event <= 1'b0;
        #2000;
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h0207, 10, OK);
        read_register(16'h0208, 1111, OK);
        read_register(16'h0209, 22, OK);
        read_register(16'h020A, 24, OK);
        read_register(16'h020B, 1, OK);
        send_report(2, report(8'd1, 8'd1, 1'b0, 7'd11, 1'b1, 1'b1, 7'd4, 8'd8, 7'd11));
        @(posedge tx_sclk) tx_frame_end_event <= 1'b1;
        @(posedge tx_sclk) tx_frame_end_event <= 1'b0;
        #2000;
        read_register(16'h0324, 1, OK);
        read_register(16'h0207, 10, OK);
        read_register(16'h0208, 1111, OK);

        // with TX_PRBS set, a frame whose last launch is not sent shows nothing
        write_register(16'h0005, 32'h2, OK);
        @(posedge core_clk) begin
            stat_event    <= 1'b1;
            stat_frame    <= 16'd11;
            stat_occluded <= 32'd99;
        end
        @(posedge core_clk) stat_event <= 1'b0;
        #2000;
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h0207, 10, OK);
        read_register(16'h0208, 1111, OK);
        @(posedge tx_sclk) tx_frame_unsent_event <= 1'b1;
        @(posedge tx_sclk) tx_frame_unsent_event <= 1'b0;
        #2000;
        spi_access(READ, 16'h0200, 32'd0, 64, read_data, status);
        sequence_value = read_data;
        @(posedge tx_sclk) tx_frame_end_event <= 1'b1;
        @(posedge tx_sclk) tx_frame_end_event <= 1'b0;
        #2000;
        read_register(16'h0200, sequence_value, OK);
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h0200, sequence_value + 1, OK);
        read_register(16'h0207, 10, OK);
        read_register(16'h0208, 1111, OK);

        // and a frame sent whole shows at its transmit frame end
        @(posedge core_clk) begin
            stat_event    <= 1'b1;
            stat_frame    <= 16'd12;
            stat_occluded <= 32'd77;
        end
        @(posedge core_clk) stat_event <= 1'b0;
        #2000;
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h0207, 10, OK);
        @(posedge tx_sclk) tx_frame_end_event <= 1'b1;
        @(posedge tx_sclk) tx_frame_end_event <= 1'b0;
        #2000;
        read_register(16'h0207, 12, OK);
        read_register(16'h0208, 77, OK);
        write_register(16'h0005, 32'h0, OK);

        // FRAME WATCHDOG
        // fires once
        write_register(16'h0003, 32'hFFFF_FFFF, OK);
        write_register(16'h0006, 3, OK);
        #20_000;
        expect_expiry("watchdog expiry", 1, restart_cycle + 3 * 50);
        read_register(16'h0003, 32'h0000_0080, OK);
        expect_value("IRQ on a frame timeout", {31'd0, irq_active}, 1);
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h020C, 1, OK);
        #20_000;
        expect_value("expiries of one stoppage", expiries, 1);
        write_register(16'h0003, 32'hFFFF_FFFF, OK);

        // restart on each FRAME_TIMEOUT write
        write_register(16'h0006, 20, OK);
        write_register(16'h0006, 20, OK);
        write_register(16'h0006, 20, OK);
        expect_value("expiries while FRAME_TIMEOUT is written", expiries, 1);
        #30_000;
        expect_expiry("expiry after the last FRAME_TIMEOUT write", 2, restart_cycle + 20 * 50);

        // restart on each good frame start
        write_register(16'h0006, 5, OK);
        repeat (6) begin
            #2000;
            frame_start_event;
        end
        #1000;
        expect_value("expiries while frames start", expiries, 2);
        #10_000;
        expect_expiry("expiry after the last frame start", 3, arrival_cycle + 5 * 50);

        // quiet in the receive test mode, restart at its exit
        write_register(16'h0005, 1, OK);
        write_register(16'h0006, 5, OK);
        #30_000;
        expect_value("expiries in the receive test mode", expiries, 3);
        write_register(16'h0005, 0, OK);
        #10_000;
        expect_expiry("expiry after the exit from the mode", 4, restart_cycle + 5 * 50);

        // held while the receive clock is absent, from its return on
        write_register(16'h0006, 5, OK);
        rx_clock_present = 1'b0;
        #20_000;
        expect_value("expiries without the receive clock", expiries, 4);
        rx_clock_present = 1'b1;
        #10_000;
        expect_expiry("expiry after the receive clock returned", 5, clock_return_cycle + 5 * 50);

        // off at 0
        write_register(16'h0006, 0, OK);
        #20_000;
        frame_start_event;
        #20_000;
        expect_value("expiries with FRAME_TIMEOUT at 0", expiries, 5);

        // A frame start that arrives in the expiry cycle restarts the timer
        // and no expiry is signalled. The first frame start measures the time
        // from the rx_sclk edge of the event to the reg_clk edge of its
        // arrival.
        frame_start_event;
        #1000;
        arrival_latency = arrival_time - event_time;
        placed = 0;
        for (attempt = 0; attempt < 4 && !placed; attempt = attempt + 1) begin
            write_register(16'h0006, 4, OK);
            planned_cycle = restart_cycle + 4 * 50;
            target_time   = restart_time + 4 * 50 * 20.0 - arrival_latency;
            expiries_before = expiries;
            while ($realtime < target_time - 3.0)
                @(posedge rx_sclk);
            rx_frame_event <= 1'b1;
            event_time = $realtime;
            @(posedge rx_sclk) rx_frame_event <= 1'b0;
            #1000;
            if (arrival_cycle == planned_cycle) begin
                placed = 1;
                $display("frame start placed in the expiry cycle (reg_clk cycle %0d) at attempt %0d",
                         planned_cycle, attempt + 1);
                expect_value("expiries after a restart in the expiry cycle", expiries, expiries_before);
                #5000;
                expect_expiry("expiry after a restart in the expiry cycle", expiries_before + 1,
                              planned_cycle + 4 * 50);
            end else begin
                $display("frame start arrived in reg_clk cycle %0d, expiry cycle %0d", arrival_cycle, planned_cycle);
                arrival_latency = arrival_latency + 20.0 * (arrival_cycle - planned_cycle);
                #5000;
            end
        end
        if (!placed) begin
            $display("FAIL no frame start placed in the expiry cycle");
            failures = failures + 1;
        end
        write_register(16'h0006, 0, OK);
        write_register(16'h0001, 32'h2, OK);
        read_register(16'h020C, expiries, OK);
        expect_value("lane figures out of step with SNAPSHOT_SEQUENCE", snapshot_mismatches, 0);

        // FIRST CYCLE AFTER A REGISTER RESET
        access_after_register_reset(READ, 16'h0000, 32'd0, 32'h4D46_3108, OK);
        access_after_register_reset(READ, 16'h0005, 32'd0, 32'd0, OK);
        access_after_register_reset(WRITE, 16'h0005, 32'd3, 32'd0, OK);
        expect_value("LINK_TEST after a first-cycle write", {30'd0, link_test_tx, link_test_rx}, 3);
        access_after_register_reset(READ, 16'h0006, 32'd0, 32'd0, OK);
        access_after_register_reset(WRITE, 16'h0006, 32'd7, 32'd0, OK);
        read_register(16'h0006, 7, OK);
        access_after_register_reset(READ, 16'h020C, 32'd0, 32'd0, OK);
        access_after_register_reset(READ, 16'h0370, 32'd0, 32'd0, OK);
        access_after_register_reset(WRITE, 16'h0370, 32'd5, 32'd0, BUSY);
        for (entry = 1; entry <= 6; entry = entry + 1)
            access_after_register_reset(READ, 16'h0370 + entry, 32'd0, 32'd0, OK);

        if (failures == 0) begin
            $display("PASS ctrl smoke test");
            $finish;
        end
        $display("FAIL %0d check(s)", failures);
        $fatal(1);
    end

endmodule

`default_nettype wire
