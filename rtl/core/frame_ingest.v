// Pixel FIFO reader that writes rows into the stores and reports packet events.
`default_nettype none

module frame_ingest (
    input  wire        clk,
    input  wire        reset,

    // PIXEL FIFO READ SIDE
    input  wire        fifo_valid,        // pushed entry, one credit spent
    input  wire [65:0] fifo_data,
    output reg         fifo_credit,       // one slot freed
    input  wire        fifo_in_reset,

    input  wire        hold,              // previous row's step not started yet, a flop
    input  wire        config_ready,      // configuration loaded since reset
    input  wire        apply_guard,       // an apply is asked for, a sequencer flop
    input  wire [10:0] cfg_width,
    input  wire [10:0] expect_row,        // the sequencer's next row and frame
    input  wire [15:0] expect_frame,

    // STORE WRITES
    output reg         ingest_valid,
    output reg  [10:0] ingest_x,
    output reg  [10:0] ingest_row,
    output reg  [63:0] ingest_pixel,

    // PACKET EVENTS
    output reg         header_event,
    output reg  [31:0] header_time,       // arrival, as the sequencer's time
    output reg  [15:0] header_frame,
    output reg  [10:0] header_row,
    output reg         header_frame_start,
    output reg         header_row_zero,
    output reg  [10:0] header_count,
    output reg         header_width_ok,   // pixel count equal to the frame width
    output reg         header_opens,      // frame start, row 0 and width good
    output reg         header_expected,   // row and frame equal to the expected ones
    output reg         row_end_event,
    output reg         row_end_good,      // CRC good and pixel count as announced
    output reg         link_error_event
);

    localparam [1:0] KIND_PIXEL  = 2'b00;
    localparam [1:0] KIND_HEADER = 2'b01;
    localparam [1:0] KIND_END    = 2'b10;

    // TIME
    // A copy of the sequencer's time, counted here so that the time does not
    // have to travel from the launch logic to the FIFO side of the core. Both
    // counters leave the same reset and count every cycle, so they agree.
    reg [31:0] now;
    always @(posedge clk) begin
        if (reset)
            now <= 32'd0;
        else
            now <= now + 32'd1;
    end

    // SLOTS
    // The FIFO pushes an entry only against a credit, so the four slots can
    // never overflow. Every push is written into a slot, even one that goes
    // straight on into the entry register, because then the slot enables
    // depend on the push alone and not on take. A credit returns when an
    // entry leaves the slots. The pointers and the credit are cleared with
    // the FIFO's read side, asynchronously like it, and the entry register
    // keeps its entry through an rx reset.
    reg [263:0] slots;
    reg [2:0]   slot_write;
    reg [2:0]   slot_read;

    wire        slots_empty = slot_write == slot_read;
    wire [65:0] slot_head   = slots[66*slot_read[1:0] +: 66];

    integer slot;
    always @(posedge clk)
        for (slot = 0; slot < 4; slot = slot + 1)
            if (fifo_valid && slot_write[1:0] == slot[1:0])
                slots[66*slot +: 66] <= fifo_data;

    // ENTRY REGISTER
    reg        entry_valid;
    reg [65:0] entry;
    reg [31:0] entry_time;

    wire [1:0] kind = entry[65:64];

    reg        in_row;
    reg [10:0] row;
    reg [10:0] announced;
    reg [11:0] received;

    // Pixels wait while the step of the row before has not started, because
    // their delay slot is the one that step reads. The sequencer raises its
    // hold flop at the latest in the third cycle after the row-end entry is
    // taken here, so the ingest holds pixels for those three cycles itself.
    // A header waits only after a reset, until the committed configuration
    // is loaded, and keeps its arrival time so that the frame's slot grid
    // does not move. The ready level is registered here because it comes
    // from the register side of the array and feeds the entry enable; the
    // header then waits one cycle more, once after each reset.
    reg config_loaded;
    always @(posedge clk) begin
        if (reset)
            config_loaded <= 1'b0;
        else
            config_loaded <= config_ready;
    end

    reg [1:0] end_guard;              // cycles left of the local pixel hold

    // A frame-start header also waits while the sequencer's apply guard is
    // up, in the same way, so that the frame opens with the setting of that
    // apply.
    wire pixels_held  = hold || end_guard != 2'd0;
    wire header_held  = !config_loaded || (apply_guard && entry[27]);
    wire take = entry_valid && !(pixels_held && kind == KIND_PIXEL) && !(header_held && kind == KIND_HEADER);
    wire advance = !entry_valid || take;
    wire load    = advance && (fifo_valid || !slots_empty);

    always @(posedge clk or posedge fifo_in_reset)
        if (fifo_in_reset) begin
            slot_write  <= 3'd0;
            slot_read   <= 3'd0;
            fifo_credit <= 1'b0;
        end else begin
            if (fifo_valid)
                slot_write <= slot_write + 3'd1;
            if (load)
                slot_read <= slot_read + 3'd1;
            fifo_credit <= load;
        end

    // The entry register loads whenever it may, and entry_valid says whether
    // the load was an entry, so the push from the FIFO side does not reach
    // the enables. The time is the one at which the header event reaches the
    // sequencer when the header does not wait.
    always @(posedge clk) begin
        if (reset)
            entry_valid <= 1'b0;
        else if (advance)
            entry_valid <= fifo_valid || !slots_empty;
        if (advance) begin
            entry      <= slots_empty ? fifo_data : slot_head;
            entry_time <= now + 32'd2;
        end
    end

    always @(posedge clk) begin
        if (reset)
            end_guard <= 2'd0;
        else if (take && kind == KIND_END)
            end_guard <= 2'd3;
        else if (end_guard != 2'd0)
            end_guard <= end_guard - 2'd1;
    end

    // ROW OUTPUTS
    wire width_match = entry[38:28] == cfg_width;

    // The store fields are qualified by ingest_valid alone, so they load
    // every cycle and take does not reach their enables.
    always @(posedge clk) begin
        ingest_x     <= received[10:0];
        ingest_row   <= row;
        ingest_pixel <= entry[63:0];
    end

    // The header fields load whenever the entry is a header, so take does not
    // reach their enables. They hold the header of header_event in its cycle,
    // which is the only cycle in which the sequencer reads them.
    always @(posedge clk)
        if (entry_valid && kind == KIND_HEADER) begin
            header_time        <= entry_time;
            header_frame       <= entry[15:0];
            header_row         <= entry[26:16];
            header_frame_start <= entry[27];
            header_row_zero    <= entry[26:16] == 11'd0;
            header_count       <= entry[38:28];
            header_width_ok    <= width_match;
            header_opens       <= entry[27] && entry[26:16] == 11'd0 && width_match;
            header_expected    <= entry[26:16] == expect_row && entry[15:0] == expect_frame;
        end

    always @(posedge clk) begin
        ingest_valid     <= 1'b0;
        header_event     <= 1'b0;
        row_end_event    <= 1'b0;
        link_error_event <= 1'b0;

        if (reset) begin
            in_row   <= 1'b0;
            row      <= 11'd0;
            announced <= 11'd0;
            received <= 12'd0;
        end else if (take) begin
            case (kind)
                KIND_HEADER: begin
                    header_event <= 1'b1;
                    in_row    <= 1'b1;
                    row       <= entry[26:16];
                    announced <= entry[38:28];
                    received  <= 12'd0;
                end
                KIND_PIXEL: begin
                    ingest_valid <= in_row && received < {1'b0, announced};
                    received <= received + 12'd1;
                end
                KIND_END: begin
                    row_end_event <= in_row;
                    row_end_good  <= in_row && entry[0] && received == {1'b0, announced};
                    in_row <= 1'b0;
                end
                default: begin
                    link_error_event <= 1'b1;
                    in_row <= 1'b0;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
