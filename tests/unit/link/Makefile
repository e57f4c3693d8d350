ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/link
RTL       := $(ROOT)/rtl/link
VERILATOR ?= verilator
YOSYS     ?= yosys
IVERILOG  ?= iverilog
VVP       ?= vvp
TIMEOUT   ?= timeout 900
DP16KD    := $(ROOT)/scripts/netlist/DP16KD.v

RX_SOURCES := $(ROOT)/rtl/ctrl/sync_bit.v $(ROOT)/rtl/ctrl/hold_cross.v $(RTL)/crc32.v $(RTL)/async_fifo.v $(RTL)/prbs_check.v \
              $(RTL)/lane_monitor.v $(RTL)/rx_lane_train.v $(RTL)/rx_deframe.v $(RTL)/link_rx.v
TX_SOURCES := $(RTL)/crc32.v $(RTL)/tx_framer.v $(RTL)/link_tx.v $(ROOT)/rtl/ctrl/sync_bit.v
PRBS_SOURCE ?= $(RTL)/prbs_check.v
VFLAGS     := --cc --exe --build -Wall -CFLAGS "-O2 -std=c++17" -I$(CURDIR)

.PHONY: all lint rx tx txram prbs planted fourstate rxtest synth clean

all: lint rx tx txram prbs planted fourstate rxtest synth

lint:
	$(VERILATOR) --lint-only -Wall --top-module link_rx $(RX_SOURCES)
	$(VERILATOR) --lint-only -Wall --top-module link_tx $(TX_SOURCES)
	$(VERILATOR) --lint-only -Wall --timescale 1ns/1ps -DSYNTHESIS --top-module link_tx $(TX_SOURCES) $(DP16KD)

$(BUILD)/rx/Vlink_rx: $(RX_SOURCES) tb_link_rx.cpp link_test_common.h
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/rx --top-module link_rx $(RX_SOURCES) $(CURDIR)/tb_link_rx.cpp

$(BUILD)/tx/Vlink_tx: $(TX_SOURCES) tb_link_tx.cpp link_test_common.h
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/tx --top-module link_tx $(TX_SOURCES) $(CURDIR)/tb_link_tx.cpp

# The synthesis branch of the line buffer, with the netlist model of its blocks.
$(BUILD)/txram/Vlink_tx: $(TX_SOURCES) $(DP16KD) tb_link_tx.cpp link_test_common.h
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps -DSYNTHESIS --Mdir $(BUILD)/txram --top-module link_tx $(TX_SOURCES) \
	    $(DP16KD) $(CURDIR)/tb_link_tx.cpp

# PRBS_SOURCE may name a copy of the checker with a planted fault.
$(BUILD)/prbs/Vprbs_check: $(PRBS_SOURCE) tb_prbs_check.cpp link_test_common.h
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/prbs --top-module prbs_check $(PRBS_SOURCE) $(CURDIR)/tb_prbs_check.cpp

rx: $(BUILD)/rx/Vlink_rx
	$(TIMEOUT) $(BUILD)/rx/Vlink_rx

tx: $(BUILD)/tx/Vlink_tx
	$(TIMEOUT) $(BUILD)/tx/Vlink_tx

txram: $(BUILD)/txram/Vlink_tx
	$(TIMEOUT) $(BUILD)/txram/Vlink_tx

prbs: $(BUILD)/prbs/Vprbs_check
	$(TIMEOUT) $(BUILD)/prbs/Vprbs_check

# Each bench must fail when its reference CRC is planted wrong, and the tx
# bench when a bit of the test pattern is flipped.
planted: $(BUILD)/rx/Vlink_rx $(BUILD)/tx/Vlink_tx
	! $(TIMEOUT) $(BUILD)/rx/Vlink_rx --plant-crc > $(BUILD)/planted_rx.txt
	grep -q "^FAILED" $(BUILD)/planted_rx.txt
	! $(TIMEOUT) $(BUILD)/tx/Vlink_tx --plant-crc > $(BUILD)/planted_tx.txt
	grep -q "^FAILED" $(BUILD)/planted_tx.txt
	! $(TIMEOUT) $(BUILD)/tx/Vlink_tx --plant-prbs > $(BUILD)/planted_prbs.txt
	grep -q "^FAIL: PRBS run" $(BUILD)/planted_prbs.txt

# Icarus prints PASSED only when no control output is unknown after reset.
fourstate:
	mkdir -p $(BUILD)
	$(IVERILOG) -g2005 -Wall -Wno-timescale -o $(BUILD)/four_state.vvp -s tb_four_state tb_four_state.v $(sort $(RX_SOURCES) $(TX_SOURCES))
	$(TIMEOUT) $(VVP) -n $(BUILD)/four_state.vvp > $(BUILD)/four_state.txt
	cat $(BUILD)/four_state.txt
	grep -q "^PASSED" $(BUILD)/four_state.txt

# Receive test mode through link_rx: PRBS-7 on every lane, bit errors at set
# nibbles, a stuck lane, tap commands and the exit. The counts in the lane
# reports must equal those at the checkers.
rxtest:
	mkdir -p $(BUILD)
	$(IVERILOG) -g2005 -Wall -Wno-timescale -o $(BUILD)/link_test.vvp -s tb_link_test tb_link_test.v $(RX_SOURCES)
	$(TIMEOUT) $(VVP) -n $(BUILD)/link_test.vvp > $(BUILD)/link_test.txt
	cat $(BUILD)/link_test.txt
	grep -q "^PASSED" $(BUILD)/link_test.txt

# The line buffer blocks are instantiated, so the cell library is read
# before the hierarchy check, and their output registers are checked.
synth:
	mkdir -p $(BUILD)
	$(YOSYS) -q -l $(BUILD)/link_rx_synth.txt -p "read_verilog $(RX_SOURCES); hierarchy -check -top link_rx; proc; check -assert; synth_ecp5 -top link_rx; tee -o $(BUILD)/link_rx_stat.txt stat"
	$(YOSYS) -q -l $(BUILD)/link_tx_synth.txt -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog $(TX_SOURCES); hierarchy -check -top link_tx; proc; check -assert; synth_ecp5 -top link_tx; select -assert-count 6 t:DP16KD r:REGMODE_B=OUTREG %i; tee -o $(BUILD)/link_tx_stat.txt stat"
	python3 check_blocks.py $(BUILD)/link_rx_stat.txt 4 $(BUILD)/link_tx_stat.txt 6

clean:
	rm -rf $(BUILD)/rx $(BUILD)/tx $(BUILD)/txram $(BUILD)/prbs
