// Receive lane monitor: PRBS check, counts since the last report and their crossing to reg_clk.
`default_nettype none

module lane_monitor (
    // RX_SCLK DOMAIN
    input  wire        clk,
    input  wire        rx_reset,
    input  wire        enable,          // test mode, the lane not moving
    input  wire [3:0]  nibble,
    input  wire [6:0]  tap,
    input  wire        trained,
    input  wire [6:0]  eye_first,
    input  wire [7:0]  eye_width,
    input  wire [6:0]  chosen_tap,
    input  wire        training_done,

    // REG_CLK DOMAIN
    input  wire        reg_clk,
    input  wire        reg_reset,
    output wire        report_valid,
    output wire [47:0] report
);

    // LOCAL RESET
    // rx_reset fans out over the whole link, so this lane takes it into a
    // flop placed beside it and the counts start from that flop. keep stops
    // synthesis from merging the flops of the eight lanes into one.
    reg local_reset;

    (* keep *)
    always @(posedge clk or posedge rx_reset)
        if (rx_reset)
            local_reset <= 1'b1;
        else
            local_reset <= 1'b0;

    // CHECKER
    wire       locked;
    wire [2:0] errors;

    prbs_check prbs (
        .clk     (clk),
        .reset   (local_reset),
        .enable  (enable),
        .nibble  (nibble),
        .locked  (locked),
        .errors  (errors)
    );

    // INCREMENTS
    // The crossing takes a new word in every cycle it is idle, and each word
    // carries what was counted since the word before. The totals run free
    // and the word carries their distance from the totals last sent, so the
    // adders never wait for the idle flag of the crossing.
    reg  [7:0] nibble_total;
    reg  [7:0] error_total;
    reg  [7:0] nibble_sent;
    reg  [7:0] error_sent;
    reg        training_seen;
    wire       send;

    wire [7:0] nibble_count = nibble_total - nibble_sent;
    wire [7:0] error_count  = error_total - error_sent;

    always @(posedge clk or posedge local_reset)
        if (local_reset) begin
            nibble_total  <= 8'd0;
            error_total   <= 8'd0;
            nibble_sent   <= 8'd0;
            error_sent    <= 8'd0;
            training_seen <= 1'b0;
        end else begin
            nibble_total  <= nibble_total + {7'd0, locked};
            error_total   <= error_total + {5'd0, errors};
            training_seen <= (!send && training_seen) || training_done;
            if (send) begin
                nibble_sent <= nibble_total;
                error_sent  <= error_total;
            end
        end

    // CROSSING
    wire [47:0] word = {chosen_tap, eye_width, eye_first, trained, locked, tap, training_seen,
                        error_count, nibble_count};

    hold_cross #(
        .WIDTH (48)
    ) report_cross (
        .source_clk   (clk),
        .source_reset (local_reset),
        .source_load  (1'b1),
        .source_data  (word),
        .source_idle  (send),
        .target_clk   (reg_clk),
        .target_reset (reg_reset),
        .target_valid (report_valid),
        .target_data  (report)
    );

`ifndef SYNTHESIS
    // OVERFLOW CHECK
    // A round trip of the crossing is two synchronizers and an acknowledge
    // each way, about 30 rx_sclk cycles at a 50 MHz reg_clk, so at most about
    // 30 nibbles and 120 errors gather between two words. The 32 quiet cycles
    // after a reset add little, as the checker needs 20 of them to lock.
    always @(posedge clk)
        if (!send && ({1'b0, nibble_count} + {8'd0, locked} > 9'd255 ||
                      {1'b0, error_count} + {6'd0, errors} > 9'd255))
            $fatal(1, "lane_monitor: a count since the last report overflows");
`endif

endmodule

`default_nettype wire
