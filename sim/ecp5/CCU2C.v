// Behavioural CCU2C for simulation, checked against the synthesis library model.
`default_nettype none

module CCU2C #(
    parameter [15:0] INIT0     = 16'h0000,
    parameter [15:0] INIT1     = 16'h0000,
    parameter [23:0] INJECT1_0 = "YES",
    parameter [23:0] INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0, B0, C0, D0,
    input  wire A1, B1, C1, D1,
    output wire S0, S1,
    output wire COUT
);

    // Each half: propagate is the LUT4, generate is the same LUT with C and
    // D low. INJECT1 = "YES" cuts the incoming carry.
    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0  = INIT0[{2'b00, B0, A0}];
    wire inject0    = INJECT1_0 == "YES";
    wire carry_in0  = inject0 ? 1'b0 : CIN;
    wire carry0     = propagate0 ? CIN : (inject0 ? 1'b0 : generate0);

    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1  = INIT1[{2'b00, B1, A1}];
    wire inject1    = INJECT1_1 == "YES";
    wire carry_in1  = inject1 ? 1'b0 : carry0;

    assign S0   = propagate0 ^ carry_in0;
    assign S1   = propagate1 ^ carry_in1;
    assign COUT = propagate1 ? carry0 : (inject1 ? 1'b0 : generate1);

endmodule

`default_nettype wire
