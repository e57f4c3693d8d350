// Testbench for the clocking, reset sequencing and the PHY pair in loopback.
`timescale 1ns / 1ps
`default_nettype none

// Compiled only with CLOCK_RESET_TB defined, so that a simulation that reads
// every file of this folder for the primitive models does not gain a second top.
`ifdef CLOCK_RESET_TB

module clock_reset_tb;

    // BOARD
    reg clk25   = 1'b0;
    reg reset_n = 1'b0;

    always #20 clk25 = !clk25;

    // DUT
    wire core_clk, reg_clk, tx_eclk, tx_sclk, rx_sclk, rx_eclk;
    wire core_reset, reg_reset, rx_reset, tx_reset;
    wire rx_eclk_stop, rx_gear_reset, tx_gear_reset;
    wire pll_core_locked, pll_tx_locked, rx_clock_present, rx_gear_done, tx_gear_done, rx_clock_lost;
    wire core_in_reset, rx_in_reset, tx_in_reset, pll_core_unlock_sticky, pll_core_unlocked;

    reg  soft_reset_core = 1'b0;
    reg  soft_reset_rx   = 1'b0;
    reg  soft_reset_tx   = 1'b0;
    reg  unlock_clear    = 1'b0;

    clock_reset dut (
        .clk25                  (clk25),
        .reset_n                (reset_n),
        .rx_sclk                (rx_sclk),
        .rx_eclk_stop           (rx_eclk_stop),
        .rx_gear_reset          (rx_gear_reset),
        .soft_reset_core        (soft_reset_core),
        .soft_reset_rx          (soft_reset_rx),
        .soft_reset_tx          (soft_reset_tx),
        .pll_core_unlock_clear  (unlock_clear),
        .core_clk               (core_clk),
        .reg_clk                (reg_clk),
        .tx_eclk                (tx_eclk),
        .tx_sclk                (tx_sclk),
        .tx_gear_reset          (tx_gear_reset),
        .core_reset             (core_reset),
        .reg_reset              (reg_reset),
        .rx_reset               (rx_reset),
        .tx_reset               (tx_reset),
        .pll_core_locked        (pll_core_locked),
        .pll_tx_locked          (pll_tx_locked),
        .rx_clock_present       (rx_clock_present),
        .rx_gear_done           (rx_gear_done),
        .tx_gear_done           (tx_gear_done),
        .rx_clock_lost          (rx_clock_lost),
        .core_in_reset          (core_in_reset),
        .rx_in_reset            (rx_in_reset),
        .tx_in_reset            (tx_in_reset),
        .pll_core_unlock_sticky (pll_core_unlock_sticky),
        .pll_core_unlocked      (pll_core_unlocked)
    );

    // TRANSMIT SIDE
    reg  [15:0] tx_half = 16'hcccc;
    wire        tx_clk;
    wire [3:0]  tx_data;

    tx_phy transmit (
        .tx_eclk    (tx_eclk),
        .tx_sclk    (tx_sclk),
        .gear_reset (tx_gear_reset),
        .tx_half    (tx_half),
        .tx_clk     (tx_clk),
        .tx_data    (tx_data)
    );

    // LOOPBACK
    // The data lanes are delayed by a quarter of the 300 MHz clock period so that
    // the model samples them in the middle of the bit, as a trained DELAYF would.
    reg        link_enable = 1'b1;
    wire       rx_clk = tx_clk && link_enable;
    wire [7:0] rx_data;

    assign #0.833 rx_data = {tx_data, tx_data};

    reg  [7:0]  align_word = 8'd0;
    wire [31:0] rx_nibble;
    wire [7:0]  dly_cflag;

    rx_phy receive (
        .rx_clk        (rx_clk),
        .rx_data       (rx_data),
        .eclk_stop     (rx_eclk_stop),
        .gear_reset    (rx_gear_reset),
        .rx_eclk       (rx_eclk),
        .rx_sclk       (rx_sclk),
        .dly_loadn     (8'hff),
        .dly_move      (8'h00),
        .dly_direction (8'h00),
        .dly_cflag     (dly_cflag),
        .align_word    (align_word),
        .rx_nibble     (rx_nibble)
    );

    // CHECKS
    integer errors = 0;

    reg tx_done_fell;
    reg tx_unlock_seen;
    always @(negedge tx_gear_done) tx_done_fell = 1'b1;
    always @(negedge pll_tx_locked) tx_unlock_seen = 1'b1;

    task fail;
        input [8*64-1:0] message;
        begin
            $display("FAIL at %0t: %0s", $realtime, message);
            errors = errors + 1;
        end
    endtask

    // Word alignment on the training nibble, one ALIGNWD per try.
    task align_lanes;
        integer tries;
        begin
            tries = 0;
            while (rx_nibble[3:0] != 4'b1100 && tries < 8) begin
                @(posedge rx_sclk) align_word <= 8'hff;
                @(posedge rx_sclk) align_word <= 8'h00;
                repeat (4) @(posedge rx_sclk);
                tries = tries + 1;
            end
            if (rx_nibble != 32'hcccc_cccc)
                fail("training nibble not found");
        end
    endtask

    // A counting pattern on the transmit side must come back unchanged.
    task check_loopback;
        integer cycle;
        begin
            @(posedge tx_sclk) tx_half <= 16'h0000;
            repeat (4) @(posedge tx_sclk);
            for (cycle = 0; cycle < 64; cycle = cycle + 1)
                @(posedge tx_sclk) tx_half <= tx_half + 16'h1357;
            @(posedge tx_sclk) tx_half <= 16'hcccc;
        end
    endtask

    reg [15:0] sent [0:4095];
    integer    sent_count = 0;
    integer    matched = 0;
    integer    search;

    always @(posedge tx_sclk)
        if (!tx_reset && sent_count < 4096) begin
            sent[sent_count] <= tx_half;
            sent_count       <= sent_count + 1;
        end

    reg [15:0] last_received = 16'hcccc;

    always @(posedge rx_sclk)
        if (!rx_reset && rx_nibble[15:0] != 16'hcccc && rx_nibble[15:0] != last_received) begin
            last_received <= rx_nibble[15:0];
            if (rx_nibble[31:16] != rx_nibble[15:0])
                fail("lane copies differ");
            for (search = 0; search < sent_count; search = search + 1)
                if (sent[search] == rx_nibble[15:0])
                    matched = matched + 1;
        end

    realtime loss_time, detect_time, return_time;
    integer  detections = 0;
    integer  losses_before;
    integer  phase;
    realtime slowest_detection = 0.0;
    realtime slowest_return = 0.0;
    realtime slowest_reset = 0.0;

    realtime reset_time;

    always @(posedge rx_reset)
        reset_time = $realtime;

    always @(posedge rx_clock_lost) begin
        detect_time = $realtime;
        detections  = detections + 1;
        $display("%0t: rx clock loss reported", $realtime);
    end

    initial begin
        $timeformat(-9, 1, " ns", 12);
        #1000 reset_n = 1'b1;

        // start-up
        wait (!core_reset && !tx_reset && !rx_reset);
        $display("%0t: all domains out of reset", $realtime);
        if (!pll_core_locked || !pll_tx_locked || !rx_clock_present || !rx_gear_done || !tx_gear_done)
            fail("status after start-up");
        if (reg_reset)
            fail("reg_reset still asserted");

        repeat (20) @(posedge reg_clk) unlock_clear <= 1'b1;
        @(posedge reg_clk) unlock_clear <= 1'b0;
        repeat (2) @(posedge reg_clk);
        if (pll_core_unlock_sticky)
            fail("sticky unlock not cleared");

        // loopback through both PHYs
        align_lanes;
        check_loopback;
        repeat (20) @(posedge rx_sclk);
        if (matched < 60)
            fail("loopback words missing");
        $display("%0t: loopback matched %0d words", $realtime, matched);

        // receive clock loss in mid-traffic, at several phases of the divider
        for (phase = 0; phase < 8; phase = phase + 1) begin
            losses_before = detections;
            @(posedge tx_clk) #(0.4 + 27.0 * phase) link_enable = 1'b0;
            loss_time = $realtime;
            #3000;
            if (detections != losses_before + 1)
                fail("clock loss not detected");
            if (detect_time - loss_time > slowest_detection)
                slowest_detection = detect_time - loss_time;
            if (reset_time - loss_time > slowest_reset)
                slowest_reset = reset_time - loss_time;
            if (!rx_reset || rx_clock_present)
                fail("rx not held after loss");
            if (core_reset || tx_reset)
                fail("other domains disturbed by rx loss");

            link_enable = 1'b1;
            return_time = $realtime;
            wait (!rx_reset);
            if ($realtime - return_time > slowest_return)
                slowest_return = $realtime - return_time;
            if (!rx_clock_present)
                fail("rx released without clock present");
            align_lanes;
        end
        $display("%0t: slowest loss detection %0.1f ns after the clock stopped", $realtime, slowest_detection);
        $display("%0t: slowest rx reset %0.1f ns after the clock stopped", $realtime, slowest_reset);
        $display("%0t: slowest release %0.1f ns after the clock returned", $realtime, slowest_return);
        if (slowest_reset > 2000.0)
            fail("loss detection slower than 2 us");

        // soft resets, one domain at a time
        @(posedge reg_clk) soft_reset_core <= 1'b1;
        repeat (3) @(posedge reg_clk);
        if (!core_reset || rx_reset || tx_reset)
            fail("soft core reset");
        @(posedge reg_clk) soft_reset_core <= 1'b0;
        wait (!core_reset);

        losses_before = detections;
        @(posedge reg_clk) soft_reset_rx <= 1'b1;
        repeat (3) @(posedge reg_clk);
        if (!rx_reset || core_reset || tx_reset)
            fail("soft rx reset");
        @(posedge reg_clk) soft_reset_rx <= 1'b0;
        wait (!rx_reset);
        align_lanes;
        if (detections != losses_before)
            fail("soft rx reset seen as a clock loss");

        // In loopback the transmit restart also stops the receive clock, so the
        // receive side goes through one loss and return here.
        @(posedge reg_clk) soft_reset_tx <= 1'b1;
        repeat (3) @(posedge reg_clk);
        if (!tx_reset || core_reset)
            fail("soft tx reset");
        @(posedge reg_clk) soft_reset_tx <= 1'b0;
        wait (!tx_reset);
        #3000;
        wait (!rx_reset);
        align_lanes;

        // PLL_CORE unlock
        dut.pll_core.force_unlock = 1'b1;
        #200;
        if (!core_reset || !pll_core_unlocked || !pll_core_unlock_sticky)
            fail("PLL_CORE unlock not seen");
        dut.pll_core.force_unlock = 1'b0;
        wait (!core_reset);
        $display("%0t: core domain back after PLL_CORE unlock", $realtime);
        if (!pll_core_unlock_sticky)
            fail("sticky unlock lost");

        // PLL_TX unlock
        dut.pll_tx.force_unlock = 1'b1;
        #200;
        if (!tx_reset)
            fail("PLL_TX unlock did not reset tx");
        dut.pll_tx.force_unlock = 1'b0;
        wait (!tx_reset);
        $display("%0t: tx domain back after PLL_TX unlock", $realtime);

        // PLL_TX LOCK low for less than a reg_clk period, between two edges
        tx_done_fell = 1'b0;
        tx_unlock_seen = 1'b0;
        @(posedge reg_clk);
        #2 force dut.tx_pll_lock = 1'b0;
        #12 release dut.tx_pll_lock;
        wait (!tx_reset && tx_gear_done);
        #1000;
        if (!tx_done_fell || !tx_unlock_seen)
            fail("12 ns PLL_TX unlock: no tx start-up or no status");
        $display("%0t: tx domain back after a 12 ns PLL_TX unlock", $realtime);

        // PLL_TX unlocked and locked again while reg_clk is stopped
        tx_done_fell = 1'b0;
        tx_unlock_seen = 1'b0;
        dut.pll_core.force_unlock = 1'b1;
        dut.pll_tx.force_unlock = 1'b1;
        #200 dut.pll_tx.force_unlock = 1'b0;
        wait (dut.tx_pll_lock);
        #500 dut.pll_core.force_unlock = 1'b0;
        wait (!core_reset && !tx_reset && tx_gear_done);
        #1000;
        if (!tx_done_fell || !tx_unlock_seen)
            fail("PLL_TX relock, reg_clk stopped: no start-up or status");
        $display("%0t: tx domain back after a PLL_TX relock with reg_clk stopped", $realtime);

        // RESET_N while reg_clk is stopped
        // Every domain reset must assert without a clock edge, also those
        // whose request flop runs on reg_clk.
        dut.pll_core.force_unlock = 1'b1;
        #200;
        reset_n = 1'b0;
        #10;
        if (!reg_reset || !core_reset || !rx_reset || !tx_reset)
            fail("RESET_N did not assert every reset with reg_clk stopped");
        #500 dut.pll_core.force_unlock = 1'b0;
        #1000 reset_n = 1'b1;
        wait (!core_reset && !tx_reset && !rx_reset);
        $display("%0t: all domains back after RESET_N with reg_clk stopped", $realtime);

        if (errors != 0)
            $fatal(1, "FAILED with %0d errors", errors);
        $display("PASS");
        $finish;
    end

    initial begin
        #400000;
        $fatal(1, "FAIL: time-out");
    end

endmodule

`endif

`default_nettype wire
