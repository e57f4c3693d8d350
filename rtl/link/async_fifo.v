// Dual-clock FIFO in block RAM with Gray pointers and a credit-paced read side.
`default_nettype none

module async_fifo #(
    parameter integer WIDTH     = 66,
    parameter integer ADDR_BITS = 10,
    parameter [2:0]   CREDITS   = 3'd4    // entries the reader can hold
) (
    input  wire             wr_clk,
    input  wire             wr_reset,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,      // reader out of reset, seen in wr_clk
    output wire             wr_full,

    input  wire             rd_clk,
    input  wire             rd_reset,
    output reg              rd_valid,      // rd_data is pushed to the reader
    output reg  [WIDTH-1:0] rd_data,
    input  wire             rd_credit,     // registered, one reader entry freed
    output wire             rd_in_reset
);

    localparam integer DEPTH = 1 << ADDR_BITS;

    // RESET RULE
    // Either reset input clears both sides. The two inputs are ORed and the
    // result asserts a reset synchronizer in each domain asynchronously, so
    // both pointers are cleared together even when the other clock is stopped.
    // Each side is released by its own synchronizer two edges after both
    // inputs are low. The reader then raises a ready level, and the writer
    // accepts no entry until that level has crossed into wr_clk. A short reset
    // on one side can therefore never leave one pointer cleared and the other
    // one stale. The reader clears its credited entries and any credit in
    // flight while rd_in_reset is high, so the count restarts full at both
    // ends.
    wire reset_any = wr_reset | rd_reset;

    reg [1:0] wr_reset_sync;
    always @(posedge wr_clk or posedge reset_any)
        if (reset_any)
            wr_reset_sync <= 2'b11;
        else
            wr_reset_sync <= {wr_reset_sync[0], 1'b0};
    wire wr_side_reset = wr_reset_sync[1];

    reg [1:0] rd_reset_sync;
    always @(posedge rd_clk or posedge reset_any)
        if (reset_any)
            rd_reset_sync <= 2'b11;
        else
            rd_reset_sync <= {rd_reset_sync[0], 1'b0};
    wire rd_side_reset = rd_reset_sync[1];

    assign rd_in_reset = rd_side_reset;

    function [ADDR_BITS:0] to_gray;
        input [ADDR_BITS:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    // STORAGE
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] memory_q;

    // POINTERS
    reg [ADDR_BITS-1:0] wr_address;
    reg [ADDR_BITS:0]   wr_ahead;         // write pointer + 1
    reg [ADDR_BITS:0]   wr_gray;
    reg [ADDR_BITS:0]   wr_gray_ahead;    // Gray code of wr_ahead
    reg [ADDR_BITS:0]   wr_gray_shown;    // wr_gray once its entry is in the RAM
    reg                 wr_full_q;
    reg                 ram_we;
    reg [ADDR_BITS-1:0] ram_address;
    reg [WIDTH-1:0]     ram_data;
    reg [ADDR_BITS:0]   rd_gray_meta;
    reg [ADDR_BITS:0]   rd_gray_sync;
    reg [1:0]           reader_ready_sync;
    reg                 reader_ready;
    reg [ADDR_BITS:0]   rd_binary;
    reg [ADDR_BITS:0]   rd_gray;
    reg [ADDR_BITS:0]   wr_gray_meta;
    reg [ADDR_BITS:0]   wr_gray_sync;

    // WRITE SIDE

    always @(posedge wr_clk or posedge wr_side_reset)
        if (wr_side_reset) begin
            rd_gray_meta      <= {(ADDR_BITS+1){1'b0}};
            rd_gray_sync      <= {(ADDR_BITS+1){1'b0}};
            reader_ready_sync <= 2'b00;
        end else begin
            rd_gray_meta      <= rd_gray;
            rd_gray_sync      <= rd_gray_meta;
            reader_ready_sync <= {reader_ready_sync[0], reader_ready};
        end

    assign wr_ready = reader_ready_sync[1];
    assign wr_full  = wr_full_q;

    // The full flag is a register. It compares both candidates for the next
    // write pointer with rd_gray_sync, and the write of this cycle picks one.
    // The read pointer it sees is therefore one cycle older than a two-flop
    // synchronizer gives, which can only hold the FIFO full a cycle longer.
    wire [ADDR_BITS:0] full_gray = {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};
    wire               full_stay = wr_gray == full_gray;
    wire               full_step = wr_gray_ahead == full_gray;

    wire write = wr_en && wr_ready && !wr_full_q;

    always @(posedge wr_clk or posedge wr_side_reset)
        if (wr_side_reset) begin
            wr_address    <= {ADDR_BITS{1'b0}};
            wr_ahead      <= {{ADDR_BITS{1'b0}}, 1'b1};
            wr_gray       <= {(ADDR_BITS+1){1'b0}};
            wr_gray_ahead <= {{ADDR_BITS{1'b0}}, 1'b1};
            wr_full_q     <= 1'b0;
        end else begin
            wr_full_q <= write ? full_step : full_stay;
            if (write) begin
                wr_address    <= wr_ahead[ADDR_BITS-1:0];
                wr_ahead      <= wr_ahead + 1'b1;
                wr_gray       <= wr_gray_ahead;
                wr_gray_ahead <= to_gray(wr_ahead + 1'b1);
            end
        end

    // The RAM is written from registers one cycle after the decision, and the
    // reader is shown the new pointer in the same cycle, so it never sees an
    // entry before the entry is in the RAM.
    always @(posedge wr_clk or posedge wr_side_reset)
        if (wr_side_reset) begin
            ram_we        <= 1'b0;
            wr_gray_shown <= {(ADDR_BITS+1){1'b0}};
        end else begin
            ram_we        <= write;
            wr_gray_shown <= wr_gray;
        end

    always @(posedge wr_clk) begin
        ram_address <= wr_address;
        ram_data    <= wr_data;
        if (ram_we)
            memory[ram_address] <= ram_data;
    end

    // READ SIDE

    always @(posedge rd_clk or posedge rd_side_reset)
        if (rd_side_reset) begin
            reader_ready <= 1'b0;
            wr_gray_meta <= {(ADDR_BITS+1){1'b0}};
            wr_gray_sync <= {(ADDR_BITS+1){1'b0}};
        end else begin
            reader_ready <= 1'b1;
            wr_gray_meta <= wr_gray_shown;
            wr_gray_sync <= wr_gray_meta;
        end

    // The pop never waits for the reader. The reader holds CREDITS entries
    // of its own, every pop spends a credit, and the reader returns it from a
    // flop once the entry has moved on, so the pointers and the RAM read see
    // only flops of this side.
    reg [2:0] credits;
    reg       credit_left;
    reg       ram_read_q;

    wire       not_empty = rd_gray != wr_gray_sync;
    wire       ram_read  = not_empty && credit_left;
    wire [2:0] credits_next = credits - {2'd0, ram_read} + {2'd0, rd_credit};
    wire [ADDR_BITS:0] rd_binary_next = rd_binary + 1'b1;

    always @(posedge rd_clk or posedge rd_side_reset)
        if (rd_side_reset) begin
            rd_binary   <= {(ADDR_BITS+1){1'b0}};
            rd_gray     <= {(ADDR_BITS+1){1'b0}};
            credits     <= CREDITS;
            credit_left <= 1'b1;
            ram_read_q  <= 1'b0;
            rd_valid    <= 1'b0;
        end else begin
            if (ram_read) begin
                rd_binary <= rd_binary_next;
                rd_gray   <= to_gray(rd_binary_next);
            end
            credits     <= credits_next;
            credit_left <= credits_next != 3'd0;
            ram_read_q  <= ram_read;
            rd_valid    <= ram_read_q;
        end

    // RAM read register, then an output register so that the route to the
    // reader starts at a flop and not at the block RAM output.
    always @(posedge rd_clk)
        if (ram_read)
            memory_q <= memory[rd_binary[ADDR_BITS-1:0]];

    always @(posedge rd_clk)
        rd_data <= memory_q;

endmodule

`default_nettype wire
