// Four-state run of the whole top level with one short frame through it.
//
// From power-up the SoC sends training on all eight lanes. The host enables
// the COMMIT_APPLIED interrupt, writes the frame size and line period over SPI
// and commits, and once IRQ_N has fallen the SoC sends one frame and its
// blanking from a hex file that model/tools/mansard_lanes wrote at test time
// (+lanes=FILE, +lanes_words=N). From the end of the resets to the end of the
// run no control output, handshake, valid flag or lane output may be unknown
// at any core_clk or tx_sclk edge. The transmit lanes are decoded and every
// packet is compared with the model's, and IRQ_N is checked with its board
// pull-up. The last line is PASS or FAIL. tests/fourstate/README.md has more.
`timescale 1ns / 1ps

module tb_fourstate_traffic;

    // REGISTERS AND CODES OF doc/interface.rst
    localparam [15:0] CONTROL             = 16'h0001;
    localparam [15:0] STATUS              = 16'h0002;
    localparam [15:0] IRQ_STATUS          = 16'h0003;
    localparam [15:0] IRQ_ENABLE          = 16'h0004;
    localparam [15:0] FRAME_WIDTH         = 16'h0010;
    localparam [15:0] FRAME_HEIGHT        = 16'h0011;
    localparam [15:0] LINE_PERIOD         = 16'h0012;
    localparam [15:0] OUTPUT_ROWS         = 16'h0206;
    localparam [15:0] LAST_FRAME_INVALID  = 16'h0209;

    localparam [7:0]  SPI_WRITE = 8'h02;
    localparam [7:0]  SPI_READ  = 8'h03;
    localparam [7:0]  OK        = 8'hA0;
    localparam [7:0]  BUSY      = 8'hA1;

    localparam [31:0] IRQ_SNAPSHOT        = 32'h01;
    localparam [31:0] IRQ_COMMIT_APPLIED  = 32'h02;
    localparam [31:0] IRQ_PLL_CORE_UNLOCK = 32'h04;
    localparam [31:0] IRQ_LINK_ERROR      = 32'h10;
    localparam [31:0] IRQ_CLOCK_LOSS      = 32'h20;

    localparam [31:0] TRAINING_WORD = 32'hCCCCCCCC;
    localparam [31:0] FILE_MAGIC    = 32'h4D4C4E31;
    localparam integer FILE_WORDS   = 1 << 18;
    localparam integer HEADER_WORDS = 16;
    localparam integer MAX_FAILURES = 40;

    // BOARD
    reg        clk25 = 1'b0;
    reg        reset_n = 1'b0;
    reg        rx_clk = 1'b0;
    reg  [7:0] rx_data = 8'hFF;
    reg        spi_sck = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    wire       tx_clk;
    wire [3:0] tx_data;
    wire       spi_miso;
    wire       irq_n;

    pullup (irq_n);   // the board pull-up of the open-drain interrupt line

    mansard_top dut (
        .clk25    (clk25),
        .reset_n  (reset_n),
        .rx_clk   (rx_clk),
        .rx_data  (rx_data),
        .tx_clk   (tx_clk),
        .tx_data  (tx_data),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .irq_n    (irq_n)
    );

    always #20.0 clk25 = !clk25;
    always #1.6667 rx_clk = !rx_clk;   // 1.667 ns at 1 ps resolution, 300 MHz - 200 ppm

    // FAILURES
    integer failures = 0;

    // Expected level of IRQ_N, checked at every edge while 0 or 1.
    reg irq_expect = 1'bx;

    // Planted faults that the checks must report: +plant_x forces lb_we
    // unknown for 30 ns while row 2 is written into the line buffer,
    // +plant_irq expects IRQ_N high while COMMIT_APPLIED is pending and
    // enabled.
    reg plant_x = 1'b0;
    reg plant_irq = 1'b0;
    initial begin
        plant_x     = $test$plusargs("plant_x");
        plant_irq   = $test$plusargs("plant_irq");
    end

    task fail;
        input [8*96-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= MAX_FAILURES)
                $display("FAIL %0s at %0t ps", message, $time);
            if (failures == MAX_FAILURES)
                $display("further failures not shown");
        end
    endtask

    // STIMULUS FILE
    reg [31:0]    file [0:FILE_WORDS-1];
    reg [8*512-1:0] lanes_path;
    integer width, height, line_period, blank_lines, frame_number;
    integer stream_words, rows_expected, expect_occluded, expect_invalid;
    integer expect_base, packet_words, file_words;
    real    line_time;   // ns, on the SoC's clock

    initial begin
        if (!$value$plusargs("lanes=%s", lanes_path)) begin
            $display("FAIL no +lanes=FILE given");
            $finish;
        end
        // +lanes_words=N names the word count, so that $readmemh reads
        // exactly the file and has nothing to warn about.
        if ($value$plusargs("lanes_words=%d", file_words) && file_words > 0 && file_words <= FILE_WORDS)
            $readmemh(lanes_path, file, 0, file_words - 1);
        else
            $readmemh(lanes_path, file);
        if (file[0] !== FILE_MAGIC) begin
            $display("FAIL %0s is not a mansard_lanes file", lanes_path);
            $finish;
        end
        width           = file[1];
        height          = file[2];
        line_period     = file[3];
        blank_lines     = file[4];
        frame_number    = file[5];
        stream_words    = file[6];
        rows_expected   = file[7];
        expect_occluded = file[8];
        expect_invalid  = file[9];
        packet_words    = width + 4;
        expect_base     = HEADER_WORDS + stream_words;
        line_time       = line_period * 150.0 / 90.0 * 4 * 1.667;
        if (expect_base + rows_expected * packet_words > FILE_WORDS || height > 1024 ||
            ^file[expect_base + rows_expected * packet_words - 1] === 1'bx) begin
            $display("FAIL %0s does not fit the testbench or is short", lanes_path);
            $finish;
        end
        $display("frame %0d x %0d, line period %0d, %0d blank lines, frame number %0d, %0d stream words",
                 width, height, line_period, blank_lines, frame_number, stream_words);
        $display("model: %0d rows sent, %0d words occluded, %0d invalid", rows_expected, expect_occluded,
                 expect_invalid);
    end

    // SOC TRANSMITTER
    // One bit on every rx_clk edge, edge-aligned: lane L sends bits 4L+3 to
    // 4L of the word, most significant first. The data changes in the
    // nonblocking region of the clock edge, so the receiver's IDDRX2F, whose
    // DELAYF model passes the lane undelayed, takes the bit sent at the edge
    // before. Training is sent until soc_go, then the file's stream from the
    // next word boundary, then training again.
    reg        soc_go = 1'b0;
    reg        soc_playing = 1'b0;
    reg        soc_done = 1'b0;
    reg [31:0] soc_word = TRAINING_WORD;
    reg [1:0]  soc_bit = 2'd0;
    integer    soc_position = 0;
    realtime   frame_start_time = 0.0;
    integer    lane;

    always @(rx_clk) begin
        if (soc_bit == 2'd0) begin
            if (!soc_playing && soc_go && !soc_done) begin
                soc_playing      = 1'b1;
                soc_position     = 0;
                frame_start_time = $realtime;
            end
            if (soc_playing && soc_position == stream_words) begin
                soc_playing = 1'b0;
                soc_done    = 1'b1;
            end
            if (soc_playing) begin
                soc_word     = file[HEADER_WORDS + soc_position];
                soc_position = soc_position + 1;
            end else begin
                soc_word = TRAINING_WORD;
            end
        end
        for (lane = 0; lane < 8; lane = lane + 1)
            rx_data[lane] <= soc_word[4 * lane + 3 - soc_bit];
        soc_bit = soc_bit + 2'd1;
    end

    // SOC RECEIVER OF THE TRANSMIT LINK
    // Each data lane is sampled in the middle of its bit, a quarter tx_clk
    // period after each tx_clk edge. A packet starts with the training nibble
    // followed by the sync nibbles 0101 and 1010 on all four lanes. The words
    // are collected low half first and each packet is compared with the
    // model's next one.
    reg [11:0] hunt [0:3];
    reg [3:0]  nibble [0:3];
    reg        in_packet = 1'b0;
    reg        have_low;
    reg [15:0] low_half;
    reg [1:0]  nibble_bits;
    integer    word_index, packet_length;
    reg [31:0] packet [0:1284+3];
    integer    packets_seen = 0;
    realtime   packet_start_time = 0.0;
    integer    rows_good = 0;
    reg        row_seen [0:1023];
    integer    k;

    initial begin
        for (k = 0; k < 4; k = k + 1)
            hunt[k] = 12'd0;
        for (k = 0; k < 1024; k = k + 1)
            row_seen[k] = 1'b0;
    end

    task packet_finished;
        integer index, first_wrong, row;
        reg     good;
        real    offset;
        begin
            good        = 1'b1;
            first_wrong = -1;
            row         = packet[1][26:16];
            if (packets_seen >= rows_expected) begin
                fail("transmit packet beyond the expected rows");
                good = 1'b0;
            end else begin
                for (index = 0; index < packet_length; index = index + 1)
                    if (packet[index] !== file[expect_base + packets_seen * packet_words + index] && first_wrong < 0)
                        first_wrong = index;
                if (packet_length != packet_words || first_wrong >= 0) begin
                    $display("  packet %0d: length %0d, word %0d is %h, the model has %h", packets_seen,
                             packet_length, first_wrong, packet[first_wrong < 0 ? 0 : first_wrong],
                             file[expect_base + packets_seen * packet_words + (first_wrong < 0 ? 0 : first_wrong)]);
                    fail("transmit packet differs from the model");
                    good = 1'b0;
                end
            end
            // The output offset from the input row's first sync bit lies
            // between DL = R + 5 line times and the specification's 16.
            offset = (packet_start_time - frame_start_time -
                      $rtoi(row * line_period * 150.0 / 90.0 + 0.5) * 4 * 1.667) / line_time;
            if (good) begin
                if (row_seen[row])
                    fail("transmit row repeated");
                row_seen[row] = 1'b1;
                rows_good = rows_good + 1;
                if (offset < dut.REACH + 5 || offset >= 16.0)
                    fail("output offset outside DL to 16 line times");
            end
            $display("  tx packet %0d: frame %0d row %0d, %0d words, %0s, sync at %0t ps, offset %0.4f lines",
                     packets_seen, packet[1][15:0], row, packet_length, good ? "as the model" : "WRONG",
                     packet_start_time, offset);
            $fflush;
            packets_seen = packets_seen + 1;
        end
    endtask

    task tx_sample;
        input [3:0] bits;
        reg   [15:0] half;
        begin
            if (!in_packet) begin
                for (k = 0; k < 4; k = k + 1)
                    hunt[k] = {hunt[k][10:0], bits[k]};
                if (hunt[0] === 12'hC5A && hunt[1] === 12'hC5A && hunt[2] === 12'hC5A && hunt[3] === 12'hC5A) begin
                    in_packet     = 1'b1;
                    packet_start_time = $realtime;
                    packet[0]     = 32'hAAAA5555;
                    word_index    = 1;
                    packet_length = 4;
                    have_low      = 1'b0;
                    nibble_bits   = 2'd0;
                    for (k = 0; k < 4; k = k + 1)
                        hunt[k] = 12'd0;
                end
            end else begin
                for (k = 0; k < 4; k = k + 1)
                    nibble[k] = {nibble[k][2:0], bits[k]};
                nibble_bits = nibble_bits + 2'd1;
                if (nibble_bits == 2'd0) begin
                    half = {nibble[3], nibble[2], nibble[1], nibble[0]};
                    if (!have_low) begin
                        low_half = half;
                        have_low = 1'b1;
                    end else begin
                        have_low           = 1'b0;
                        packet[word_index] = {half, low_half};
                        if (word_index == 2) begin
                            if (^packet[2] === 1'bx || packet[2][10:0] > 11'd1280) begin
                                fail("transmit header 1 unreadable");
                                in_packet = 1'b0;
                            end else begin
                                packet_length = packet[2][10:0] + 4;
                            end
                        end
                        word_index = word_index + 1;
                        if (in_packet && word_index == packet_length) begin
                            in_packet = 1'b0;
                            packet_finished;
                        end
                    end
                end
            end
        end
    endtask

    always @(tx_clk)
        if (tx_clk === 1'b0 || tx_clk === 1'b1) begin
            #0.833;
            tx_sample(tx_data);
        end

    // FOUR-STATE CHECKS
    // Every watched signal is gathered in one vector, reduced at every
    // core_clk and tx_sclk edge once the edge has settled. Data buses are
    // watched while their valid flag is set. On an unknown bit the named
    // list finds the signal.
    wire result_window = dut.u_core.median_tag[23];

    wire [127:0] watched_clocks_resets = {
        dut.core_clk, dut.reg_clk, dut.tx_sclk, dut.tx_eclk, dut.rx_sclk,
        dut.core_reset, dut.reg_reset, dut.rx_reset, dut.tx_reset,
        dut.rx_eclk_stop, dut.rx_gear_reset, dut.tx_gear_reset,
        dut.core_soft_reset, dut.rx_soft_reset, dut.tx_soft_reset,
        dut.pll_tx_locked, dut.rx_clock_present, dut.rx_clock_lost, dut.pll_core_unlocked,
        dut.u_link_tx.tx_side_reset
    };

    wire [127:0] watched_receive = {
        dut.dly_loadn, dut.dly_move, dut.dly_direction, dut.align_word,
        dut.link_trained, dut.rx_frame_good, dut.rx_crc_error, dut.rx_framing_error,
        dut.u_link_rx.packet_active, dut.u_link_rx.packet_done, dut.u_link_rx.entry_valid,
        dut.u_link_rx.write_entry, dut.u_link_rx.write_error, dut.u_link_rx.fifo_ready, dut.u_link_rx.fifo_full,
        dut.fifo_valid, dut.fifo_credit, dut.fifo_in_reset
    };

    wire [127:0] watched_core = {
        dut.apply_request, dut.apply_busy, dut.apply_handshake_request, dut.apply_handshake_complete,
        dut.apply_grant, dut.apply_new, dut.table_we,
        dut.u_core.ingest_hold, dut.u_core.ingest_enable, dut.u_core.ingest_valid,
        dut.u_core.header_event, dut.u_core.row_end_event, dut.u_core.link_error_event,
        dut.u_core.step_start,
        dut.u_core.check_busy, dut.u_core.window_busy,
        dut.u_core.smp_valid, dut.u_core.tag_window, result_window, dut.u_core.row_done_event,
        dut.u_core.frame_error,
        dut.lb_we, dut.launch_req, dut.launch_ack, dut.launch_blocked,
        dut.stat_event
    };

    wire [127:0] watched_transmit = {
        dut.u_link_tx.request, dut.u_link_tx.acknowledge, dut.u_link_tx.framer_ready,
        dut.u_link_tx.accept, dut.u_link_tx.start, dut.u_link_tx.lb_read,
        dut.tx_packet_end, dut.tx_half, tx_clk, tx_data
    };

    wire [127:0] watched_host = {
        dut.irq_active, dut.spi_miso_enable,
        dut.u_ctrl.access_begin, dut.u_ctrl.access_end, dut.u_ctrl.address_event, dut.u_ctrl.data_event,
        dut.u_ctrl.apply_request_sync, dut.u_ctrl.apply_complete_sync,
        dut.u_ctrl.link_trained_sync, dut.u_ctrl.core_in_reset, dut.u_ctrl.rx_in_reset, dut.u_ctrl.tx_in_reset,
        irq_n
    };

    // data buses while their valid flag is set, and the active configuration
    wire [37:0]  watched_lb     = dut.lb_we ? {dut.lb_bank, dut.lb_x, dut.lb_word} : 38'd0;
    wire [27:0]  watched_launch = dut.launch_req ? {dut.launch_row, dut.launch_frame, dut.launch_valid} : 28'd0;
    wire [65:0]  watched_fifo   = dut.fifo_valid ? dut.fifo_data : 66'd0;
    wire [51:0]  watched_smp    = dut.u_core.smp_valid ?
                                  {dut.u_core.smp_x, dut.u_core.smp_y, dut.u_core.smp_c,
                                   dut.u_core.smp_u, dut.u_core.smp_v, dut.u_core.smp_occ} : 52'd0;
    wire [38:0]  watched_header = dut.u_core.header_event ?
                                  {dut.u_core.header_frame, dut.u_core.header_row,
                                   dut.u_core.header_frame_start, dut.u_core.header_count} : 39'd0;
    wire [23:0]  watched_step   = {dut.u_core.step_check_row, dut.u_core.step_check_active,
                                   dut.u_core.step_median_row, dut.u_core.step_median_active};
    wire         watched_row_end = dut.u_core.row_end_event ? dut.u_core.row_end_good : 1'b0;
    wire [111:0] watched_stat   = dut.stat_event ?
                                  {dut.stat_frame, dut.stat_occluded, dut.stat_invalid, dut.stat_rows,
                                   dut.stat_dropped} : 112'd0;
    wire [16:0]  watched_table  = dut.table_we ? {dut.table_address, dut.table_data} : 17'd0;
    wire [459:0] watched_cfg    = {dut.cfg_width, dut.cfg_height, dut.cfg_line_period, dut.cfg_launch_lines,
                                   dut.cfg_threshold, dut.cfg_position_weights};

    wire [1476:0] watched = {
        watched_clocks_resets, watched_receive, watched_core, watched_transmit, watched_host,
        watched_lb, watched_launch, watched_fifo, watched_smp, watched_step,
        watched_header, watched_row_end, watched_stat, watched_table, watched_cfg
    };

    task check_known;
        input [8*40-1:0] name;
        input            value;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                failures = failures + 1;
                if (failures <= MAX_FAILURES)
                    $display("FAIL %0s is unknown at %0t ps", name, $time);
            end
        end
    endtask

    task name_unknowns;
        integer before;
        begin
            before = failures;
            check_known("core_clk", dut.core_clk);
            check_known("reg_clk", dut.reg_clk);
            check_known("tx_sclk", dut.tx_sclk);
            check_known("tx_eclk", dut.tx_eclk);
            check_known("rx_sclk", dut.rx_sclk);
            check_known("core_reset", dut.core_reset);
            check_known("reg_reset", dut.reg_reset);
            check_known("rx_reset", dut.rx_reset);
            check_known("tx_reset", dut.tx_reset);
            check_known("rx_eclk_stop", dut.rx_eclk_stop);
            check_known("rx_gear_reset", dut.rx_gear_reset);
            check_known("tx_gear_reset", dut.tx_gear_reset);
            check_known("core_soft_reset", dut.core_soft_reset);
            check_known("rx_soft_reset", dut.rx_soft_reset);
            check_known("tx_soft_reset", dut.tx_soft_reset);
            check_known("pll_tx_locked", dut.pll_tx_locked);
            check_known("rx_clock_present", dut.rx_clock_present);
            check_known("rx_clock_lost", dut.rx_clock_lost);
            check_known("pll_core_unlocked", dut.pll_core_unlocked);
            check_known("u_link_tx.tx_side_reset", dut.u_link_tx.tx_side_reset);

            check_known("dly_loadn", ^dut.dly_loadn);
            check_known("dly_move", ^dut.dly_move);
            check_known("dly_direction", ^dut.dly_direction);
            check_known("align_word", ^dut.align_word);
            check_known("link_trained", dut.link_trained);
            check_known("rx_frame_good", dut.rx_frame_good);
            check_known("rx_crc_error", dut.rx_crc_error);
            check_known("rx_framing_error", dut.rx_framing_error);
            check_known("u_link_rx.packet_active", dut.u_link_rx.packet_active);
            check_known("u_link_rx.packet_done", dut.u_link_rx.packet_done);
            check_known("u_link_rx.entry_valid", dut.u_link_rx.entry_valid);
            check_known("u_link_rx.write_entry", dut.u_link_rx.write_entry);
            check_known("u_link_rx.write_error", dut.u_link_rx.write_error);
            check_known("u_link_rx.fifo_ready", dut.u_link_rx.fifo_ready);
            check_known("u_link_rx.fifo_full", dut.u_link_rx.fifo_full);
            check_known("fifo_valid", dut.fifo_valid);
            check_known("fifo_credit", dut.fifo_credit);
            check_known("fifo_in_reset", dut.fifo_in_reset);

            check_known("apply_request", dut.apply_request);
            check_known("apply_busy", dut.apply_busy);
            check_known("apply_handshake_request", dut.apply_handshake_request);
            check_known("apply_handshake_complete", dut.apply_handshake_complete);
            check_known("apply_grant", dut.apply_grant);
            check_known("apply_new", dut.apply_new);
            check_known("table_we", dut.table_we);
            check_known("u_core.ingest_hold", dut.u_core.ingest_hold);
            check_known("u_core.ingest_enable", dut.u_core.ingest_enable);
            check_known("u_core.ingest_valid", dut.u_core.ingest_valid);
            check_known("u_core.header_event", dut.u_core.header_event);
            check_known("u_core.row_end_event", dut.u_core.row_end_event);
            check_known("u_core.link_error_event", dut.u_core.link_error_event);
            check_known("u_core.step_start", dut.u_core.step_start);
            check_known("u_core.check_busy", dut.u_core.check_busy);
            check_known("u_core.window_busy", dut.u_core.window_busy);
            check_known("u_core.smp_valid", dut.u_core.smp_valid);
            check_known("u_core.tag_window", dut.u_core.tag_window);
            check_known("u_core.median_tag[23]", result_window);
            check_known("u_core.row_done_event", dut.u_core.row_done_event);
            check_known("u_core.frame_error", dut.u_core.frame_error);
            check_known("lb_we", dut.lb_we);
            check_known("launch_req", dut.launch_req);
            check_known("launch_ack", dut.launch_ack);
            check_known("launch_blocked", dut.launch_blocked);
            check_known("stat_event", dut.stat_event);

            check_known("u_link_tx.request", dut.u_link_tx.request);
            check_known("u_link_tx.acknowledge", dut.u_link_tx.acknowledge);
            check_known("u_link_tx.framer_ready", dut.u_link_tx.framer_ready);
            check_known("u_link_tx.accept", dut.u_link_tx.accept);
            check_known("u_link_tx.start", dut.u_link_tx.start);
            check_known("u_link_tx.lb_read", dut.u_link_tx.lb_read);
            check_known("tx_packet_end", dut.tx_packet_end);
            check_known("tx_half", ^dut.tx_half);
            check_known("tx_clk", tx_clk);
            check_known("tx_data", ^tx_data);

            check_known("irq_active", dut.irq_active);
            check_known("spi_miso_enable", dut.spi_miso_enable);
            check_known("u_ctrl.access_begin", dut.u_ctrl.access_begin);
            check_known("u_ctrl.access_end", dut.u_ctrl.access_end);
            check_known("u_ctrl.address_event", dut.u_ctrl.address_event);
            check_known("u_ctrl.data_event", dut.u_ctrl.data_event);
            check_known("u_ctrl.apply_request_sync", dut.u_ctrl.apply_request_sync);
            check_known("u_ctrl.apply_complete_sync", dut.u_ctrl.apply_complete_sync);
            check_known("u_ctrl.link_trained_sync", dut.u_ctrl.link_trained_sync);
            check_known("u_ctrl.core_in_reset", dut.u_ctrl.core_in_reset);
            check_known("u_ctrl.rx_in_reset", dut.u_ctrl.rx_in_reset);
            check_known("u_ctrl.tx_in_reset", dut.u_ctrl.tx_in_reset);
            check_known("irq_n (pulled up)", irq_n);

            check_known("lb_bank/lb_x/lb_word while lb_we", ^watched_lb);
            check_known("launch_row/frame/valid while launch_req", ^watched_launch);
            check_known("fifo_data while fifo_valid", ^watched_fifo);
            check_known("u_core.smp_* while smp_valid", ^watched_smp);
            check_known("u_core.step_* (step rows and flags)", ^watched_step);
            check_known("u_core.header_* while header_event", ^watched_header);
            check_known("u_core.row_end_good while row_end_event", watched_row_end);
            check_known("stat_* while stat_event", ^watched_stat);
            check_known("table_address/data while table_we", ^watched_table);
            check_known("cfg_* (active configuration)", ^watched_cfg);

            if (failures == before)
                fail("an unknown bit in the watched vectors that no name covers");
        end
    endtask

    // MISO is driven while CS_N is low and released while it is high.
    // IRQ_N is compared with irq_expect when that is 0 or 1.
    reg  checking = 1'b0;
    reg  reported_miso = 1'b0;
    reg  reported_irq = 1'b0;
    integer check_edges = 0;

    always @(dut.core_clk or dut.tx_sclk) begin
        #0.05;
        if (checking) begin
            check_edges = check_edges + 1;
            if (^watched === 1'bx)
                name_unknowns;
            if (spi_cs_n === 1'b0 ? (spi_miso !== 1'b0 && spi_miso !== 1'b1) : spi_miso !== 1'bz) begin
                if (!reported_miso)
                    fail("spi_miso is neither driven known with CS_N low nor released with CS_N high");
                reported_miso = 1'b1;
            end
            if ((irq_expect === 1'b0 || irq_expect === 1'b1) && irq_n !== irq_expect) begin
                if (!reported_irq) begin
                    $display("  irq_n is %b, %b expected", irq_n, irq_expect);
                    fail("IRQ_N level");
                end
                reported_irq = 1'b1;
            end else begin
                reported_irq = 1'b0;
            end
        end
    end

    always @(irq_n)
        if (checking)
            $display("  irq_n %b at %0t ps", irq_n, $time);

    // HOST
    // SPI mode 0 at 5 MHz: MOSI changes after each falling edge, the host
    // samples MISO on the rising edge, CS_N high for 200 ns between accesses.
    reg [31:0] read_data;
    reg [7:0]  read_status;

    task spi_access;
        input  [7:0]  command;
        input  [15:0] address;
        input  [31:0] data;
        output [31:0] data_in;
        output [7:0]  status_in;
        reg    [63:0] out_bits, in_bits;
        integer       position;
        begin
            out_bits = {command, address, data, 8'h00};
            spi_mosi = out_bits[63];
            spi_cs_n = 1'b0;
            for (position = 0; position < 64; position = position + 1) begin
                spi_mosi = out_bits[63 - position];
                #100 spi_sck = 1'b1;
                if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
                    fail("MISO unknown at the host's sampling edge");
                in_bits[63 - position] = spi_miso;
                #100 spi_sck = 1'b0;
            end
            #100 spi_cs_n = 1'b1;
            #100;
            if (in_bits[63:40] !== 24'd0)
                fail("MISO not zero in bits 0 to 23");
            data_in   = in_bits[39:8];
            status_in = in_bits[7:0];
        end
    endtask

    task spi_write;
        input [15:0] address;
        input [31:0] data;
        reg   [31:0] ignored;
        reg   [7:0]  status;
        integer      tries;
        begin
            // BUSY and the ignored status 0x00 are retried while the
            // register reset and the table initialisation end.
            status = 8'h00;
            for (tries = 0; tries < 8 && status != OK; tries = tries + 1) begin
                spi_access(SPI_WRITE, address, data, ignored, status);
                if (status != OK && status != BUSY && status != 8'h00)
                    tries = 8;
            end
            if (status != OK) begin
                $display("  write of %h to 0x%h: status %h", data, address, status);
                fail("SPI write refused");
            end
        end
    endtask

    task spi_read;
        input  [15:0] address;
        output [31:0] data;
        reg    [7:0]  status;
        begin
            spi_access(SPI_READ, address, 32'd0, data, status);
            if (status != OK) begin
                $display("  read of 0x%h: status %h", address, status);
                fail("SPI read refused");
            end
        end
    endtask

    task expect_read;
        input [15:0]     address;
        input [31:0]     expected;
        input [8*40-1:0] name;
        reg   [31:0]     data;
        begin
            spi_read(address, data);
            $display("  %0s reads %0d (0x%h), expected %0d", name, data, data, expected);
            if (data !== expected)
                fail("register value");
        end
    endtask

    // SEQUENCE
    reg [31:0] data;

    initial begin
        #200;
        reset_n = 1'b1;

        // Checks start once every domain is out of reset.
        wait (dut.core_reset === 1'b0 && dut.reg_reset === 1'b0 && dut.rx_reset === 1'b0 &&
              dut.tx_reset === 1'b0);
        @(posedge dut.core_clk);
        checking   = 1'b1;
        irq_expect = 1'b1;   // no interrupt pending after reset
        $display("resets released at %0t ps, checks start", $time);
        $fflush;

        // CONFIGURATION
        // IRQ_ENABLE is not configuration, so it is taken during the table
        // initialisation that follows the register reset (22.4 us). The
        // configuration writes are retried while they are refused BUSY.
        #500;
        spi_write(IRQ_ENABLE, IRQ_COMMIT_APPLIED | IRQ_PLL_CORE_UNLOCK);
        if (irq_n !== 1'b1)
            fail("IRQ_N not high with no interrupt pending");
        spi_write(FRAME_WIDTH, width);
        spi_write(FRAME_HEIGHT, height);
        spi_write(LINE_PERIOD, line_period);
        spi_write(CONTROL, 32'h1);
        irq_expect = 1'bx;   // falls when the commit is applied
        $display("commit written at %0t ps", $time);
        $fflush;

        // The host waits for the interrupt of the applied commit: a copy of
        // 22.4 us and an apply within about 25 us.
        fork : commit_wait
            begin
                wait (irq_n === 1'b0);
                disable commit_wait;
            end
            begin
                #60000;
                fail("IRQ_N did not fall for COMMIT_APPLIED");
                disable commit_wait;
            end
        join
        #100;
        if (irq_n !== plant_irq)
            fail("IRQ_N not low with COMMIT_APPLIED pending and enabled");
        irq_expect = plant_irq;

        // ONE FRAME
        // The host's accesses fit in the DL line times before the first
        // output row.
        soc_go = 1'b1;
        wait (soc_playing);
        $display("frame start at %0t ps", $time);
        $fflush;

        spi_read(STATUS, data);
        $display("  STATUS reads 0x%h", data);
        if ((data & 32'h3FF) != 32'h0F)
            fail("STATUS not locked, trained and without a pending commit");
        expect_read(IRQ_STATUS, IRQ_COMMIT_APPLIED, "IRQ_STATUS");
        irq_expect = 1'bx;
        spi_write(IRQ_STATUS, IRQ_COMMIT_APPLIED);
        if (irq_n !== 1'b1)
            fail("IRQ_N not high after the clearing write");
        irq_expect = 1'b1;   // until the statistics of the frame are published
        spi_write(IRQ_ENABLE, IRQ_SNAPSHOT | IRQ_PLL_CORE_UNLOCK | IRQ_LINK_ERROR | IRQ_CLOCK_LOSS);
        $display("host accesses done at %0t ps, %0.1f line times after the frame start", $time,
                 ($realtime - frame_start_time) / line_time);

        if (plant_x)
            fork
                begin
                    wait (packets_seen == 2);
                    wait (dut.lb_we === 1'b1);
                    $display("planted: lb_we forced unknown for 30 ns at %0t ps", $time);
                    force dut.lb_we = 1'bx;
                    #30 release dut.lb_we;
                end
            join

        // The last row is due DL line times after its input row, and the
        // specification allows 16.
        fork : frame_wait
            begin
                wait (packets_seen == rows_expected);
                disable frame_wait;
            end
            begin
                #(line_time * (height + 16));
                fail("time-out waiting for the transmit packets");
                disable frame_wait;
            end
        join
        $display("last transmit packet at %0t ps, %0.1f line times after the frame start", $time,
                 ($realtime - frame_start_time) / line_time);
        irq_expect = 1'bx;
        fork : snapshot_wait
            begin
                wait (irq_n === 1'b0);
                disable snapshot_wait;
            end
            begin
                #5000;
                fail("IRQ_N did not fall for the SNAPSHOT of the frame statistics");
                disable snapshot_wait;
            end
        join
        #100;
        irq_expect = 1'b0;

        expect_read(LAST_FRAME_INVALID, expect_invalid, "LAST_FRAME_INVALID");
        expect_read(OUTPUT_ROWS, height, "OUTPUT_ROWS of the frame snapshot");
        expect_read(IRQ_STATUS, IRQ_SNAPSHOT, "IRQ_STATUS");
        irq_expect = 1'bx;
        spi_write(IRQ_STATUS, IRQ_SNAPSHOT);
        if (irq_n !== 1'b1)
            fail("IRQ_N not high after the clearing write");
        irq_expect = 1'b1;

        // RESULT
        for (k = 0; k < height; k = k + 1)
            if (!row_seen[k]) begin
                $display("  row %0d not received", k);
                fail("transmit row missing");
            end
        if (rows_good != height)
            fail("not every row of the frame came out as the model");
        $display("%0d packets, %0d as the model, %0d check edges, end at %0t ps", packets_seen, rows_good,
                 check_edges, $time);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d failures", failures);
        $finish;
    end

endmodule
