// Receive clock supervision: activity detection and the rx start-up sequence.
`default_nettype none

module rx_clock_monitor #(
    parameter DIVIDER_BITS    = 6,      // rx_sclk / 2^6, one edge every 32 rx_sclk cycles
    parameter WINDOW_CYCLES   = 512,    // reg_clk cycles per acceptance window
    parameter EDGES_MIN       = 45,     // 48 expected at 150 MHz
    parameter EDGES_MAX       = 51,
    parameter LOSS_CYCLES     = 32,     // reg_clk cycles without an edge
    parameter STEP_CYCLES     = 8,
    parameter SETTLE_CYCLES   = 64
) (
    input  wire rx_sclk,
    input  wire reg_clk,
    input  wire reg_reset,
    input  wire soft_reset_rx,
    output wire eclk_stop,
    output wire gear_reset,
    output wire rx_hold_next,           // keep the rx domain in reset, one cycle ahead
    output wire gear_done,
    output wire clock_present,
    output reg  clock_lost              // one reg_clk pulse per loss
);

    // FREE-RUNNING DIVIDER
    // No reset reaches this counter, so it keeps counting through every rx reset
    // and shows a returning clock while the rx domain is still held.
    reg [DIVIDER_BITS-1:0] divider;

    initial divider = {DIVIDER_BITS{1'b0}};

    always @(posedge rx_sclk)
        divider <= divider + 1'b1;

    // EDGE DETECT IN REG_CLK
    wire divider_sync;
    reg  divider_last;

    level_sync divider_synchronizer (
        .clk       (reg_clk),
        .level_in  (divider[DIVIDER_BITS-1]),
        .level_out (divider_sync)
    );

    always @(posedge reg_clk)
        divider_last <= divider_sync;

    wire divider_edge = divider_sync ^ divider_last;

    // START-UP SEQUENCE
    reg  present;
    wire gear_done_next;

    gear_startup #(
        .STEP_CYCLES   (STEP_CYCLES),
        .SETTLE_CYCLES (SETTLE_CYCLES)
    ) startup (
        .clk        (reg_clk),
        .reset      (reg_reset),
        .hold       (!present || soft_reset_rx),
        .eclk_stop  (eclk_stop),
        .gear_reset (gear_reset),
        .done       (gear_done),
        .done_next  (gear_done_next)
    );

    // ACCEPTANCE WINDOW
    reg [15:0] window_count;
    reg [15:0] edge_count;

    wire window_end  = (window_count == WINDOW_CYCLES - 1);
    wire rate_inside = (edge_count >= EDGES_MIN) && (edge_count <= EDGES_MAX);

    always @(posedge reg_clk)
        if (reg_reset || present) begin
            window_count <= 16'd0;
            edge_count   <= 16'd0;
        end else if (window_end) begin
            window_count <= 16'd0;
            edge_count   <= {15'd0, divider_edge};
        end else begin
            window_count <= window_count + 1'b1;
            edge_count   <= edge_count + divider_edge;
        end

    // LOSS WATCHDOG
    // Blanked until the start-up sequence and its settling time are over,
    // because the sequence itself stops rx_sclk.
    reg [15:0] idle_count;

    wire watching = gear_done && !soft_reset_rx;
    wire timeout  = watching && (idle_count == LOSS_CYCLES - 1) && !divider_edge;

    always @(posedge reg_clk)
        if (reg_reset || !watching || divider_edge)
            idle_count <= 16'd0;
        else
            idle_count <= idle_count + 1'b1;

    always @(posedge reg_clk)
        if (reg_reset) begin
            present    <= 1'b0;
            clock_lost <= 1'b0;
        end else begin
            clock_lost <= timeout;
            if (timeout)
                present <= 1'b0;
            else if (window_end && rate_inside)
                present <= 1'b1;
        end

    assign rx_hold_next  = !gear_done_next;
    assign clock_present = present;

endmodule

`default_nettype wire
