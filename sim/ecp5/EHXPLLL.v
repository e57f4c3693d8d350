// Behavioural model of the ECP5 EHXPLLL, outputs at the configured ratios.
`timescale 1ns / 1ps
`default_nettype none

`ifdef VERILATOR
`ifndef VERILATOR_TIMING
`define ECP5_MODELS_CYCLE
`endif
`endif

/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
    parameter integer CLKI_DIV       = 1,
    parameter integer CLKFB_DIV      = 1,
    parameter integer CLKOP_DIV      = 8,
    parameter integer CLKOS_DIV      = 8,
    parameter integer CLKOS2_DIV     = 8,
    parameter integer CLKOS3_DIV     = 8,
    parameter         CLKOP_ENABLE   = "ENABLED",
    parameter         CLKOS_ENABLE   = "DISABLED",
    parameter         CLKOS2_ENABLE  = "DISABLED",
    parameter         CLKOS3_ENABLE  = "DISABLED",
    parameter integer CLKOP_CPHASE   = 0,
    parameter integer CLKOS_CPHASE   = 0,
    parameter integer CLKOS2_CPHASE  = 0,
    parameter integer CLKOS3_CPHASE  = 0,
    parameter integer CLKOP_FPHASE   = 0,
    parameter integer CLKOS_FPHASE   = 0,
    parameter integer CLKOS2_FPHASE  = 0,
    parameter integer CLKOS3_FPHASE  = 0,
    parameter         FEEDBK_PATH    = "CLKOP",
    parameter         CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA = "DIVA",
    parameter         OUTDIVIDER_MUXB = "DIVB",
    parameter         OUTDIVIDER_MUXC = "DIVC",
    parameter         OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE  = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter         STDBY_ENABLE   = "DISABLED",
    parameter         REFIN_RESET    = "DISABLED",
    parameter         SYNC_ENABLE    = "DISABLED",
    parameter         INT_LOCK_STICKY = "ENABLED",
    parameter         DPHASE_SOURCE  = "DISABLED",
    parameter         PLLRST_ENA     = "DISABLED",
    parameter         INTFB_WAKE     = "DISABLED",
    parameter integer LOCK_CYCLES    = 64     // model only: CLKI edges to lock
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire CLKI,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // UNLOCK HOOK
    // A testbench sets force_unlock (hierarchically or from C++) to drop LOCK
    // and stop the outputs. Lock returns LOCK_CYCLES reference edges after release.
    reg     force_unlock /*verilator public_flat_rw*/;
    /* verilator lint_off SYNCASYNCNET */
    reg     locked;
    /* verilator lint_on SYNCASYNCNET */
    integer stable_edges;

    initial begin
        force_unlock = 1'b0;
        locked       = 1'b0;
        stable_edges = 0;
    end

    always @(posedge CLKI)
        if (force_unlock || (PLLRST_ENA == "ENABLED" && RST)) begin
            stable_edges <= 0;
            locked       <= 1'b0;
        end else if (stable_edges < LOCK_CYCLES) begin
            stable_edges <= stable_edges + 1;
            locked       <= 1'b0;
        end else begin
            locked       <= 1'b1;
        end

    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

`ifdef ECP5_MODELS_CYCLE
    // CYCLE-BASED VERILATOR
    // Without timing support the C++ harness toggles these registers at the
    // output rates and they are gated here by LOCK.
    reg clkop_drive  /*verilator public_flat_rw*/;
    reg clkos_drive  /*verilator public_flat_rw*/;
    reg clkos2_drive /*verilator public_flat_rw*/;
    reg clkos3_drive /*verilator public_flat_rw*/;

    initial begin
        clkop_drive  = 1'b0;
        clkos_drive  = 1'b0;
        clkos2_drive = 1'b0;
        clkos3_drive = 1'b0;
    end

    assign CLKOP  = locked && CLKOP_ENABLE  == "ENABLED" && clkop_drive;
    assign CLKOS  = locked && CLKOS_ENABLE  == "ENABLED" && clkos_drive;
    assign CLKOS2 = locked && CLKOS2_ENABLE == "ENABLED" && clkos2_drive;
    assign CLKOS3 = locked && CLKOS3_ENABLE == "ENABLED" && clkos3_drive;
`else
    // TIMED OUTPUTS
    // The reference period is measured on every CLKI edge, so the outputs
    // follow a drifting reference. Output phases are not modelled.
    realtime last_edge;
    realtime clki_period;

    initial begin
        last_edge   = 0.0;
        clki_period = 0.0;
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge CLKI) begin
        if (last_edge > 0.0)
            clki_period = $realtime - last_edge;
        last_edge = $realtime;
    end
    /* verilator lint_on BLKSEQ */

    // Feedback from CLKOP: VCO = CLKI * CLKFB_DIV * CLKOP_DIV / CLKI_DIV
    function real half_period;
        input integer divider;
        begin
            half_period = clki_period * CLKI_DIV * divider / (2.0 * CLKFB_DIV * CLKOP_DIV);
        end
    endfunction

    /* verilator lint_off ZERODLY */
    reg clkop_wave, clkos_wave, clkos2_wave, clkos3_wave;

    initial begin
        clkop_wave  = 1'b0;
        clkos_wave  = 1'b0;
        clkos2_wave = 1'b0;
        clkos3_wave = 1'b0;
    end

    always begin
        if (locked) begin
            #(half_period(CLKOP_DIV)) clkop_wave = !clkop_wave;
        end else begin
            clkop_wave = 1'b0;
            @(posedge locked);
        end
    end

    always begin
        if (locked) begin
            #(half_period(CLKOS_DIV)) clkos_wave = !clkos_wave;
        end else begin
            clkos_wave = 1'b0;
            @(posedge locked);
        end
    end

    always begin
        if (locked) begin
            #(half_period(CLKOS2_DIV)) clkos2_wave = !clkos2_wave;
        end else begin
            clkos2_wave = 1'b0;
            @(posedge locked);
        end
    end

    always begin
        if (locked) begin
            #(half_period(CLKOS3_DIV)) clkos3_wave = !clkos3_wave;
        end else begin
            clkos3_wave = 1'b0;
            @(posedge locked);
        end
    end

    /* verilator lint_on ZERODLY */

    assign CLKOP  = CLKOP_ENABLE  == "ENABLED" && clkop_wave;
    assign CLKOS  = CLKOS_ENABLE  == "ENABLED" && clkos_wave;
    assign CLKOS2 = CLKOS2_ENABLE == "ENABLED" && clkos2_wave;
    assign CLKOS3 = CLKOS3_ENABLE == "ENABLED" && clkos3_wave;
`endif

endmodule

`default_nettype wire
