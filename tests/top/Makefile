ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/top
VERILATOR ?= verilator
JOBS      ?= 4
REACH     ?= 9

# SOURCES
# NETLIST replaces the RTL with a synthesized netlist. The primitive models
# stay, and NETLIST_MODELS adds the cell models that the netlist needs.
RTL_SOURCES    ?= $(sort $(wildcard $(ROOT)/rtl/*/*.v))
SIM_MODELS     ?= $(sort $(filter-out %_tb.v,$(wildcard $(ROOT)/sim/ecp5/*.v)))
NETLIST        ?=
NETLIST_MODELS ?=

ifneq ($(NETLIST),)
# Without NETLIST_MODELS the cell models come from the installed yosys, found
# at run time, plus the models of scripts/netlist/ for the cells that yosys
# only declares as blackboxes. cells_sim.v itself is not read: it holds an
# empty DP16KD blackbox besides including these two files. NO_INCLUDES keeps
# out the Diamond flip-flop and I/O wrappers, which synth_ecp5 does not emit.
ifeq ($(strip $(NETLIST_MODELS)),)
NETLIST_FLAGS := -DNO_INCLUDES
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
ifeq ($(YOSYS_DATDIR),)
$(error yosys-config --datdir failed, the netlist cell models cannot be found)
endif
override NETLIST_MODELS := $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh \
                           $(sort $(wildcard $(ROOT)/scripts/netlist/*.v))
endif
# A cell that both sets define takes the NETLIST_MODELS model, the one that
# synthesis mapped to: sim/ecp5/X.v is left out when a netlist model file
# declares module X (today CCU2C only).
NETLIST_CELLS  := $(shell sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $(NETLIST_MODELS))
NETLIST_SIM    := $(filter-out $(addprefix %/,$(addsuffix .v,$(NETLIST_CELLS))),$(SIM_MODELS))
DESIGN_SOURCES := $(NETLIST) $(NETLIST_MODELS) $(NETLIST_SIM)
VARIANT        := netlist-reach$(REACH)
else
DESIGN_SOURCES := $(RTL_SOURCES) $(SIM_MODELS)
VARIANT        := rtl-reach$(REACH)
REACH_FLAGS    := -GREACH=$(REACH)
endif

# Each reach and line coverage build into folders of their own, so the builds
# can coexist. A netlist has its reach built in, and the bench checks it
# against IDENTIFICATION at power-up.
COVERAGE ?= 0
ifeq ($(COVERAGE),1)
VARIANT        := $(VARIANT)-coverage
COVERAGE_FLAGS := --coverage-line
endif

# Every variant has its own model library, so two bench builds can run side
# by side.
OBJ_DIR     := $(BUILD)/$(VARIANT)
MODEL_BUILD := $(BUILD)/model-$(VARIANT)
MODEL_LIB   := $(MODEL_BUILD)/libmansard_model.a
BENCH       := $(OBJ_DIR)/Vmansard_top

BENCH_SOURCES := $(CURDIR)/tb_main.cpp $(CURDIR)/bench.cpp $(CURDIR)/bench_prbs_tx.cpp $(sort $(wildcard $(CURDIR)/scenarios*.cpp))
BENCH_HEADERS := bench.h scenarios.h scenario_util.h

# Verilator is two-state. A register without an initial value starts at zero,
# as the ECP5 configuration leaves it, or at random under the bench option
# --random-init.
VFLAGS := --cc --exe --build -j $(JOBS) --top-module mansard_top \
          --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          --x-assign unique --x-initial unique \
          -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model -DREACH=$(REACH)" \
          -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
          $(REACH_FLAGS) $(COVERAGE_FLAGS) $(NETLIST_FLAGS)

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
