# C++ BIT-EXACT MODEL
# Every model/src/**/*.cpp goes into one library. Each model/tests/*.cpp is a
# test program; each model/tools/*.cpp is a command-line tool.

MODEL_BUILD := $(BUILD)/model
MODEL_SRC   := $(shell find model/src -name '*.cpp' 2>/dev/null | sort)
MODEL_HDR   := $(shell find model/src -name '*.h' 2>/dev/null | sort)
MODEL_OBJ   := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SRC))
MODEL_LIB   := $(MODEL_BUILD)/libjcmodel.a
MODEL_CXXFLAGS := -O2 -g -std=c++17 -Wall -Wextra -Imodel/src
MODEL_TESTS := $(patsubst model/tests/%.cpp,$(MODEL_BUILD)/tests/%,$(wildcard model/tests/*.cpp))
MODEL_TOOLS := $(patsubst model/tools/%.cpp,$(MODEL_BUILD)/bin/%,$(wildcard model/tools/*.cpp))

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_HDR)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJ)
	@mkdir -p $(dir $@)
	rm -f $@ && ar rcs $@ $^

$(MODEL_BUILD)/tests/%: model/tests/%.cpp $(MODEL_LIB) $(MODEL_HDR)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_BUILD)/bin/%: model/tools/%.cpp $(MODEL_LIB) $(MODEL_HDR)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

.PHONY: cmodel
cmodel: $(MODEL_LIB) $(MODEL_TESTS) $(MODEL_TOOLS)

# Each test program is one CI test named model-<program>.
TESTS += $(patsubst model/tests/%.cpp,model-%,$(wildcard model/tests/*.cpp))
test-model-%: $(MODEL_BUILD)/tests/%
	@scripts/run_test model-$* 300 $<

# LAG RULE CHECKS ON PLANTED COPIES
# Each copy of tracker.cpp carries one fault against the move and limit rules
# of the lag tracking, and tracker_lag_tracking must fail on it with every
# check that the case's "# expect:" lines name.
MODEL_LAG_BAD := $(patsubst tests/cases/model_lag_bad_%.sed,%,$(wildcard tests/cases/model_lag_bad_*.sed))
TESTS += $(addprefix model-lag-bad-,$(MODEL_LAG_BAD))
test-model-lag-bad-%: $(MODEL_LIB) model/tests/tracker_lag_tracking.cpp
	@scripts/run_test model-lag-bad-$* 300 sh -c '\
	  dir=$(MODEL_BUILD)/lag-bad/$*; case=tests/cases/model_lag_bad_$*.sed; \
	  rm -rf $$dir && mkdir -p $$dir || exit 1; \
	  sed -f $$case model/src/tracker/tracker.cpp > $$dir/tracker.cpp || exit 1; \
	  if cmp -s model/src/tracker/tracker.cpp $$dir/tracker.cpp; then echo "fault not planted"; exit 1; fi; \
	  $(CXX) $(MODEL_CXXFLAGS) -c $$dir/tracker.cpp -o $$dir/tracker.o || exit 1; \
	  $(CXX) $(MODEL_CXXFLAGS) model/tests/tracker_lag_tracking.cpp $$dir/tracker.o $(MODEL_LIB) -o $$dir/test || exit 1; \
	  if $$dir/test > $$dir/run.log; then cat $$dir/run.log; echo "passed with the fault planted"; exit 1; fi; \
	  cat $$dir/run.log; \
	  grep "^# expect: " $$case | cut -c11- > $$dir/expect || exit 1; \
	  test -s $$dir/expect || exit 1; \
	  while read -r check; do grep -q "^FAIL $$check" $$dir/run.log || { echo "not caught: $$check"; exit 1; }; done < $$dir/expect; \
	  echo "planted fault caught"'

# PLANTED MODEL COPIES
# Each case names the model file that it spoils, and its test must fail on
# the copy with every line that the case's "# expect:" patterns match. The
# lag move cases run tracker_move_settle, the change-of-load cases
# tracker_load_change.
planted_model_copy = @scripts/run_test model-$(PLANT_KIND)-bad-$* 300 sh -c '\
	  dir=$(MODEL_BUILD)/$(PLANT_KIND)-bad/$*; case=tests/cases/model_$(PLANT_KIND)_bad_$*.sed; \
	  rm -rf $$dir && mkdir -p $$dir || exit 1; \
	  source=$$(sed -n "s/^\# file: //p" $$case); test -f "$$source" || { echo "no source named"; exit 1; }; \
	  sed -f $$case $$source > $$dir/copy.cpp || exit 1; \
	  if cmp -s $$source $$dir/copy.cpp; then echo "fault not planted"; exit 1; fi; \
	  $(CXX) $(MODEL_CXXFLAGS) -c $$dir/copy.cpp -o $$dir/copy.o || exit 1; \
	  $(CXX) $(MODEL_CXXFLAGS) $(PLANT_TEST) $$dir/copy.o $(MODEL_LIB) -o $$dir/test || exit 1; \
	  if $$dir/test > $$dir/run.log; then cat $$dir/run.log; echo "passed with the fault planted"; exit 1; fi; \
	  cat $$dir/run.log; \
	  grep "^\# expect: " $$case | cut -c11- > $$dir/expect || exit 1; \
	  test -s $$dir/expect || exit 1; \
	  while read -r check; do grep -q "^FAIL $$check" $$dir/run.log || { echo "not caught: $$check"; exit 1; }; done < $$dir/expect; \
	  echo "planted fault caught"'

MODEL_MOVE_BAD := $(patsubst tests/cases/model_move_bad_%.sed,%,$(wildcard tests/cases/model_move_bad_*.sed))
TESTS += $(addprefix model-move-bad-,$(MODEL_MOVE_BAD))
test-model-move-bad-%: PLANT_KIND = move
test-model-move-bad-%: PLANT_TEST = model/tests/tracker_move_settle.cpp
test-model-move-bad-%: $(MODEL_LIB) model/tests/tracker_move_settle.cpp
	$(planted_model_copy)

MODEL_LOAD_BAD := $(patsubst tests/cases/model_load_bad_%.sed,%,$(wildcard tests/cases/model_load_bad_*.sed))
TESTS += $(addprefix model-load-bad-,$(MODEL_LOAD_BAD))
test-model-load-bad-%: PLANT_KIND = load
test-model-load-bad-%: PLANT_TEST = model/tests/tracker_load_change.cpp
test-model-load-bad-%: $(MODEL_LIB) model/tests/tracker_load_change.cpp
	$(planted_model_copy)
