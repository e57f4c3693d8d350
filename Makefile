SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD      ?= build
TOP        := mansard_top
REACH      ?= 9
RTL        := $(sort $(wildcard rtl/*/*.v))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
LPF        := constraints/mansard.lpf
DEVICE     := --85k --package CABGA554 --speed 8
SEED       ?= 1
SEEDS      ?= 1 2 3 4
JOBS       ?= 4
SOAK_JOBS  ?= 3

.PHONY: test lint model model-test top-sim soak soak-spi netlist-smoke synth pack audit faults \
        ooc pnr release full-frame full-frames full-link-test flow-limits-full coverage fourstate fourstate-traffic bitstream clean FORCE

# CI ENTRY
test:
	BUILD=$(abspath $(BUILD)) scripts/run_checks.sh

# LINT
# The reach goes in once as a plain value and once as an unsized signed
# literal, as the RTL default is written, because the two reach the RTL with
# different widths.
lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) "-GREACH=$(REACH)" \
	    scripts/lint.vlt $(RTL) $(SIM_MODELS)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) "-GREACH='sd$(REACH)" \
	    scripts/lint.vlt $(RTL) $(SIM_MODELS)

# MODEL
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test: model
	$(MAKE) -C tests/model BUILD=$(abspath $(BUILD))/model-test MODEL_BUILD=$(abspath $(BUILD))/model

# TOP-LEVEL SIMULATION
top-sim: model
	REACH=$(REACH) tests/top/run_scenarios.sh

# The long configuration-commit soak, 100 short frames for each seed of SEEDS,
# SOAK_JOBS seeds side by side. It fails if any seed fails.
soak: model
	BUILD=$(abspath $(BUILD)) REACH=$(REACH) tests/top/run_scenarios.sh --jobs $(SOAK_JOBS) --seeds "$(SEEDS)" top_commit_soak

# The same with every table entry of every setting written over SPI at 5 MHz,
# 400 frames a seed, about four whole settings each.
soak-spi: model
	BUILD=$(abspath $(BUILD)) REACH=$(REACH) tests/top/run_scenarios.sh --jobs $(SOAK_JOBS) --seeds "$(SEEDS)" \
	    top_commit_soak_spi

# NETLIST SIMULATION
# top_smoke on the synth_ecp5 netlist, with the yosys cell models and the
# primitive models (tests/top/README.md). The Verilog is written from the JSON
# of the synth stage, which stays as it is; the open-drain $_TBUF_ cells
# become assigns, so their tri-state warning is expected. The bench builds
# into $(BUILD)/netlist/top, apart from the RTL bench. Not in CI: the bench
# build alone takes about 20 minutes (tests/top/README.md, "Cost").
$(BUILD)/netlist/$(TOP).v: $(BUILD)/synth/$(TOP).json
	mkdir -p $(BUILD)/netlist
	yosys -q -w "tri-state" -l $(BUILD)/netlist/write_verilog.log \
	    -p 'read_json $<; techmap -map +/simcells.v t:$$_TBUF_; select $(TOP); write_verilog -noattr -selected $@'

netlist-smoke: $(BUILD)/netlist/$(TOP).v
	BUILD=$(abspath $(BUILD))/netlist NETLIST=$(abspath $<) JOBS=$(JOBS) REACH=$(REACH) \
	    tests/top/run_scenarios.sh top_smoke

# SYNTHESIS
# Stages depend on content stamps, so a fresh checkout with new file dates
# reuses a build folder whose inputs are unchanged. The reach is kept in a
# file of its own, rewritten only when it changes, so that a new REACH redoes
# synthesis and everything after it.
$(BUILD)/synth/inputs.stamp: FORCE
	@mkdir -p $(BUILD)/synth
	@echo $(REACH) | cmp -s - $(BUILD)/synth/reach || echo $(REACH) > $(BUILD)/synth/reach
	@scripts/content_stamp.py $@ $(RTL) scripts/synth.ys $(abspath $(BUILD))/synth/reach

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.stamp
	yosys -q -l $(BUILD)/synth/yosys.log \
	    -p "script scripts/synth.ys read; chparam -set REACH $(REACH) $(TOP); script scripts/synth.ys synth" \
	    -p "tee -q -o $(BUILD)/synth/stat.json stat -json" \
	    -p "write_json $@"

synth: $(BUILD)/synth/$(TOP).json
	python3 scripts/utilisation.py $(BUILD)/synth/stat.json

# PACK AND CONSTRAINT AUDIT
$(BUILD)/pnr/inputs.stamp: FORCE
	@scripts/content_stamp.py $@ $(LPF) scripts/pnr.sh scripts/pnr_pre_place.py scripts/pnr_async_paths.py

$(BUILD)/pack/pack.log: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/inputs.stamp
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -l $@ -q

pack: $(BUILD)/pack/pack.log

audit: $(BUILD)/pack/pack.log
	python3 scripts/audit_constraints.py --nextpnr-log $<

# PLANTED FAULTS
faults:
	python3 scripts/faults.py run

# OUT-OF-CONTEXT TIMING
ooc:
	scripts/ooc.sh -o $(BUILD)/ooc/wmedian -s "1 2" wmedian_pair clk 120 $(wildcard rtl/median/*.v)
	scripts/ooc.sh -o $(BUILD)/ooc/rx_link -s "1 2" -c "core_clk 90" -c "reg_clk 100" rx_link_ooc rx_sclk 200 scripts/ooc/rx_link_ooc.v \
	    rtl/ctrl/sync_bit.v rtl/ctrl/hold_cross.v \
	    $(addprefix rtl/link/,crc32.v async_fifo.v prbs_check.v lane_monitor.v rx_lane_train.v rx_deframe.v link_rx.v)
	scripts/ooc.sh -o $(BUILD)/ooc/core_control -s "1 2" core_control clk 120 scripts/ooc/core_control.v rtl/core/frame_ingest.v rtl/core/line_sequencer.v
	scripts/ooc.sh -o $(BUILD)/ooc/tx_link -s "1 2" -c "core_clk 90" tx_link_ooc tx_sclk 200 scripts/ooc/tx_link_ooc.v $(addprefix rtl/link/,crc32.v tx_framer.v link_tx.v) rtl/ctrl/sync_bit.v

# PLACE AND ROUTE
$(BUILD)/pnr/seed%/$(TOP).config: $(BUILD)/synth/$(TOP).json $(BUILD)/pnr/inputs.stamp
	scripts/pnr.sh $< $(LPF) $* $(BUILD)/pnr/seed$*

pnr: $(BUILD)/pnr/seed$(SEED)/$(TOP).config

bitstream: $(BUILD)/pnr/seed$(SEED)/$(TOP).config
	ecppack --compress $< $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

# RELEASE RUNS
# One run of everything a release needs, from an empty build folder. Its
# stage table and logs are in $(BUILD)/release.
release:
	scripts/release.sh $(BUILD)

full-frame: model
	BUILD=$(abspath $(BUILD)) REACH=$(REACH) tests/top/run_scenarios.sh --full

# Three 1280x720 frames with a commit in the first, offsets and link rates.
full-frames: model
	BUILD=$(abspath $(BUILD)) REACH=$(REACH) tests/top/run_scenarios.sh top_full_frames

# A 1280x720 frame, PRBS-7 on every receive lane for a frame period, the exit
# and two frames resumed with no host action, their offsets against release 2.1.
full-link-test: model
	BUILD=$(abspath $(BUILD)) REACH=$(REACH) tests/top/run_scenarios.sh top_full_link_test

# Two 1280x720 frames of the flow-limits scene, flows at and past the reach
# near both frame edges.
flow-limits-full: model
	BUILD=$(abspath $(BUILD)) tests/top/run_scenarios.sh top_flow_limits_full

coverage: model
	BUILD=$(abspath $(BUILD))/coverage REACH=$(REACH) tests/top/run_scenarios.sh --coverage --jobs 4

# FOUR-STATE RUN
fourstate:
	mkdir -p $(BUILD)/fourstate
	iverilog -g2005 -o $(BUILD)/fourstate/tb.vvp tests/fourstate/tb_fourstate.v $(filter-out %_tb.v,$(SIM_MODELS)) $(RTL)
	set -o pipefail; vvp -n $(BUILD)/fourstate/tb.vvp | tee $(BUILD)/fourstate/run.log
	grep -qx PASS $(BUILD)/fourstate/run.log

# FOUR-STATE RUN WITH ONE FRAME OF TRAFFIC (Icarus, tests/fourstate/README.md)
fourstate-traffic:
	BUILD=$(abspath $(BUILD)) tests/fourstate/run_traffic.sh

clean:
	rm -rf $(BUILD)/*
