// Reset synchronizer with asynchronous assertion and synchronous release.
`default_nettype none

module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_in,
    output wire reset_out
);

    reg [STAGES-1:0] stages;

    initial stages = {STAGES{1'b1}};

    always @(posedge clk or posedge reset_in)
        if (reset_in)
            stages <= {STAGES{1'b1}};
        else
            stages <= {stages[STAGES-2:0], 1'b0};

    assign reset_out = stages[STAGES-1];

endmodule

`default_nettype wire
