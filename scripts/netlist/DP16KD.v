// Behavioural DP16KD for the netlist run of tests/top and the line buffer of the link unit test.
//
// yosys declares DP16KD only as an empty blackbox. The model covers what
// synth_ecp5 writes: x9 and x18 ports in either mix, the three write modes,
// NOREG and OUTREG, SYNC and ASYNC reset, the chip-select decode and INITVAL.
// Any other width stops the simulation at time zero.
//
// The array is 1024 rows of 18 bits. A x9 port addresses half rows with
// AD[13:3], the even half on DO[8:0]; a x18 port addresses rows with AD[13:4]
// and uses AD[1:0] as byte enables for DI[17:9] and DI[8:0], the layout of the
// yosys mapping (brams_16kd.txt, brams_map_16kd.v). As in the ECP5 memory
// guide, NORMAL keeps the port output during a write, WRITETHROUGH shows the
// written data and READBEFOREWRITE the old data.
`timescale 1ns / 1ps
`default_nettype none

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
    parameter integer DATA_WIDTH_A        = 18,
    parameter integer DATA_WIDTH_B        = 18,
    parameter         REGMODE_A           = "NOREG",
    parameter         REGMODE_B           = "NOREG",
    parameter         RESETMODE           = "SYNC",
    parameter         ASYNC_RESET_RELEASE = "SYNC",
    parameter         CSDECODE_A          = "0b000",
    parameter         CSDECODE_B          = "0b000",
    parameter         WRITEMODE_A         = "NORMAL",
    parameter         WRITEMODE_B         = "NORMAL",
    parameter         CLKAMUX             = "CLKA",
    parameter         CLKBMUX             = "CLKB",
    parameter         GSR                 = "ENABLED",
    parameter         INIT_DATA           = "STATIC",
    parameter integer WID                 = 0,
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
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

    initial
        if ((DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18) || (DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18)) begin
            $display("DP16KD model: widths %0d and %0d, only 9 and 18 are modelled", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end

    // ARRAY
    // Two banks of half rows: low[r] is DO[8:0] of row r, high[r] DO[17:9].
    reg [8:0] low  [0:1023];
    reg [8:0] high [0:1023];

    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // Each INITVAL holds 16 rows of 20 bits, 18 of them data.
    integer row;
    initial
        for (row = 0; row < 1024; row = row + 1) begin
            low[row]  = INIT_ALL[row * 20 +: 9];
            high[row] = INIT_ALL[row * 20 + 9 +: 9];
        end

    // PORTS
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // CSDECODE is a string "0bXYZ"; the last character is CS0.
    localparam [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    localparam [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire selected_a = {CSA2, CSA1, CSA0} == SELECT_A;
    wire selected_b = {CSB2, CSB1, CSB0} == SELECT_B;

    wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

    // Row and half of each port, and which halves a write changes.
    wire [9:0] row_a  = address_a[13:4];
    wire [9:0] row_b  = address_b[13:4];
    wire       half_a = DATA_WIDTH_A == 9 && address_a[3];
    wire       half_b = DATA_WIDTH_B == 9 && address_b[3];
    wire       write_low_a  = DATA_WIDTH_A == 9 ? !address_a[3] : address_a[0];
    wire       write_high_a = DATA_WIDTH_A == 9 ?  address_a[3] : address_a[1];
    wire       write_low_b  = DATA_WIDTH_B == 9 ? !address_b[3] : address_b[0];
    wire       write_high_b = DATA_WIDTH_B == 9 ?  address_b[3] : address_b[1];

    // A x9 port writes DI[8:0] into either half.
    wire [8:0] low_in_a  = data_a[8:0];
    wire [8:0] high_in_a = DATA_WIDTH_A == 9 ? data_a[8:0] : data_a[17:9];
    wire [8:0] low_in_b  = data_b[8:0];
    wire [8:0] high_in_b = DATA_WIDTH_B == 9 ? data_b[8:0] : data_b[17:9];

    // What a port reads at its address, in its own width.
    function [17:0] view;
        input integer   width;
        input           half;
        input [8:0]     low_half;
        input [8:0]     high_half;
        begin
            if (width == 9)
                view = {9'd0, half ? high_half : low_half};
            else
                view = {high_half, low_half};
        end
    endfunction

    wire        access_a = CEA && selected_a;
    wire        access_b = CEB && selected_b;
    wire        write_a  = access_a && WEA;
    wire        write_b  = access_b && WEB;
    wire [17:0] old_a    = view(DATA_WIDTH_A, half_a, low[row_a], high[row_a]);
    wire [17:0] old_b    = view(DATA_WIDTH_B, half_b, low[row_b], high[row_b]);
    wire [17:0] new_a    = view(DATA_WIDTH_A, half_a, write_low_a ? low_in_a : low[row_a],
                                write_high_a ? high_in_a : high[row_a]);
    wire [17:0] new_b    = view(DATA_WIDTH_B, half_b, write_low_b ? low_in_b : low[row_b],
                                write_high_b ? high_in_b : high[row_b]);

    // ARRAY WRITES
    // Both ports may write the array, each on its own clock.
    always @(posedge clock_a)
        if (write_a) begin
            if (write_low_a)  low[row_a]  <= low_in_a;
            if (write_high_a) high[row_a] <= high_in_a;
        end

    always @(posedge clock_b)
        if (write_b) begin
            if (write_low_b)  low[row_b]  <= low_in_b;
            if (write_high_b) high[row_b] <= high_in_b;
        end

    // OUTPUTS
    wire [17:0] out_a;
    wire [17:0] out_b;

    DP16KD_output #(
        .RESETMODE (RESETMODE),
        .WRITEMODE (WRITEMODE_A),
        .REGMODE   (REGMODE_A)
    ) port_a (
        .clock         (clock_a),
        .reset         (RSTA),
        .access        (access_a),
        .write         (WEA),
        .output_enable (OCEA),
        .old_word      (old_a),
        .new_word      (new_a),
        .data_out      (out_a)
    );

    DP16KD_output #(
        .RESETMODE (RESETMODE),
        .WRITEMODE (WRITEMODE_B),
        .REGMODE   (REGMODE_B)
    ) port_b (
        .clock         (clock_b),
        .reset         (RSTB),
        .access        (access_b),
        .write         (WEB),
        .output_enable (OCEB),
        .old_word      (old_b),
        .new_word      (new_b),
        .data_out      (out_b)
    );

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule

// Output latch and output register of one port.
/* verilator lint_off DECLFILENAME */
module DP16KD_output #(
    parameter RESETMODE = "SYNC",
    parameter WRITEMODE = "NORMAL",
    parameter REGMODE   = "NOREG"
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        access,
    input  wire        write,
    input  wire        output_enable,
    input  wire [17:0] old_word,
    input  wire [17:0] new_word,
    output wire [17:0] data_out
);

    reg [17:0] latch;
    reg [17:0] register;

    initial begin
        latch    = 18'd0;
        register = 18'd0;
    end

    // A NORMAL write leaves the latch as it was.
    wire        load       = access && (!write || WRITEMODE != "NORMAL");
    wire [17:0] loaded     = write && WRITEMODE == "WRITETHROUGH" ? new_word : old_word;
    wire [17:0] latch_next = reset ? 18'd0 : load ? loaded : latch;
    wire [17:0] held_next  = reset ? 18'd0 : output_enable ? latch : register;

    generate
        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge clock or posedge reset) begin
                latch    <= latch_next;
                register <= held_next;
            end
        end else begin : synchronous
            always @(posedge clock) begin
                latch    <= latch_next;
                register <= held_next;
            end
        end
    endgenerate

    assign data_out = REGMODE == "OUTREG" ? register : latch;

endmodule
/* verilator lint_on DECLFILENAME */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

`default_nettype wire
