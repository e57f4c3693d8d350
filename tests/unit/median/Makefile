REPO    := $(abspath ../../..)
BUILD   ?= $(REPO)/build/median/unit
RTL_DIR ?= $(REPO)/rtl/median
RTL     := $(wildcard $(RTL_DIR)/*.v)
WINDOWS ?= 200000
SEED    ?= 1

# The simulation model stands in for the library cell. The equivalence
# check proves the adder against both it and the synthesis library model.
MODEL   := $(REPO)/sim/ecp5/CCU2C.v
LIBRARY := +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
# WIDTH:A_WIDTH:CARRY, every adder shape the trees use and a few more
SHAPES  := 8:8:1 9:9:1 10:10:1 11:11:1 12:12:1 15:8:0 15:9:0 15:10:0 15:11:0 15:12:0 15:13:0 15:15:0

TB      := $(BUILD)/obj/wmedian_tb

.PHONY: all lint equiv test clean

all: lint equiv test

lint:
	verilator --lint-only -Wall --top-module wmedian_pair $(RTL) $(MODEL)

equiv:
	set -e; for shape in $(SHAPES); do \
	    set -- $$(echo $$shape | tr : ' '); \
	    for cells in "$(LIBRARY)" "$(MODEL)"; do \
	        echo "wmedian_add $$shape against $$cells"; \
	        yosys -q -p "read_verilog $$cells" \
	            -p "read_verilog $(RTL_DIR)/wmedian_add.v $(CURDIR)/add_check.v" \
	            -p "chparam -set WIDTH $$1 -set A_WIDTH $$2 -set CARRY $$3 add_check" \
	            -p "hierarchy -top add_check; proc; flatten; opt_clean" \
	            -p "sat -prove ok 1 -verify -set-def-inputs"; \
	    done; \
	done

$(TB): $(RTL) $(MODEL) wmedian_tb.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 --public-params --top-module wmedian_pair \
	    --output-split 20000 --output-split-cfuncs 2000 \
	    --Mdir $(BUILD)/obj -o wmedian_tb \
	    -CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	    $(RTL) $(MODEL) $(CURDIR)/wmedian_tb.cpp

test: $(TB)
	$(TB) --windows=$(WINDOWS) --seed=$(SEED)

clean:
	rm -rf $(BUILD)
