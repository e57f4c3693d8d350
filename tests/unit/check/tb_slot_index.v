// Exhaustive check of slot_index for the slot counts of both reaches.
`default_nettype none

module tb_slot_index;

    reg  [10:0] row;
    wire [4:0]  slot9;
    wire [4:0]  slot10;
    wire [4:0]  slot20;
    wire [4:0]  slot22;

    slot_index #(.MODULUS(9))  index9  (.row(row), .slot(slot9));
    slot_index #(.MODULUS(10)) index10 (.row(row), .slot(slot10));
    slot_index #(.MODULUS(20)) index20 (.row(row), .slot(slot20));
    slot_index #(.MODULUS(22)) index22 (.row(row), .slot(slot22));

    integer n;
    integer errors = 0;

    initial begin
        for (n = 0; n < 2048; n = n + 1) begin
            row = n;
            #1;
            if (slot9 !== n % 9 || slot10 !== n % 10 || slot20 !== n % 20 || slot22 !== n % 22) begin
                if (errors < 10)
                    $display("FAIL row %0d: %0d %0d %0d %0d", n, slot9, slot10, slot20, slot22);
                errors = errors + 1;
            end
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d rows", errors);
        $finish;
    end

endmodule

`default_nettype wire
