// One copy of the range-weight table with two lookup ports.
`default_nettype none

module range_table (
    input  wire       clk,
    input  wire       write_enable,
    input  wire [8:0] write_address,
    input  wire [7:0] write_data,
    input  wire [8:0] address_a,      // registered here
    input  wire [8:0] address_b,
    output reg  [7:0] data_a,         // two cycles after the addresses
    output reg  [7:0] data_b
);

    reg [7:0] table_memory [0:511];
    reg [8:0] port_a_address;
    reg [8:0] port_b_address;
    reg       write;
    reg [7:0] write_value;

    // Port A is shared between the write and a lookup, since the table is
    // written only between frames. The address mux sits before the register
    // so that yosys sees one read-write port.
    always @(posedge clk) begin
        port_a_address <= write_enable ? write_address : address_a;
        port_b_address <= address_b;
        write <= write_enable;
        write_value <= write_data;
    end

    always @(posedge clk) begin
        if (write)
            table_memory[port_a_address] <= write_value;
        data_a <= table_memory[port_a_address];
    end

    // Port B holds during a write. Without the enable, yosys duplicates the
    // block to give port B read-before-write order against port A.
    always @(posedge clk) begin
        if (!write)
            data_b <= table_memory[port_b_address];
    end

endmodule

`default_nettype wire
