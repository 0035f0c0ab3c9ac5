# MODEL ACCEPTANCE RUNS
# Outside CI. The model is rebuilt at -O3 for these runs. Its integer results
# are the same as at -O2, and the floating-point generator has no contraction
# on the baseline x86-64 target.

ACC_BUILD    := $(BUILD)/acceptance
ACC_CXXFLAGS := -O3 -g -std=c++17 -Wall -Wextra -Imodel/src
ACC_SRC      := $(shell find model/src -name '*.cpp' 2>/dev/null | sort)
ACC_HDR      := $(shell find model/src -name '*.h' 2>/dev/null | sort)
ACC_OBJ      := $(patsubst model/src/%.cpp,$(ACC_BUILD)/obj/%.o,$(ACC_SRC))
ACC_BIN      := $(ACC_BUILD)/acceptance

$(ACC_BUILD)/obj/%.o: model/src/%.cpp $(ACC_HDR)
	@mkdir -p $(dir $@)
	$(CXX) $(ACC_CXXFLAGS) -c $< -o $@

$(ACC_BIN): model/tools/acceptance.cpp $(ACC_OBJ) $(ACC_HDR)
	@mkdir -p $(dir $@)
	$(CXX) $(ACC_CXXFLAGS) $< $(ACC_OBJ) -o $@ -pthread

ACC_THREADS ?= 6

.PHONY: acceptance acceptance-steps acceptance-hour acceptance-loads
acceptance: acceptance-steps acceptance-hour acceptance-loads

# Step runs at full and partial load, lags, idle and delays that move the
# lag. Each run's output goes to a file first, so that its exit status is the
# make's.
acceptance-steps: $(ACC_BIN)
	$(ACC_BIN) --threads $(ACC_THREADS) --runs 200 step partial lags idle moves > $(ACC_BUILD)/steps.txt; \
	  status=$$?; cat $(ACC_BUILD)/steps.txt; exit $$status

# One hour of traffic on the four chains of a group, one thread each.
acceptance-hour: $(ACC_BIN)
	$(ACC_BIN) --hour-seconds 3600 hour 2>$(ACC_BUILD)/hour-progress.txt > $(ACC_BUILD)/hour.txt; \
	  status=$$?; cat $(ACC_BUILD)/hour.txt; exit $$status

# Changes of load, 100 runs a sequence. Every released record is judged,
# so a single record beyond the targets fails the run.
acceptance-loads: $(ACC_BIN)
	$(ACC_BIN) --threads $(ACC_THREADS) --runs 100 loads > $(ACC_BUILD)/loads.txt; \
	  status=$$?; cat $(ACC_BUILD)/loads.txt; exit $$status

RELEASE += acceptance

# The first three runs of every load sequence, in CI.
TESTS += model-load-changes
test-model-load-changes: $(BUILD)/model/bin/acceptance
	@scripts/run_test model-load-changes 120 $< --threads 2 --runs 3 loads

# GENERATED TABLES
# The committed tables and the schedule in the estimator specification must be
# what their generators print now. Each check also runs once on a copy with one
# value changed and must fail there.
TESTS += model-generated
test-model-generated: $(BUILD)/model/bin/est_tables $(BUILD)/model/bin/rls_schedule
	@scripts/run_test model-generated 60 sh -c '\
	  set -e; out=$(BUILD)/generated; mkdir -p $$out; \
	  $(BUILD)/model/bin/est_tables $$out/tables.cpp; \
	  cmp $$out/tables.cpp model/src/tracker/tables.cpp; \
	  sed "s/const int OCTAVE_DB = 6165;/const int OCTAVE_DB = 6166;/" model/src/tracker/tables.cpp > $$out/bad.cpp; \
	  if cmp -s $$out/tables.cpp $$out/bad.cpp; then echo "changed table not caught"; exit 1; fi; \
	  $(BUILD)/model/bin/rls_schedule > $$out/schedule.txt; \
	  sed "/^products/,$$ d" $$out/schedule.txt > $$out/table.rst; \
	  tr "\n" "\001" < doc/spec/estimator.rst > $$out/doc.flat; \
	  tr "\n" "\001" < $$out/table.rst > $$out/table.flat; \
	  grep -q -F -f $$out/table.flat $$out/doc.flat; \
	  sed "s/PU@20/PU@19/" $$out/table.flat > $$out/bad.flat; \
	  if grep -q -F -f $$out/bad.flat $$out/doc.flat; then echo "changed schedule not caught"; exit 1; fi; \
	  echo "tables and schedule match their generators"'
