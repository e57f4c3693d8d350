// Round-trip occlusion check of one image row per row step.
`default_nettype none

module check_path #(
    parameter WIDTH_MAX = 1280,
    parameter REACH     = 8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    input  wire [25:0] cfg_threshold,

    input  wire        ingest_valid,
    input  wire [10:0] ingest_x,
    input  wire [10:0] ingest_row,
    input  wire [63:0] ingest_pixel,

    input  wire        step_start,
    input  wire [10:0] step_row,
    input  wire        step_active,
    output wire        step_busy,

    output wire        smp_valid,
    output reg  [10:0] smp_x,
    output wire [7:0]  smp_y,
    output wire [7:0]  smp_c,
    output wire [11:0] smp_u,
    output wire [11:0] smp_v,
    output wire        smp_occ
);

    localparam BACK_SLOTS    = 2 * REACH + 4;
    localparam DELAY_SLOTS   = REACH + 1;
    localparam DEPTH         = 1 << $clog2(WIDTH_MAX);   // whole blocks, no depth cascade
    localparam DELAY_LATENCY = 3;
    localparam FETCH_LATENCY = 7;
    localparam CHECK_LATENCY = 1 + DELAY_LATENCY + FETCH_LATENCY + 4;   // step_start to first sample
    localparam [11:0] DRAIN  = CHECK_LATENCY - 1;

    // INGEST
    reg        in_valid;
    reg [10:0] in_x;
    reg [10:0] in_row;
    reg [63:0] in_pixel;

    always @(posedge clk) begin
        in_valid <= ingest_valid & ~rst;
        in_x     <= ingest_x;
        in_row   <= ingest_row;
        in_pixel <= ingest_pixel;
    end

    wire [4:0] in_back_slot;
    wire [4:0] in_delay_slot;

    slot_index #(.MODULUS(BACK_SLOTS)) in_back_index (
        .row  (in_row),
        .slot (in_back_slot)
    );

    slot_index #(.MODULUS(DELAY_SLOTS)) in_delay_index (
        .row  (in_row),
        .slot (in_delay_slot)
    );

    reg [BACK_SLOTS-1:0]  back_write;
    reg [DELAY_SLOTS-1:0] delay_write;
    reg [10:0]            write_x;
    reg [63:0]            write_pixel;

    integer s;
    always @(posedge clk) begin
        for (s = 0; s < BACK_SLOTS; s = s + 1)
            back_write[s] <= in_valid && !rst && in_back_slot == s[4:0];
        for (s = 0; s < DELAY_SLOTS; s = s + 1)
            delay_write[s] <= in_valid && !rst && in_delay_slot == s[4:0];
        write_x     <= in_x;
        write_pixel <= in_pixel;
    end

    // STEP CONTROL
    reg        reading;
    reg [10:0] read_x;
    reg [10:0] check_row;
    reg [10:0] last_x;
    reg [11:0] busy_count;

    wire launch = step_start && step_active && busy_count == 12'd0;

    always @(posedge clk) begin
        last_x <= cfg_width - 11'd1;

        if (rst) begin
            reading    <= 1'b0;
            busy_count <= 12'd0;
        end else if (launch) begin
            reading    <= 1'b1;
            busy_count <= {1'b0, cfg_width} + DRAIN;
        end else begin
            if (reading && read_x == last_x)
                reading <= 1'b0;
            if (busy_count != 12'd0)
                busy_count <= busy_count - 12'd1;
        end

        if (launch) begin
            read_x    <= 11'd0;
            check_row <= step_row;
        end else if (reading) begin
            read_x <= read_x + 11'd1;
        end
    end

    assign step_busy = busy_count != 12'd0;

    wire [4:0] row_back_slot;
    wire [4:0] row_delay_slot;

    slot_index #(.MODULUS(BACK_SLOTS)) row_back_index (
        .row  (check_row),
        .slot (row_back_slot)
    );

    slot_index #(.MODULUS(DELAY_SLOTS)) row_delay_index (
        .row  (check_row),
        .slot (row_delay_slot)
    );

    reg [4:0] back_base;
    reg [4:0] delay_base;

    always @(posedge clk) begin
        back_base  <= row_back_slot;
        delay_base <= row_delay_slot;
    end

    // DELAY READ
    wire [39:0] pixel;

    fwd_delay #(
        .SLOTS (DELAY_SLOTS),
        .DEPTH (DEPTH)
    ) delay (
        .clk          (clk),
        .write_enable (delay_write),
        .write_x      (write_x),
        .write_data   (write_pixel[39:0]),
        .read_x       (read_x),
        .read_slot    (delay_base),
        .read_data    (pixel)
    );

    reg [DELAY_LATENCY-1:0]    pixel_valid;
    reg [DELAY_LATENCY*11-1:0] pixel_x;

    always @(posedge clk) begin
        if (rst)
            pixel_valid <= {DELAY_LATENCY{1'b0}};
        else
            pixel_valid <= {pixel_valid[DELAY_LATENCY-2:0], reading};
        pixel_x <= {pixel_x[(DELAY_LATENCY-1)*11-1:0], read_x};
    end

    // CHECK
    wire [10:0]        land_x;
    wire signed [4:0]  land_dy;
    wire [2:0]         land_ax;
    wire [2:0]         land_ay;
    wire signed [11:0] back_u;
    wire signed [11:0] back_v;

    rt_check #(
        .REACH         (REACH),
        .FETCH_LATENCY (FETCH_LATENCY)
    ) check (
        .clk           (clk),
        .rst           (rst),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .cfg_threshold (cfg_threshold),
        .row           (check_row),
        .in_valid      (pixel_valid[DELAY_LATENCY-1]),
        .in_x          (pixel_x[DELAY_LATENCY*11-1 -: 11]),
        .in_pixel      (pixel),
        .land_x        (land_x),
        .land_dy       (land_dy),
        .land_ax       (land_ax),
        .land_ay       (land_ay),
        .back_u        (back_u),
        .back_v        (back_v),
        .out_valid     (smp_valid),
        .out_y         (smp_y),
        .out_c         (smp_c),
        .out_u         (smp_u),
        .out_v         (smp_v),
        .out_occ       (smp_occ)
    );

    bwd_store #(
        .SLOTS (BACK_SLOTS),
        .DEPTH (DEPTH)
    ) back (
        .clk          (clk),
        .write_enable (back_write),
        .write_x      (write_x),
        .write_data   (write_pixel[63:40]),
        .row_base     (back_base),
        .land_x       (land_x),
        .land_dy      (land_dy),
        .land_ax      (land_ax),
        .land_ay      (land_ay),
        .back_u       (back_u),
        .back_v       (back_v)
    );

    always @(posedge clk)
        smp_x <= (smp_valid && !rst) ? smp_x + 11'd1 : 11'd0;

    // ORDER CHECKS
    // Simulation only. A write into the delay slot being read must stay
    // behind the read column, and a row must not be overwritten before its
    // check has read it. A frame start (row 0) or a reset forgives rows that
    // were left unchecked by an aborted frame.
`ifndef SYNTHESIS
    localparam integer BACK_TOTAL = BACK_SLOTS;
    localparam integer NEAR_LOW   = REACH;
    localparam integer NEAR_HIGH  = BACK_SLOTS - REACH;

    reg [31:0] unchecked;
    reg [10:0] held_row [0:31];

    wire [5:0] back_distance = (in_back_slot >= row_back_slot) ?
                               {1'b0, in_back_slot - row_back_slot} :
                               {1'b0, in_back_slot} + BACK_TOTAL[5:0] - {1'b0, row_back_slot};

    integer slot;
    always @(posedge clk) begin
        if (step_start && step_busy) begin
            $display("check_path: step_start for row %0d while busy", step_row);
            $stop;
        end

        for (slot = 0; slot < DELAY_SLOTS; slot = slot + 1) begin
            if (delay_write[slot] && reading && row_delay_slot == slot[4:0] && write_x >= read_x) begin
                $display("check_path: a write at column %0d overtakes the check of row %0d at column %0d",
                         write_x, check_row, read_x);
                $stop;
            end
        end

        if (rst) begin
            unchecked <= 32'd0;
        end else begin
            if (reading && read_x == last_x && held_row[row_delay_slot] == check_row)
                unchecked[row_delay_slot] <= 1'b0;
            if (in_valid) begin
                if (in_row == 11'd0)
                    unchecked <= 32'd0;
                else if (unchecked[in_delay_slot] && held_row[in_delay_slot] != in_row
                         && !(reading && row_delay_slot == in_delay_slot)) begin
                    $display("check_path: row %0d overwrites row %0d before its check",
                             in_row, held_row[in_delay_slot]);
                    $stop;
                end
                unchecked[in_delay_slot] <= 1'b1;
                held_row[in_delay_slot]  <= in_row;
            end
        end

        if (in_valid && step_busy && (back_distance <= NEAR_LOW[5:0] || back_distance >= NEAR_HIGH[5:0])) begin
            $display("check_path: row %0d is written into a backward slot that the check of row %0d reads",
                     in_row, check_row);
            $stop;
        end
    end
`endif

endmodule

`default_nettype wire
