// Event counts accumulated in a source domain and handed over as increments.
`default_nettype none

module event_cross #(
    parameter COUNT = 2
) (
    input  wire               source_clk,
    input  wire               source_reset,
    input  wire [COUNT-1:0]   source_event,

    input  wire               target_clk,
    input  wire               target_reset,
    output wire               target_valid,
    output wire [8*COUNT-1:0] target_increment
);

    reg  [8*COUNT-1:0] pending;
    reg                any_pending;         // pending is not zero
    wire               idle;
    wire               load = idle && any_pending;

    integer index;
    always @(posedge source_clk or posedge source_reset) begin
        if (source_reset) begin
            pending     <= {8*COUNT{1'b0}};
            any_pending <= 1'b0;
        end else begin
            any_pending <= |source_event || (any_pending && !load);
            for (index = 0; index < COUNT; index = index + 1) begin
                if (load)
                    pending[8*index +: 8] <= {7'd0, source_event[index]};
                else if (source_event[index] && pending[8*index +: 8] != 8'hFF)
                    pending[8*index +: 8] <= pending[8*index +: 8] + 8'd1;
            end
        end
    end

    hold_cross #(
        .WIDTH (8*COUNT)
    ) handshake (
        .source_clk   (source_clk),
        .source_reset (source_reset),
        .source_load  (load),
        .source_data  (pending),
        .source_idle  (idle),
        .target_clk   (target_clk),
        .target_reset (target_reset),
        .target_valid (target_valid),
        .target_data  (target_increment)
    );

endmodule

`default_nettype wire
