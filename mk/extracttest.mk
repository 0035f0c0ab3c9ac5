# EXTRACTION UNIT TESTBENCH
# jc_extract against the model's extract() on edge, random and traced states,
# with eight requesters in contention. The model library's rule is in
# mk/model.mk, which is read after this file.
XT_BUILD := $(BUILD)/extracttest
XT_BIN   := $(XT_BUILD)/obj/Vjc_extract
XT_LIB   := $(BUILD)/model/libjcmodel.a
XT_PKG   := rtl/common/jc_pkg.sv rtl/est/jc_rls_pkg.sv $(wildcard rtl/est/jc_extract_pkg.sv)
XT_RTL   := $(XT_PKG) $(filter-out $(XT_PKG),$(sort $(wildcard rtl/est/jc_extract*.sv)))
XT_ROM   := rtl/est/jc_extract_rom.hex
XT_TB    := sim/est/tb_extract.cpp sim/est/extract_cases.cpp
XT_HDR   := sim/est/extract_cases.h sim/est/extract_port.h

# Registers start random, so a result that leans on a register no reset or
# request has loaded differs between runs.
XT_RUN := +verilator+rand+reset+2 +verilator+seed+7

# Cycles from an acknowledgement to its result, and to a void result, each
# plus the spectrum shift. The longest wait of a chain from the end of its
# updates to its result, with all eight groups finishing together, is
# 32 x (167 + 27), the unit being busy from the cycle before the
# acknowledgement.
XT_CYCLES     ?= 152 75
XT_WAIT_BOUND ?= 6208
XT_LIMITS      = --cycles $(XT_CYCLES) --wait-bound $(XT_WAIT_BOUND)

$(XT_BIN): $(XT_RTL) $(XT_ROM) $(XT_TB) $(XT_HDR) $(XT_LIB)
	@mkdir -p $(XT_BUILD)
	verilator --cc --exe --build -j 2 -Wno-fatal --x-assign unique --x-initial unique --top-module jc_extract \
	  -GROM_FILE='"$(abspath $(XT_ROM))"' -Mdir $(XT_BUILD)/obj \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath model/src) -I$(abspath sim/est)" -LDFLAGS "$(abspath $(XT_LIB))" \
	  $(XT_RTL) $(abspath $(XT_TB)) -o Vjc_extract > $(XT_BUILD)/build.log 2>&1 || { tail -30 $(XT_BUILD)/build.log; exit 1; }

.PHONY: extracttest-build
extracttest-build: $(XT_BIN)

# The clean run, then two planted faults that must be reported: one tap bit of
# requester 3 flipped on the way to the unit only, and requester 5's results
# credited to requester 6. A build that fails leaves no result, which the
# summary counts as a failure.
TESTS += est-extract
test-est-extract: $(XT_BIN)
	@scripts/run_test est-extract 400 sh -c '$(XT_BIN) $(XT_RUN) $(XT_LIMITS) && \
	  { ! $(XT_BIN) --random 2000 $(XT_LIMITS) --fault input > $(XT_BUILD)/fault_input.log; } && \
	  grep -q "^ERROR .*requester 3, .* rtl .* model" $(XT_BUILD)/fault_input.log && \
	  echo "planted input fault reported: $$(tail -n 1 $(XT_BUILD)/fault_input.log)" && \
	  { ! $(XT_BIN) --random 2000 $(XT_LIMITS) --fault route > $(XT_BUILD)/fault_route.log; } && \
	  grep -q "^ERROR .*result strobe to requester 6" $(XT_BUILD)/fault_route.log && \
	  echo "planted routing fault reported: $$(tail -n 1 $(XT_BUILD)/fault_route.log)"'

# REQUEST QUEUE
# Eight groups' settle-round offers through jc_extract_queue into the unit,
# as jc_top joins them (sim/est/tb_extract_queue_top.sv): two groups' settle
# rounds 170 cycles apart while the unit is busy, a second group at every
# offset from 0 to 400 cycles, and all eight groups in one round. Then a run
# with one expected result spoiled and one whose groups drop an offer that
# was not acknowledged, which must both fail.
XQ_BUILD := $(XT_BUILD)/queue
XQ_BIN   := $(XQ_BUILD)/obj/Vtb_extract_queue_top
XQ_RTL   := rtl/common/jc_pkg.sv rtl/est/jc_rls_pkg.sv rtl/est/jc_extract.sv rtl/est/jc_extract_queue.sv \
            sim/est/tb_extract_queue_top.sv
XQ_TB    := sim/est/tb_extract_queue.cpp sim/est/extract_cases.cpp

$(XQ_BIN): $(XQ_RTL) $(XT_ROM) $(XQ_TB) sim/est/extract_cases.h $(XT_LIB)
	@mkdir -p $(XQ_BUILD)
	verilator --cc --exe --build -j 2 -Wno-fatal --x-assign unique --x-initial unique --top-module tb_extract_queue_top \
	  -GROM_FILE='"$(abspath $(XT_ROM))"' -Mdir $(XQ_BUILD)/obj \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath model/src) -I$(abspath sim/est)" -LDFLAGS "$(abspath $(XT_LIB))" \
	  $(XQ_RTL) $(abspath $(XQ_TB)) -o Vtb_extract_queue_top > $(XQ_BUILD)/build.log 2>&1 \
	  || { tail -30 $(XQ_BUILD)/build.log; exit 1; }

TESTS += est-extract-queue
test-est-extract-queue: $(XQ_BIN)
	@scripts/run_test est-extract-queue 300 sh -c '$(XQ_BIN) $(XT_RUN) && \
	  { ! $(XQ_BIN) 1 > $(XQ_BUILD)/fault_result.log; } && grep -q "^ERROR .*group .* chain .*: rtl" $(XQ_BUILD)/fault_result.log && \
	  { ! $(XQ_BIN) 2 > $(XQ_BUILD)/fault_drop.log; } && grep -q "^ERROR .*not queued" $(XQ_BUILD)/fault_drop.log && \
	  echo "planted result and dropped offer reported"'

# The budgets chapter counts one more settle round for a group whose round
# meets another's. The pair sweep alone, each group of a pair allowed one
# repeated round, then with none allowed, which must fail.
TESTS += est-extract-queue-rounds
test-est-extract-queue-rounds: $(XQ_BIN)
	@scripts/run_test est-extract-queue-rounds 300 sh -c '$(XQ_BIN) rounds $(XT_RUN) && \
	  { ! $(XQ_BIN) 3 rounds > $(XQ_BUILD)/fault_rounds.log; } && grep -q "^ERROR .*one more round each" $(XQ_BUILD)/fault_rounds.log && \
	  echo "no repeat allowed fails"'

# THE UNIT AS SYNTHESIS READS IT
# Yosys elaborates the unit (read_slang, proc), and both benches run on that
# netlist: the bench above, and a four-state Icarus run on vectors from the
# model with unknown request data outside the acknowledged cycle, checking
# that no acknowledgement or strobe is unknown after reset. A vector with
# one expected value changed must fail.
XT_ELAB     := $(XT_BUILD)/elab
XT_ELAB_V   := $(XT_ELAB)/jc_extract.v
XT_ELAB_BIN := $(XT_ELAB)/obj/Vjc_extract

$(XT_ELAB_V): $(XT_RTL) $(XT_ROM)
	@mkdir -p $(XT_ELAB)
	TMPDIR=/tmp yosys -q -l $(XT_ELAB)/yosys.log -p "read_slang $(XT_RTL) --top jc_extract \
	  -G ROM_FILE=\"$(XT_ROM)\"; proc; opt_clean; write_verilog -noattr $@"

$(XT_ELAB_BIN): $(XT_ELAB_V) $(XT_TB) $(XT_HDR) $(XT_LIB)
	verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint --x-assign unique --x-initial unique \
	  --top-module jc_extract -Mdir $(XT_ELAB)/obj \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath model/src) -I$(abspath sim/est)" -LDFLAGS "$(abspath $(XT_LIB))" \
	  $(abspath $(XT_ELAB_V)) $(abspath $(XT_TB)) -o Vjc_extract > $(XT_ELAB)/build.log 2>&1 || { tail -30 $(XT_ELAB)/build.log; exit 1; }

TESTS += est-extract-elab
test-est-extract-elab: $(XT_ELAB_BIN) $(XT_BIN)
	@scripts/run_test est-extract-elab 400 sh -c 'bench=0; \
	  $(XT_ELAB_BIN) $(XT_RUN) $(XT_LIMITS) > $(XT_ELAB)/bench.log || bench=1; \
	  grep -E "^  (edge|random|trace) |^(PASSED|FAILED)" $(XT_ELAB)/bench.log; \
	  $(XT_BIN) --vectors $(XT_ELAB)/vectors.txt 400 && \
	  iverilog -g2012 -o $(XT_ELAB)/x.vvp $(XT_ELAB_V) sim/est/tb_extract_x.sv || exit 1; \
	  vvp -n $(XT_ELAB)/x.vvp +vectors=$(XT_ELAB)/vectors.txt > $(XT_ELAB)/x.log; \
	  grep -E "^(ERROR|PASS|FAIL)" $(XT_ELAB)/x.log | tail -n 5; \
	  vvp -n $(XT_ELAB)/x.vvp +vectors=$(XT_ELAB)/vectors.txt +fault=5 > $(XT_ELAB)/x_fault.log; \
	  grep -q "^FAIL" $(XT_ELAB)/x_fault.log && echo "planted vector fault reported" || exit 1; \
	  grep -q "^PASS" $(XT_ELAB)/x.log && test $$bench -eq 0'

# LINE COVERAGE
# The CI run's stimulus on a build with line coverage, summarized per file.
XT_COV := $(XT_BUILD)/coverage

.PHONY: extracttest-coverage
extracttest-coverage: $(XT_RTL) $(XT_ROM) $(XT_TB) $(XT_HDR) $(XT_LIB)
	@mkdir -p $(XT_COV)
	verilator --cc --exe --build -j 2 -Wno-fatal --coverage-line --x-assign unique --x-initial unique \
	  --top-module jc_extract -GROM_FILE='"$(abspath $(XT_ROM))"' -Mdir $(XT_COV)/obj \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath model/src) -I$(abspath sim/est)" -LDFLAGS "$(abspath $(XT_LIB))" \
	  $(XT_RTL) $(abspath $(XT_TB)) -o Vjc_extract > $(XT_COV)/build.log 2>&1 || { tail -30 $(XT_COV)/build.log; exit 1; }
	$(XT_COV)/obj/Vjc_extract $(XT_RUN) $(XT_LIMITS) --coverage-file $(XT_COV)/coverage.dat > $(XT_COV)/run.log
	verilator_coverage --annotate $(XT_COV)/annotated --annotate-min 1 $(XT_COV)/coverage.dat | tee $(XT_COV)/summary.txt

# LONG RUNS
# Four more seeds with ten times the random states and more traced windows.
.PHONY: extracttest-long
extracttest-long: $(XT_BIN)
	@for seed in 2 3 4 5; do \
	  $(XT_BIN) +verilator+rand+reset+2 +verilator+seed+$$seed --seed $$seed --random 200000 --trace-windows 40 $(XT_LIMITS) \
	    > $(XT_BUILD)/long_$$seed.log || { tail -40 $(XT_BUILD)/long_$$seed.log; exit 1; }; \
	  grep -E "^cases|worst wait [0-9]" $(XT_BUILD)/long_$$seed.log; \
	done

RELEASE += extracttest-long
