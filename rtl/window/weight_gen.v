// Sample weights of one window row from colour distance and position.
`default_nettype none

module weight_gen (
    input  wire        clk,
    input  wire        reset,
    input  wire [55:0] position_weights,  // ws[r][j] at [8j+7:8j]
    input  wire        table_we,
    input  wire [8:0]  table_address,
    input  wire [7:0]  table_data,
    input  wire        row_valid,         // window row inside the frame
    input  wire [6:0]  column_valid,      // window column inside the frame
    input  wire [55:0] window_y,
    input  wire [55:0] window_cb,
    input  wire [55:0] window_cr,
    input  wire [6:0]  window_occ,
    input  wire [7:0]  centre_y,
    input  wire [7:0]  centre_cb,
    input  wire [7:0]  centre_cr,
    output reg  [55:0] weight             // seven cycles after the window inputs
);

    // LOCAL COPIES
    reg [55:0] position_weight;
    reg        table_write;
    reg [8:0]  table_write_address;
    reg [7:0]  table_write_data;

    always @(posedge clk) begin
        position_weight <= position_weights;
        table_write_address <= table_address;
        table_write_data <= table_data;
    end

    always @(posedge clk) begin
        if (reset)
            table_write <= 1'b0;
        else
            table_write <= table_we;
    end

    // SAMPLE VALID
    reg [6:0] valid_1, valid_2, valid_3, valid_4, valid_5, valid_6;

    always @(posedge clk) begin
        if (reset) begin
            valid_1 <= 7'd0;
            valid_2 <= 7'd0;
            valid_3 <= 7'd0;
            valid_4 <= 7'd0;
            valid_5 <= 7'd0;
            valid_6 <= 7'd0;
        end else begin
            valid_1 <= {7{row_valid}} & column_valid & ~window_occ;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
        end
    end

    // COLOUR DISTANCE
    wire [62:0] distance;   // 9 bits per column, the range-table address

    genvar j;
    generate
        for (j = 0; j < 7; j = j + 1) begin : columns
            reg [8:0] difference_y, difference_cb, difference_cr;
            reg [7:0] magnitude_y, magnitude_cb, magnitude_cr;
            wire [9:0] total = {2'b00, magnitude_y} + {2'b00, magnitude_cb} + {2'b00, magnitude_cr};

            always @(posedge clk) begin
                difference_y  <= {1'b0, window_y[8*j +: 8]}  - {1'b0, centre_y};
                difference_cb <= {1'b0, window_cb[8*j +: 8]} - {1'b0, centre_cb};
                difference_cr <= {1'b0, window_cr[8*j +: 8]} - {1'b0, centre_cr};

                magnitude_y  <= difference_y[8]  ? 8'd0 - difference_y[7:0]  : difference_y[7:0];
                magnitude_cb <= difference_cb[8] ? 8'd0 - difference_cb[7:0] : difference_cb[7:0];
                magnitude_cr <= difference_cr[8] ? 8'd0 - difference_cr[7:0] : difference_cr[7:0];
            end

            assign distance[9*j +: 9] = total[9] ? 9'd511 : total[8:0];
        end
    endgenerate

    // RANGE TABLE COPIES
    // Four dual-port copies give the seven lookups. The eighth port is idle.
    wire [71:0] lookup_address = {9'd0, distance};
    wire [63:0] lookup;
    wire [7:0]  unused_lookup = lookup[63:56];

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : copies
            range_table range_copy (
                .clk           (clk),
                .write_enable  (table_write),
                .write_address (table_write_address),
                .write_data    (table_write_data),
                .address_a     (lookup_address[18*copy +: 9]),
                .address_b     (lookup_address[18*copy+9 +: 9]),
                .data_a        (lookup[16*copy +: 8]),
                .data_b        (lookup[16*copy+8 +: 8])
            );
        end
    endgenerate

    // PRODUCT AND WEIGHT
    reg [55:0] range_weight;

    always @(posedge clk)
        range_weight <= lookup[55:0];

    generate
        for (j = 0; j < 7; j = j + 1) begin : products
            reg  [15:0] product;
            wire [7:0]  unused_product = product[7:0];

            always @(posedge clk) begin
                product <= position_weight[8*j +: 8] * range_weight[8*j +: 8];
                weight[8*j +: 8] <= valid_6[j] ? product[15:8] + 8'd1 : 8'd0;
            end
        end
    endgenerate

endmodule

`default_nettype wire
