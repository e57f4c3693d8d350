// Random events and resets on an event crossing, with its flag invariants checked.
`timescale 1ns/1ps
`default_nettype none

module event_cross_tb;

    reg        source_clk = 1'b0;
    reg        target_clk = 1'b0;
    reg        source_reset = 1'b1;
    reg        target_reset = 1'b1;
    reg  [2:0] source_event = 3'd0;
    wire       target_valid;
    wire [23:0] target_increment;

    event_cross #(.COUNT(3)) dut (
        .source_clk       (source_clk),
        .source_reset     (source_reset),
        .source_event     (source_event),
        .target_clk       (target_clk),
        .target_reset     (target_reset),
        .target_valid     (target_valid),
        .target_increment (target_increment)
    );

    // CLOCKS
    // 150 MHz source and 50 MHz target, as the receive counters.
    always #3.333 source_clk = !source_clk;
    always #10.0  target_clk = !target_clk;

    // STIMULUS
    integer cycle;
    integer seed = 7;
    always @(posedge source_clk) begin
        source_event <= $random(seed) & ($random(seed) % 4 == 0 ? 3'b111 : 3'b000);
        if ($random(seed) % 20000 == 0)
            source_reset <= 1'b1;
        else if ($random(seed) % 8 == 0)
            source_reset <= 1'b0;
    end
    always @(posedge target_clk) begin
        if ($random(seed) % 30000 == 0)
            target_reset <= 1'b1;
        else
            target_reset <= 1'b0;
    end

    // CHECKS
    // The registered flags must equal the tests they replace in every cycle.
    integer errors = 0;
    integer sent = 0;
    integer counted = 0;
    always @(negedge source_clk) begin
        if (dut.any_pending !== (|dut.pending)) begin
            errors = errors + 1;
            if (errors < 5)
                $display("event_cross_tb: any_pending %b with pending %h at %t", dut.any_pending, dut.pending, $time);
        end
        if (dut.handshake.quiet_done !== (dut.handshake.quiet == 6'd0)) begin
            errors = errors + 1;
            if (errors < 5)
                $display("event_cross_tb: quiet_done %b with quiet %0d at %t", dut.handshake.quiet_done, dut.handshake.quiet, $time);
        end
        if (dut.load)
            sent = sent + 1;
    end
    always @(posedge target_clk)
        if (target_valid)
            counted = counted + 1;

    initial begin
        repeat (4) @(posedge source_clk);
        source_reset <= 1'b0;
        target_reset <= 1'b0;
        for (cycle = 0; cycle < 400000; cycle = cycle + 1)
            @(posedge source_clk);
        if (errors == 0 && sent > 1000 && counted > 1000)
            $display("PASS event_cross flags (%0d loads, %0d increments)", sent, counted);
        else
            $display("FAIL event_cross flags: %0d errors, %0d loads, %0d increments", errors, sent, counted);
        $finish;
    end

endmodule

`default_nettype wire
