// Two-flop synchronizer for a level from another clock domain.
`default_nettype none

module sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset,
    input  wire in,
    output wire out
);

    reg meta;
    reg stable;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta   <= in;
            stable <= meta;
        end
    end

    assign out = stable;

endmodule

`default_nettype wire
