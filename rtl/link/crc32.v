// Pipelined IEEE 802.3 CRC-32 accumulator over 32-bit words, each fed least significant byte first.
`default_nettype none

module crc32 (
    input  wire        clk,
    input  wire        clear,     // start a new CRC
    input  wire        enable,    // take data
    input  wire [31:0] data,
    output reg  [31:0] crc        // raw state, the CRC is its complement
);

    // Bit 0 of the word is the first bit on a reflected CRC, so feeding the
    // bits 0..31 in order equals feeding the four bytes low byte first.
    function [31:0] crc32_step;
        input [31:0] state_in;
        input [31:0] word;
        integer bit_index;
        reg [31:0] state;
        begin
            state = state_in;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                state = (state >> 1) ^ ((state[0] ^ word[bit_index]) ? 32'hEDB88320 : 32'h00000000);
            crc32_step = state;
        end
    endfunction

    // PARITY MASKS
    // The step is linear, so every output bit is the parity of a fixed set of
    // state bits and a fixed set of data bits. Written as masked reductions
    // they synthesise as balanced trees, where the unrolled step came out as
    // a chain of up to eight LUTs.
    function [31:0] state_mask;
        input [4:0] out_bit;
        integer in_bit;
        reg [31:0] column;
        begin
            for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
                column = crc32_step(32'd1 << in_bit, 32'd0);
                state_mask[in_bit] = column[out_bit];
            end
        end
    endfunction

    function [31:0] data_mask;
        input [4:0] out_bit;
        integer in_bit;
        reg [31:0] column;
        begin
            for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
                column = crc32_step(32'd0, 32'd1 << in_bit);
                data_mask[in_bit] = column[out_bit];
            end
        end
    endfunction

    // The data term of a word is formed two cycles ahead in halves, so only
    // the state term sits in the feedback loop. A word given at cycle t is in
    // crc from t+3.
    reg  [31:0] low_term;
    reg  [31:0] high_term;
    reg  [31:0] data_term;
    reg  [1:0]  clear_pipe;
    reg  [1:0]  enable_pipe;

    wire [31:0] low_next;
    wire [31:0] high_next;
    wire [31:0] state_term;

    genvar out_index;
    generate
        for (out_index = 0; out_index < 32; out_index = out_index + 1) begin : parity
            localparam [31:0] STATE_MASK = state_mask(out_index);
            localparam [31:0] DATA_MASK  = data_mask(out_index);
            assign low_next[out_index]   = ^(data[15:0] & DATA_MASK[15:0]);
            assign high_next[out_index]  = ^(data[31:16] & DATA_MASK[31:16]);
            assign state_term[out_index] = ^(crc & STATE_MASK);
        end
    endgenerate

    always @(posedge clk) begin
        low_term    <= low_next;
        high_term   <= high_next;
        data_term   <= low_term ^ high_term;
        clear_pipe  <= {clear_pipe[0], clear};
        enable_pipe <= {enable_pipe[0], enable};

        if (clear_pipe[1])
            crc <= 32'hFFFFFFFF;
        else if (enable_pipe[1])
            crc <= state_term ^ data_term;
    end

endmodule

`default_nettype wire
