`timescale 1ns / 1ps
`default_nettype none

module tb_link_test;

    reg rx_clk = 1'b0;
    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rx_reset = 1'b1;
    reg core_reset = 1'b1;
    reg reg_reset = 1'b1;

    always #3.333 rx_clk = !rx_clk;
    always #5.556 core_clk = !core_clk;
    always #10 reg_clk = !reg_clk;

    integer failures = 0;
    integer lane;
    integer cycle;

    // PRBS-7 SOURCE
    // One generator a lane, stepped a bit at a time, first bit in time at
    // nibble bit 3. flip inverts bits of the next nibble, stuck holds a lane
    // low. A flip never leaves a nibble all zero, as seven zero bits in a row
    // would drop lock instead of counting errors, and every flipped bit is
    // counted in injected. On lane 6 burst_limit takes the injected count
    // that first reaches 16.
    reg  [6:0]  generator [0:7];
    reg  [31:0] rx_nibble = 32'd0;
    reg  [31:0] flip = 32'd0;
    reg  [7:0]  stuck = 8'd0;
    reg  [3:0]  bits;
    reg  [3:0]  mask;
    reg  [6:0]  step;
    integer     bit_index;
    integer     injected [0:7];
    integer     burst_limit = 0;

    initial
        for (lane = 0; lane < 8; lane = lane + 1) begin
            generator[lane] = 7'h7F >> lane;
            injected[lane] = 0;
        end

    always @(posedge rx_clk) begin : source
        integer source_lane;
        for (source_lane = 0; source_lane < 8; source_lane = source_lane + 1) begin
            step = generator[source_lane];
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
                bits[bit_index] = step[6] ^ step[5];
                step = {step[5:0], bits[bit_index]};
            end
            generator[source_lane] = step;
            mask = flip[4*source_lane +: 4];
            if ((bits ^ mask) == 4'd0)
                mask = mask & (mask - 4'd1);
            injected[source_lane] = injected[source_lane] + mask[0] + mask[1] + mask[2] + mask[3];
            if (source_lane == 6 && burst_limit == 0 && injected[6] >= 16)
                burst_limit = injected[6];
            rx_nibble[4*source_lane +: 4] <= stuck[source_lane] ? 4'd0 : bits ^ mask;
        end
        flip = 32'd0;
    end

    // DEVICE
    reg         rx_test_request = 1'b0;
    reg         tap_command_valid = 1'b0;
    reg  [63:0] tap_command = 64'd0;
    wire [7:0]  dly_loadn;
    wire [7:0]  dly_move;
    wire [7:0]  lane_trained;
    wire [55:0] lane_tap;
    wire        link_trained;
    wire        stat_row_good, stat_frame_good, stat_crc_error, stat_framing_error, stat_restart, stat_overflow;
    wire        fifo_valid;
    wire        fifo_in_reset;
    wire [7:0]  lane_report_valid;
    wire [383:0] lane_report;

    link_rx dut (
        .rx_clk             (rx_clk),
        .rx_reset           (rx_reset),
        .rx_nibble          (rx_nibble),
        .dly_loadn          (dly_loadn),
        .dly_move           (dly_move),
        .dly_direction      (),
        .align_word         (),
        .lane_trained       (lane_trained),
        .lane_tap           (lane_tap),
        .link_trained       (link_trained),
        .stat_row_good      (stat_row_good),
        .stat_frame_good    (stat_frame_good),
        .stat_crc_error     (stat_crc_error),
        .stat_framing_error (stat_framing_error),
        .stat_restart       (stat_restart),
        .stat_overflow      (stat_overflow),
        .tap_command_valid  (tap_command_valid),
        .tap_command        (tap_command),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .fifo_valid         (fifo_valid),
        .fifo_data          (),
        .fifo_credit        (1'b0),
        .fifo_in_reset      (fifo_in_reset),
        .rx_test_request    (rx_test_request),
        .reg_clk            (reg_clk),
        .reg_reset          (reg_reset),
        .lane_report_valid  (lane_report_valid),
        .lane_report        (lane_report)
    );

    // COUNTS SEEN AT THE CHECKERS
    integer locked_nibbles [0:7];
    integer locked_errors [0:7];
    integer loads [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : watch
            initial begin
                locked_nibbles[g] = 0;
                locked_errors[g] = 0;
                loads[g] = 0;
            end
            always @(posedge rx_clk) begin
                if (dut.lanes[g].monitor.prbs.locked) begin
                    locked_nibbles[g] = locked_nibbles[g] + 1;
                    locked_errors[g] = locked_errors[g] + dut.lanes[g].monitor.prbs.errors;
                end
                if (!dly_loadn[g])
                    loads[g] = loads[g] + 1;
            end
        end
    endgenerate

    // COUNTS SEEN IN THE REPORTS
    integer reported_nibbles [0:7];
    integer reported_errors [0:7];
    integer reported_trainings [0:7];
    reg [47:0] last_report [0:7];

    initial
        for (lane = 0; lane < 8; lane = lane + 1) begin
            reported_nibbles[lane] = 0;
            reported_errors[lane] = 0;
            reported_trainings[lane] = 0;
            last_report[lane] = 48'd0;
        end

    always @(posedge reg_clk) begin : reports
        integer report_lane;
        for (report_lane = 0; report_lane < 8; report_lane = report_lane + 1)
            if (lane_report_valid[report_lane]) begin
                reported_nibbles[report_lane] = reported_nibbles[report_lane] + lane_report[48*report_lane +: 8];
                reported_errors[report_lane] = reported_errors[report_lane] + lane_report[48*report_lane+8 +: 8];
                reported_trainings[report_lane] = reported_trainings[report_lane] + lane_report[48*report_lane+16];
                last_report[report_lane] = lane_report[48*report_lane +: 48];
            end
    end

    // NO STATISTICS IN THE MODE
    always @(posedge rx_clk)
        if (!rx_reset && (stat_row_good || stat_frame_good || stat_crc_error || stat_framing_error ||
                          stat_restart || stat_overflow || fifo_valid)) begin
            $display("FAIL: statistics event or FIFO entry at %0t", $time);
            failures = failures + 1;
        end

    // The core must see the FIFO in reset all through the mode, even for a
    // moment between its clock edges.
    always @(fifo_in_reset or rx_test_request or core_reset)
        if (!core_reset && rx_test_request && fifo_in_reset === 1'b0) begin
            $display("FAIL: FIFO out of reset in the mode at %0t", $time);
            failures = failures + 1;
        end

    task expect_equal(input integer actual, input integer expected, input [8*48-1:0] what);
        if (actual !== expected) begin
            $display("FAIL: %0s is %0d, expected %0d", what, actual, expected);
            failures = failures + 1;
        end
    endtask

    task command(input [7:0] mask, input [6:0] tap);
        begin
            @(posedge rx_clk);
            tap_command <= {mask, {8{tap}}};
            tap_command_valid <= 1'b1;
            @(posedge rx_clk);
            tap_command_valid <= 1'b0;
        end
    endtask

    task wait_rx(input integer cycles);
        repeat (cycles) @(posedge rx_clk);
    endtask

    integer loads_before;

    initial begin
        // The mode is set through an rx reset with the core running, as
        // after a clock loss in the mode.
        rx_test_request = 1'b1;
        #50;
        @(posedge reg_clk) reg_reset <= 1'b0;
        @(posedge core_clk) core_reset <= 1'b0;
        #121;
        @(posedge rx_clk) rx_reset <= 1'b0;
        stuck[7] = 1'b1;

        // reset LOAD and GOTO START_TAP, then hold
        wait_rx(300);
        for (lane = 0; lane < 8; lane = lane + 1) begin
            expect_equal(lane_tap[7*lane +: 7], 32, "tap after the reset move");
            expect_equal(loads[lane], 1, "loads after the reset");
        end
        expect_equal(lane_trained, 0, "trained lanes in the mode");
        expect_equal(fifo_in_reset, 1, "fifo_in_reset in the mode");

        // errors on lane 3, one at a time, and two in one nibble of lane 5
        for (cycle = 0; cycle < 10; cycle = cycle + 1) begin
            wait_rx(97);
            @(negedge rx_clk) flip[13] = 1'b1;
        end
        @(negedge rx_clk) flip[22:21] = 2'b11;
        wait_rx(100);

        // a burst on lane 6: the nibble that reaches 16 errors drops lock and is the last counted
        for (cycle = 0; cycle < 6; cycle = cycle + 1)
            @(negedge rx_clk) flip[27:24] = 4'hF;
        wait_rx(4);
        expect_equal(dut.lanes[6].monitor.prbs.locked, 0, "lane 6 locked after an error burst");
        expect_equal(locked_errors[6], burst_limit, "lane 6 errors counted in the burst");

        // a long run of zero bits on lane 1 counts errors until the window limit drops lock
        @(negedge rx_clk) stuck[1] = 1'b1;
        wait_rx(19);
        @(negedge rx_clk) stuck[1] = 1'b0;
        wait_rx(2);
        expect_equal(dut.lanes[1].monitor.prbs.locked, 0, "lane 1 locked after a zero run");
        wait_rx(100);
        expect_equal(dut.lanes[1].monitor.prbs.locked, 1, "lane 1 locked again after the zero run");
        expect_equal(dut.lanes[6].monitor.prbs.locked, 1, "lane 6 locked again after the burst");

        // a move of lane 2, then the same tap again, which must not move it
        command(8'h04, 7'd50);
        wait_rx(200);
        expect_equal(lane_tap[14 +: 7], 50, "lane 2 tap after its command");
        expect_equal(loads[2], 2, "lane 2 loads after its command");
        expect_equal(dut.lanes[2].monitor.prbs.locked, 1, "lane 2 locked after its move");
        command(8'h04, 7'd50);
        wait_rx(50);
        expect_equal(loads[2], 2, "lane 2 loads after a command to its own tap");

        // a command during a move is done after it
        command(8'h10, 7'd60);
        wait_rx(20);
        expect_equal(dut.lanes[4].monitor.prbs.locked, 0, "lane 4 locked during its move");
        command(8'h10, 7'd70);
        wait_rx(400);
        expect_equal(lane_tap[28 +: 7], 70, "lane 4 tap after two commands");
        expect_equal(loads[4], 3, "lane 4 loads after two commands");
        for (lane = 0; lane < 8; lane = lane + 1)
            if (lane != 2 && lane != 4)
                expect_equal(lane_tap[7*lane +: 7], 32, "tap of a lane not commanded");
        expect_equal(last_report[2][23:17], 50, "lane 2 tap in its report");
        expect_equal(last_report[4][23:17], 70, "lane 4 tap in its report");
        expect_equal(last_report[0][24], 1, "lane 0 locked in its report");
        expect_equal(last_report[7][24], 0, "stuck lane locked in its report");

        // exit: checkers stop, lanes restart training, FIFO leaves reset
        loads_before = loads[0];
        rx_test_request = 1'b0;
        wait_rx(400);
        expect_equal(fifo_in_reset, 0, "fifo_in_reset after the exit");
        expect_equal(loads[0] > loads_before, 1, "lane 0 restarted after the exit");

        for (lane = 0; lane < 8; lane = lane + 1) begin
            expect_equal(reported_nibbles[lane], locked_nibbles[lane], "reported nibbles");
            expect_equal(reported_errors[lane], locked_errors[lane], "reported errors");
            if (lane != 7 && locked_nibbles[lane] < 1000) begin
                $display("FAIL: lane %0d counted only %0d nibbles", lane, locked_nibbles[lane]);
                failures = failures + 1;
            end
            $display("lane %0d: %0d nibbles, %0d errors reported, tap %0d", lane, reported_nibbles[lane],
                     reported_errors[lane], last_report[lane][23:17]);
        end
        expect_equal(locked_errors[3], injected[3], "lane 3 errors");
        expect_equal(locked_errors[5], injected[5], "lane 5 errors");
        if (injected[3] < 5 || injected[5] < 1 || burst_limit < 16) begin
            $display("FAIL: too few errors injected");
            failures = failures + 1;
        end
        expect_equal(locked_nibbles[7], 0, "nibbles counted on the stuck lane");

        if (failures == 0)
            $display("PASSED");
        else
            $display("FAILED: %0d failure(s)", failures);
        $finish;
    end

endmodule

`default_nettype wire
