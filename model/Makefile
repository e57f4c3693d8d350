BUILD ?= ../build/model
CASES ?= ../tests/cases
CXX = g++
CXXFLAGS = -O2 -std=c++17 -Wall -Wextra -Werror

HEADERS = mansard_model.h scene.h frame_io.h
OBJECTS = $(BUILD)/mansard_model.o $(BUILD)/scene.o $(BUILD)/frame_io.o
LIBRARY = $(BUILD)/libmansard_model.a
TOOLS = $(BUILD)/mansard_scenegen $(BUILD)/mansard_refine $(BUILD)/mansard_selftest $(BUILD)/mansard_lanes

SHORT_CASES = $(sort $(wildcard $(CASES)/*_short.scene))
FULL_CASES = $(sort $(wildcard $(CASES)/*_full.scene))

.PHONY: all lib check check-headers check-full clean

all: $(LIBRARY) $(TOOLS)

lib: $(LIBRARY)

# LIBRARY AND TOOLS

$(BUILD)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/mansard_%: tools/mansard_%.cpp $(LIBRARY) $(HEADERS)
	$(CXX) $(CXXFLAGS) -I. $< $(LIBRARY) -o $@

# CHECKS

# Each header must compile on its own, the way a testbench includes it.
check-headers:
	for header in $(HEADERS); do \
	  echo "#include \"$$header\"" | $(CXX) $(CXXFLAGS) -fsyntax-only -I. -x c++ - || exit 1; \
	done

# Cases run through both tools, then the self-test reads every file they wrote.
define run_cases
	@test -n "$(1)" || { echo "no scene cases found in $(CASES)"; exit 1; }
	@mkdir -p $(BUILD)/$(2)
	set -e; args=""; \
	for scene in $(1); do \
	  name=$$(basename $$scene .scene); \
	  $(BUILD)/mansard_scenegen $$scene $(BUILD)/$(2)/$$name.in; \
	  $(BUILD)/mansard_refine $(BUILD)/$(2)/$$name.in $(BUILD)/$(2)/$$name.out > $(BUILD)/$(2)/$$name.stats; \
	  args="$$args --scene $$scene --files $(BUILD)/$(2)/$$name.in $(BUILD)/$(2)/$$name.out $(BUILD)/$(2)/$$name.stats"; \
	done; \
	$(BUILD)/mansard_selftest $$args
endef

check: all check-headers
	$(BUILD)/mansard_selftest
	$(call run_cases,$(SHORT_CASES),check)

check-full: all
	$(call run_cases,$(FULL_CASES),check-full)

clean:
	rm -rf $(BUILD)
