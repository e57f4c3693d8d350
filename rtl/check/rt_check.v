// Landing point and round-trip error of the forward flow, and the occlusion flag.
`default_nettype none

module rt_check #(
    parameter REACH         = 8,
    parameter FETCH_LATENCY = 7
) (
    input  wire               clk,
    input  wire               rst,

    input  wire [10:0]        cfg_width,
    input  wire [10:0]        cfg_height,
    input  wire [25:0]        cfg_threshold,
    input  wire [10:0]        row,          // checked row, held for the row

    input  wire               in_valid,
    input  wire [10:0]        in_x,
    input  wire [39:0]        in_pixel,     // {fv, fu, C, Y}

    output reg  [10:0]        land_x,
    output reg  signed [4:0]  land_dy,
    output reg  [2:0]         land_ax,
    output reg  [2:0]         land_ay,
    input  wire signed [11:0] back_u,       // FETCH_LATENCY cycles after land_x
    input  wire signed [11:0] back_v,

    output reg                out_valid,    // FETCH_LATENCY + 4 cycles after in_valid
    output reg  [7:0]         out_y,
    output reg  [7:0]         out_c,
    output reg  [11:0]        out_u,
    output reg  [11:0]        out_v,
    output reg                out_occ
);

    localparam integer FAR = 8 * REACH;

    // LIMITS
    reg signed [15:0] x_limit;
    reg signed [15:0] y_limit;

    always @(posedge clk) begin
        x_limit <= {2'b00, cfg_width - 11'd1, 3'b000};
        y_limit <= {2'b00, cfg_height - 11'd1, 3'b000};
    end

    // LANDING
    wire signed [11:0] fu = in_pixel[27:16];
    wire signed [11:0] fv = in_pixel[39:28];
    wire signed [15:0] land_qx = $signed({2'b00, in_x, 3'b000}) + $signed({{4{fu[11]}}, fu});
    wire signed [15:0] land_qy = $signed({2'b00, row, 3'b000}) + $signed({{4{fv[11]}}, fv});

    wire far     = (fv > $signed(FAR[11:0])) || (fv < -$signed(FAR[11:0]));
    wire outside = far || land_qx < 0 || land_qx > x_limit || land_qy < 0 || land_qy > y_limit;

    localparam SIDE_WIDTH = 1 + 40;   // {outside, pixel}
    localparam DEPTH      = FETCH_LATENCY + 1;

    always @(posedge clk) begin
        land_x  <= land_qx[13:3];
        land_dy <= fv[7:3];
        land_ax <= fu[2:0];
        land_ay <= fv[2:0];
    end

    // SIDE DELAY
    reg [DEPTH+1:0]            valid_chain;
    reg [DEPTH*SIDE_WIDTH-1:0] side;

    always @(posedge clk) begin
        if (rst)
            valid_chain <= {(DEPTH+2){1'b0}};
        else
            valid_chain <= {valid_chain[DEPTH:0], in_valid};
        side <= {side[(DEPTH-1)*SIDE_WIDTH-1:0], outside, in_pixel};
    end

    wire [SIDE_WIDTH-1:0] side_fetched = side[DEPTH*SIDE_WIDTH-1 -: SIDE_WIDTH];

    // RESIDUAL
    reg signed [12:0]    error_u;
    reg signed [12:0]    error_v;
    reg [SIDE_WIDTH-1:0] side_error;

    always @(posedge clk) begin
        error_u    <= $signed(side_fetched[27:16]) + back_u;
        error_v    <= $signed(side_fetched[39:28]) + back_v;
        side_error <= side_fetched;
    end

    wire signed [25:0] product_u = error_u * error_u;
    wire signed [25:0] product_v = error_v * error_v;

    reg [25:0]           square_u;
    reg [25:0]           square_v;
    reg [SIDE_WIDTH-1:0] side_square;

    always @(posedge clk) begin
        square_u    <= product_u;
        square_v    <= product_v;
        side_square <= side_error;
    end

    // DECISION
    wire [25:0] round_trip = square_u + square_v;

    always @(posedge clk) begin
        out_valid <= valid_chain[DEPTH+1] & ~rst;
        out_occ   <= side_square[40] || round_trip > cfg_threshold;
        out_y     <= side_square[7:0];
        out_c     <= side_square[15:8];
        out_u     <= side_square[27:16];
        out_v     <= side_square[39:28];
    end

endmodule

`default_nettype wire
