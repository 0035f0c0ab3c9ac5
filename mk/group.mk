# GROUP RTL
GROUP_RTL := rtl/common/jc_pkg.sv rtl/group/jc_group_pkg.sv \
             $(filter-out rtl/group/jc_group_pkg.sv,$(wildcard rtl/group/*.sv))

# Unit-test tops: one group with a correlator of its own, and a pair on one
# shared correlator as jc_top connects them.
GROUP_SOLO := sim/group/jc_group_solo.sv
GROUP_PAIR := sim/group/jc_group_pair.sv

TESTS += lint-group
test-lint-group:
	@scripts/run_test lint-group 300 sh -c 'for group in 0 1 2 3 4 5 6 7; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GGROUP=$$group $(GROUP_RTL) --top-module jc_group || exit 1; done && \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(GROUP_RTL) --top-module jc_group_share && \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(GROUP_RTL) $(GROUP_SOLO) --top-module jc_group_solo && \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(GROUP_RTL) $(GROUP_PAIR) --top-module jc_group_pair'

# PROTOCOL MODELS
# Each model must pass, and each planted fault must be caught with its message.
MURPHI := model/murphi

.PHONY: model model-liveness
model:
	scripts/murphi_check $(MURPHI)/group_msg.m group_msg pass
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle pass 's/^  GRANT:  true;/  GRANT:  false;/; /^liveness/,$$d'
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

# The cycle model with the correlator's start waiting for a grant, which
# takes longer than make model allows. make model runs it with the start in
# the first idle cycle, as before the correlator was shared.
.PHONY: model-grant
model-grant: export MURPHI_LIMIT := 900
model-grant:
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle_grant pass '/^liveness/,$$d'

RELEASE += model-grant

RELEASE += model

# OUT-OF-CONTEXT TIMING
# Groups 3 and 7 with their shared correlator at 123 MHz, a third above
# est_clk, synthesized with the options of flow/synth.sh.
GROUP_OOC  := $(BUILD)/group
GROUP_SEED ?= 1

.PHONY: group-ooc
group-ooc:
	@mkdir -p $(GROUP_OOC)/seed$(GROUP_SEED)
	TMPDIR=/tmp yosys -l $(GROUP_OOC)/yosys.log -p "read_slang -DSYNTHESIS --top jc_group_pair -G LOW=3 \
	  $(GROUP_RTL) $(GROUP_PAIR); synth_ecp5 -top jc_group_pair -nowidelut -json $(GROUP_OOC)/jc_group_pair.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 123 --seed $(GROUP_SEED) \
	  --json $(GROUP_OOC)/jc_group_pair.json --report $(GROUP_OOC)/seed$(GROUP_SEED)/report.json \
	  --log $(GROUP_OOC)/seed$(GROUP_SEED)/nextpnr.log

RELEASE += group-ooc

# SMOKE TESTBENCH
# Links the correlator of the C++ model, which must be in model/src.
TRACKER_SRC ?= model/src
GROUP_SIM   := $(BUILD)/group-sim

$(GROUP_SIM)/Vjc_group_solo: $(GROUP_RTL) $(GROUP_SOLO) sim/group/tb_group.cpp
	@mkdir -p $(GROUP_SIM)
	verilator --cc --exe --build -j 2 -O2 --assert --public-flat-rw -Wno-fatal --top-module jc_group_solo -GGROUP=2 \
	  -Mdir $(GROUP_SIM) -CFLAGS "-O2 -std=c++17 -I$(abspath $(TRACKER_SRC))" \
	  $(GROUP_RTL) $(GROUP_SOLO) sim/group/tb_group.cpp \
	  $(abspath $(TRACKER_SRC))/tracker/correlator.cpp $(abspath $(TRACKER_SRC))/tracker/tables.cpp

TESTS += group-smoke
test-group-smoke:
	@scripts/run_test group-smoke 600 sh -c '$(MAKE) --no-print-directory $(GROUP_SIM)/Vjc_group_solo && \
	  $(GROUP_SIM)/Vjc_group_solo 12 1 && $(GROUP_SIM)/Vjc_group_solo 6 3 && \
	  ! $(GROUP_SIM)/Vjc_group_solo 2 1 data && ! $(GROUP_SIM)/Vjc_group_solo 4 1 lag'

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
group-sim-long: $(GROUP_SIM)/Vjc_group_solo
	for seed in 1 2 3 4 5 6 7 8; do $(GROUP_SIM)/Vjc_group_solo 60 $$seed | tail -n 4 || exit 1; done

RELEASE += group-sim-long

# The smoke testbench must fail on a scheduler without the free-half bypass.
GROUP_SIM_BAD := $(BUILD)/group-sim-bad

$(GROUP_SIM_BAD)/Vjc_group_solo: $(GROUP_RTL) $(GROUP_SOLO) sim/group/tb_group.cpp
	@mkdir -p $(GROUP_SIM_BAD)
	sed "s/&& freeing)/\&\& !rst_n)/" rtl/group/jc_group_sched.sv > $(GROUP_SIM_BAD)/jc_group_sched.sv
	! cmp -s rtl/group/jc_group_sched.sv $(GROUP_SIM_BAD)/jc_group_sched.sv
	verilator --cc --exe --build -j 2 -O2 --assert --public-flat-rw -Wno-fatal --top-module jc_group_solo -GGROUP=2 \
	  -Mdir $(GROUP_SIM_BAD) -CFLAGS "-O2 -std=c++17 -I$(abspath $(TRACKER_SRC))" \
	  $(filter-out rtl/group/jc_group_sched.sv,$(GROUP_RTL)) $(GROUP_SIM_BAD)/jc_group_sched.sv $(GROUP_SOLO) sim/group/tb_group.cpp \
	  $(abspath $(TRACKER_SRC))/tracker/correlator.cpp $(abspath $(TRACKER_SRC))/tracker/tables.cpp

TESTS += group-smoke-bad
test-group-smoke-bad:
	@scripts/run_test group-smoke-bad 600 sh -c '$(MAKE) --no-print-directory $(GROUP_SIM_BAD)/Vjc_group_solo || exit 1; \
	  ! $(GROUP_SIM_BAD)/Vjc_group_solo 2 1 > $(GROUP_SIM_BAD)/run.log; \
	  status=$$?; grep -m 3 ERROR $(GROUP_SIM_BAD)/run.log; exit $$status'

# FOUR-STATE RUN
# The group and its correlator as yosys elaborates them, in Icarus: no unknown job or status bit
# after reset, through two events of 32 frames.
GROUP_X := $(BUILD)/group-x
group_x_elab = TMPDIR=/tmp yosys -q -p "read_slang -DSYNTHESIS -G GROUP=2 $(1) --top jc_group_solo; proc; opt_clean; \
  write_verilog -noattr $(2)"

TESTS += group-x
test-group-x:
	@scripts/run_test group-x 300 sh -c 'mkdir -p $(GROUP_X) && \
	  $(call group_x_elab,$(GROUP_RTL) $(GROUP_SOLO),$(GROUP_X)/elab.v) && \
	  iverilog -g2012 -o $(GROUP_X)/tb.vvp $(GROUP_X)/elab.v sim/group/tb_group_x.sv && \
	  vvp -n $(GROUP_X)/tb.vvp | tee $(GROUP_X)/run.out && grep -q "^PASS" $(GROUP_X)/run.out'

# The run must fail on a scheduler whose job_valid has no reset value.
TESTS += group-x-bad
test-group-x-bad:
	@scripts/run_test group-x-bad 300 sh -c 'mkdir -p $(GROUP_X)/bad && \
	  sed "s/      job_valid   <= 1.b0;//" rtl/group/jc_group_sched.sv > $(GROUP_X)/bad/jc_group_sched.sv && \
	  ! cmp -s rtl/group/jc_group_sched.sv $(GROUP_X)/bad/jc_group_sched.sv && \
	  $(call group_x_elab,$(filter-out rtl/group/jc_group_sched.sv,$(GROUP_RTL)) $(GROUP_X)/bad/jc_group_sched.sv $(GROUP_SOLO),$(GROUP_X)/bad/elab.v) && \
	  iverilog -g2012 -o $(GROUP_X)/bad/tb.vvp $(GROUP_X)/bad/elab.v sim/group/tb_group_x.sv && \
	  { vvp -n $(GROUP_X)/bad/tb.vvp > $(GROUP_X)/bad/run.out; true; } && \
	  grep -m 3 "^FAIL unknown output" $(GROUP_X)/bad/run.out'

# SHARED CORRELATOR
# Groups 2 and 6 on one correlator must give every job exactly as each group
# does alone, under normal and back-to-back traffic, and a waiting side may
# be passed by at most one window of the other side.
GROUP_PAIR_SIM := $(BUILD)/group-pair
group_pair_build = verilator --binary --timing --timescale 1ns/1ps --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_group_pair \
  -Mdir $(2) $(1) $(GROUP_SOLO) $(GROUP_PAIR) sim/group/tb_group_pair.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

$(GROUP_PAIR_SIM)/Vtb_group_pair: $(GROUP_RTL) $(GROUP_SOLO) $(GROUP_PAIR) sim/group/tb_group_pair.sv
	@mkdir -p $(dir $@)
	$(call group_pair_build,$(GROUP_RTL),$(dir $@))

TESTS += group-pair
test-group-pair:
	@scripts/run_test group-pair 300 sh -c '$(MAKE) --no-print-directory $(GROUP_PAIR_SIM)/Vtb_group_pair && \
	  $(GROUP_PAIR_SIM)/Vtb_group_pair | tee $(GROUP_PAIR_SIM)/run.out && grep -q "^PASS" $(GROUP_PAIR_SIM)/run.out'

# The pair testbench must fail on a share unit that takes the lag from the
# previous owner, and on one that always prefers the lower group.
GROUP_PAIR_BAD := $(BUILD)/group-pair-bad
GROUP_PAIR_PLANTS := owner_lag fixed_priority
GROUP_PAIR_SED_owner_lag      := s/.lag(lag\[grant\[1\]\])/.lag(lag[owner])/
GROUP_PAIR_SED_fixed_priority := s/next_grant = last ? 2.b01 : 2.b10;/next_grant = 2'b01;/
GROUP_PAIR_MSG_owner_lag      := ERROR group 6 job
GROUP_PAIR_MSG_fixed_priority := ERROR side 1 waited through

$(GROUP_PAIR_BAD)/%/Vtb_group_pair: $(GROUP_RTL) $(GROUP_SOLO) $(GROUP_PAIR) sim/group/tb_group_pair.sv
	@mkdir -p $(dir $@)
	sed "$(GROUP_PAIR_SED_$*)" rtl/group/jc_group_share.sv > $(dir $@)jc_group_share.sv
	! cmp -s rtl/group/jc_group_share.sv $(dir $@)jc_group_share.sv
	$(call group_pair_build,$(filter-out rtl/group/jc_group_share.sv,$(GROUP_RTL)) $(dir $@)jc_group_share.sv,$(dir $@))

TESTS += group-pair-bad
test-group-pair-bad:
	@scripts/run_test group-pair-bad 600 sh -c '$(MAKE) --no-print-directory \
	  $(foreach p,$(GROUP_PAIR_PLANTS),$(GROUP_PAIR_BAD)/$(p)/Vtb_group_pair) || exit 1; \
	  for plant in $(GROUP_PAIR_PLANTS); do \
	    $(GROUP_PAIR_BAD)/$$plant/Vtb_group_pair > $(GROUP_PAIR_BAD)/$$plant/run.out 2>&1; \
	    if grep -q "^PASS" $(GROUP_PAIR_BAD)/$$plant/run.out; then echo "$$plant: passed"; exit 1; fi; \
	  done; \
	  grep -m 1 "$(GROUP_PAIR_MSG_owner_lag)" $(GROUP_PAIR_BAD)/owner_lag/run.out && \
	  grep -m 1 "$(GROUP_PAIR_MSG_fixed_priority)" $(GROUP_PAIR_BAD)/fixed_priority/run.out'

# GROUPS AGAINST AN EARLIER COMMIT
# The group RTL of GROUP_LOCKSTEP_REF, with its modules renamed, runs beside
# every jc_group and jc_group_share of the smoke, pair, share and top-level
# testbenches (sim/group/jc_group_lockstep.sv), every output compared in
# every cycle. A reference whose correlator counts minus products at empty
# window bits must be caught. Not in CI, which may have no history.
GROUP_LOCKSTEP     := $(BUILD)/group/lockstep
GROUP_LOCKSTEP_REF ?= 554de45
GROUP_LOCKSTEP_MODULES := jc_group jc_group_share jc_group_corr jc_group_stream jc_group_ram jc_group_sched
GROUP_LOCKSTEP_RENAME   = s/\b\($(subst $(space),\|,$(GROUP_LOCKSTEP_MODULES))\)\b/\1_ref/g
GROUP_LOCKSTEP_PLANT   := s/minus_bits\[i\] <= x_valid\[i\] \&\& /minus_bits[i] <= /
GROUP_LOCKSTEP_SIM = $(GROUP_RTL) $(1)/reference.sv sim/group/jc_group_lockstep.sv

# The copy is rewritten only when it changes, so a new reference rebuilds
# the benches and the same one does not.
.PHONY: group-lockstep-ref
group-lockstep-ref:
	@mkdir -p $(GROUP_LOCKSTEP)/same $(GROUP_LOCKSTEP)/planted
	git diff --quiet $(GROUP_LOCKSTEP_REF) -- rtl/group/jc_group_pkg.sv || \
	  { echo "group-lockstep: jc_group_pkg differs from $(GROUP_LOCKSTEP_REF)"; exit 1; }
	for module in $(GROUP_LOCKSTEP_MODULES); do git show $(GROUP_LOCKSTEP_REF):rtl/group/$$module.sv || exit 1; done \
	  | sed '$(GROUP_LOCKSTEP_RENAME)' > $(GROUP_LOCKSTEP)/reference.sv
	for module in $(GROUP_LOCKSTEP_MODULES); do grep -q "^module $${module}_ref\b" $(GROUP_LOCKSTEP)/reference.sv || exit 1; done
	sed '$(GROUP_LOCKSTEP_PLANT)' $(GROUP_LOCKSTEP)/reference.sv > $(GROUP_LOCKSTEP)/planted.sv
	! cmp -s $(GROUP_LOCKSTEP)/reference.sv $(GROUP_LOCKSTEP)/planted.sv
	cmp -s $(GROUP_LOCKSTEP)/reference.sv $(GROUP_LOCKSTEP)/same/reference.sv || \
	  cp $(GROUP_LOCKSTEP)/reference.sv $(GROUP_LOCKSTEP)/same/reference.sv
	cmp -s $(GROUP_LOCKSTEP)/planted.sv $(GROUP_LOCKSTEP)/planted/reference.sv || \
	  cp $(GROUP_LOCKSTEP)/planted.sv $(GROUP_LOCKSTEP)/planted/reference.sv

$(GROUP_LOCKSTEP)/same/reference.sv $(GROUP_LOCKSTEP)/planted/reference.sv: group-lockstep-ref ;

$(GROUP_LOCKSTEP)/%/solo/Vjc_group_solo: $(GROUP_LOCKSTEP)/%/reference.sv $(GROUP_RTL) $(GROUP_SOLO) \
    sim/group/jc_group_lockstep.sv sim/group/tb_group.cpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 --assert --public-flat-rw -Wno-fatal --top-module jc_group_solo -GGROUP=2 \
	  -Mdir $(dir $@) -CFLAGS "-O2 -std=c++17 -I$(abspath $(TRACKER_SRC))" \
	  $(call GROUP_LOCKSTEP_SIM,$(GROUP_LOCKSTEP)/$*) $(GROUP_SOLO) sim/group/tb_group.cpp \
	  $(abspath $(TRACKER_SRC))/tracker/correlator.cpp $(abspath $(TRACKER_SRC))/tracker/tables.cpp \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(GROUP_LOCKSTEP)/same/pair/Vtb_group_pair: $(GROUP_LOCKSTEP)/same/reference.sv $(GROUP_RTL) $(GROUP_SOLO) \
    $(GROUP_PAIR) sim/group/jc_group_lockstep.sv sim/group/tb_group_pair.sv
	@mkdir -p $(dir $@)
	$(call group_pair_build,$(call GROUP_LOCKSTEP_SIM,$(GROUP_LOCKSTEP)/same),$(dir $@))

$(GROUP_LOCKSTEP)/same/share/tb: $(GROUP_LOCKSTEP)/same/reference.sv $(GROUP_RTL) \
    sim/group/jc_group_lockstep.sv sim/group/tb_group_share.sv
	@mkdir -p $(dir $@)
	verilator $(VERILATOR_SIM_FLAGS) $(call GROUP_LOCKSTEP_SIM,$(GROUP_LOCKSTEP)/same) sim/group/tb_group_share.sv \
	  --top-module tb_group_share -Mdir $(dir $@) -o tb > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

# The top-level testbench with every group and share unit bound to a
# reference. Both copies must start from the same power-up values, so the
# cases run with zero initial values, from the top of the tree, where the
# estimator's tables are found. Verilator is always run, because the
# top-level sources are known only once tb.mk is read.
GROUP_LOCKSTEP_CASES ?= tb_smoke tb_burst_excite tb_reset_est tb_lag_move

.PHONY: group-lockstep-top-build
group-lockstep-top-build: $(GROUP_LOCKSTEP)/same/reference.sv
	@mkdir -p $(GROUP_LOCKSTEP)/same/top
	$(MAKE) --no-print-directory $(MODEL_LIB)
	verilator $(TB_VFLAGS) sim/ecp5/ecp5.vlt $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) \
	  $(TB_TOP_SRC) $(GROUP_LOCKSTEP)/same/reference.sv sim/group/jc_group_lockstep.sv $(TB_SV) $(abspath $(TB_CPP)) \
	  --top-module tb_top -Mdir $(GROUP_LOCKSTEP)/same/top -o Vtb_top \
	  > $(GROUP_LOCKSTEP)/same/top/build.log 2>&1 || { tail -40 $(GROUP_LOCKSTEP)/same/top/build.log; exit 1; }

# Each run must pass its own checks and report the comparison of every bound
# instance.
GROUP_LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: group-lockstep
group-lockstep: $(GROUP_LOCKSTEP)/same/solo/Vjc_group_solo $(GROUP_LOCKSTEP)/planted/solo/Vjc_group_solo \
    $(GROUP_LOCKSTEP)/same/pair/Vtb_group_pair $(GROUP_LOCKSTEP)/same/share/tb group-lockstep-top-build
	@set -e; cd $(GROUP_LOCKSTEP)/same; \
	for seed in $(GROUP_LOCKSTEP_SEEDS); do \
	  solo/Vjc_group_solo 60 $$seed > solo-$$seed.log 2>&1 || { tail -20 solo-$$seed.log; echo "FAIL group-lockstep smoke seed $$seed"; exit 1; }; \
	  test $$(grep -c "^lockstep: reference bound" solo-$$seed.log) -eq 2 || \
	    { tail -20 solo-$$seed.log; echo "FAIL group-lockstep smoke seed $$seed: no comparison"; exit 1; }; \
	  echo "smoke seed $$seed: $$(tail -n 1 solo-$$seed.log)"; \
	done; \
	pair/Vtb_group_pair > pair.log 2>&1 && grep -q "^PASS" pair.log || { tail -20 pair.log; echo "FAIL group-lockstep pair"; exit 1; }; \
	test $$(grep -c "^lockstep: reference bound" pair.log) -eq 7 || \
	  { tail -20 pair.log; echo "FAIL group-lockstep pair: not every instance compared"; exit 1; }; \
	echo "pair: $$(grep -m 1 "^PASS" pair.log)"; \
	share/tb > share.log 2>&1 && grep -q "^PASS" share.log || { tail -20 share.log; echo "FAIL group-lockstep share"; exit 1; }; \
	test $$(grep -c "^lockstep: reference bound" share.log) -eq 1 || \
	  { tail -20 share.log; echo "FAIL group-lockstep share: no comparison"; exit 1; }; \
	echo "share: $$(grep -m 1 "^PASS" share.log)"
	@set -e; for case in $(GROUP_LOCKSTEP_CASES); do \
	  log=$(GROUP_LOCKSTEP)/same/top-$$case.log; \
	  $(GROUP_LOCKSTEP)/same/top/Vtb_top +case=$$case +verilator+rand+reset+0 +verilator+seed+$(TB_SEED) > $$log 2>&1 || \
	    { tail -20 $$log; echo "FAIL group-lockstep $$case"; exit 1; }; \
	  test $$(grep -c "^lockstep: reference bound" $$log) -eq 12 || \
	    { tail -20 $$log; echo "FAIL group-lockstep $$case: not every instance compared"; exit 1; }; \
	  echo "$$case: $$(grep -m 1 "^PASS $$case" $$log)"; \
	done
	@{ ! $(GROUP_LOCKSTEP)/planted/solo/Vjc_group_solo 12 1 > $(GROUP_LOCKSTEP)/planted/run.log 2>&1; } && \
	  grep -m 1 "lockstep: share .* result differs" $(GROUP_LOCKSTEP)/planted/run.log || \
	  { echo "FAIL group-lockstep: the planted reference was not caught"; exit 1; }
	@echo "PASS group-lockstep against $(GROUP_LOCKSTEP_REF), planted reference caught"
