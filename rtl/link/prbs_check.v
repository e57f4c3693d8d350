// PRBS-7 checker for one receive lane, four bits a cycle, bit 3 first in time.
`default_nettype none

module prbs_check (
    input  wire       clk,
    input  wire       reset,
    input  wire       enable,
    input  wire [3:0] nibble,
    output reg        locked,        // the nibble of two edges ago is counted
    output reg  [2:0] errors         // its bit errors, 0 unless locked
);

    localparam [3:0] TRIAL_LAST    = 4'd15;   // 16 clean nibbles, 64 bits, to lock
    localparam [4:0] WINDOW_ERRORS = 5'd16;   // errors in 64 locked nibbles that drop lock

    // Next four bits of x^7 + x^6 + 1 from the last seven, bit 0 the newest.
    // The first bit in time goes to bit 3, as on the lane.
    function [3:0] next_bits;
        input [6:2] last;
        next_bits = {last[6] ^ last[5], last[5] ^ last[4], last[4] ^ last[3], last[3] ^ last[2]};
    endfunction

    function [2:0] count_ones;
        input [3:0] bits;
        count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction

    // STATES, ONE FLOP EACH
    reg in_seed;
    reg in_trial;
    reg in_lock;

    // COMPARE
    // The generator is loaded from the received bits in the cycle the seed is
    // taken, so the nibble arriving then is already compared with it.
    reg  [6:0] received;
    reg  [6:0] generator;
    reg        enabled;      // enable of the compared nibble
    reg  [3:0] mismatch;
    reg        all_zero;     // received is all zero, including the compared nibble
    reg        seed_ready;   // a nibble of the seed is in received already

    wire       seed_load = in_seed && enabled && seed_ready && !all_zero;
    wire [6:0] source    = seed_load ? received : generator;
    wire [3:0] predicted = next_bits(source[6:2]);
    wire [6:0] arrived   = {received[2:0], nibble};

    always @(posedge clk or posedge reset)
        if (reset) begin
            received  <= 7'd0;
            generator <= 7'd0;
            enabled   <= 1'b0;
            mismatch  <= 4'd0;
            all_zero  <= 1'b1;
        end else begin
            received  <= arrived;
            generator <= {source[2:0], predicted};
            enabled   <= enable;
            mismatch  <= nibble ^ predicted;
            all_zero  <= arrived == 7'd0;
        end

    // SEED, TRIAL AND LOCK
    // A seed is taken once two nibbles have arrived since seeding began and
    // their last seven bits hold a one. Seven zero bits are a fixed point of
    // the recurrence and would lock on a stuck lane, so they never seed. A
    // generator seeded with a one never reaches that state, so a locked lane
    // that goes quiet counts errors until the window limit drops lock.
    reg  [3:0] trial_count;
    reg  [5:0] window_count;
    reg  [4:0] window_errors;
    reg        limit_reached;   // the nibble before brought the window to 16 errors

    wire [2:0] miss_count  = count_ones(mismatch);
    wire [4:0] window_sum  = window_errors + {2'd0, miss_count};
    wire       trial_fail  = in_trial && mismatch != 4'd0;
    wire       trial_done  = in_trial && mismatch == 4'd0 && trial_count == TRIAL_LAST;
    wire       counted     = enabled && in_lock && !limit_reached;
    wire       lock_lost   = in_lock && limit_reached;

    // A nibble with enable low resets the states, and so the counts.
    always @(posedge clk or posedge reset)
        if (reset) begin
            in_seed       <= 1'b1;
            in_trial      <= 1'b0;
            in_lock       <= 1'b0;
            seed_ready    <= 1'b0;
            trial_count   <= 4'd0;
            window_count  <= 6'd0;
            window_errors <= 5'd0;
            limit_reached <= 1'b0;
            locked        <= 1'b0;
            errors        <= 3'd0;
        end else begin
            in_seed    <= !enabled || (in_seed && !seed_load) || trial_fail || lock_lost;
            in_trial   <= enabled && ((in_trial && !trial_fail && !trial_done) || seed_load);
            in_lock    <= enabled && ((in_lock && !lock_lost) || trial_done);
            seed_ready <= enabled && ((in_seed && !seed_load) || (in_lock && limit_reached));

            trial_count <= in_trial ? trial_count + 4'd1 : 4'd0;

            // Windows of 64 counted nibbles, back to back from the first. The
            // nibble that reaches the limit is counted, and the limit is acted
            // on with the next one, which takes the place of the first seed
            // nibble, so the compare with 16 stays out of the state logic.
            limit_reached <= counted && window_sum >= WINDOW_ERRORS;
            if (counted) begin
                window_count  <= window_count + 6'd1;
                window_errors <= window_count == 6'h3F ? 5'd0 : window_sum;
            end else begin
                window_count  <= 6'd0;
                window_errors <= 5'd0;
            end

            locked <= counted;
            errors <= counted ? miss_count : 3'd0;
        end

endmodule

`default_nettype wire
