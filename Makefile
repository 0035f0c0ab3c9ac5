# Top-level flow. Units add their own rules in mk/*.mk.

BUILD  ?= build
PYTHON ?= python3
TEST_JOBS ?= 6
CXX    ?= g++
CXXFLAGS ?= -O2 -g -std=c++17 -Wall -Wextra

# Each mk file appends the names of its CI tests to TESTS and its long runs to
# RELEASE.
TESTS   :=
RELEASE :=

.PHONY: all test release clean
all: test

include $(sort $(wildcard mk/*.mk))

test:
	@rm -rf $(BUILD)/results && mkdir -p $(BUILD)/results $(BUILD)/logs
	@$(MAKE) --no-print-directory -k -j$(TEST_JOBS) $(addprefix test-,$(TESTS)); true
	@$(PYTHON) scripts/test_summary.py $(BUILD)/results $(TESTS)

release:
	scripts/release.sh $(RELEASE)

clean:
	rm -rf $(BUILD)/*
