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
    localparam [6:0]   EARLY_RUN_NEAR = EARLY_END_RUN - 7'd2;

    localparam [3:0] TRAINING_NIBBLE = 4'b1100;

    localparam [1:0] KIND_PIXEL  = 2'b00;
    localparam [1:0] KIND_HEADER = 2'b01;
    localparam [1:0] KIND_END    = 2'b10;
    localparam [1:0] KIND_ERROR  = 2'b11;

    integer lane;
    integer i;

    // LANE FLAGS
    // The sync flags come from lanes spread over the fabric, so they are
    // taken into local flops with no more than their AND and OR on the way.
    // link_trained and the restart follow them by the same cycle.
    reg  [LANES-1:0] sync_seen;
    reg              any_seen;
    reg              all_seen;
    reg              all_found;   // found_now is all ones, valid in DESKEW only
    reg              link_ready;
    reg              restart;
    reg  [LANES-1:0] found;

    always @(posedge clk or posedge reset)
        if (reset) begin
            sync_seen  <= {LANES{1'b0}};
            any_seen   <= 1'b0;
            all_seen   <= 1'b0;
            all_found  <= 1'b0;
            link_ready <= 1'b0;
            restart    <= 1'b0;
        end else begin
            sync_seen  <= sync_found;
            any_seen   <= sync_found != {LANES{1'b0}};
            all_seen   <= sync_found == {LANES{1'b1}};
            link_ready <= link_trained;

            // found is zero in HUNT and takes in sync_seen on every cycle
            // that stays in DESKEW, so found_now of the next cycle is known
            all_found  <= (found | sync_seen | sync_found) == {LANES{1'b1}};
            restart    <= link_ready && !link_trained;
        end

    // STATES, ONE FLOP EACH
    reg in_hunt;
    reg in_deskew;
    reg in_start;
    reg in_delay;     // the new lane delays reach the word register
    reg in_head0;
    reg in_head1;
    reg in_pixels;
    reg in_crc;
    reg in_trail;
    reg in_check;
    reg in_end;

    assign packet_active = !in_hunt;

    // DESKEW
    // A lane that found its sync k cycles before the last lane is read k
    // words further back in its history. sync_seen comes two cycles after the
    // sync nibble, so delay 0 reads history2.
    reg  [31:0]        history1;
    reg  [31:0]        history2;
    reg  [31:0]        history3;
    reg  [31:0]        history4;
    reg  [31:0]        history5;
    reg  [LANES-1:0]   training2;    // lane nibble of history2 is training
    reg  [LANES-1:0]   training3;
    reg  [LANES-1:0]   training4;
    reg  [LANES-1:0]   training5;
    reg  [2*LANES-1:0] age;
    reg  [2*LANES-1:0] delay;
    reg                too_old;      // a found lane has waited two cycles
    reg  [31:0]        aligned;
    reg  [31:0]        aligned_next;
    reg  [LANES-1:0]   aligned_training;
    reg  [LANES-1:0]   aligned_training_next;
    reg  [LANES-1:0]   history1_training;
    reg  [LANES-1:0]   ageing;

    wire [LANES-1:0] found_now = found | sync_seen;

    always @(*)
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            ageing[lane] = found[lane] && age[2*lane +: 2] == 2'd1;
            history1_training[lane] = history1[4*lane +: 4] == TRAINING_NIBBLE;
            case (delay[2*lane +: 2])
                2'd0: begin
                    aligned_next[4*lane +: 4]   = history2[4*lane +: 4];
                    aligned_training_next[lane] = training2[lane];
                end
                2'd1: begin
                    aligned_next[4*lane +: 4]   = history3[4*lane +: 4];
                    aligned_training_next[lane] = training3[lane];
                end
                2'd2: begin
                    aligned_next[4*lane +: 4]   = history4[4*lane +: 4];
                    aligned_training_next[lane] = training4[lane];
                end
                default: begin
                    aligned_next[4*lane +: 4]   = history5[4*lane +: 4];
                    aligned_training_next[lane] = training5[lane];
                end
            endcase
        end

    // WORD
    // The word the states work on, one register after the lane mux, so new
    // lane delays need a cycle in DELAY before the header. The training test
    // goes through the lane mux with the nibbles, one flag a lane, so the
    // test of the next word is ready in aligned_training. The decisions
    // below take their word tests a cycle ahead from aligned.
    reg  [31:0] word;
    reg         word_is_training;
    reg         word_top_zero;       // [31:28] clear, as header 0 needs

    wire aligned_is_training = aligned_training == {LANES{1'b1}};
    wire aligned_count_ok    = aligned[31:11] == 21'd0 && aligned[10:0] != 11'd0 &&
                               aligned[10:0] <= MAX_PIXELS;

    always @(posedge clk) begin
        history1         <= nibbles;
        history2         <= history1;
        history3         <= history2;
        history4         <= history3;
        history5         <= history4;
        training2        <= history1_training;
        training3        <= training2;
        training4        <= training3;
        training5        <= training4;
        aligned          <= aligned_next;
        aligned_training <= aligned_training_next;
        word             <= aligned;
        word_is_training <= aligned_is_training;
        word_top_zero    <= aligned[31:28] == 4'd0;
    end

    // CRC
    wire [31:0] crc;

    crc32 crc_accumulator (
        .clk    (clk),
        .clear  (in_start),
        .enable (in_head0 || in_head1 || in_pixels),
        .data   (word),
        .crc    (crc)
    );

    // PACKET
    reg  [27:0] header0;
    reg         header_good;         // in HEAD1, both header words as the format requires
    reg         header_bad;          // in HEAD1, either not
    reg  [11:0] words_left;
    reg         last_word;           // words_left == 1
    reg         low_half;
    reg  [31:0] pixel_low;
    reg  [6:0]  training_words;      // training words in a row among the pixels before word
    reg         training_run_near;   // training_words == EARLY_END_RUN - 2
    reg         early_end;           // word is the EARLY_END_RUN-th of such a run
    reg  [31:0] received_crc;
    reg         crc_match;
    reg         crc_was_training;
    reg         end_ok;              // training after the CRC word, and not in its place
    reg         end_good;            // in END with end_ok
    reg         end_bad;             // in END without it
    reg         word_due;            // in HEAD1, in END, or on the high word of a pixel

    // DECISIONS
    // Each cycle decides the state, and which entry is due. Every test they
    // read is a flop, registered a cycle ahead together with the state it
    // belongs to, and the entry itself is built one cycle later from
    // registered parts, which keeps the decision logic off the 66 entry bits.
    // Synthesis of the whole design chains wide decisions into long LUT
    // strings, so each one is kept to a few flops.
    wire hunt_hit = in_hunt && link_ready && any_seen;

    // A long run of training words inside the pixels means the sender has
    // already ended the packet. The word after the CRC must be training, and
    // a training word in the CRC position means the packet was short.
    wire deskew_error = in_deskew && !all_found && too_old;
    wire framing      = deskew_error || header_bad || early_end || end_bad;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_hunt   <= 1'b1;
            in_deskew <= 1'b0;
            in_start  <= 1'b0;
            in_delay  <= 1'b0;
            in_head0  <= 1'b0;
            in_head1  <= 1'b0;
            in_pixels <= 1'b0;
            in_crc    <= 1'b0;
            in_trail  <= 1'b0;
            in_check  <= 1'b0;
            in_end    <= 1'b0;
        end else if (restart) begin
            in_hunt   <= 1'b1;
            in_deskew <= 1'b0;
            in_start  <= 1'b0;
            in_delay  <= 1'b0;
            in_head0  <= 1'b0;
            in_head1  <= 1'b0;
            in_pixels <= 1'b0;
            in_crc    <= 1'b0;
            in_trail  <= 1'b0;
            in_check  <= 1'b0;
            in_end    <= 1'b0;
        end else begin
            in_hunt   <= (in_hunt && !hunt_hit) || framing || in_end;
            in_deskew <= (hunt_hit && !all_seen) || (in_deskew && !all_found && !too_old);
            in_start  <= (hunt_hit && all_seen) || (in_deskew && all_found);
            in_delay  <= in_start;
            in_head0  <= in_delay;
            in_head1  <= in_head0;
            in_pixels <= header_good || (in_pixels && !early_end && !last_word);
            in_crc    <= in_pixels && !early_end && last_word;
            in_trail  <= in_crc;
            in_check  <= in_trail;
            in_end    <= in_check;
        end

    // LANE ALIGNMENT
    always @(posedge clk or posedge reset)
        if (reset) begin
            found   <= {LANES{1'b0}};
            age     <= {2*LANES{1'b0}};
            delay   <= {2*LANES{1'b0}};
            too_old <= 1'b0;
        end else begin
            too_old <= ageing != {LANES{1'b0}};

            for (i = 0; i < LANES; i = i + 1)
                age[2*i +: 2] <= found[i] ? age[2*i +: 2] + 1'b1 : 2'd0;

            if (restart || in_start || (in_deskew && (all_found || too_old)))
                found <= {LANES{1'b0}};
            else if (hunt_hit)
                found <= sync_seen;
            else if (in_deskew)
                found <= found_now;

            if (!restart && hunt_hit && all_seen)
                delay <= {2*LANES{1'b0}};
            else if (!restart && in_deskew && all_found)
                for (i = 0; i < LANES; i = i + 1)
                    delay[2*i +: 2] <= found[i] ? age[2*i +: 2] + 1'b1 : 2'd0;
        end

    // PACKET FIELDS
    always @(posedge clk or posedge reset)
        if (reset) begin
            header0           <= 28'd0;
            header_good       <= 1'b0;
            header_bad        <= 1'b0;
            words_left        <= 12'd0;
            last_word         <= 1'b0;
            low_half          <= 1'b1;
            pixel_low         <= 32'd0;
            training_words    <= 7'd0;
            training_run_near <= 1'b0;
            early_end         <= 1'b0;
            received_crc      <= 32'd0;
            crc_match         <= 1'b0;
            crc_was_training  <= 1'b0;
            end_ok            <= 1'b0;
            end_good          <= 1'b0;
            end_bad           <= 1'b0;
            word_due          <= 1'b0;
        end else begin
            last_word <= in_pixels && words_left == 12'd2;

            // header 1 is in aligned while header 0 is in word
            if (in_head0)
                header0 <= word[27:0];
            header_good <= !restart && in_head0 && word_top_zero && aligned_count_ok;
            header_bad  <= !restart && in_head0 && !(word_top_zero && aligned_count_ok);

            if (in_head1) begin
                words_left        <= {word[10:0], 1'b0};
                low_half          <= 1'b1;
                training_words    <= 7'd0;
                training_run_near <= EARLY_RUN_NEAR == 7'd0;
            end else if (in_pixels) begin
                words_left        <= words_left - 1'b1;
                low_half          <= !low_half;
                training_words    <= word_is_training ? training_words + 1'b1 : 7'd0;
                training_run_near <= word_is_training && training_words == EARLY_RUN_NEAR - 7'd1;
            end

            // The next word ends the packet early when it and this word are
            // training, this word ends a run one short of the limit, and the
            // pixels go on. This is in_pixels of the next cycle without the
            // header branch, whose run starts at zero.
            early_end <= !restart && in_pixels && !early_end && !last_word &&
                         word_is_training && training_run_near && aligned_is_training;

            if (in_pixels && low_half)
                pixel_low <= word;

            if (in_crc) begin
                received_crc     <= word;
                crc_was_training <= word_is_training;
            end

            if (in_trail)
                end_ok <= word_is_training && !crc_was_training;
            end_good <= !restart && in_check && end_ok;
            end_bad  <= !restart && in_check && !end_ok;

            // HEAD1 and END always give an entry, PIXELS on every high word
            word_due <= !restart && (in_head0 || in_check || (in_pixels && low_half && !early_end && !last_word));

            // the last pixel word reaches the CRC three cycles after it was seen
            if (in_check)
                crc_match <= received_crc == ~crc;
        end

    // ENTRY
    // First the kind and the value of the word are registered, then the
    // entry. pixel_low, header0 and crc_match do not change in between.
    reg        due_valid;
    reg  [1:0] due_kind;
    reg        due_restart;
    reg        due_row_good;
    reg        due_crc_error;
    reg        due_framing_error;
    reg [31:0] due_word;

    always @(posedge clk)
        due_word <= word;

    always @(posedge clk or posedge reset)
        if (reset) begin
            due_valid          <= 1'b0;
            due_kind           <= KIND_PIXEL;
            due_restart        <= 1'b0;
            due_row_good       <= 1'b0;
            due_crc_error      <= 1'b0;
            due_framing_error  <= 1'b0;
            entry_valid        <= 1'b0;
            entry              <= 66'd0;
            packet_done        <= 1'b0;
            stat_row_good      <= 1'b0;
            stat_crc_error     <= 1'b0;
            stat_framing_error <= 1'b0;
            stat_restart       <= 1'b0;
        end else begin
            due_valid         <= restart || deskew_error || early_end || word_due;
            due_restart       <= restart;
            due_row_good      <= !restart && end_good && crc_match;
            due_crc_error     <= !restart && end_good && !crc_match;
            due_framing_error <= !restart && framing;
            if (restart || framing)
                due_kind <= KIND_ERROR;
            else if (header_good)
                due_kind <= KIND_HEADER;
            else if (end_good)
                due_kind <= KIND_END;
            else
                due_kind <= KIND_PIXEL;

            entry_valid        <= due_valid;
            packet_done        <= due_row_good || due_crc_error;
            stat_row_good      <= due_row_good;
            stat_crc_error     <= due_crc_error;
            stat_framing_error <= due_framing_error;
            stat_restart       <= due_restart;

            case (due_kind)
                KIND_PIXEL:  entry <= {KIND_PIXEL, due_word, pixel_low};
                KIND_HEADER: entry <= {KIND_HEADER, 25'd0, due_word[10:0], header0};
                KIND_END:    entry <= {KIND_END, 63'd0, crc_match};
                default:     entry <= {KIND_ERROR, 63'd0, due_restart};
            endcase
        end

endmodule

`default_nettype wire
