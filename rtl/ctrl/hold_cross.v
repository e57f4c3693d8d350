// Four-phase request/acknowledge crossing that carries a held data word.
`default_nettype none

module hold_cross #(
    parameter WIDTH   = 8,
    parameter HOLDOFF = 32              // source cycles of quiet after a source reset
) (
    input  wire             source_clk,
    input  wire             source_reset,
    input  wire             source_load,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_idle,

    input  wire             target_clk,
    input  wire             target_reset,
    output reg              target_valid,
    output reg  [WIDTH-1:0] target_data
);

    // HANDSHAKE
    reg  request;
    reg  target_acknowledge;
    wire request_sync;
    wire acknowledge_sync;

    // SOURCE SIDE
    reg [WIDTH-1:0] hold;               // no reset, see below
    reg [5:0]       quiet;
    reg             quiet_done;         // quiet has reached zero

    sync_bit acknowledge_sync_bit (
        .clk   (source_clk),
        .reset (source_reset),
        .in    (target_acknowledge),
        .out   (acknowledge_sync)
    );

    // A load while the crossing is busy is dropped.
    assign source_idle = quiet_done && !request && !acknowledge_sync;
    wire   send        = source_idle && source_load;

    always @(posedge source_clk or posedge source_reset) begin
        if (source_reset) begin
            request    <= 1'b0;
            quiet      <= HOLDOFF[5:0];
            quiet_done <= HOLDOFF[5:0] == 6'd0;
        end else begin
            if (quiet != 6'd0)
                quiet <= quiet - 6'd1;
            if (quiet == 6'd1)
                quiet_done <= 1'b1;

            if (send)
                request <= 1'b1;
            else if (acknowledge_sync)
                request <= 1'b0;
        end
    end

    // The hold register is never reset. The target may still be sampling it
    // for a few cycles after a source reset drops the request, and the quiet
    // count keeps a new word out of it until that window has passed.
    always @(posedge source_clk) begin
        if (send)
            hold <= source_data;
    end

    // TARGET SIDE
    sync_bit request_sync_bit (
        .clk   (target_clk),
        .reset (target_reset),
        .in    (request),
        .out   (request_sync)
    );

    always @(posedge target_clk or posedge target_reset) begin
        if (target_reset) begin
            target_acknowledge <= 1'b0;
            target_valid       <= 1'b0;
            target_data        <= {WIDTH{1'b0}};
        end else begin
            target_valid <= 1'b0;
            if (request_sync && !target_acknowledge) begin
                target_acknowledge <= 1'b1;
                target_valid       <= 1'b1;
                target_data        <= hold;
            end else if (!request_sync) begin
                target_acknowledge <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
