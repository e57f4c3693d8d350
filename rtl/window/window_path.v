// Window path of the core: median window store, window registers and sample weights.
`default_nettype none

module window_path (
    input  wire          core_clk,
    input  wire          core_reset,

    input  wire [10:0]   cfg_width,
    input  wire [10:0]   cfg_height,
    input  wire [391:0]  cfg_position_weights,

    input  wire          table_we,
    input  wire [8:0]    table_address,
    input  wire [7:0]    table_data,

    input  wire          step_start,
    input  wire [10:0]   step_median_row,
    input  wire          step_median_active,
    input  wire          step_check_active,
    output wire          step_busy,

    input  wire          smp_valid,
    input  wire [10:0]   smp_x,
    input  wire [7:0]    smp_y,
    input  wire [7:0]    smp_c,
    input  wire [11:0]   smp_u,
    input  wire [11:0]   smp_v,
    input  wire          smp_occ,

    output reg  [83:0]   col_u,
    output reg  [83:0]   col_v,
    output wire [391:0]  weight,
    output wire          tag_window,
    output wire [10:0]   tag_x,
    output wire          tag_occ,
    output wire [10:0]   tag_row
);

    localparam WEIGHT_LATENCY = 7;     // weight_gen, window registers to weights
    localparam DRAIN_CYCLES   = 10;    // last head column to last output

    function [2:0] modulo_six;
        input [10:0] value;
        reg   [4:0]  digits;
        reg   [2:0]  folded;
        reg   [1:0]  residue;
        begin
            // Sums of base-4 digits keep the residue modulo 3.
            digits = {3'b000, value[1:0]} + {3'b000, value[3:2]} + {3'b000, value[5:4]}
                   + {3'b000, value[7:6]} + {3'b000, value[9:8]} + {4'b0000, value[10]};
            folded = {1'b0, digits[1:0]} + {1'b0, digits[3:2]} + {2'b00, digits[4]};
            case (folded)
                3'd1, 3'd4, 3'd7: residue = 2'd1;
                3'd2, 3'd5:       residue = 2'd2;
                default:          residue = 2'd0;
            endcase
            case ({value[0], residue})
                3'b101:  modulo_six = 3'd1;
                3'b010:  modulo_six = 3'd2;
                3'b100:  modulo_six = 3'd3;
                3'b001:  modulo_six = 3'd4;
                3'b110:  modulo_six = 3'd5;
                default: modulo_six = 3'd0;
            endcase
        end
    endfunction

    // CONFIGURATION
    reg [10:0] width;
    reg [10:0] height;
    reg [10:0] last_column;    // the head runs to W+5 so that column W+3 is sent

    always @(posedge core_clk) begin
        width <= cfg_width;
        height <= cfg_height;
        last_column <= cfg_width + 11'd5;
    end

    // STEP CONTROL
    reg        armed;          // check step waiting for sample x = 0
    reg        tail_wait;
    reg        tail_go;
    reg        check_step;
    reg        median_step;
    reg [10:0] median_row;
    reg [10:0] check_row;      // c = m + 3, also for m = -3..-1
    reg        head_run;       // stage 1
    reg [10:0] head_x;
    reg [3:0]  drain;

    // A check step still waiting for its first sample is replaced by a new
    // step_start, so that a row whose samples never come cannot lock the unit.
    wire row_running = head_run || tail_wait || tail_go || drain != 4'd0;
    wire accept = step_start && !row_running && (step_median_active || step_check_active);
    wire arming = accept ? step_check_active : armed;
    wire check_now = accept ? step_check_active : check_step;
    wire head_start = !head_run && ((arming && smp_valid && smp_x == 11'd0) || tail_go);
    wire head_last = head_run && head_x == last_column;

    assign step_busy = armed || row_running;

    always @(posedge core_clk) begin
        if (core_reset) begin
            armed <= 1'b0;
            tail_wait <= 1'b0;
            tail_go <= 1'b0;
            check_step <= 1'b0;
            median_step <= 1'b0;
            median_row <= 11'd0;
            check_row <= 11'd0;
        end else begin
            armed <= arming && !head_start;
            tail_wait <= accept && !step_check_active;
            tail_go <= tail_wait;
            if (accept) begin
                check_step <= step_check_active;
                median_step <= step_median_active;
                median_row <= step_median_row;
                check_row <= step_median_row + 11'd3;
            end
        end
    end

    // HEAD COLUMN
    // Stage n holds a column n cycles after its sample was on the stream. A
    // tail step has no samples and the head column runs on its own.
    wire        run_0 = head_start || (head_run && !head_last);
    wire [10:0] x_0 = head_run ? head_x + 11'd1 : 11'd0;
    wire        take_0 = run_0 && check_now && smp_valid;

    reg         stream_valid_1;
    reg  [16:0] stream_image_1;
    reg  [23:0] stream_flow_1;

    always @(posedge core_clk) begin
        if (core_reset) begin
            head_run <= 1'b0;
            head_x <= 11'd0;
            stream_valid_1 <= 1'b0;
            drain <= 4'd0;
        end else begin
            head_run <= run_0;
            head_x <= x_0;
            stream_valid_1 <= take_0;
            if (head_last)
                drain <= DRAIN_CYCLES[3:0];
            else if (drain != 4'd0)
                drain <= drain - 4'd1;
        end
    end

    always @(posedge core_clk) begin
        stream_image_1 <= {smp_occ, smp_c, smp_y};
        stream_flow_1 <= {smp_v, smp_u};
    end

    // ROW GEOMETRY
    wire [11:0] median_row_signed = {median_row[10], median_row};
    reg  [2:0]  slot;
    reg  [6:0]  row_valid;

    wire [2:0] check_slot = modulo_six(check_row);

    always @(posedge core_clk) begin
        slot <= check_slot;
    end

    always @(posedge core_clk) begin : geometry
        integer    row;
        reg [11:0] image_row;
        if (core_reset)
            row_valid <= 7'd0;
        else
            for (row = 0; row < 7; row = row + 1) begin
                image_row = median_row_signed - 12'd3 + {9'd0, row[2:0]};
                row_valid[row] <= !image_row[11] && image_row[10:0] < height;
            end
    end

    // IMAGE STAGES 2 TO 4
    reg         head_run_2, head_run_3;
    reg  [10:0] head_x_2, head_x_3, head_x_4;
    reg         stream_valid_2;
    reg  [16:0] stream_image_2, stream_image_3, stream_image_4;
    reg  [8:0]  column_flags;  // positions 0..8 behind the head

    always @(posedge core_clk) begin
        if (core_reset) begin
            head_run_2 <= 1'b0;
            head_run_3 <= 1'b0;
            stream_valid_2 <= 1'b0;
            column_flags <= 9'd0;
        end else begin
            head_run_2 <= head_run;
            head_run_3 <= head_run_2;
            stream_valid_2 <= stream_valid_1;
            column_flags <= {column_flags[7:0], head_run_3 && head_x_3 < width};
        end
    end

    always @(posedge core_clk) begin
        head_x_2 <= head_x;
        head_x_3 <= head_x_2;
        head_x_4 <= head_x_3;
        stream_image_2 <= stream_image_1;
        stream_image_3 <= stream_image_2;
        stream_image_4 <= stream_image_3;
    end

    // FLOW STAGES 9 TO 12
    // The value column is read from the store late, in step with the weights,
    // instead of being carried through the weight pipeline.
    wire        flow_run_9;
    wire [10:0] flow_x_9;
    wire        flow_valid_9;
    wire [23:0] flow_data_9;

    win_delay #(.WIDTH(13), .DEPTH(8)) flow_control_delay (
        .clk      (core_clk),
        .reset    (core_reset),
        .in_data  ({head_run, stream_valid_1, head_x}),
        .out_data ({flow_run_9, flow_valid_9, flow_x_9})
    );

    win_delay #(.WIDTH(24), .DEPTH(8)) flow_data_delay (
        .clk      (core_clk),
        .reset    (1'b0),
        .in_data  (stream_flow_1),
        .out_data (flow_data_9)
    );

    reg         flow_valid_10;
    reg  [10:0] flow_x_10;
    reg         flow_column_10, flow_column_11, flow_column_12;
    reg  [23:0] flow_data_10, flow_data_11, flow_data_12;

    always @(posedge core_clk) begin
        if (core_reset) begin
            flow_valid_10 <= 1'b0;
            flow_column_10 <= 1'b0;
            flow_column_11 <= 1'b0;
            flow_column_12 <= 1'b0;
        end else begin
            flow_valid_10 <= flow_valid_9;
            flow_column_10 <= flow_run_9 && flow_x_9 < width;
            flow_column_11 <= flow_column_10;
            flow_column_12 <= flow_column_11;
        end
    end

    always @(posedge core_clk) begin
        flow_x_10 <= flow_x_9;
        flow_data_10 <= flow_data_9;
        flow_data_11 <= flow_data_10;
        flow_data_12 <= flow_data_11;
    end

    // WINDOW STORE
    // Row c is written one column behind the read of row c-6 in the same slot,
    // so the two ports of a block never meet on one address.
    wire [101:0] image_rows;
    wire [143:0] flow_rows;

    win_store store (
        .clk                 (core_clk),
        .slot                (slot),
        .image_read_address  (head_x),
        .image_write_enable  (stream_valid_2),
        .image_write_address (head_x_2),
        .image_write_data    (stream_image_2),
        .flow_read_address   (flow_x_9),
        .flow_write_enable   (flow_valid_10),
        .flow_write_address  (flow_x_10),
        .flow_write_data     (flow_data_10),
        .image_rows          (image_rows),
        .flow_rows           (flow_rows)
    );

    // VALUE COLUMN
    // Samples outside the frame are sent as zero, so that stale or unwritten
    // store words never reach the medians.
    wire [167:0] value_rows = {flow_data_12, flow_rows};

    always @(posedge core_clk) begin : value_column
        integer row;
        if (core_reset) begin
            col_u <= 84'd0;
            col_v <= 84'd0;
        end else
            for (row = 0; row < 7; row = row + 1) begin
                if (flow_column_12 && row_valid[row]) begin
                    col_u[12*row +: 12] <= value_rows[24*row +: 12];
                    col_v[12*row +: 12] <= value_rows[24*row+12 +: 12];
                end else begin
                    col_u[12*row +: 12] <= 12'd0;
                    col_v[12*row +: 12] <= 12'd0;
                end
            end
    end

    // WINDOW ROWS AND WEIGHTS
    wire [118:0] row_samples = {stream_image_4, image_rows};
    wire [391:0] window_y, window_cb, window_cr;
    wire [48:0]  window_occ;
    wire [6:0]   column_valid;
    reg          table_write;
    reg  [8:0]   table_write_address;
    reg  [7:0]   table_write_data;

    always @(posedge core_clk) begin
        if (core_reset)
            table_write <= 1'b0;
        else
            table_write <= table_we;
        table_write_address <= table_address;
        table_write_data <= table_data;
    end

    genvar r, j;
    generate
        for (j = 0; j < 7; j = j + 1) begin : window_columns
            assign column_valid[j] = column_flags[8-j];
        end

        for (r = 0; r < 7; r = r + 1) begin : window_rows
            win_row row_registers (
                .clk        (core_clk),
                .sample     (row_samples[17*r +: 17]),
                .head_odd   (head_x_4[0]),
                .window_y   (window_y[56*r +: 56]),
                .window_cb  (window_cb[56*r +: 56]),
                .window_cr  (window_cr[56*r +: 56]),
                .window_occ (window_occ[7*r +: 7])
            );

            weight_gen weights (
                .clk              (core_clk),
                .reset            (core_reset),
                .position_weights (cfg_position_weights[56*r +: 56]),
                .table_we         (table_write),
                .table_address    (table_write_address),
                .table_data       (table_write_data),
                .row_valid        (row_valid[r]),
                .column_valid     (column_valid),
                .window_y         (window_y[56*r +: 56]),
                .window_cb        (window_cb[56*r +: 56]),
                .window_cr        (window_cr[56*r +: 56]),
                .window_occ       (window_occ[7*r +: 7]),
                .centre_y         (window_y[56*3+24 +: 8]),
                .centre_cb        (window_cb[56*3+24 +: 8]),
                .centre_cr        (window_cr[56*3+24 +: 8]),
                .weight           (weight[56*r +: 56])
            );
        end
    endgenerate

    // TAGS
    // The window at the register taps is centred five columns behind the head.
    wire [12:0] tag_4 = {median_step && column_flags[5], window_occ[7*3+3], head_x_4 - 11'd5};

    win_delay #(.WIDTH(13), .DEPTH(WEIGHT_LATENCY)) tag_delay (
        .clk      (core_clk),
        .reset    (core_reset),
        .in_data  (tag_4),
        .out_data ({tag_window, tag_occ, tag_x})
    );

    assign tag_row = median_row;

endmodule

`default_nettype wire
