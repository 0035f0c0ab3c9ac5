# CONTROL UNIT
CTL_RTL := rtl/common/jc_pkg.sv rtl/top/jc_clocks_pkg.sv rtl/link/jc_link_pkg.sv rtl/group/jc_group_pkg.sv \
           rtl/est/jc_est_pkg.sv rtl/out/jc_out_pkg.sv rtl/ctl/jc_ctl_pkg.sv \
           rtl/common/jc_sync_bits.sv rtl/common/jc_reset_sync.sv rtl/common/jc_reset_pair.sv rtl/common/jc_hs_bus.sv \
           $(filter-out rtl/ctl/jc_ctl_pkg.sv,$(sort $(wildcard rtl/ctl/*.sv))) sim/ecp5/CCU2C.sv
CTL_BUILD := $(BUILD)/ctl

# Yosys takes the carry cell from its library, declared for elaboration
# beside the estimator's adder.
CTL_SYNTH_RTL := $(filter-out sim/ecp5/%,$(CTL_RTL)) rtl/est/jc_rls_add.sv

# LINT
TESTS += lint-ctl
test-lint-ctl:
	@scripts/run_test lint-ctl 120 verilator --lint-only -Wall -Wno-UNUSEDPARAM \
	  sim/ecp5/ecp5.vlt $(CTL_RTL) --top-module jc_ctl

# SMOKE TESTBENCH
CTL_TB := $(CTL_BUILD)/tb/Vtb_ctl

$(CTL_TB): $(CTL_RTL) sim/ctl/tb_ctl.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  $(CTL_RTL) sim/ctl/tb_ctl.sv --top-module tb_ctl -Mdir $(CTL_BUILD)/tb -o Vtb_ctl

TESTS += sim-ctl sim-ctl-plant
test-sim-ctl: $(CTL_TB)
	@scripts/run_test sim-ctl 600 sh -c '$(MAKE) --no-print-directory $(CTL_TB) && $(CTL_TB)'

# The same testbench with one expected value inverted must fail on that check.
# Both runs take the testbench from the outer make, so that it is built once
# and the planted run does not wait for the verdict of the clean one.
test-sim-ctl-plant: $(CTL_TB)
	@scripts/run_test sim-ctl-plant 600 sh -c '$(MAKE) --no-print-directory $(CTL_TB) && \
	  { $(CTL_TB) +plant > $(CTL_BUILD)/plant.log 2>&1; rc=$$?; cat $(CTL_BUILD)/plant.log; \
	    test $$rc -ne 0 && grep -q "^FAIL ID" $(CTL_BUILD)/plant.log; }'

# Copies of jc_ctl whose level synchronizer starts at an older reset value
# must fail the check of the IRQ_STATUS bit that value sets: h1-bad starts the
# phy_int bit high (before review row H1 was fixed), h4-bad starts the lock
# bits low (before row H4 was fixed).
CTL_INIT := 7'"'"'b0000110
define ctl_init_bad
TESTS += sim-ctl-$(1)-bad
test-sim-ctl-$(1)-bad:
	@scripts/run_test sim-ctl-$(1)-bad 600 sh -c 'd=$(CTL_BUILD)/$(1)_bad && rm -rf $$$$d && mkdir -p $$$$d && \
	  sed "s/.INIT($(CTL_INIT))) sync_levels (/.INIT(7'"'"'$(2))) sync_levels_bad (/" rtl/ctl/jc_ctl.sv > $$$$d/jc_ctl.sv && \
	  grep -q "INIT(7.$(2))) sync_levels_bad" $$$$d/jc_ctl.sv && \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    $(filter-out rtl/ctl/jc_ctl.sv,$(CTL_RTL)) $$$$d/jc_ctl.sv sim/ctl/tb_ctl.sv \
	    --top-module tb_ctl -Mdir $$$$d/obj -o Vtb_ctl > $$$$d/build.log 2>&1 && \
	  { $$$$d/obj/Vtb_ctl > $$$$d/run.log 2>&1; rc=$$$$?; cat $$$$d/run.log; \
	    test $$$$rc -ne 0 && grep -q "^FAIL $(3)" $$$$d/run.log; }'
endef
$(eval $(call ctl_init_bad,h1,b0000111,no PHY interrupt after reset))
$(eval $(call ctl_init_bad,h4,b0000000,no PLL unlock after reset))

# A copy of jc_hs_bus whose hold_open stays high when the request rises must
# fail the assertion that the held bus is never open under a request.
TESTS += sim-ctl-hs-open-bad
test-sim-ctl-hs-open-bad:
	@scripts/run_test sim-ctl-hs-open-bad 600 sh -c 'd=$(CTL_BUILD)/hs_open_bad && rm -rf $$d && mkdir -p $$d && \
	  sed "s/hold_open <= 1.b0;/hold_open <= 1'"'"'b1;/" rtl/common/jc_hs_bus.sv > $$d/jc_hs_bus.sv && \
	  ! cmp -s rtl/common/jc_hs_bus.sv $$d/jc_hs_bus.sv && \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    $(filter-out rtl/common/jc_hs_bus.sv,$(CTL_RTL)) $$d/jc_hs_bus.sv sim/ctl/tb_ctl.sv \
	    --top-module tb_ctl -Mdir $$d/obj -o Vtb_ctl > $$d/build.log 2>&1 && \
	  { $$d/obj/Vtb_ctl > $$d/run.log 2>&1; rc=$$?; tail -3 $$d/run.log; \
	    test $$rc -ne 0 && grep -q "held bus open under a request" $$d/run.log; }'

# OUT-OF-CONTEXT TIMING
# Clocks are a third above their frequencies (ctl 82, est 123, cor 163, eth 166 MHz).
# nextpnr exits non-zero when any clock misses its target.
CTL_OOC  := $(CTL_BUILD)/ooc
CTL_SEED ?= 1

$(CTL_OOC)/jc_ctl.json: $(CTL_SYNTH_RTL)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(CTL_OOC)/synth.log \
	  -p "read_slang $(CTL_SYNTH_RTL) --top jc_ctl; synth_ecp5 -top jc_ctl -json $@; stat"

.PHONY: ctl-ooc
ctl-ooc: $(CTL_OOC)/jc_ctl.json rtl/ctl/jc_ctl_ooc.sdc
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --json $< --sdc rtl/ctl/jc_ctl_ooc.sdc --seed $(CTL_SEED) --threads 1 \
	  --report $(CTL_OOC)/report-$(CTL_SEED).json --detailed-timing-report \
	  --write $(CTL_OOC)/routed-$(CTL_SEED).json -l $(CTL_OOC)/pnr-$(CTL_SEED).log

RELEASE += ctl-ooc

# ICARUS ELABORATION
# The four-state run of the top level uses Icarus, which takes a smaller part
# of SystemVerilog than Verilator and Yosys.
TESTS += icarus-ctl
test-icarus-ctl:
	@scripts/run_test icarus-ctl 120 sh -c 'mkdir -p $(CTL_BUILD) && \
	  iverilog -g2012 -o $(CTL_BUILD)/jc_ctl.vvp $(CTL_RTL) -s jc_ctl'

# PROTOCOL MODELS
# Each model must pass as written and fail with its planted fault: the table
# without the copy-back, the history without the wait for the last release.
CTL_MODEL := $(CTL_BUILD)/model

$(CTL_MODEL)/%: sim/ctl/%.m
	@mkdir -p $(dir $@)
	rumur --threads 2 $< --output $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(CTL_MODEL)/table-nocopy.m: sim/ctl/table.m
	@mkdir -p $(dir $@)
	sed 's/^  COPY:   true; /  COPY:   false;/' $< > $@
	! cmp -s $< $@

$(CTL_MODEL)/history-nowait.m: sim/ctl/history.m
	@mkdir -p $(dir $@)
	sed 's/^  WAIT:   true; /  WAIT:   false;/' $< > $@
	! cmp -s $< $@

$(CTL_MODEL)/%-planted: $(CTL_MODEL)/%.m
	rumur --threads 2 $< --output $@.c
	cc -O2 -mcx16 -o $@ $@.c -lpthread

.PHONY: ctl-model model
ctl-model: $(CTL_MODEL)/table $(CTL_MODEL)/history \
           $(CTL_MODEL)/table-nocopy-planted $(CTL_MODEL)/history-nowait-planted
	$(CTL_MODEL)/table > $(CTL_MODEL)/table.out && tail -4 $(CTL_MODEL)/table.out
	$(CTL_MODEL)/history > $(CTL_MODEL)/history.out && tail -4 $(CTL_MODEL)/history.out
	! $(CTL_MODEL)/table-nocopy-planted > $(CTL_MODEL)/table-nocopy.out
	grep "Assertion failed" $(CTL_MODEL)/table-nocopy.out
	! $(CTL_MODEL)/history-nowait-planted > $(CTL_MODEL)/history-nowait.out
	grep "Assertion failed" $(CTL_MODEL)/history-nowait.out

model: ctl-model
RELEASE += ctl-model

# CONTROL UNIT AGAINST AN EARLIER COMMIT
# jc_ctl of CTL_LOCKSTEP_REF, its own modules renamed, runs beside the tree's
# under tb_ctl, every output compared at every edge of every clock
# (sim/ctl/jc_ctl_lockstep.sv). The register file of the same commit also
# runs beside the tree's under random requests, resets and inputs
# (sim/ctl/tb_ctl_regs_lockstep.sv, CTL_LOCKSTEP_CYCLES cycles). A reference
# that counts frozen records as held, and a register file that takes the
# energy threshold one bit off, must each be caught. The reference is taken
# from the history, so this runs outside CI.
CTL_LOCKSTEP        := $(CTL_BUILD)/lockstep
CTL_LOCKSTEP_REF    ?= 554de45
CTL_LOCKSTEP_CYCLES ?= 2000000
CTL_LOCKSTEP_VL     := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: ctl-lockstep
ctl-lockstep:
	@rm -rf $(CTL_LOCKSTEP) && mkdir -p $(CTL_LOCKSTEP)/same $(CTL_LOCKSTEP)/planted $(CTL_LOCKSTEP)/regs_planted
	for file in $$(git ls-tree --name-only $(CTL_LOCKSTEP_REF) rtl/ctl/ | grep '\.sv$$' | grep -v _pkg); do \
	  git show $(CTL_LOCKSTEP_REF):$$file | sed -E 's/\bjc_ctl(_spi|_regs|_counters|_mdio|_table|_history|_tdd)?\b/&_ref/g' \
	    > $(CTL_LOCKSTEP)/same/$$(basename $$file .sv)_ref.sv || exit 1; \
	done
	grep -q '^module jc_ctl_ref$$' $(CTL_LOCKSTEP)/same/jc_ctl_ref.sv
	grep -q '^  jc_ctl_counters_ref counters' $(CTL_LOCKSTEP)/same/jc_ctl_regs_ref.sv
	! grep -q 'jc_ctl_pkg_ref' $(CTL_LOCKSTEP)/same/*.sv
	cp $(CTL_LOCKSTEP)/same/*.sv $(CTL_LOCKSTEP)/planted/
	cp $(CTL_LOCKSTEP)/same/*.sv $(CTL_LOCKSTEP)/regs_planted/
	sed 's/8.(rec_valid \&\& rec.flags.held)/8'"'"'(rec_valid \&\& rec.flags.frozen)/' \
	  $(CTL_LOCKSTEP)/same/jc_ctl_ref.sv > $(CTL_LOCKSTEP)/planted/jc_ctl_ref.sv
	! cmp -s $(CTL_LOCKSTEP)/same/jc_ctl_ref.sv $(CTL_LOCKSTEP)/planted/jc_ctl_ref.sv
	sed 's/group_cfg.corr.energy_min     <= bus_wdata\[21:0\];/group_cfg.corr.energy_min     <= bus_wdata[22:1];/' \
	  $(CTL_LOCKSTEP)/same/jc_ctl_regs_ref.sv > $(CTL_LOCKSTEP)/regs_planted/jc_ctl_regs_ref.sv
	! cmp -s $(CTL_LOCKSTEP)/same/jc_ctl_regs_ref.sv $(CTL_LOCKSTEP)/regs_planted/jc_ctl_regs_ref.sv
	for run in same planted; do d=$(CTL_LOCKSTEP)/$$run; \
	  $(CTL_LOCKSTEP_VL) $(CTL_RTL) $$d/*_ref.sv sim/ctl/jc_ctl_lockstep.sv sim/ctl/tb_ctl.sv \
	    --top-module tb_ctl -Mdir $$d/obj -o Vtb_ctl > $$d/build.log 2>&1 || { tail -20 $$d/build.log; exit 1; }; \
	done
	for run in same regs_planted; do d=$(CTL_LOCKSTEP)/$$run; \
	  $(CTL_LOCKSTEP_VL) $(CTL_RTL) $$d/jc_ctl_regs_ref.sv $$d/jc_ctl_counters_ref.sv $$d/jc_ctl_mdio_ref.sv \
	    sim/ctl/tb_ctl_regs_lockstep.sv --top-module tb_ctl_regs_lockstep -Mdir $$d/regs -o Vtb_regs \
	    > $$d/regs_build.log 2>&1 || { tail -20 $$d/regs_build.log; exit 1; }; \
	done
	$(CTL_LOCKSTEP)/same/obj/Vtb_ctl +verilator+rand+reset+0 > $(CTL_LOCKSTEP)/same/run.log 2>&1 || \
	  { tail -20 $(CTL_LOCKSTEP)/same/run.log; exit 1; }
	grep -q "^lockstep: reference bound" $(CTL_LOCKSTEP)/same/run.log
	! grep -q "^FAIL" $(CTL_LOCKSTEP)/same/run.log
	grep "^lockstep: .* clock edges compared" $(CTL_LOCKSTEP)/same/run.log
	! $(CTL_LOCKSTEP)/planted/obj/Vtb_ctl +verilator+rand+reset+0 > $(CTL_LOCKSTEP)/planted/run.log 2>&1
	grep -m 1 "lockstep: .* differs at" $(CTL_LOCKSTEP)/planted/run.log
	$(CTL_LOCKSTEP)/same/regs/Vtb_regs +cycles=$(CTL_LOCKSTEP_CYCLES) +verilator+rand+reset+0 \
	  > $(CTL_LOCKSTEP)/same/regs.log 2>&1 || { tail -20 $(CTL_LOCKSTEP)/same/regs.log; exit 1; }
	grep -q "^PASS tb_ctl_regs_lockstep" $(CTL_LOCKSTEP)/same/regs.log
	grep "^lockstep: .* cycles compared" $(CTL_LOCKSTEP)/same/regs.log
	! $(CTL_LOCKSTEP)/regs_planted/regs/Vtb_regs +cycles=$(CTL_LOCKSTEP_CYCLES) +verilator+rand+reset+0 \
	  > $(CTL_LOCKSTEP)/regs_planted/regs.log 2>&1
	grep -m 1 "lockstep: .* differs at cycle" $(CTL_LOCKSTEP)/regs_planted/regs.log
	@echo "PASS ctl-lockstep against $(CTL_LOCKSTEP_REF), both planted references caught"
