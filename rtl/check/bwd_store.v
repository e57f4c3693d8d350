// Backward-flow row store and bilinear fetch at the landing point.
`default_nettype none

module bwd_store #(
    parameter SLOTS = 20,                   // even
    parameter DEPTH = 2048
) (
    input  wire               clk,

    input  wire [SLOTS-1:0]   write_enable, // one-hot slot
    input  wire [10:0]        write_x,
    input  wire [23:0]        write_data,   // {bv, bu}

    input  wire [4:0]         row_base,     // slot of the checked row, held for the row
    input  wire [10:0]        land_x,       // x0
    input  wire signed [4:0]  land_dy,      // y0 minus the checked row
    input  wire [2:0]         land_ax,
    input  wire [2:0]         land_ay,

    output reg  signed [11:0] back_u,       // seven cycles after land_x
    output reg  signed [11:0] back_v
);

    localparam HALF   = SLOTS / 2;
    localparam GROUPS = (HALF + 3) / 4;
    localparam integer SLOT_TOTAL = SLOTS;
    localparam [5:0] SLOT_COUNT = SLOT_TOTAL[5:0];
    localparam [4:0] HALF_COUNT = SLOT_TOTAL[5:1];

    // ADDRESSES AND ROW SLOTS
    // Slot parity equals row parity because SLOTS is even, so of the two rows
    // y0 and y0+1 one always sits in an even slot and the other in an odd one.
    wire signed [6:0] slot_sum = $signed({2'b00, row_base}) + $signed({{2{land_dy[4]}}, land_dy});
    wire [4:0] top_slot = (slot_sum < 0) ? slot_sum[4:0] + SLOT_COUNT[4:0] :
                          (slot_sum >= $signed({1'b0, SLOT_COUNT})) ? slot_sum[4:0] - SLOT_COUNT[4:0] :
                          slot_sum[4:0];

    reg [10:0] left_address;
    reg [10:0] right_address;
    reg [4:0]  top_slot_1;
    reg [2:0]  ax_1;
    reg [2:0]  ay_1;

    always @(posedge clk) begin
        left_address  <= land_x;
        right_address <= land_x + 11'd1;
        top_slot_1    <= top_slot;
        ax_1          <= land_ax;
        ay_1          <= land_ay;
    end

    // SLOT MEMORIES
    // Port A writes the row being received and reads column x0 in every other
    // slot; port B reads column x0+1. The row being received is never fetched.
    wire [GROUPS*4*48-1:0] even_data;
    wire [GROUPS*4*48-1:0] odd_data;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : row_slot
            reg [23:0] memory [0:DEPTH-1];
            reg [23:0] left_q;
            reg [23:0] right_q;
            wire [10:0] port_a_address = write_enable[s] ? write_x : left_address;

            always @(posedge clk) begin
                if (write_enable[s])
                    memory[port_a_address] <= write_data;
                else
                    left_q <= memory[port_a_address];
            end

            // Port B pauses with the writer too, which tells synthesis that a
            // collision needs no bypass and keeps the slot in three blocks.
            always @(posedge clk)
                if (!write_enable[s])
                    right_q <= memory[right_address];

            if (s % 2 == 0) begin : even_slot
                assign even_data[(s/2)*48 +: 48] = {right_q, left_q};
            end else begin : odd_slot
                assign odd_data[(s/2)*48 +: 48] = {right_q, left_q};
            end
        end

        for (s = HALF; s < GROUPS*4; s = s + 1) begin : pad_slot
            assign even_data[s*48 +: 48] = 48'd0;
            assign odd_data[s*48 +: 48]  = 48'd0;
        end
    endgenerate

    reg [4:0] even_index_2;
    reg [4:0] odd_index_2;
    reg       swap_2;
    reg [2:0] ax_2;
    reg [2:0] ay_2;

    wire [4:0] even_raw = {1'b0, top_slot_1[4:1]} + {4'b0000, top_slot_1[0]};

    always @(posedge clk) begin
        even_index_2 <= (even_raw == HALF_COUNT) ? 5'd0 : even_raw;
        odd_index_2  <= {1'b0, top_slot_1[4:1]};
        swap_2       <= top_slot_1[0];
        ax_2         <= ax_1;
        ay_2         <= ay_1;
    end

    // ROW SELECT, FIRST LEVEL
    reg [GROUPS*48-1:0] even_group;
    reg [GROUPS*48-1:0] odd_group;
    reg [2:0] even_pick;
    reg [2:0] odd_pick;
    reg       swap_3;
    reg [2:0] ax_3;
    reg [2:0] ay_3;

    integer g;
    always @(posedge clk) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            case (even_index_2[1:0])
                2'd0: even_group[g*48 +: 48] <= even_data[(g*4+0)*48 +: 48];
                2'd1: even_group[g*48 +: 48] <= even_data[(g*4+1)*48 +: 48];
                2'd2: even_group[g*48 +: 48] <= even_data[(g*4+2)*48 +: 48];
                default: even_group[g*48 +: 48] <= even_data[(g*4+3)*48 +: 48];
            endcase
            case (odd_index_2[1:0])
                2'd0: odd_group[g*48 +: 48] <= odd_data[(g*4+0)*48 +: 48];
                2'd1: odd_group[g*48 +: 48] <= odd_data[(g*4+1)*48 +: 48];
                2'd2: odd_group[g*48 +: 48] <= odd_data[(g*4+2)*48 +: 48];
                default: odd_group[g*48 +: 48] <= odd_data[(g*4+3)*48 +: 48];
            endcase
        end
        even_pick <= even_index_2[4:2];
        odd_pick  <= odd_index_2[4:2];
        swap_3    <= swap_2;
        ax_3      <= ax_2;
        ay_3      <= ay_2;
    end

    // ROW SELECT, SECOND LEVEL, AND WEIGHTS
    reg [47:0] even_row;
    reg [47:0] odd_row;

    integer k;
    always @(*) begin
        even_row = even_group[47:0];
        odd_row  = odd_group[47:0];
        for (k = 1; k < GROUPS; k = k + 1) begin
            if (even_pick == k[2:0])
                even_row = even_group[k*48 +: 48];
            if (odd_pick == k[2:0])
                odd_row = odd_group[k*48 +: 48];
        end
    end

    wire [47:0] top_row    = swap_3 ? odd_row : even_row;
    wire [47:0] bottom_row = swap_3 ? even_row : odd_row;

    // A neighbour of zero weight is forced to zero so that an unwritten or
    // stale row never reaches the sum, not even as X in simulation.
    wire right_used  = ax_3 != 3'd0;
    wire bottom_used = ay_3 != 3'd0;

    wire [3:0] left_weight   = 4'd8 - {1'b0, ax_3};
    wire [3:0] right_weight  = {1'b0, ax_3};
    wire [3:0] top_weight    = 4'd8 - {1'b0, ay_3};
    wire [3:0] bottom_weight = {1'b0, ay_3};

    // Shift and add, so that synthesis does not spend a multiplier block on it.
    function [6:0] tap_weight;
        input [3:0] a;
        input [3:0] b;
        begin
            tap_weight = (b[0] ? {3'b000, a} : 7'd0) + (b[1] ? {2'b00, a, 1'b0} : 7'd0)
                       + (b[2] ? {1'b0, a, 2'b00} : 7'd0) + (b[3] ? {a[3:0], 3'b000} : 7'd0);
        end
    endfunction

    reg [23:0] top_left;
    reg [23:0] top_right;
    reg [23:0] bottom_left;
    reg [23:0] bottom_right;
    reg [6:0]  top_left_weight;
    reg [6:0]  top_right_weight;
    reg [6:0]  bottom_left_weight;
    reg [6:0]  bottom_right_weight;

    always @(posedge clk) begin
        top_left     <= top_row[23:0];
        top_right    <= right_used ? top_row[47:24] : 24'd0;
        bottom_left  <= bottom_used ? bottom_row[23:0] : 24'd0;
        bottom_right <= (right_used && bottom_used) ? bottom_row[47:24] : 24'd0;

        top_left_weight     <= tap_weight(left_weight, top_weight);
        top_right_weight    <= tap_weight(right_weight, top_weight);
        bottom_left_weight  <= tap_weight(left_weight, bottom_weight);
        bottom_right_weight <= tap_weight(right_weight, bottom_weight);
    end

    // PRODUCTS
    reg signed [19:0] top_left_u;
    reg signed [19:0] top_right_u;
    reg signed [19:0] bottom_left_u;
    reg signed [19:0] bottom_right_u;
    reg signed [19:0] top_left_v;
    reg signed [19:0] top_right_v;
    reg signed [19:0] bottom_left_v;
    reg signed [19:0] bottom_right_v;

    always @(posedge clk) begin
        top_left_u     <= $signed({1'b0, top_left_weight})     * $signed(top_left[11:0]);
        top_right_u    <= $signed({1'b0, top_right_weight})    * $signed(top_right[11:0]);
        bottom_left_u  <= $signed({1'b0, bottom_left_weight})  * $signed(bottom_left[11:0]);
        bottom_right_u <= $signed({1'b0, bottom_right_weight}) * $signed(bottom_right[11:0]);
        top_left_v     <= $signed({1'b0, top_left_weight})     * $signed(top_left[23:12]);
        top_right_v    <= $signed({1'b0, top_right_weight})    * $signed(top_right[23:12]);
        bottom_left_v  <= $signed({1'b0, bottom_left_weight})  * $signed(bottom_left[23:12]);
        bottom_right_v <= $signed({1'b0, bottom_right_weight}) * $signed(bottom_right[23:12]);
    end

    // SUM AND ROUND
    reg signed [20:0] top_u;
    reg signed [20:0] bottom_u;
    reg signed [20:0] top_v;
    reg signed [20:0] bottom_v;

    always @(posedge clk) begin
        top_u    <= top_left_u + top_right_u;
        bottom_u <= bottom_left_u + bottom_right_u;
        top_v    <= top_left_v + top_right_v;
        bottom_v <= bottom_left_v + bottom_right_v;
    end

    // The rounded blend always fits in 12 bits, so the top bits are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] total_u = top_u + bottom_u + 21'sd32;
    wire signed [20:0] total_v = top_v + bottom_v + 21'sd32;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        back_u <= total_u[17:6];
        back_v <= total_v[17:6];
    end

endmodule

`default_nettype wire
