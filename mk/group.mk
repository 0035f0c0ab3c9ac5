# GROUP RTL
GROUP_RTL := rtl/common/jc_pkg.sv rtl/group/jc_group_pkg.sv \
             $(filter-out rtl/group/jc_group_pkg.sv,$(wildcard rtl/group/*.sv))

TESTS += lint-group
test-lint-group:
	@scripts/run_test lint-group 300 sh -c 'for group in 0 1 2 3 4 5 6 7; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GGROUP=$$group $(GROUP_RTL) --top-module jc_group || exit 1; done'

# PROTOCOL MODELS
# Each model must pass, and each planted fault must be caught with its message.
MURPHI := model/murphi

.PHONY: model model-liveness
model:
	scripts/murphi_check $(MURPHI)/group_msg.m group_msg pass
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle pass '/^liveness/,$$d'
	scripts/murphi_check $(MURPHI)/group_msg.m group_msg_no_defer \
	  'fail:event closed with a member being written' \
	  's/buffer\[c\]\[h\].member & buffer\[c\]\[h\].state = WRITING end end/false end end/'
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle_join_at_timeout \
	  'fail:members belong to the open event' \
	  's/ & !writer_stays & !join_ok;/ \& !writer_stays;/; /^liveness/,$$d'
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle_good_done_at_close \
	  'fail:closed halves point at their queue entry' \
	  's/^              | (writer_member & end_good);/              ;/; /^liveness/,$$d'

model-liveness: export MURPHI_LIMIT := 1800
model-liveness:
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle_liveness pass

RELEASE += model

# OUT-OF-CONTEXT TIMING
# jc_group alone at 123 MHz, a third above est_clk, synthesized with the
# options of flow/synth.sh.
GROUP_OOC  := $(BUILD)/group
GROUP_SEED ?= 1

.PHONY: group-ooc
group-ooc:
	@mkdir -p $(GROUP_OOC)/seed$(GROUP_SEED)
	TMPDIR=/tmp yosys -l $(GROUP_OOC)/yosys.log -p "read_slang -DSYNTHESIS --top jc_group -G GROUP=3 \
	  $(GROUP_RTL); synth_ecp5 -top jc_group -nowidelut -json $(GROUP_OOC)/jc_group.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --seed $(GROUP_SEED) \
	  --json $(GROUP_OOC)/jc_group.json --report $(GROUP_OOC)/seed$(GROUP_SEED)/report.json \
	  --log $(GROUP_OOC)/seed$(GROUP_SEED)/nextpnr.log

RELEASE += group-ooc

# SMOKE TESTBENCH
# Links the correlator of the C++ model, which must be in model/src.
TRACKER_SRC ?= model/src
GROUP_SIM   := $(BUILD)/group-sim

$(GROUP_SIM)/Vjc_group: $(GROUP_RTL) sim/group/tb_group.cpp
	@mkdir -p $(GROUP_SIM)
	verilator --cc --exe --build -j 2 -O2 --assert --public-flat-rw -Wno-fatal --top-module jc_group -GGROUP=2 \
	  -Mdir $(GROUP_SIM) -CFLAGS "-O2 -std=c++17 -I$(abspath $(TRACKER_SRC))" \
	  $(GROUP_RTL) sim/group/tb_group.cpp \
	  $(abspath $(TRACKER_SRC))/tracker/correlator.cpp $(abspath $(TRACKER_SRC))/tracker/tables.cpp

TESTS += group-smoke
test-group-smoke:
	@scripts/run_test group-smoke 600 sh -c '$(MAKE) --no-print-directory $(GROUP_SIM)/Vjc_group && \
	  $(GROUP_SIM)/Vjc_group 12 1 && $(GROUP_SIM)/Vjc_group 6 3 && \
	  ! $(GROUP_SIM)/Vjc_group 2 1 data && ! $(GROUP_SIM)/Vjc_group 4 1 lag'

# Lint must fail on a copy of the scheduler with a width mismatch.
TESTS += lint-group-bad
test-lint-group-bad:
	@scripts/run_test lint-group-bad 120 sh -c 'mkdir -p $(BUILD)/group-bad && \
	  sed "s/assign chain  = dfr.hdr.chain\[1:0\];/assign chain  = dfr.hdr.chain[2:0];/" \
	    rtl/group/jc_group_sched.sv > $(BUILD)/group-bad/jc_group_sched.sv && \
	  ! cmp -s rtl/group/jc_group_sched.sv $(BUILD)/group-bad/jc_group_sched.sv && \
	  ! verilator --lint-only -Wall -Wno-UNUSEDPARAM \
	    $(filter-out rtl/group/jc_group_sched.sv,$(GROUP_RTL)) $(BUILD)/group-bad/jc_group_sched.sv \
	    --top-module jc_group'

# Longer runs of the smoke testbench over eight seeds.
.PHONY: group-sim-long
group-sim-long: $(GROUP_SIM)/Vjc_group
	for seed in 1 2 3 4 5 6 7 8; do $(GROUP_SIM)/Vjc_group 60 $$seed | tail -n 4 || exit 1; done

RELEASE += group-sim-long

# The smoke testbench must fail on a scheduler without the free-half bypass.
GROUP_SIM_BAD := $(BUILD)/group-sim-bad

$(GROUP_SIM_BAD)/Vjc_group: $(GROUP_RTL) sim/group/tb_group.cpp
	@mkdir -p $(GROUP_SIM_BAD)
	sed "s/&& freeing)/\&\& !rst_n)/" rtl/group/jc_group_sched.sv > $(GROUP_SIM_BAD)/jc_group_sched.sv
	! cmp -s rtl/group/jc_group_sched.sv $(GROUP_SIM_BAD)/jc_group_sched.sv
	verilator --cc --exe --build -j 2 -O2 --assert --public-flat-rw -Wno-fatal --top-module jc_group -GGROUP=2 \
	  -Mdir $(GROUP_SIM_BAD) -CFLAGS "-O2 -std=c++17 -I$(abspath $(TRACKER_SRC))" \
	  $(filter-out rtl/group/jc_group_sched.sv,$(GROUP_RTL)) $(GROUP_SIM_BAD)/jc_group_sched.sv sim/group/tb_group.cpp \
	  $(abspath $(TRACKER_SRC))/tracker/correlator.cpp $(abspath $(TRACKER_SRC))/tracker/tables.cpp

TESTS += group-smoke-bad
test-group-smoke-bad:
	@scripts/run_test group-smoke-bad 600 sh -c '$(MAKE) --no-print-directory $(GROUP_SIM_BAD)/Vjc_group || exit 1; \
	  ! $(GROUP_SIM_BAD)/Vjc_group 2 1 > $(GROUP_SIM_BAD)/run.log; \
	  status=$$?; grep -m 3 ERROR $(GROUP_SIM_BAD)/run.log; exit $$status'

# FOUR-STATE RUN
# The group as yosys elaborates it, in Icarus: no unknown job or status bit
# after reset, through two events of 32 frames.
GROUP_X := $(BUILD)/group-x
group_x_elab = TMPDIR=/tmp yosys -q -p "read_slang -DSYNTHESIS -G GROUP=2 $(1) --top jc_group; proc; opt_clean; \
  write_verilog -noattr $(2)"

TESTS += group-x
test-group-x:
	@scripts/run_test group-x 300 sh -c 'mkdir -p $(GROUP_X) && \
	  $(call group_x_elab,$(GROUP_RTL),$(GROUP_X)/elab.v) && \
	  iverilog -g2012 -o $(GROUP_X)/tb.vvp $(GROUP_X)/elab.v sim/group/tb_group_x.sv && \
	  vvp -n $(GROUP_X)/tb.vvp | tee $(GROUP_X)/run.out && grep -q "^PASS" $(GROUP_X)/run.out'

# The run must fail on a scheduler whose job_valid has no reset value.
TESTS += group-x-bad
test-group-x-bad:
	@scripts/run_test group-x-bad 300 sh -c 'mkdir -p $(GROUP_X)/bad && \
	  sed "s/      job_valid   <= 1.b0;//" rtl/group/jc_group_sched.sv > $(GROUP_X)/bad/jc_group_sched.sv && \
	  ! cmp -s rtl/group/jc_group_sched.sv $(GROUP_X)/bad/jc_group_sched.sv && \
	  $(call group_x_elab,$(filter-out rtl/group/jc_group_sched.sv,$(GROUP_RTL)) $(GROUP_X)/bad/jc_group_sched.sv,$(GROUP_X)/bad/elab.v) && \
	  iverilog -g2012 -o $(GROUP_X)/bad/tb.vvp $(GROUP_X)/bad/elab.v sim/group/tb_group_x.sv && \
	  { vvp -n $(GROUP_X)/bad/tb.vvp > $(GROUP_X)/bad/run.out; true; } && \
	  grep -m 3 "^FAIL unknown output" $(GROUP_X)/bad/run.out'
