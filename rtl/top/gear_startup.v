// Start-up sequence for one ECLKSYNCB, its CLKDIVF and the DDR cells behind them.
`default_nettype none

module gear_startup #(
    parameter STEP_CYCLES   = 8,
    parameter SETTLE_CYCLES = 64
) (
    input  wire clk,
    input  wire reset,
    input  wire hold,           // stay idle with the edge clock running
    output reg  eclk_stop,
    output reg  gear_reset,
    output reg  done,
    output wire done_next       // done one cycle ahead
);

    localparam IDLE    = 3'd0;
    localparam RESET   = 3'd1;
    localparam STOP    = 3'd2;
    localparam RELEASE = 3'd3;
    localparam SETTLE  = 3'd4;
    localparam READY   = 3'd5;

    reg [2:0]  state;
    reg [2:0]  next_state;
    reg [15:0] count;

    initial begin
        state      = IDLE;
        count      = 16'd0;
        eclk_stop  = 1'b0;
        gear_reset = 1'b0;
        done       = 1'b0;
    end

    // NEXT STATE
    always @(*) begin
        next_state = state;
        case (state)
            IDLE:    next_state = RESET;
            RESET:   if (count == STEP_CYCLES - 1)   next_state = STOP;
            STOP:    if (count == STEP_CYCLES - 1)   next_state = RELEASE;
            RELEASE: if (count == STEP_CYCLES - 1)   next_state = SETTLE;
            SETTLE:  if (count == SETTLE_CYCLES - 1) next_state = READY;
            default: next_state = READY;
        endcase
        if (reset || hold)
            next_state = IDLE;
    end

    always @(posedge clk) begin
        state <= next_state;
        count <= (next_state == state) ? count + 1'b1 : 16'd0;
    end

    assign done_next = next_state == READY;

    // OUTPUTS
    // The divider and the DDR cells leave reset while the edge clock is stopped,
    // so that all of them start on the same edge when it runs again.
    always @(posedge clk) begin
        eclk_stop  <= next_state == STOP || next_state == RELEASE;
        gear_reset <= next_state == RESET || next_state == STOP;
        done       <= done_next;
    end

endmodule

`default_nettype wire
