// Random stimulus into cell_check and its synth_ecp5 netlist (cell_check_net),
// outputs compared every cycle. A word never written reads X in the reference
// and 0 in the block RAM, so such reads are not compared.
`timescale 1ns / 1ps

module tb_cell_check;
    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    always #5 clk_a = !clk_a;
    always #7 clk_b = !clk_b;

    reg         we1 = 0, re1 = 0, we2 = 0, we3 = 0, re3 = 0, we4 = 0;
    reg  [1:0]  be1 = 0;
    reg  [9:0]  wa1 = 0, ra1 = 0;
    reg  [17:0] wd1 = 0, ma = 0, mb = 0;
    reg  [15:0] sa = 0, sb = 0;
    reg  [10:0] a2 = 0, wa3 = 0, ra3 = 0, a4 = 0;
    reg  [8:0]  d2 = 0, wd3 = 0, d4 = 0;
    wire [17:0] q1_ref, q1_net;
    wire [8:0]  q2_ref, q2_net, q3_ref, q3_net, q4_ref, q4_net;
    wire [35:0] mp_ref, mp_net;
    wire [31:0] sp_ref, sp_net;

    cell_check reference (
        .clk_a(clk_a), .clk_b(clk_b), .we1(we1), .re1(re1), .be1(be1), .wa1(wa1), .ra1(ra1), .wd1(wd1), .q1(q1_ref),
        .we2(we2), .a2(a2), .d2(d2), .q2(q2_ref), .we3(we3), .re3(re3), .wa3(wa3), .ra3(ra3), .wd3(wd3), .q3(q3_ref),
        .we4(we4), .a4(a4), .d4(d4), .q4(q4_ref), .ma(ma), .mb(mb), .sa(sa), .sb(sb), .mp(mp_ref), .sp(sp_ref));

    cell_check_net netlist (
        .clk_a(clk_a), .clk_b(clk_b), .we1(we1), .re1(re1), .be1(be1), .wa1(wa1), .ra1(ra1), .wd1(wd1), .q1(q1_net),
        .we2(we2), .a2(a2), .d2(d2), .q2(q2_net), .we3(we3), .re3(re3), .wa3(wa3), .ra3(ra3), .wd3(wd3), .q3(q3_net),
        .we4(we4), .a4(a4), .d4(d4), .q4(q4_net), .ma(ma), .mb(mb), .sa(sa), .sb(sb), .mp(mp_net), .sp(sp_net));

    function differs;
        input [35:0] reference_value;
        input [35:0] netlist_value;
        differs = ^reference_value !== 1'bx && reference_value !== netlist_value;
    endfunction

    integer cycle;
    integer checks_a = 0, errors_a = 0, checks_b = 0, errors_b = 0;

    // Small address ranges, so that reads often meet written words.
    initial begin
        for (cycle = 0; cycle < 50000; cycle = cycle + 1) begin
            @(negedge clk_a);
            if (cycle > 4) begin
                checks_a = checks_a + 1;
                if (differs(q2_ref, q2_net) || differs(q3_ref, q3_net) || differs(q4_ref, q4_net) ||
                    differs(mp_ref, mp_net) || differs(sp_ref, sp_net)) begin
                    errors_a = errors_a + 1;
                    if (errors_a <= 10)
                        $display("%0t: q2 %h/%h q3 %h/%h q4 %h/%h mp %h/%h sp %h/%h", $time, q2_ref, q2_net,
                                 q3_ref, q3_net, q4_ref, q4_net, mp_ref, mp_net, sp_ref, sp_net);
                end
            end
            we1 = $random; re1 = $random; be1 = $random; wa1 = $random % 16; ra1 = $random % 16; wd1 = $random;
            we2 = $random; a2 = $random % 32; d2 = $random;
            we3 = $random; re3 = $random; wa3 = $random % 32; ra3 = $random % 32; wd3 = $random;
            we4 = $random; a4 = $random % 32; d4 = $random;
            ma = $random; mb = $random; sa = $random; sb = $random;
        end
        $display("clk_a: %0d cycles compared, %0d differ", checks_a, errors_a);
        $display("clk_b: %0d cycles compared, %0d differ", checks_b, errors_b);
        if (errors_a == 0 && errors_b == 0 && checks_b > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    always @(negedge clk_b)
        if ($time > 100) begin
            checks_b = checks_b + 1;
            if (differs(q1_ref, q1_net)) begin
                errors_b = errors_b + 1;
                if (errors_b <= 10) $display("%0t: q1 %h/%h", $time, q1_ref, q1_net);
            end
        end

endmodule
