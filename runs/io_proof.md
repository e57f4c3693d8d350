# I/O and clocking proof on the real pins

The question was whether yosys, nextpnr and ecppack accept EHXPLLL, DCCA,
ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F and ODDRX2F on the planned balls of the
LFE5U-85F-8BG554 with `constraints/mansard.lpf`. The design was a throwaway top
level (kept out of the repository) holding `clock_reset`, `rx_phy`, `tx_phy` and
a small registered loop from the receive lanes through core_clk to the transmit
lanes, with the SPI pins feeding reg_clk flops and the soft resets. Its net
names for the clocks match the real top level.

```
yosys -p "read_verilog <top> rtl/top/{clock_reset,rx_phy,tx_phy,reset_sync,level_sync,gear_startup,rx_clock_monitor}.v;
          synth_ecp5 -top mansard_top -json proof.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/mansard.lpf \
             --json proof.json --textcfg proof.config --log pnr.log
ecppack proof.config proof.bit
```

Tools: yosys 0.69, nextpnr-ecp5 0.11.1, ecppack from the same Trellis install.

## Result

Every cell and every pin was accepted on the first run, and the bitstream
packed. No pin of the plan had to move. The one change came from reading the
placement. PLL_CORE was fed from the oscillator ball through general routing,
because nothing marked its input as a clock, and nextpnr put it at the
upper-right site. We put an always-enabled DCCA (`clk25_gate`) in front of its
CLKI, after which nextpnr carries the oscillator on a primary clock and places
PLL_CORE at the upper-left site. This is the form the clock plan describes.

| | first run | after the DCCA on clk25 |
|---|---|---|
| PLL_TX site | EHXPLL_LR, fed from W25 directly | EHXPLL_LR, fed from W25 directly |
| PLL_CORE site | EHXPLL_UR | EHXPLL_UL |
| PLL_CORE input | general routing from the pad | primary clock, global 4 |
| DCCA used | 4 | 5 |
| reg_clk (routed) | 146.4 MHz for 50 | 150.2 MHz for 50 |
| tx_sclk (routed) | 224.2 MHz for 150 | 204.0 MHz for 150 |
| ecppack | packed | packed |

The first column was run again with the final RTL except for the DCCA, so that
the two columns differ in that alone. Lines from the second run:

```
Info: constraining clock net 'clk25' to 25.00 MHz
Info: constraining clock net 'core_clk' to 90.00 MHz
Info: constraining clock net 'reg_clk' to 50.00 MHz
Info: constraining clock net 'rx_clk' to 300.00 MHz
Info: constraining clock net 'rx_sclk' to 150.00 MHz
Info: constraining clock net 'tx_eclk' to 300.00 MHz
Info: constraining clock net 'tx_sclk' to 150.00 MHz
Info: IOLOGIC component u_rx_phy.lanes[0].delay connected to PIO Bel X0/Y50/PIOA
Info: IOLOGIC component u_tx_phy.clock_gear connected to PIO Bel X126/Y83/PIOA
Info: placed PLL 'u_clock_reset.pll_tx' at bel 'X124/Y94/EHXPLL_LR'
Info: placed PLL 'u_clock_reset.pll_core' at bel 'X1/Y4/EHXPLL_UL'
Info: Promoted 'tx_eclk' to bank 3 ECLK0.
Info: Promoted 'rx_eclk' to bank 6 ECLK0.
Info:     trying dedicated routing for edge clock source rx_clk$TRELLIS_IO_IN
Info: 	             IOLOGIC:      13/    224     5%
Info: 	           ECLKSYNCB:       2/     10    20%
Info: 	             CLKDIVF:       2/      4    50%
Info: Max delay <async>                 -> posedge $glbnet$rx_sclk: 5.55 ns
Info: Max delay posedge core_clk        -> posedge $glbnet$tx_sclk: 1.71 ns
Info: Max delay posedge reg_clk         -> posedge core_clk       : 3.93 ns
```

The text configuration shows `DIFFRESISTOR 100` and `BASE_TYPE INPUT_LVDS` on
all nine receive pairs (PICL tiles), `BASE_TYPE OUTPUT_LVDS` on the five
transmit pairs (PICR tiles) and `OPENDRAIN ON` on IRQ_N.

`scripts/audit_constraints.py --nextpnr-log pnr.log --require-routed` passes on
this log (455 checks). The placement report's cross-domain estimates are higher
than the routed ones (`<async>` to rx_sclk 8.47 ns before routing, 5.55 ns
after), so the audit reads only the report after `Routing complete.`.

## Simulation of the clocking and PHYs

`sim/ecp5/clock_reset_tb.v` runs `clock_reset` with `tx_phy` looped back into
`rx_phy` through the primitive models, with the data lanes delayed by a
quarter of the clock period in place of a trained DELAYF.

```
iverilog -g2005 -DCLOCK_RESET_TB -o tb.vvp sim/ecp5/*.v rtl/top/{clock_reset,rx_phy,tx_phy,reset_sync,level_sync,gear_startup,rx_clock_monitor}.v
vvp -n tb.vvp
verilator --binary --timing --timescale 1ns/1ps -DCLOCK_RESET_TB --top-module clock_reset_tb sim/ecp5/*.v rtl/top/...
```

Both simulators print PASS. Verilator releases the domains one reg_clk cycle
later (14707.4 ns), and the loss and return figures are the same. Icarus
printed:

```
14687.4 ns: all domains out of reset
15727.6 ns: loopback matched 69 words
199867.8 ns: slowest loss detection 685.5 ns after the clock stopped
199867.8 ns: slowest rx reset 705.5 ns after the clock stopped
199867.8 ns: slowest release 19963.5 ns after the clock returned
217550.0 ns: core domain back after PLL_CORE unlock
221045.1 ns: tx domain back after PLL_TX unlock
PASS
```

The loss was made at eight phases 27 ns apart, which covers one period of the
activity divider (213 ns).

Two earlier runs failed. The first timed out before any domain left reset,
because the EHXPLLL model multiplied by the CLKOP divider where it should have
divided, so reg_clk ran at 162 MHz and no activity window ever counted the expected
number of edges. The model now derives every output from the VCO. The second
failed with "soft rx reset seen as a clock loss". That cause was in the
testbench, because in loopback a soft tx reset stops tx_clk, which is the
receive clock, and the testbench now expects that loss.

The testbench exits through `$fatal` on any error. With the loss timeout of
`rx_clock_monitor` raised from 32 to 110 reg_clk cycles it failed with "loss
detection slower than 2 us" and exit code 1, as it should.

## Not checked

- Timing of the real design. The loop here is trivial, so the routed
  crossing figures above say nothing about the full core.
- The ECLKSYNCB and DELAYF behaviour on silicon, and whether the soft start-up
  sequence meets the data sheet's requirements, which we could not read here.
- Cycle-based Verilator. The models compile and lint without `--timing`, but
  the EHXPLLL outputs then come from registers a C++ harness must toggle, and
  no harness was run.
