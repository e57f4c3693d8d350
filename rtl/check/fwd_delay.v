// Image and forward-flow delay, one row per slot.
`default_nettype none

module fwd_delay #(
    parameter SLOTS = 9,
    parameter DEPTH = 2048
) (
    input  wire             clk,

    input  wire [SLOTS-1:0] write_enable,   // one-hot slot
    input  wire [10:0]      write_x,
    input  wire [39:0]      write_data,

    input  wire [10:0]      read_x,
    input  wire [4:0]       read_slot,      // held for the whole row
    output reg  [39:0]      read_data       // three cycles after read_x
);

    localparam GROUPS = (SLOTS + 3) / 4;

    // SLOT MEMORIES
    wire [GROUPS*4*40-1:0] slot_data;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : row_slot
            reg [39:0] memory [0:DEPTH-1];
            reg [39:0] read_q;

            always @(posedge clk) begin
                if (write_enable[s])
                    memory[write_x] <= write_data;
                read_q <= memory[read_x];
            end

            assign slot_data[s*40 +: 40] = read_q;
        end

        for (s = SLOTS; s < GROUPS*4; s = s + 1) begin : pad_slot
            assign slot_data[s*40 +: 40] = 40'd0;
        end
    endgenerate

    // ROW SELECT
    // The block outputs are slow, so only a 4:1 select follows them before a register.
    reg [GROUPS*40-1:0] group_data;
    reg [2:0]           group_pick;

    integer g;
    always @(posedge clk) begin
        for (g = 0; g < GROUPS; g = g + 1)
            case (read_slot[1:0])
                2'd0: group_data[g*40 +: 40] <= slot_data[(g*4+0)*40 +: 40];
                2'd1: group_data[g*40 +: 40] <= slot_data[(g*4+1)*40 +: 40];
                2'd2: group_data[g*40 +: 40] <= slot_data[(g*4+2)*40 +: 40];
                default: group_data[g*40 +: 40] <= slot_data[(g*4+3)*40 +: 40];
            endcase
        group_pick <= read_slot[4:2];

        read_data <= group_data[39:0];
        for (g = 1; g < GROUPS; g = g + 1)
            if (group_pick == g[2:0])
                read_data <= group_data[g*40 +: 40];
    end

endmodule

`default_nettype wire
