// Behavioural DP16KD for the synthesis branch of the line buffer, 2048 x 9 ports only.
`default_nettype none

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter         REGMODE_A    = "NOREG",
    parameter         REGMODE_B    = "NOREG",
    parameter         RESETMODE    = "SYNC",
    parameter         CSDECODE_A   = "0b000",
    parameter         CSDECODE_B   = "0b000",
    parameter         WRITEMODE_A  = "NORMAL",
    parameter         WRITEMODE_B  = "NORMAL",
    parameter         GSR          = "ENABLED"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
/* verilator lint_on UNUSEDPARAM */

    reg [8:0] memory [0:2047];

    // x9 ports take the word address on AD[13:3]
    wire [10:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3};
    wire [10:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3};
    wire [8:0]  data_a    = {DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [8:0]  data_b    = {DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    reg  [8:0] read_a;
    reg  [8:0] read_b;
    reg  [8:0] output_a;
    reg  [8:0] output_b;

    initial
        if (DATA_WIDTH_A != 9 || DATA_WIDTH_B != 9 || WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL") begin
            $display("DP16KD model: only 2048 x 9 ports in NORMAL write mode");
            $finish;
        end

    // NORMAL write mode shows the written word on the port's own output
    always @(posedge CLKA)
        if (CEA) begin
            if (WEA) begin
                memory[address_a] <= data_a;
                read_a            <= data_a;
            end else begin
                read_a <= memory[address_a];
            end
        end

    always @(posedge CLKB)
        if (CEB) begin
            if (WEB) begin
                memory[address_b] <= data_b;
                read_b            <= data_b;
            end else begin
                read_b <= memory[address_b];
            end
        end

    always @(posedge CLKA)
        if (OCEA)
            output_a <= read_a;

    always @(posedge CLKB)
        if (OCEB)
            output_b <= read_b;

    wire [8:0] out_a = REGMODE_A == "OUTREG" ? output_a : read_a;
    wire [8:0] out_b = REGMODE_B == "OUTREG" ? output_b : read_b;

    assign {DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9} = 9'd0;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9} = 9'd0;

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */

`default_nettype wire
