// PLLs, clock gating, domain resets and gearing start-up for the whole device.
`default_nettype none

module clock_reset (
    input  wire clk25,
    input  wire reset_n,

    input  wire rx_sclk,
    output wire rx_eclk_stop,
    output reg  rx_gear_reset,

    input  wire soft_reset_core,        // reg_clk levels, each straight from a flop
    input  wire soft_reset_rx,
    input  wire soft_reset_tx,
    input  wire pll_core_unlock_clear,

    output wire core_clk,
    output wire reg_clk,
    output wire tx_eclk,
    output wire tx_sclk,
    output reg  tx_gear_reset,

    output wire core_reset,
    output wire reg_reset,
    output wire rx_reset,
    output wire tx_reset,

    output wire pll_core_locked,
    output wire pll_tx_locked,
    output wire rx_clock_present,
    output wire rx_gear_done,
    output wire tx_gear_done,
    output wire rx_clock_lost,
    output wire core_in_reset,
    output wire rx_in_reset,
    output wire tx_in_reset,
    output reg  pll_core_unlock_sticky,
    output wire pll_core_unlocked
);

    /* verilator lint_off PINCONNECTEMPTY */

    // PLL_TX: 25 MHz to 300 MHz, VCO 600 MHz
    wire tx_pll_out;
    wire tx_pll_lock;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (12),
        .CLKOP_DIV       (2),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .FEEDBK_PATH     ("CLKOP"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED")
    ) pll_tx (
        .CLKI         (clk25),
        .CLKFB        (tx_pll_out),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (tx_pll_out),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (tx_pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL_CORE: 25 MHz to 90 MHz and 50 MHz, VCO 450 MHz
    // The oscillator reaches this PLL on a primary clock through an always-on
    // gate, never through PLL_TX, so a transmit PLL fault cannot stop reg_clk.
    wire clk25_global;

    DCCA clk25_gate (
        .CLKI (clk25),
        .CE   (1'b1),
        .CLKO (clk25_global)
    );

    wire core_pll_out;
    wire reg_pll_out;
    wire core_pll_lock;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "50" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV        (5),
        .CLKFB_DIV       (18),
        .CLKOP_DIV       (5),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_CPHASE    (2),
        .CLKOP_FPHASE    (0),
        .CLKOS_DIV       (9),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_CPHASE    (2),
        .CLKOS_FPHASE    (0),
        .FEEDBK_PATH     ("CLKOP"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED")
    ) pll_core (
        .CLKI         (clk25_global),
        .CLKFB        (core_pll_out),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (core_pll_out),
        .CLKOS        (reg_pll_out),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (core_pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // LOCK CAPTURE
    // LOCK drives this flop alone, and every use of the lock takes its output,
    // because nextpnr does not time a route from LOCK but does time the routes
    // from a flop. pnr_pre_place.py fixes it beside PLL_CORE. A falling LOCK
    // sets it at once, and through it every load, without a clock edge. Its
    // level is also synchronized for the status, so lint sees it used both
    // ways.
    /* verilator lint_off SYNCASYNCNET */
    reg core_unlocked;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge core_pll_out or negedge core_pll_lock)
        if (!core_pll_lock)
            core_unlocked <= 1'b1;
        else
            core_unlocked <= 1'b0;

    assign pll_core_unlocked = core_unlocked;

    // CLOCK GATES
    // The enable is synchronized to the ungated clock and rises on its falling
    // edge, so the gate opens while the clock is low. An unlock closes the
    // gate at once, because the PLL output is no longer trusted.
    /* verilator lint_off SYNCASYNCNET */
    reg [1:0] core_lock_stages;         // the last stage also clears the enable
    /* verilator lint_on SYNCASYNCNET */
    reg       core_clock_enable;
    reg [1:0] reg_lock_stages;
    reg       reg_clock_enable;

    always @(posedge core_pll_out or posedge core_unlocked)
        if (core_unlocked)
            core_lock_stages <= 2'b00;
        else
            core_lock_stages <= {core_lock_stages[0], 1'b1};

    // The core_clk enable is cleared by the last stage rather than by the lock
    // flop. core_pll reaches the fabric on general routing, and the half-cycle
    // path from the corner to the gate failed core_pll in one seed on clock
    // skew.
    always @(negedge core_pll_out or negedge core_lock_stages[1])
        if (!core_lock_stages[1])
            core_clock_enable <= 1'b0;
        else
            core_clock_enable <= core_lock_stages[1];

    always @(posedge reg_pll_out or posedge core_unlocked)
        if (core_unlocked)
            reg_lock_stages <= 2'b00;
        else
            reg_lock_stages <= {reg_lock_stages[0], 1'b1};

    always @(negedge reg_pll_out or posedge core_unlocked)
        if (core_unlocked)
            reg_clock_enable <= 1'b0;
        else
            reg_clock_enable <= reg_lock_stages[1];

    DCCA core_gate (
        .CLKI (core_pll_out),
        .CE   (core_clock_enable),
        .CLKO (core_clk)
    );

    DCCA reg_gate (
        .CLKI (reg_pll_out),
        .CE   (reg_clock_enable),
        .CLKO (reg_clk)
    );

    // TRANSMIT EDGE CLOCK
    wire tx_eclk_stop;

    ECLKSYNCB tx_eclk_sync (
        .ECLKI (tx_pll_out),
        .STOP  (tx_eclk_stop),
        .ECLKO (tx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) tx_divider (
        .CLKI    (tx_eclk),
        .RST     (tx_gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_sclk)
    );

    // REG DOMAIN
    reset_sync reg_reset_sync (
        .clk       (reg_clk),
        .reset_in  (!reset_n),
        .reset_out (reg_reset)
    );

    level_sync core_lock_sync (
        .clk       (reg_clk),
        .level_in  (!core_unlocked),
        .level_out (pll_core_locked)
    );

    // A PLL_TX unlock is held in reg_clk for at least two edges, however short
    // it is and even while reg_clk is stopped, so that the transmit start-up
    // always runs again after it and the status always shows it.
    wire tx_unlock_held;

    reset_sync #(.STAGES(2)) tx_unlock_sync (
        .clk       (reg_clk),
        .reset_in  (!tx_pll_lock),
        .reset_out (tx_unlock_held)
    );

    assign pll_tx_locked = !tx_unlock_held;

    // Set at once by the raw unlock, because reg_clk itself stops while
    // PLL_CORE is unlocked. Cleared only by the host or a board reset.
    always @(posedge reg_clk or posedge pll_core_unlocked)
        if (pll_core_unlocked)
            pll_core_unlock_sticky <= 1'b1;
        else if (reg_reset || pll_core_unlock_clear)
            pll_core_unlock_sticky <= 1'b0;

    // RECEIVE SUPERVISION
    wire rx_hold_next;
    wire rx_gear_startup_reset;

    rx_clock_monitor rx_monitor (
        .rx_sclk       (rx_sclk),
        .reg_clk       (reg_clk),
        .reg_reset     (reg_reset),
        .soft_reset_rx (soft_reset_rx),
        .eclk_stop     (rx_eclk_stop),
        .gear_reset    (rx_gear_startup_reset),
        .rx_hold_next  (rx_hold_next),
        .gear_done     (rx_gear_done),
        .clock_present (rx_clock_present),
        .clock_lost    (rx_clock_lost)
    );

    // TRANSMIT START-UP
    wire tx_gear_startup_reset;
    wire tx_gear_done_next;

    gear_startup #(
        .STEP_CYCLES   (8),
        .SETTLE_CYCLES (8)
    ) tx_startup (
        .clk        (reg_clk),
        .reset      (reg_reset),
        .hold       (!pll_tx_locked || soft_reset_tx),
        .eclk_stop  (tx_eclk_stop),
        .gear_reset (tx_gear_startup_reset),
        .done       (tx_gear_done),
        .done_next  (tx_gear_done_next)
    );

    // GEARING RESETS AT THE PINS
    // One more flop whose only loads are the I/O cells and the divider, so
    // that the placer puts it beside them. The reset changes only while the
    // edge clock is stopped, but its routed delay is held to one sclk period
    // like every other reg_clk to sclk crossing. The sequence steps are eight
    // reg_clk cycles, so the extra cycle does not change their order.
    initial begin
        rx_gear_reset = 1'b0;
        tx_gear_reset = 1'b0;
    end

    always @(posedge reg_clk) begin
        rx_gear_reset <= rx_gear_startup_reset;
        tx_gear_reset <= tx_gear_startup_reset;
    end

    // RX AND TX RESET REQUESTS
    // The register reset and the held PLL_TX unlock assert the rx and tx
    // resets by setting a reg_clk request flop that pnr_pre_place.py fixes
    // beside each synchronizer. The long route then lies in reg_clk, whose
    // 20 ns bound it meets anywhere on the die, and the synchronizer sees one
    // short route. Each request flop takes the start-up sequencer's done flag
    // one cycle ahead, so the resets assert and release in the same cycles as
    // when the flag drove the synchronizers directly. The set comes from
    // reg_clk flops and so is released just after a reg_clk edge, while the
    // sequencer is still idle and its input is high.
    wire tx_reset_now = reg_reset || tx_unlock_held;

    reg rx_reset_request;
    reg tx_reset_request;

    initial begin
        rx_reset_request = 1'b1;
        tx_reset_request = 1'b1;
    end

    always @(posedge reg_clk or posedge reg_reset)
        if (reg_reset)
            rx_reset_request <= 1'b1;
        else
            rx_reset_request <= rx_hold_next;

    always @(posedge reg_clk or posedge tx_reset_now)
        if (tx_reset_now)
            tx_reset_request <= 1'b1;
        else
            tx_reset_request <= !tx_gear_done_next;

    // DOMAIN RESETS
    reset_sync core_reset_sync (
        .clk       (core_clk),
        .reset_in  (!reset_n || core_unlocked || soft_reset_core),
        .reset_out (core_reset)
    );

    reset_sync rx_reset_sync (
        .clk       (rx_sclk),
        .reset_in  (rx_reset_request),
        .reset_out (rx_reset)
    );

    reset_sync tx_reset_sync (
        .clk       (tx_sclk),
        .reset_in  (tx_reset_request),
        .reset_out (tx_reset)
    );

    level_sync #(.INIT(1'b1)) core_reset_seen (
        .clk       (reg_clk),
        .level_in  (core_reset),
        .level_out (core_in_reset)
    );

    level_sync #(.INIT(1'b1)) rx_reset_seen (
        .clk       (reg_clk),
        .level_in  (rx_reset),
        .level_out (rx_in_reset)
    );

    level_sync #(.INIT(1'b1)) tx_reset_seen (
        .clk       (reg_clk),
        .level_in  (tx_reset),
        .level_out (tx_in_reset)
    );

endmodule

`default_nettype wire
