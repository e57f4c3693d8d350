ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/modeltest
MODEL_BUILD ?= $(BUILD)/model

CXX = g++
CXXFLAGS = -O2 -std=c++17 -Wall -Wextra -Werror
CPPFLAGS = -I$(ROOT)/model

# The random and directed frames take the model's default reach unless REACH
# is given, which the reach-8 check of CI does.
REACH ?=
ifneq ($(REACH),)
CPPFLAGS += -DTEST_REACH=$(REACH)
endif

SOURCES = harness.cpp reference.cpp frames.cpp test_median.cpp test_round_trip.cpp test_window.cpp \
          test_frame.cpp test_link.cpp test_error_rule.cpp test_reach_edges.cpp
HEADERS = harness.h reference.h frames.h $(ROOT)/model/mansard_model.h
OBJECTS = $(SOURCES:%.cpp=$(BUILD)/%.o)
LIBRARY = $(MODEL_BUILD)/libmansard_model.a
RUNNER = $(BUILD)/model_tests
MODEL_SOURCES = $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h $(ROOT)/model/Makefile)

.PHONY: test all clean

test: $(RUNNER)
	$(RUNNER)

all: $(RUNNER)

# MODEL LIBRARY
# BUILD must be absolute for the model's Makefile, which runs in model/.
$(LIBRARY): $(MODEL_SOURCES)
	$(MAKE) -C $(ROOT)/model lib BUILD=$(abspath $(MODEL_BUILD))

# TESTS
$(BUILD)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(RUNNER): $(OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(OBJECTS) $(LIBRARY) -o $@

clean:
	rm -rf $(BUILD)
