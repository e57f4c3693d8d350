// Core-side apply of the committed configuration and range table.
`default_nettype none

module cfg_apply #(
    parameter REACH = 8
) (
    input  wire         clk,
    input  wire         reset,

    // SEQUENCER
    input  wire         apply_request,
    output reg          apply_busy,
    output reg          apply_done,
    output wire         apply_loaded,         // scalars of this apply loaded

    // HANDSHAKE WITH THE REGISTER DOMAIN
    output reg          apply_handshake_request,
    output reg          apply_handshake_complete,
    input  wire         apply_grant,
    input  wire         apply_new,

    // COMMITTED SHADOW, HELD WHILE GRANTED
    input  wire [10:0]  committed_width,
    input  wire [10:0]  committed_height,
    input  wire [15:0]  committed_line_period,
    input  wire [3:0]   committed_launch_lines,
    input  wire [25:0]  committed_threshold,

    // TABLE MEMORY PORT B
    output reg  [10:0]  table_read_address,
    input  wire [7:0]   table_read_data,

    // RANGE TABLE BROADCAST
    output reg          table_we,
    output reg  [8:0]   table_address,
    output reg  [7:0]   table_data,

    // ACTIVE CONFIGURATION
    output reg  [10:0]  cfg_width,
    output reg  [10:0]  cfg_height,
    output reg  [15:0]  cfg_line_period,
    output reg  [3:0]   cfg_launch_lines,
    output reg  [25:0]  cfg_threshold,
    output reg  [391:0] cfg_position_weights,
    output wire         cfg_ready             // scalars loaded since reset
);

    localparam [31:0] LAUNCH_DEFAULT = REACH + 5;

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_REQUEST  = 3'd1;
    localparam [2:0] STATE_DECIDE   = 3'd2;
    localparam [2:0] STATE_COPY     = 3'd3;
    localparam [2:0] STATE_DRAIN    = 3'd4;
    localparam [2:0] STATE_COMPLETE = 3'd5;
    localparam [2:0] STATE_RELEASE  = 3'd6;

    // GRANT SYNCHRONIZER
    wire grant_sync;

    sync_bit grant_sync_bit (
        .clk   (clk),
        .reset (reset),
        .in    (apply_grant),
        .out   (grant_sync)
    );

    // APPLY SEQUENCE
    reg [2:0] state;
    reg [5:0] quiet;                      // wait after reset before a new request
    reg [2:0] complete_wait;
    reg       loaded;                     // a full apply has finished since reset
    reg [2:0] ready_delay;
    reg       from_staging;
    reg [9:0] read_index;
    reg       read_valid;
    reg       read_weight;
    reg [8:0] read_address_delayed;
    reg [391:0] weight_collect;

    wire [9:0] next_index = read_index + 10'd1;

    assign cfg_ready = ready_delay[2];

    // The sequencer lets a waiting frame start go when the launch delay has
    // been formed from the new scalars.
    reg [1:0] load_delay;
    assign apply_loaded = load_delay[1];

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state                    <= STATE_IDLE;
            quiet                    <= 6'd12;
            complete_wait            <= 3'd0;
            loaded                   <= 1'b0;
            ready_delay              <= 3'd0;
            load_delay               <= 2'd0;
            from_staging             <= 1'b0;
            read_index               <= 10'd0;
            read_valid               <= 1'b0;
            read_weight              <= 1'b0;
            weight_collect           <= {392{1'b1}};
            read_address_delayed     <= 9'd0;
            apply_busy               <= 1'b0;
            apply_done               <= 1'b0;
            apply_handshake_request  <= 1'b0;
            apply_handshake_complete <= 1'b0;
            table_read_address       <= 11'd0;
            table_we                 <= 1'b0;
            table_address            <= 9'd0;
            table_data               <= 8'd0;
            cfg_width                <= 11'd1280;
            cfg_height               <= 11'd720;
            cfg_line_period          <= 16'd2000;
            cfg_launch_lines         <= LAUNCH_DEFAULT[3:0];
            cfg_threshold            <= 26'd256;
            cfg_position_weights     <= {392{1'b1}};
        end else begin
            apply_done <= 1'b0;
            if (quiet != 6'd0)
                quiet <= quiet - 6'd1;
            if (apply_request)
                apply_busy <= 1'b1;

            // TABLE READ PIPELINE
            // Range entries go out on the broadcast bus, position weights are
            // shifted in and loaded with the scalars at the end.
            read_valid           <= state == STATE_COPY;
            read_weight          <= read_index[9];
            read_address_delayed <= read_index[8:0];
            table_we             <= read_valid && !read_weight;
            table_address        <= read_address_delayed;
            if (read_valid)
                table_data <= table_read_data;
            if (read_valid && read_weight)
                weight_collect <= {table_read_data, weight_collect[391:8]};

            // The sequencer's launch delay is a registered product of two
            // scalars, so ready follows the load by two more cycles.
            ready_delay[2:1] <= ready_delay[1:0];
            load_delay       <= {load_delay[0], state == STATE_DECIDE};

            case (state)
                STATE_IDLE: begin
                    if ((apply_busy || apply_request) && quiet == 6'd0 && !grant_sync) begin
                        apply_handshake_request  <= 1'b1;
                        apply_handshake_complete <= 1'b0;
                        state                    <= STATE_REQUEST;
                    end
                end
                STATE_REQUEST: begin
                    if (grant_sync)
                        state <= STATE_DECIDE;
                end
                STATE_DECIDE: begin
                    // The scalars go first, because a frame start held since
                    // a core reset is judged against them. The grant keeps
                    // the shadow still, and no row step runs during an apply.
                    cfg_width          <= committed_width;
                    cfg_height         <= committed_height;
                    cfg_line_period    <= committed_line_period;
                    cfg_launch_lines   <= committed_launch_lines;
                    cfg_threshold      <= committed_threshold;
                    ready_delay[0]     <= 1'b1;
                    from_staging       <= apply_new;
                    read_index         <= 10'd0;
                    table_read_address <= {1'b0, !apply_new, 9'd0};
                    if (apply_new || !loaded)
                        state <= STATE_COPY;
                    else
                        state <= STATE_COMPLETE;
                end
                STATE_COPY: begin
                    read_index         <= read_index + 10'd1;
                    table_read_address <= {next_index[9], !from_staging, next_index[8:0]};
                    if (read_index == {1'b1, 9'd48})
                        state <= STATE_DRAIN;
                end
                STATE_DRAIN: begin
                    if (!read_valid && !table_we) begin
                        cfg_position_weights <= weight_collect;
                        loaded               <= 1'b1;
                        state                <= STATE_COMPLETE;
                    end
                end
                STATE_COMPLETE: begin
                    // The complete flag leads the request's fall by four cycles so
                    // that the register domain sees it first.
                    apply_handshake_complete <= 1'b1;
                    complete_wait            <= complete_wait + 3'd1;
                    if (complete_wait == 3'd4) begin
                        complete_wait           <= 3'd0;
                        apply_handshake_request <= 1'b0;
                        state                   <= STATE_RELEASE;
                    end
                end
                default: begin
                    if (!grant_sync) begin
                        apply_busy <= 1'b0;
                        apply_done <= 1'b1;
                        state      <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
