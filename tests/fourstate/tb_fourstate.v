// Four-state check that no control output of the top level stays unknown after reset.
`timescale 1ns / 1ps

module tb_fourstate;

    reg        clk25 = 1'b0;
    reg        reset_n = 1'b0;
    reg        rx_clk = 1'b0;
    reg  [7:0] rx_data = 8'h00;
    reg        spi_sck = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    wire       tx_clk;
    wire [3:0] tx_data;
    wire       spi_miso;
    wire       irq_n;

    mansard_top dut (
        .clk25    (clk25),
        .reset_n  (reset_n),
        .rx_clk   (rx_clk),
        .rx_data  (rx_data),
        .tx_clk   (tx_clk),
        .tx_data  (tx_data),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .irq_n    (irq_n)
    );

    // CLOCKS
    always #20.0 clk25 = !clk25;
    always #1.6667 rx_clk = !rx_clk;

    // TRAINING NIBBLES ON EVERY LANE
    reg [1:0] bit_index = 2'd0;
    always @(rx_clk) begin
        rx_data   <= {8{bit_index[1] ? 1'b0 : 1'b1}};
        bit_index <= bit_index + 2'd1;
    end

    // CHECKS
    integer failures = 0;

    task check_known;
        input [255:0] name;
        input         value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                $display("FAIL %0s is %b at %0t ps", name, value, $time);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        #200;
        reset_n = 1'b1;

        // every domain is out of reset well before 60 us
        #60000;
        repeat (200) begin
            @(posedge dut.core_clk);
            check_known("core_reset", dut.core_reset);
            check_known("reg_reset", dut.reg_reset);
            check_known("tx_reset", dut.tx_reset);
            check_known("launch_req", dut.launch_req);
            check_known("lb_we", dut.lb_we);
            check_known("apply_request", dut.apply_request);
            check_known("fifo_credit", dut.fifo_credit);
            check_known("tx_clk", tx_clk);
            check_known("tx_data[0]", tx_data[0]);
            check_known("tx_data[3]", tx_data[3]);
            check_known("irq_n", irq_n === 1'bz ? 1'b1 : irq_n);
        end
        if (dut.core_reset !== 1'b0 || dut.reg_reset !== 1'b0 || dut.tx_reset !== 1'b0) begin
            $display("FAIL a domain is still in reset");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d unknown values", failures);
        $finish;
    end

endmodule
