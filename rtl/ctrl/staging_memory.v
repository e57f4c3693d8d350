// Staging and committed tables, one dual-clock block RAM of four 512-entry banks.
`default_nettype none

module staging_memory (
    input  wire        clock_a,
    input  wire        enable_a,
    input  wire        write_a,
    input  wire [10:0] address_a,
    input  wire [7:0]  write_data_a,
    output reg  [7:0]  read_data_a,

    input  wire        clock_b,
    input  wire [10:0] address_b,
    output reg  [7:0]  read_data_b
);

    reg [7:0] memory [0:2047];

    always @(posedge clock_a) begin
        if (enable_a) begin
            if (write_a)
                memory[address_a] <= write_data_a;
            else
                read_data_a <= memory[address_a];
        end
    end

    always @(posedge clock_b)
        read_data_b <= memory[address_b];

endmodule

`default_nettype wire
