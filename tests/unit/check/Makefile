TOP     := ../../..
RTL_DIR ?= $(TOP)/rtl/check
BUILD   ?= $(TOP)/build/check
RTL     := $(abspath $(wildcard $(RTL_DIR)/*.v))
OUT     := $(abspath $(BUILD))
CXXFLAGS := -O2 -std=c++17

.PHONY: all test reset lint ooc clean

all: lint test reset

lint:
	verilator --lint-only -Wall -GREACH=8 --top-module check_path $(RTL)
	verilator --lint-only -Wall -GREACH=9 --top-module check_path $(RTL)

$(OUT)/reach%/Vcheck_path: $(RTL) tb_check_path.cpp
	mkdir -p $(OUT)
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw -GREACH=$* \
	    -CFLAGS "$(CXXFLAGS) -DREACH=$*" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" -Mdir $(OUT)/reach$* \
	    --top-module check_path $(RTL) tb_check_path.cpp -o Vcheck_path

test: $(OUT)/reach8/Vcheck_path $(OUT)/reach9/Vcheck_path
	$(OUT)/reach8/Vcheck_path
	$(OUT)/reach9/Vcheck_path
	./expect_stop.sh "overwrites row .* before its check" $(OUT)/reach8/Vcheck_path --early-write
	./expect_stop.sh "overtakes the check" $(OUT)/reach8/Vcheck_path --overtake
	./expect_stop.sh "backward slot that the check" $(OUT)/reach8/Vcheck_path --back-clash

reset: tb_reset.v tb_slot_index.v $(RTL)
	mkdir -p $(OUT)/icarus
	iverilog -g2005 -Wall -o $(OUT)/icarus/tb_reset.vvp -s tb_reset tb_reset.v $(RTL)
	vvp -n $(OUT)/icarus/tb_reset.vvp | tee $(OUT)/icarus/tb_reset.out
	grep -q "^PASS" $(OUT)/icarus/tb_reset.out
	iverilog -g2005 -Wall -o $(OUT)/icarus/tb_slot_index.vvp -s tb_slot_index tb_slot_index.v $(RTL_DIR)/slot_index.v
	vvp -n $(OUT)/icarus/tb_slot_index.vvp | tee $(OUT)/icarus/tb_slot_index.out
	grep -q "^PASS" $(OUT)/icarus/tb_slot_index.out

# Reach 8 goes through the project flow. Reach 9 needs a parameter override,
# which that flow does not take, so its commands are spelt out here.
ooc:
	cd $(TOP) && scripts/ooc.sh -o $(OUT)/ooc8 -p static check_path clk 120 $(RTL)
	./ooc_summary.py $(OUT)/ooc8/cells.json $(OUT)/ooc8/seed1/report.json 8 120
	mkdir -p $(OUT)/ooc9
	yosys -q -l $(OUT)/ooc9/yosys.log -p "read_verilog $(RTL)" -p "chparam -set REACH 9 check_path" \
	    -p "synth_ecp5 -top check_path -json $(OUT)/ooc9/netlist.json" -p "tee -q -o $(OUT)/ooc9/cells.json stat -json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer static \
	    --json $(OUT)/ooc9/netlist.json --report $(OUT)/ooc9/report.json -q -l $(OUT)/ooc9/nextpnr.log
	./ooc_summary.py $(OUT)/ooc9/cells.json $(OUT)/ooc9/report.json 9 120

clean:
	rm -rf $(OUT)/reach8 $(OUT)/reach9 $(OUT)/icarus $(OUT)/ooc8 $(OUT)/ooc9
