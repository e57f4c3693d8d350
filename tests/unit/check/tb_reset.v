// Four-state check that the control outputs of check_path are known after a one-cycle reset.
`default_nettype none

module tb_reset;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         ingest_valid = 1'b0;
    reg  [10:0] ingest_x = 11'd0;
    reg  [10:0] ingest_row = 11'd0;
    reg  [63:0] ingest_pixel = 64'd0;
    reg         step_start = 1'b0;
    reg  [10:0] step_row = 11'd0;
    reg         step_active = 1'b0;

    wire        step_busy;
    wire        smp_valid;
    wire [10:0] smp_x;
    wire [7:0]  smp_y;
    wire [7:0]  smp_c;
    wire [11:0] smp_u;
    wire [11:0] smp_v;
    wire        smp_occ;

    check_path dut (
        .clk           (clk),
        .rst           (rst),
        .cfg_width     (11'd16),
        .cfg_height    (11'd16),
        .cfg_threshold (26'd256),
        .ingest_valid  (ingest_valid),
        .ingest_x      (ingest_x),
        .ingest_row    (ingest_row),
        .ingest_pixel  (ingest_pixel),
        .step_start    (step_start),
        .step_row      (step_row),
        .step_active   (step_active),
        .step_busy     (step_busy),
        .smp_valid     (smp_valid),
        .smp_x         (smp_x),
        .smp_y         (smp_y),
        .smp_c         (smp_c),
        .smp_u         (smp_u),
        .smp_v         (smp_v),
        .smp_occ       (smp_occ)
    );

    always #5 clk = ~clk;

    integer cycle;
    integer errors = 0;
    integer samples = 0;

    // CONTROL OUTPUTS
    always @(negedge clk) begin
        if (!rst) begin
            if (^{step_busy, smp_valid} === 1'bx) begin
                $display("FAIL cycle %0d: step_busy %b smp_valid %b", cycle, step_busy, smp_valid);
                errors = errors + 1;
            end
            if (smp_valid) begin
                if (^{smp_x, smp_occ} === 1'bx) begin
                    $display("FAIL cycle %0d: smp_x %b smp_occ %b", cycle, smp_x, smp_occ);
                    errors = errors + 1;
                end
                samples = samples + 1;
            end
        end
    end

    // STIMULUS
    // Rows 0 to 8 of a 16 x 16 frame with zero flows, then the step of row 0.
    // Inputs change on the falling edge to stay clear of the sampling edge.
    initial begin
        @(negedge clk);
        rst = 1'b0;

        for (cycle = 0; cycle < 40; cycle = cycle + 1)
            @(negedge clk);

        for (cycle = 0; cycle < 9 * 16; cycle = cycle + 1) begin
            ingest_valid = 1'b1;
            ingest_row   = cycle / 16;
            ingest_x     = cycle % 16;
            ingest_pixel = {48'd0, ingest_row[7:0], ingest_x[7:0]};
            @(negedge clk);
        end
        ingest_valid = 1'b0;

        step_start  = 1'b1;
        step_row    = 11'd0;
        step_active = 1'b1;
        @(negedge clk);
        step_start = 1'b0;

        for (cycle = 0; cycle < 60; cycle = cycle + 1)
            @(negedge clk);

        if (samples != 16) begin
            $display("FAIL %0d samples, expected 16", samples);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
