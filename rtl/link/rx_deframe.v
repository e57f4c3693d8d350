// Receive deskew and deframer: aligns the lanes on their sync nibbles and turns packets into pixel FIFO entries.
`default_nettype none

module rx_deframe #(
    parameter [10:0] MAX_PIXELS    = 11'd1280,
    parameter [6:0]  EARLY_END_RUN = 7'd64
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] nibbles,
    input  wire [7:0]  sync_found,
    input  wire        link_trained,

    output wire        packet_active,
    output reg         packet_done,

    output reg         entry_valid,
    output reg  [65:0] entry,

    output reg         stat_row_good,
    output reg         stat_crc_error,
    output reg         stat_framing_error,
    output reg         stat_restart
);

    localparam integer LANES = 8;
    localparam [6:0]   EARLY_END = EARLY_END_RUN - 7'd1;

    localparam [31:0] TRAINING_WORD = 32'hCCCCCCCC;

    localparam [1:0] KIND_PIXEL  = 2'b00;
    localparam [1:0] KIND_HEADER = 2'b01;
    localparam [1:0] KIND_END    = 2'b10;
    localparam [1:0] KIND_ERROR  = 2'b11;

    localparam [1:0] CAUSE_FRAMING = 2'd0;
    localparam [1:0] CAUSE_RESTART = 2'd1;

    localparam [3:0] S_HUNT   = 4'd0;
    localparam [3:0] S_DESKEW = 4'd1;
    localparam [3:0] S_START  = 4'd2;
    localparam [3:0] S_HEAD0  = 4'd3;
    localparam [3:0] S_HEAD1  = 4'd4;
    localparam [3:0] S_PIXELS = 4'd5;
    localparam [3:0] S_CRC    = 4'd6;
    localparam [3:0] S_TRAIL  = 4'd7;
    localparam [3:0] S_CHECK  = 4'd8;
    localparam [3:0] S_END    = 4'd9;

    reg  [3:0]           state;
    reg                  link_was_trained;

    // DESKEW
    // A lane that found its sync k cycles before the last lane is read k
    // words further back in its history. sync_found arrives one cycle after
    // the sync nibble, so delay 0 is already one word old.
    reg  [31:0] history1;
    reg  [31:0] history2;
    reg  [31:0] history3;
    reg  [31:0] history4;
    reg  [7:0]  found;
    reg  [15:0] age;
    reg  [15:0] delay;
    reg  [31:0] aligned;
    reg         aligned_is_training;
    reg         aligned_top_zero;    // [31:28] clear, as header 0 needs
    reg         aligned_count_ok;    // a legal header 1
    reg  [7:0]  too_old;
    reg  [31:0] aligned_next;

    wire [7:0]  found_now = found | sync_found;

    integer lane;
    integer i;
    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            too_old[lane] = found[lane] && age[2*lane +: 2] == 2'd2;
            case (delay[2*lane +: 2])
                2'd0:    aligned_next[4*lane +: 4] = history1[4*lane +: 4];
                2'd1:    aligned_next[4*lane +: 4] = history2[4*lane +: 4];
                2'd2:    aligned_next[4*lane +: 4] = history3[4*lane +: 4];
                default: aligned_next[4*lane +: 4] = history4[4*lane +: 4];
            endcase
        end
    end

    always @(posedge clk) begin
        history1 <= nibbles;
        history2 <= history1;
        history3 <= history2;
        history4 <= history3;
        aligned  <= aligned_next;
        aligned_is_training <= aligned_next == TRAINING_WORD;
        aligned_top_zero    <= aligned_next[31:28] == 4'd0;
        aligned_count_ok    <= aligned_next[31:11] == 21'd0 && aligned_next[10:0] != 11'd0 &&
                               aligned_next[10:0] <= MAX_PIXELS;
    end

    // CRC
    wire [31:0] crc;

    crc32 crc_accumulator (
        .clk    (clk),
        .clear  (state == S_START),
        .enable (state == S_HEAD0 || state == S_HEAD1 || state == S_PIXELS),
        .data   (aligned),
        .crc    (crc)
    );

    // PACKET
    reg  [27:0] header0;
    reg  [11:0] words_left;
    reg         low_half;
    reg  [31:0] pixel_low;
    reg  [6:0]  training_words;
    reg  [31:0] received_crc;
    reg         crc_match;
    reg         crc_was_training;
    reg         trail_is_training;

    wire [10:0] pixel_count = aligned[10:0];
    reg         header0_reserved_zero;
    wire        header_ok = header0_reserved_zero && aligned_count_ok;

    assign packet_active = state != S_HUNT;

    always @(posedge clk or posedge reset)
        if (reset) begin
            state                 <= S_HUNT;
            link_was_trained      <= 1'b0;
            found                 <= {LANES{1'b0}};
            age                   <= {2*LANES{1'b0}};
            delay                 <= {2*LANES{1'b0}};
            header0               <= 28'd0;
            header0_reserved_zero <= 1'b0;
            words_left            <= 12'd0;
            low_half              <= 1'b1;
            pixel_low             <= 32'd0;
            training_words        <= 7'd0;
            received_crc          <= 32'd0;
            crc_match             <= 1'b0;
            crc_was_training      <= 1'b0;
            trail_is_training     <= 1'b0;
            packet_done           <= 1'b0;
            entry_valid           <= 1'b0;
            entry                 <= 66'd0;
            stat_row_good         <= 1'b0;
            stat_crc_error        <= 1'b0;
            stat_framing_error    <= 1'b0;
            stat_restart          <= 1'b0;
        end else begin
            link_was_trained   <= link_trained;
            packet_done        <= 1'b0;
            entry_valid        <= 1'b0;
            stat_row_good      <= 1'b0;
            stat_crc_error     <= 1'b0;
            stat_framing_error <= 1'b0;
            stat_restart       <= 1'b0;

            for (i = 0; i < LANES; i = i + 1)
                age[2*i +: 2] <= found[i] ? age[2*i +: 2] + 1'b1 : 2'd0;

            if (link_was_trained && !link_trained) begin
                // RESTART
                entry_valid  <= 1'b1;
                entry        <= {KIND_ERROR, 62'd0, CAUSE_RESTART};
                stat_restart <= 1'b1;
                found        <= {LANES{1'b0}};
                state        <= S_HUNT;
            end else begin
                case (state)

                S_HUNT:
                    if (link_trained && sync_found != {LANES{1'b0}}) begin
                        found <= sync_found;
                        if (sync_found == {LANES{1'b1}}) begin
                            delay <= {2*LANES{1'b0}};
                            state <= S_START;
                        end else begin
                            state <= S_DESKEW;
                        end
                    end

                S_DESKEW:
                    if (found_now == {LANES{1'b1}}) begin
                        for (i = 0; i < LANES; i = i + 1)
                            delay[2*i +: 2] <= found[i] ? age[2*i +: 2] + 1'b1 : 2'd0;
                        found <= {LANES{1'b0}};
                        state <= S_START;
                    end else if (too_old != {LANES{1'b0}}) begin
                        entry_valid        <= 1'b1;
                        entry              <= {KIND_ERROR, 62'd0, CAUSE_FRAMING};
                        stat_framing_error <= 1'b1;
                        found              <= {LANES{1'b0}};
                        state              <= S_HUNT;
                    end else begin
                        found <= found_now;
                    end

                S_START: begin
                    found <= {LANES{1'b0}};
                    state <= S_HEAD0;
                end

                S_HEAD0: begin
                    header0               <= aligned[27:0];
                    header0_reserved_zero <= aligned_top_zero;
                    state                 <= S_HEAD1;
                end

                S_HEAD1: begin
                    words_left     <= {pixel_count, 1'b0};
                    low_half       <= 1'b1;
                    training_words <= 7'd0;
                    if (header_ok) begin
                        entry_valid <= 1'b1;
                        entry       <= {KIND_HEADER, 25'd0, pixel_count, header0};
                        state       <= S_PIXELS;
                    end else begin
                        entry_valid        <= 1'b1;
                        entry              <= {KIND_ERROR, 62'd0, CAUSE_FRAMING};
                        stat_framing_error <= 1'b1;
                        state              <= S_HUNT;
                    end
                end

                // A long run of training words inside the pixels means the
                // sender has already ended the packet.
                S_PIXELS: begin
                    words_left <= words_left - 1'b1;
                    low_half   <= !low_half;
                    if (low_half)
                        pixel_low <= aligned;
                    else begin
                        entry_valid <= 1'b1;
                        entry       <= {KIND_PIXEL, aligned, pixel_low};
                    end
                    training_words <= aligned_is_training ? training_words + 1'b1 : 7'd0;

                    if (aligned_is_training && training_words == EARLY_END) begin
                        entry_valid        <= 1'b1;
                        entry              <= {KIND_ERROR, 62'd0, CAUSE_FRAMING};
                        stat_framing_error <= 1'b1;
                        state              <= S_HUNT;
                    end else if (words_left == 12'd1) begin
                        state <= S_CRC;
                    end
                end

                S_CRC: begin
                    received_crc     <= aligned;
                    crc_was_training <= aligned_is_training;
                    state            <= S_TRAIL;
                end

                S_TRAIL: begin
                    trail_is_training <= aligned_is_training;
                    state             <= S_CHECK;
                end

                // the last pixel word reaches the CRC three cycles after it was seen
                S_CHECK: begin
                    crc_match <= received_crc == ~crc;
                    state     <= S_END;
                end

                // The word after the CRC must be training. A training word in
                // the CRC position means the packet was short.
                S_END: begin
                    state       <= S_HUNT;
                    entry_valid <= 1'b1;
                    if (trail_is_training && !crc_was_training) begin
                        entry          <= {KIND_END, 63'd0, crc_match};
                        packet_done    <= 1'b1;
                        stat_row_good  <= crc_match;
                        stat_crc_error <= !crc_match;
                    end else begin
                        entry              <= {KIND_ERROR, 62'd0, CAUSE_FRAMING};
                        stat_framing_error <= 1'b1;
                    end
                end

                default:
                    state <= S_HUNT;

                endcase
            end
        end

endmodule

`default_nettype wire
