// Six-row median window store, one slot per row, read rotated into window-row order.
`default_nettype none

module win_store (
    input  wire         clk,
    input  wire [2:0]   slot,                 // c mod 6, held for the whole step
    input  wire [10:0]  image_read_address,
    input  wire         image_write_enable,
    input  wire [10:0]  image_write_address,
    input  wire [16:0]  image_write_data,     // {occ, C, Y}
    input  wire [10:0]  flow_read_address,
    input  wire         flow_write_enable,
    input  wire [10:0]  flow_write_address,
    input  wire [23:0]  flow_write_data,      // {v, u}
    output reg  [101:0] image_rows,           // window row r at [17r+16:17r]
    output reg  [143:0] flow_rows             // window row r at [24r+23:24r]
);

    // ROTATION SELECT
    // Window row r holds image row c-6+r, which lives in slot (c+r) mod 6.
    reg [17:0] source;

    always @(posedge clk) begin : rotation_select
        integer   row;
        reg [3:0] sum;
        for (row = 0; row < 6; row = row + 1) begin
            sum = {1'b0, slot} + {1'b0, row[2:0]};
            source[3*row +: 3] <= sum >= 4'd6 ? sum[2:0] - 3'd6 : sum[2:0];
        end
    end

    // Written as a tree on the select bits, which maps to about half the
    // LUTs that yosys gives for a case statement.
    function [40:0] pick;
        input [245:0] slots;
        input [2:0]   index;
        reg   [40:0]  low, high;
        begin
            low  = index[1] ? (index[0] ? slots[123 +: 41] : slots[82 +: 41])
                            : (index[0] ? slots[41 +: 41]  : slots[0 +: 41]);
            high = index[0] ? slots[205 +: 41] : slots[164 +: 41];
            pick = index[2] ? high : low;
        end
    endfunction

    // SLOT MEMORIES
    wire [101:0] image_slots;
    wire [143:0] flow_slots;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : slots
            localparam [2:0] INDEX = s;

            // Reads and writes never meet on one address (the write runs behind
            // the read), so collision logic is not wanted.
            (* no_rw_check *) reg [16:0] image_memory [0:2047];
            (* no_rw_check *) reg [23:0] flow_memory [0:2047];
            reg [16:0] image_read;
            reg [23:0] flow_read;
            reg [16:0] image_hold;
            reg [23:0] flow_hold;

            always @(posedge clk) begin
                if (image_write_enable && slot == INDEX)
                    image_memory[image_write_address] <= image_write_data;
                image_read <= image_memory[image_read_address];
            end

            always @(posedge clk) begin
                if (flow_write_enable && slot == INDEX)
                    flow_memory[flow_write_address] <= flow_write_data;
                flow_read <= flow_memory[flow_read_address];
            end

            // Register the block outputs before the rotation mux, because the
            // DP16KD clock-to-out leaves little of the cycle.
            always @(posedge clk) begin
                image_hold <= image_read;
                flow_hold <= flow_read;
            end

            assign image_slots[17*s +: 17] = image_hold;
            assign flow_slots[24*s +: 24] = flow_hold;
        end
    endgenerate

    // ROTATION MUX
    wire [245:0] slot_words;
    wire [245:0] row_words;

    genvar r;
    generate
        for (s = 0; s < 6; s = s + 1) begin : words
            assign slot_words[41*s +: 41] = {flow_slots[24*s +: 24], image_slots[17*s +: 17]};
        end
        for (r = 0; r < 6; r = r + 1) begin : picks
            assign row_words[41*r +: 41] = pick(slot_words, source[3*r +: 3]);
        end
    endgenerate

    always @(posedge clk) begin : rotation
        integer row;
        for (row = 0; row < 6; row = row + 1) begin
            image_rows[17*row +: 17] <= row_words[41*row +: 17];
            flow_rows[24*row +: 24] <= row_words[41*row+17 +: 24];
        end
    end

`ifndef SYNTHESIS
    // COLLISION CHECK
    always @(posedge clk) begin
        if (image_write_enable && image_write_address == image_read_address) begin
            $display("win_store: image write meets the read at column %0d", image_write_address);
            $stop;
        end
        if (flow_write_enable && flow_write_address == flow_read_address) begin
            $display("win_store: flow write meets the read at column %0d", flow_write_address);
            $stop;
        end
    end
`endif

endmodule

`default_nettype wire
