# RLS ESTIMATOR
EST_BUILD := $(BUILD)/est
EST_MODEL ?= model/src
EST_PKG   ?= rtl/common/jc_pkg.sv rtl/est/jc_est_pkg.sv
EST_RTL   := rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv \
             rtl/est/jc_rls_core.sv rtl/est/jc_rls.sv rtl/est/jc_extract.sv rtl/est/jc_extract_queue.sv
EST_CELLS := sim/ecp5/CCU2C.sv
EST_LIB   := /usr/local/share/yosys/ecp5/cells_bb.v
EST_SEED  := rtl/est/jc_rls_seed.hex
EST_ROM   := rtl/est/jc_extract_rom.hex

# Seed table from its formula. The committed table is written only on request
# (make est-seed-regen); the test below checks it against the generator.
.PHONY: est-seed-regen
est-seed-regen:
	python3 scripts/gen_rls_seed.py $(EST_SEED)

TESTS += est-seed-table
test-est-seed-table:
	@scripts/run_test est-seed-table 60 sh -c 'mkdir -p $(EST_BUILD) && python3 scripts/gen_rls_seed.py $(EST_BUILD)/seed.hex && cmp $(EST_BUILD)/seed.hex $(EST_SEED)'

# LINT
# Verilator, then slang as the synthesis reads it (slang also rejects a name
# used before its declaration, which Verilator accepts).
TESTS += lint-est
test-lint-est:
	@scripts/run_test lint-est 120 sh -c 'verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  sim/ecp5/ecp5.vlt $(EST_CELLS) $(EST_PKG) $(EST_RTL) --top-module jc_rls && \
	  TMPDIR=/tmp yosys -q -p "read_slang -v $(EST_LIB) $(EST_PKG) $(EST_RTL) --top jc_rls; hierarchy -check"'

# A core of its own with a phase offset must not elaborate, in Verilator or
# in slang.
TESTS += lint-est-offset-bad
test-lint-est-offset-bad:
	@scripts/run_test lint-est-offset-bad 120 sh -c 'mkdir -p $(EST_BUILD) && \
	  ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM sim/ecp5/ecp5.vlt $(EST_CELLS) $(EST_PKG) $(EST_RTL) \
	    --top-module jc_rls -GSHARED_CORE=0 -GPHASE_OFFSET=1 > $(EST_BUILD)/offset_bad.log 2>&1 && \
	  grep -q "needs PHASE_OFFSET 0" $(EST_BUILD)/offset_bad.log && \
	  ! TMPDIR=/tmp yosys -p "read_slang -v $(EST_LIB) $(EST_PKG) $(EST_RTL) --top jc_rls -G SHARED_CORE=0 -G PHASE_OFFSET=1" \
	    > $(EST_BUILD)/offset_bad_slang.log 2>&1 && \
	  grep -q "needs PHASE_OFFSET 0" $(EST_BUILD)/offset_bad_slang.log && \
	  cat $(EST_BUILD)/offset_bad.log $(EST_BUILD)/offset_bad_slang.log'

# SMOKE TEST AGAINST THE MODEL
EST_TB_MODEL := $(EST_MODEL)/tracker/rls.cpp $(EST_MODEL)/tracker/extract.cpp $(EST_MODEL)/tracker/tables.cpp \
  $(EST_MODEL)/signal/traffic.cpp $(EST_MODEL)/signal/fft.cpp
EST_TB := $(EST_BUILD)/tb_rls/Vtb_rls_top

# The group estimator with an extraction unit of its own (sim/est/tb_rls_top.sv)
$(EST_TB): sim/est/tb_rls.cpp sim/est/tb_rls_top.sv $(EST_CELLS) $(EST_PKG) $(EST_RTL) $(EST_SEED) $(EST_ROM) \
    $(EST_TB_MODEL)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw --top-module tb_rls_top \
	  -GSEED_FILE='"$(abspath $(EST_SEED))"' -GROM_FILE='"$(abspath $(EST_ROM))"' -Mdir $(dir $@) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath $(EST_MODEL))" \
	  $(EST_CELLS) $(EST_PKG) $(EST_RTL) sim/est/tb_rls_top.sv $(abspath sim/est/tb_rls.cpp) \
	  $(abspath $(EST_TB_MODEL)) -o Vtb_rls_top > $(dir $@)build.log

# Four jobs of four chains at lags 1, 20, 0 and -3 with two forced lag moves
# and the moves back by the fitted fraction, the same with the second settings
# (forgetting stopped, a re-acquisition), then a run with one model tap
# corrupted, one with one expected phase corrupted and one with a stale value
# put on the record port between records, which must fail.
TESTS += est-smoke
test-est-smoke: $(EST_TB)
	@scripts/run_test est-smoke 300 sh -c '$(EST_TB) 4 5 && $(EST_TB) 4 7 0 1 && ! $(EST_TB) 2 5 1 && \
	  { ! $(EST_TB) 4 5 2 > $(EST_BUILD)/smoke_phase_fault.log; } && grep "record phase" $(EST_BUILD)/smoke_phase_fault.log && \
	  { ! $(EST_TB) 4 5 3 > $(EST_BUILD)/smoke_record_fault.log; } && grep "record bus not clear" $(EST_BUILD)/smoke_record_fault.log'

# JOB SEQUENCE AGAINST THE MODEL
# The same group against GroupEstimator, with jobs offered back to back, after
# idle gaps and at every cycle offset over the last job's extraction
# (sim/est/tb_jobseq.cpp). The model library's rule is in mk/model.mk.
EST_SEQ_TB  := $(EST_BUILD)/tb_jobseq/Vtb_rls_top
EST_SEQ_LIB := $(BUILD)/model/libjcmodel.a

$(EST_SEQ_TB): sim/est/tb_jobseq.cpp sim/est/tb_rls_top.sv $(EST_CELLS) $(EST_PKG) $(EST_RTL) $(EST_SEED) $(EST_ROM) \
    $(EST_SEQ_LIB)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw --x-assign unique --x-initial unique --top-module tb_rls_top \
	  -GSEED_FILE='"$(abspath $(EST_SEED))"' -GROM_FILE='"$(abspath $(EST_ROM))"' -Mdir $(dir $@) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath $(EST_MODEL))" -LDFLAGS "$(abspath $(EST_SEQ_LIB))" \
	  $(EST_CELLS) $(EST_PKG) $(EST_RTL) sim/est/tb_rls_top.sv $(abspath sim/est/tb_jobseq.cpp) \
	  -o Vtb_rls_top > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

# Rows L2 to L5 of the design review: the script with the group idle between
# jobs and back to back, and the offset sweep, then the restarts after a
# change of load both ways. A run with one expected lag_moved flag inverted,
# one expecting another hold and one expecting a later restart must fail.
TESTS += est-jobseq
test-est-jobseq: $(EST_SEQ_TB)
	@scripts/run_test est-jobseq 500 sh -c '$(EST_SEQ_TB) script gap +verilator+rand+reset+2 && \
	  $(EST_SEQ_TB) script burst +verilator+rand+reset+2 && $(EST_SEQ_TB) script sweep +verilator+rand+reset+2 && \
	  $(EST_SEQ_TB) load gap +verilator+rand+reset+2 && $(EST_SEQ_TB) load burst +verilator+rand+reset+2 && \
	  { ! $(EST_SEQ_TB) script burst 1 > $(EST_BUILD)/jobseq_fault1.log; } && \
	  grep -q "^ERROR .*record job 5 chain 0" $(EST_BUILD)/jobseq_fault1.log && \
	  { ! $(EST_SEQ_TB) script burst 2 > $(EST_BUILD)/jobseq_fault2.log; } && \
	  grep -q "^MISSING scenario: chain 2" $(EST_BUILD)/jobseq_fault2.log && \
	  { ! $(EST_SEQ_TB) load burst 2 > $(EST_BUILD)/jobseq_fault3.log; } && \
	  grep -q "^MISSING scenario: chain 0 changes load" $(EST_BUILD)/jobseq_fault3.log && \
	  echo "the three planted expectations fail"'

# The load plan must fail on a copy of the sequencer whose restarting chains
# keep W and C, with a record of chain 0's restart job.
EST_LOAD_BAD := $(EST_BUILD)/load-bad

$(EST_LOAD_BAD)/Vtb_rls_top: sim/est/tb_jobseq.cpp sim/est/tb_rls_top.sv $(EST_CELLS) $(EST_PKG) $(EST_RTL) $(EST_SEED) \
    $(EST_ROM) $(EST_SEQ_LIB)
	@mkdir -p $(dir $@)
	sed "s/slot.kind = SLOT_CLEAR;/slot.kind = SLOT_HOLD;/" rtl/est/jc_rls.sv > $(dir $@)jc_rls.sv
	! cmp -s rtl/est/jc_rls.sv $(dir $@)jc_rls.sv
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw --x-assign unique --x-initial unique --top-module tb_rls_top \
	  -GSEED_FILE='"$(abspath $(EST_SEED))"' -GROM_FILE='"$(abspath $(EST_ROM))"' -Mdir $(dir $@) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath $(EST_MODEL))" -LDFLAGS "$(abspath $(EST_SEQ_LIB))" \
	  $(EST_CELLS) $(EST_PKG) $(filter-out rtl/est/jc_rls.sv,$(EST_RTL)) $(dir $@)jc_rls.sv sim/est/tb_rls_top.sv \
	  $(abspath sim/est/tb_jobseq.cpp) -o Vtb_rls_top > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

TESTS += est-load-bad
test-est-load-bad:
	@scripts/run_test est-load-bad 400 sh -c '$(MAKE) --no-print-directory $(EST_LOAD_BAD)/Vtb_rls_top || exit 1; \
	  ! $(EST_LOAD_BAD)/Vtb_rls_top load gap > $(EST_LOAD_BAD)/run.log 2>&1 || exit 1; \
	  grep -m 1 "^ERROR .*record job 48 chain 0" $(EST_LOAD_BAD)/run.log'

# The load plan must also fail on a copy that releases every result of a
# mixed chain, with a record of chain 1 once its confirmation's hold ends.
EST_MIXED_BAD := $(EST_BUILD)/mixed-bad

$(EST_MIXED_BAD)/Vtb_rls_top: sim/est/tb_jobseq.cpp sim/est/tb_rls_top.sv $(EST_CELLS) $(EST_PKG) $(EST_RTL) $(EST_SEED) \
    $(EST_ROM) $(EST_SEQ_LIB)
	@mkdir -p $(dir $@)
	sed "s/assign result_mixed = done_mixed\[result_focus\] \&\&/assign result_mixed = 1'b0 \&\&/" rtl/est/jc_rls.sv \
	  > $(dir $@)jc_rls.sv
	! cmp -s rtl/est/jc_rls.sv $(dir $@)jc_rls.sv
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw --x-assign unique --x-initial unique --top-module tb_rls_top \
	  -GSEED_FILE='"$(abspath $(EST_SEED))"' -GROM_FILE='"$(abspath $(EST_ROM))"' -Mdir $(dir $@) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath $(EST_MODEL))" -LDFLAGS "$(abspath $(EST_SEQ_LIB))" \
	  $(EST_CELLS) $(EST_PKG) $(filter-out rtl/est/jc_rls.sv,$(EST_RTL)) $(dir $@)jc_rls.sv sim/est/tb_rls_top.sv \
	  $(abspath sim/est/tb_jobseq.cpp) -o Vtb_rls_top > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

TESTS += est-mixed-bad
test-est-mixed-bad:
	@scripts/run_test est-mixed-bad 400 sh -c '$(MAKE) --no-print-directory $(EST_MIXED_BAD)/Vtb_rls_top || exit 1; \
	  ! $(EST_MIXED_BAD)/Vtb_rls_top load gap > $(EST_MIXED_BAD)/run.log 2>&1 || exit 1; \
	  grep -m 1 "^ERROR .*record job 45 chain 1" $(EST_MIXED_BAD)/run.log'

# Row L6: chains held at lags 96 and -96 while their delays move beyond, a
# base lag and a peak beyond the limit, back to back and after gaps. A run
# with the limit one short must fail.
TESTS += est-lag-limit
test-est-lag-limit: $(EST_SEQ_TB)
	@scripts/run_test est-lag-limit 300 sh -c '$(EST_SEQ_TB) limit burst +verilator+rand+reset+2 && \
	  $(EST_SEQ_TB) limit gap +verilator+rand+reset+2 && \
	  { ! $(EST_SEQ_TB) limit burst 2 > $(EST_BUILD)/limit_fault.log; } && \
	  grep -q "^ERROR .*beyond the limit of 96" $(EST_BUILD)/limit_fault.log && echo "planted limit fails"'

# LOCKSTEP WITH AN EARLIER COMMIT
# est-jobseq's plans with the jc_rls of EST_LOCKSTEP_REF bound beside the one
# in the tree (sim/est/jc_rls_lockstep.sv), every output compared in every
# cycle from the same power-up values. The plans run twice, with the group's
# own core and with SHARED_CORE set and the same core outside on the core
# ports. A reference whose restart exponent is 4 must stop at the load plan's
# restart. The default reference is the first with the mixed flag, because
# the load plan's records differ from those of earlier ones. Not in CI, which
# may have no history.
EST_LOCKSTEP     := $(EST_BUILD)/lockstep
EST_LOCKSTEP_REF ?= 24aff0f
EST_LOCKSTEP_RUNS := script:gap script:burst script:sweep load:gap load:burst limit:burst limit:gap

# The copy is rewritten only when it changes, so a new reference rebuilds
# the benches and the same one does not.
.PHONY: est-lockstep-ref
est-lockstep-ref:
	@mkdir -p $(EST_LOCKSTEP)/same $(EST_LOCKSTEP)/shared $(EST_LOCKSTEP)/planted
	git show $(EST_LOCKSTEP_REF):rtl/est/jc_rls.sv | sed 's/^module jc_rls$$/module jc_rls_ref/' > $(EST_LOCKSTEP)/ref.sv
	grep -q '^module jc_rls_ref$$' $(EST_LOCKSTEP)/ref.sv
	cmp -s $(EST_LOCKSTEP)/ref.sv $(EST_LOCKSTEP)/same/jc_rls_ref.sv || cp $(EST_LOCKSTEP)/ref.sv $(EST_LOCKSTEP)/same/jc_rls_ref.sv
	cmp -s $(EST_LOCKSTEP)/ref.sv $(EST_LOCKSTEP)/shared/jc_rls_ref.sv || cp $(EST_LOCKSTEP)/ref.sv $(EST_LOCKSTEP)/shared/jc_rls_ref.sv
	sed "s/LOAD_RESTART_EXPONENT = 8'sd3/LOAD_RESTART_EXPONENT = 8'sd4/" $(EST_LOCKSTEP)/ref.sv > $(EST_LOCKSTEP)/planted.sv
	! cmp -s $(EST_LOCKSTEP)/ref.sv $(EST_LOCKSTEP)/planted.sv
	cmp -s $(EST_LOCKSTEP)/planted.sv $(EST_LOCKSTEP)/planted/jc_rls_ref.sv || cp $(EST_LOCKSTEP)/planted.sv $(EST_LOCKSTEP)/planted/jc_rls_ref.sv

$(EST_LOCKSTEP)/same/jc_rls_ref.sv $(EST_LOCKSTEP)/shared/jc_rls_ref.sv $(EST_LOCKSTEP)/planted/jc_rls_ref.sv: est-lockstep-ref ;

$(EST_LOCKSTEP)/shared/Vtb_rls_top: EST_LOCKSTEP_CORE := -GSHARED_CORE=1

$(EST_LOCKSTEP)/%/Vtb_rls_top: $(EST_LOCKSTEP)/%/jc_rls_ref.sv sim/est/jc_rls_lockstep.sv sim/est/tb_jobseq.cpp \
    sim/est/tb_rls_top.sv $(EST_CELLS) $(EST_PKG) $(EST_RTL) $(EST_SEED) $(EST_ROM) $(EST_SEQ_LIB)
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw --x-assign unique --x-initial unique --top-module tb_rls_top \
	  -GSEED_FILE='"$(abspath $(EST_SEED))"' -GROM_FILE='"$(abspath $(EST_ROM))"' $(EST_LOCKSTEP_CORE) -Mdir $(dir $@) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath $(EST_MODEL))" -LDFLAGS "$(abspath $(EST_SEQ_LIB))" \
	  $(EST_CELLS) $(EST_PKG) $(EST_RTL) $(dir $@)jc_rls_ref.sv sim/est/jc_rls_lockstep.sv sim/est/tb_rls_top.sv \
	  $(abspath sim/est/tb_jobseq.cpp) -o Vtb_rls_top > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

.PHONY: est-lockstep
est-lockstep: $(EST_LOCKSTEP)/same/Vtb_rls_top $(EST_LOCKSTEP)/shared/Vtb_rls_top $(EST_LOCKSTEP)/planted/Vtb_rls_top
	@for bench in same shared; do for run in $(EST_LOCKSTEP_RUNS); do \
	  log=$(EST_LOCKSTEP)/$$bench/$$(echo $$run | tr : -).log; \
	  $(EST_LOCKSTEP)/$$bench/Vtb_rls_top $$(echo $$run | tr : ' ') +verilator+rand+reset+0 > $$log 2>&1 || \
	    { tail -20 $$log; echo "FAIL est-lockstep $$bench $$run against $(EST_LOCKSTEP_REF)"; exit 1; }; \
	  grep -q "^PASS" $$log && grep -q "^lockstep: reference bound" $$log || \
	    { tail -20 $$log; echo "FAIL est-lockstep $$bench $$run: no pass or no reference"; exit 1; }; \
	  echo "$$bench $$run: $$(grep -o '[0-9]* cycles$$' $$log) compared"; \
	done; done
	@{ ! $(EST_LOCKSTEP)/planted/Vtb_rls_top load gap +verilator+rand+reset+0 > $(EST_LOCKSTEP)/planted/run.log 2>&1; } && \
	  grep -m 1 "lockstep: core_slot differs" $(EST_LOCKSTEP)/planted/run.log || \
	  { echo "FAIL est-lockstep: the planted reference was not caught"; exit 1; }
	@echo "PASS est-lockstep against $(EST_LOCKSTEP_REF), planted reference caught"

# OUT-OF-CONTEXT TIMING
EST_OOC      := $(EST_BUILD)/ooc
EST_OOC_FREQ ?= 123
EST_OOC_SEED ?= 1

.PHONY: est-ooc
est-ooc: $(EST_PKG) $(EST_RTL) $(EST_SEED)
	@mkdir -p $(EST_OOC)
	TMPDIR=/tmp yosys -q -l $(EST_OOC)/yosys.log -p "read_slang -v $(EST_LIB) $(EST_PKG) $(EST_RTL) --top jc_rls \
	  -G SEED_FILE=\"$(EST_SEED)\"; synth_ecp5 -top jc_rls -json $(EST_OOC)/jc_rls.json; stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(EST_OOC_FREQ) \
	  --seed $(EST_OOC_SEED) --json $(EST_OOC)/jc_rls.json --report $(EST_OOC)/report.json \
	  -l $(EST_OOC)/nextpnr.log

RELEASE += est-ooc

# SHIFTER AGAINST THE MODEL'S SCALE_SHIFT
EST_SHIFT_TB := $(EST_BUILD)/tb_shift/Vjc_rls_shift

$(EST_SHIFT_TB): sim/est/tb_shift.cpp rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_shift.sv
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -Wno-fatal --top-module jc_rls_shift -Mdir $(dir $@) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath $(EST_MODEL))" \
	  rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_shift.sv $(abspath sim/est/tb_shift.cpp) -o Vjc_rls_shift > $(dir $@)build.log

# Every amount from -128 to 60, then an unclamped reference, which must fail.
TESTS += est-shift
test-est-shift: $(EST_SHIFT_TB)
	@scripts/run_test est-shift 120 sh -c '$(EST_SHIFT_TB) && ! $(EST_SHIFT_TB) 1'

# CARRY CHAIN AGAINST THE PLAIN SUM
# The chain is elaborated by Yosys, as for the four-state top-level run, and
# simulated with the carry cell model. FAULT=1 spoils the reference and must
# fail.
EST_ADD := $(EST_BUILD)/add

TESTS += est-add
test-est-add:
	@scripts/run_test est-add 120 sh -c 'mkdir -p $(EST_ADD) && \
	  TMPDIR=/tmp yosys -q -p "read_slang rtl/est/jc_rls_add.sv --top jc_rls_add; proc; opt_clean; \
	    write_verilog -noattr $(EST_ADD)/elab.v" && \
	  iverilog -g2012 -o $(EST_ADD)/tb.vvp $(EST_CELLS) $(EST_ADD)/elab.v sim/est/tb_add.sv && \
	  vvp -n $(EST_ADD)/tb.vvp | tee $(EST_ADD)/good.out | grep -q "^PASS" && \
	  vvp -n $(EST_ADD)/tb.vvp +fault=1 | tee $(EST_ADD)/bad.out | grep -q "^FAIL"'

# SCALED DENOMINATOR AGAINST STEPS 5 AND 6
# 300,000 random cases with every eg from -1 to 10, then the shift of q
# limited one short and the lead ended at 10, each of which must fail on
# its cases.
TESTS += est-gamma
test-est-gamma:
	@scripts/run_test est-gamma 120 sh -c 'mkdir -p $(EST_BUILD) && python3 scripts/check_rls_gamma.py && \
	  for fault in shift lead; do \
	    { ! python3 scripts/check_rls_gamma.py --fault $$fault > $(EST_BUILD)/gamma_$$fault.log; } && \
	    grep "^FAIL [0-9]* of 300000 cases" $(EST_BUILD)/gamma_$$fault.log || exit 1; \
	  done'
