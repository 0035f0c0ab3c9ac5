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

.PHONY: acceptance acceptance-steps acceptance-hour
acceptance: acceptance-steps acceptance-hour

# Step runs at full and partial load, lags and idle, on 6 threads.
acceptance-steps: $(ACC_BIN)
	$(ACC_BIN) --threads 6 --runs 200 step partial lags idle | tee $(ACC_BUILD)/steps.txt

# One hour of traffic on the four chains of a group, one thread each.
acceptance-hour: $(ACC_BIN)
	$(ACC_BIN) --hour-seconds 3600 hour 2>$(ACC_BUILD)/hour-progress.txt | tee $(ACC_BUILD)/hour.txt

RELEASE += acceptance
