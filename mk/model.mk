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
