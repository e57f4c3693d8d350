// SPI mode 0 slave, every pin oversampled by the register clock.
`default_nettype none

module spi_slave (
    input  wire        clk,
    input  wire        reset,             // register reset or PLL_CORE unlock

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    output reg         access_begin,
    output reg         access_end,
    output reg         address_event,
    output reg         data_event,
    output reg  [7:0]  command,
    output reg  [15:0] address,
    output reg  [31:0] write_data,

    input  wire [31:0] response_data,     // needed from 3 cycles after address_event
    input  wire [7:0]  response_status    // needed from 3 cycles after data_event
);

    // PIN SYNCHRONIZERS
    // These flops have no reset. They keep sampling the pins through a
    // register reset, so an access may start in the first cycle after it, and
    // they hold the last samples while reg_clk is stopped by a PLL_CORE
    // unlock, so a CS_N that went high only during the stop is not seen.
    reg [1:0] sck_pipe;
    reg [1:0] cs_n_pipe;
    reg [1:0] mosi_pipe;
    reg       sck_last;

    always @(posedge clk) begin
        sck_pipe  <= {sck_pipe[0], spi_sck};
        cs_n_pipe <= {cs_n_pipe[0], spi_cs_n};
        mosi_pipe <= {mosi_pipe[0], spi_mosi};
    end

    wire sck_sync  = sck_pipe[1];
    wire cs_n_sync = cs_n_pipe[1];
    wire mosi_sync = mosi_pipe[1];

    wire sck_rise = sck_sync && !sck_last;
    wire sck_fall = !sck_sync && sck_last;

    // TRANSACTION STATE
    reg        deselect_seen;             // CS_N sampled high since reset
    reg        open;
    reg [6:0]  bit_count;
    reg [30:0] shift_in;
    reg [31:0] shift_out;

    wire [31:0] shifted = {shift_in, mosi_sync};

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            sck_last      <= 1'b0;
            deselect_seen <= 1'b0;
            open          <= 1'b0;
            bit_count     <= 7'd0;
            shift_in      <= 31'd0;
            shift_out     <= 32'd0;
            access_begin  <= 1'b0;
            access_end    <= 1'b0;
            address_event <= 1'b0;
            data_event    <= 1'b0;
            command       <= 8'd0;
            address       <= 16'd0;
            write_data    <= 32'd0;
        end else begin
            sck_last      <= sck_sync;
            access_begin  <= 1'b0;
            access_end    <= 1'b0;
            address_event <= 1'b0;
            data_event    <= 1'b0;

            if (!deselect_seen) begin
                deselect_seen <= cs_n_sync;
            end else if (cs_n_sync) begin
                access_end <= open;
                open       <= 1'b0;
                bit_count  <= 7'd0;
                shift_out  <= 32'd0;
            end else begin
                if (!open) begin
                    open         <= 1'b1;
                    access_begin <= 1'b1;
                end

                // MOSI ON RISING EDGES
                if (sck_rise && bit_count != 7'd64) begin
                    shift_in  <= shifted[30:0];
                    bit_count <= bit_count + 7'd1;
                    if (bit_count == 7'd7)
                        command <= shifted[7:0];
                    if (bit_count == 7'd23) begin
                        address       <= shifted[15:0];
                        address_event <= 1'b1;
                    end
                    if (bit_count == 7'd55) begin
                        write_data <= shifted;
                        data_event <= 1'b1;
                    end
                end

                // MISO ON FALLING EDGES
                if (sck_fall) begin
                    if (bit_count == 7'd24)
                        shift_out <= response_data;
                    else if (bit_count == 7'd56)
                        shift_out <= {response_status, 24'd0};
                    else
                        shift_out <= {shift_out[30:0], 1'b0};
                end
            end
        end
    end

    assign spi_miso = shift_out[31];

endmodule

`default_nettype wire
