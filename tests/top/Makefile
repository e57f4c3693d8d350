ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/top
VERILATOR ?= verilator
JOBS      ?= 4

# SOURCES
# NETLIST replaces the RTL with a synthesized netlist. The primitive models
# stay, and NETLIST_MODELS adds the cell models that the netlist needs.
RTL_SOURCES    ?= $(sort $(wildcard $(ROOT)/rtl/*/*.v))
SIM_MODELS     ?= $(sort $(filter-out %_tb.v,$(wildcard $(ROOT)/sim/ecp5/*.v)))
NETLIST        ?=
NETLIST_MODELS ?=

ifneq ($(NETLIST),)
DESIGN_SOURCES := $(NETLIST) $(NETLIST_MODELS) $(SIM_MODELS)
VARIANT        := netlist
else
DESIGN_SOURCES := $(RTL_SOURCES) $(SIM_MODELS)
VARIANT        := rtl
endif

# Line coverage goes into its own folder, so both builds can coexist.
COVERAGE ?= 0
ifeq ($(COVERAGE),1)
VARIANT        := $(VARIANT)-coverage
COVERAGE_FLAGS := --coverage-line
endif

MODEL_BUILD := $(BUILD)/model
MODEL_LIB   := $(MODEL_BUILD)/libmansard_model.a
OBJ_DIR     := $(BUILD)/$(VARIANT)
BENCH       := $(OBJ_DIR)/Vmansard_top

BENCH_SOURCES := $(CURDIR)/tb_main.cpp $(CURDIR)/bench.cpp $(sort $(wildcard $(CURDIR)/scenarios*.cpp))
BENCH_HEADERS := bench.h scenarios.h scenario_util.h

# Verilator is two-state. A register without an initial value starts at zero,
# as the ECP5 configuration leaves it, or at random under the bench option
# --random-init.
VFLAGS := --cc --exe --build -j $(JOBS) --top-module mansard_top \
          --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          --x-assign unique --x-initial unique \
          -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model" \
          -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
          $(COVERAGE_FLAGS)

.PHONY: all model bench bench-path clean

all: bench

model: $(MODEL_LIB)

$(MODEL_LIB): $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h $(ROOT)/model/Makefile)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) lib

bench: $(BENCH)

$(BENCH): $(DESIGN_SOURCES) $(BENCH_SOURCES) $(BENCH_HEADERS) probes.vlt $(MODEL_LIB)
	$(VERILATOR) $(VFLAGS) --Mdir $(OBJ_DIR) $(CURDIR)/probes.vlt $(DESIGN_SOURCES) $(BENCH_SOURCES) $(MODEL_LIB)

bench-path:
	@echo $(BENCH)

clean:
	rm -rf $(BUILD)
