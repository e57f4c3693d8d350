// Fixed register delay line.
`default_nettype none

module win_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

    reg [WIDTH*DEPTH-1:0] chain;

    generate
        if (DEPTH == 1) begin : single
            always @(posedge clk) begin
                if (reset)
                    chain <= {WIDTH{1'b0}};
                else
                    chain <= in_data;
            end
        end else begin : multiple
            always @(posedge clk) begin
                if (reset)
                    chain <= {WIDTH*DEPTH{1'b0}};
                else
                    chain <= {chain[WIDTH*(DEPTH-1)-1:0], in_data};
            end
        end
    endgenerate

    assign out_data = chain[WIDTH*DEPTH-1:WIDTH*(DEPTH-1)];

endmodule

`default_nettype wire
