# GROUP 7 CORE AGAINST AN EARLIER COMMIT
# jc_rls_core and the units under it are taken from CORE_LOCKSTEP_REF and
# renamed, then run beside the tree's core on random slots, every output
# compared in every cycle. A reference that writes the smaller diagonal on a
# lag move must fail. The testbenches take the plain sums of jc_rls_round and
# jc_rls_pick_add, so their carry cells are proved equal to those sums first,
# at every width the core uses, and a copy with one wrong entry in each
# table must fail. Not in CI, which may have no history.
CORE_LOCKSTEP     := $(BUILD)/est/core_lockstep
CORE_LOCKSTEP_REF ?= 554de45
CORE_LOCKSTEP_RUNS := +seed=1 +seed=2:+no_bound +seed=3:+moves=30 +seed=4:+wild +seed=5:+wild:+moves=30:+no_bound
CORE_LOCKSTEP_FILES := jc_rls_pkg jc_rls_add jc_rls_shift jc_rls_recip jc_rls_core
CORE_LOCKSTEP_RENAME := sed -E 's/\b(jc_rls_pkg|jc_rls_add|jc_rls_shift|jc_rls_recip|jc_rls_core)\b/\1_ref/g'

.PHONY: core-lockstep-ref
core-lockstep-ref:
	@mkdir -p $(CORE_LOCKSTEP)/same $(CORE_LOCKSTEP)/planted
	@rm -f $(CORE_LOCKSTEP)/ref.sv
	for f in $(CORE_LOCKSTEP_FILES); do \
	  git show $(CORE_LOCKSTEP_REF):rtl/est/$$f.sv | $(CORE_LOCKSTEP_RENAME) >> $(CORE_LOCKSTEP)/ref.sv || exit 1; \
	done
	grep -q '^module jc_rls_core_ref$$' $(CORE_LOCKSTEP)/ref.sv
	cmp -s $(CORE_LOCKSTEP)/ref.sv $(CORE_LOCKSTEP)/same/ref.sv || cp $(CORE_LOCKSTEP)/ref.sv $(CORE_LOCKSTEP)/same/ref.sv
	sed 's/larger_01 <= above_01 ? pos\[3\].p00 : pos\[3\].p11;/larger_01 <= above_01 ? pos[3].p11 : pos[3].p00;/' \
	  $(CORE_LOCKSTEP)/ref.sv > $(CORE_LOCKSTEP)/planted.sv
	! cmp -s $(CORE_LOCKSTEP)/ref.sv $(CORE_LOCKSTEP)/planted.sv
	cmp -s $(CORE_LOCKSTEP)/planted.sv $(CORE_LOCKSTEP)/planted/ref.sv || cp $(CORE_LOCKSTEP)/planted.sv $(CORE_LOCKSTEP)/planted/ref.sv

$(CORE_LOCKSTEP)/same/ref.sv $(CORE_LOCKSTEP)/planted/ref.sv: core-lockstep-ref ;

$(CORE_LOCKSTEP)/%/Vtb_core_lockstep: $(CORE_LOCKSTEP)/%/ref.sv sim/est/tb_core_lockstep.sv $(EST_CELLS) \
    rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv $(EST_SEED)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_core_lockstep -Mdir $(dir $@) \
	  -GSEED_FILE='"$(abspath $(EST_SEED))"' -CFLAGS -O1 \
	  $(abspath $(EST_CELLS) rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv \
	    rtl/est/jc_rls_core.sv $(dir $@)ref.sv sim/est/tb_core_lockstep.sv) \
	  -o Vtb_core_lockstep > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

.PHONY: core-round-equiv
core-round-equiv:
	@mkdir -p $(CORE_LOCKSTEP)
	sed -e "s/16'hFCA0;/16'hFCA2;/" -e "s/16'h656A/16'h656B/g" rtl/est/jc_rls_core.sv > $(CORE_LOCKSTEP)/planted_cells.sv
	test $$(diff rtl/est/jc_rls_core.sv $(CORE_LOCKSTEP)/planted_cells.sv | grep -c '^>') = 4
	@for unit in round_pair:19 round_pair:22 jc_rls_pick_add:41; do \
	  top=$${unit%:*}; width=$${unit#*:}; \
	  for core in rtl/est/jc_rls_core.sv $(CORE_LOCKSTEP)/planted_cells.sv; do \
	    log=$(CORE_LOCKSTEP)/$$top$$width$$(echo $$core | grep -o planted).log; \
	    TMPDIR=/tmp timeout 600 yosys -l $$log -p "read_slang -D VERILATOR rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_core.sv \
	      sim/est/round_pair.sv --top $$top -G W=$$width; rename $$top plain; flatten; design -stash plain; \
	      read_slang sim/ecp5/CCU2C.sv rtl/est/jc_rls_pkg.sv $$core sim/est/round_pair.sv --top $$top -G W=$$width; \
	      rename $$top cells; proc; flatten; design -copy-from plain -as plain plain; \
	      miter -equiv -flatten -make_assert plain cells miter; hierarchy -top miter; sat -verify -prove-asserts miter" \
	      > /dev/null 2>&1; echo $$? > $$log.rc; \
	  done; \
	  test "$$(cat $(CORE_LOCKSTEP)/$$top$$width.log.rc)" = 0 && \
	    grep -q "SAT proof finished - no model found: SUCCESS" $(CORE_LOCKSTEP)/$$top$$width.log || \
	    { echo "FAIL core-round-equiv: $$top at width $$width not proved"; exit 1; }; \
	  test "$$(cat $(CORE_LOCKSTEP)/$$top$${width}planted.log.rc)" != 0 && \
	    grep -q "proof did fail" $(CORE_LOCKSTEP)/$$top$${width}planted.log || \
	    { echo "FAIL core-round-equiv: the planted cells of $$top at width $$width were not caught"; exit 1; }; \
	  echo "$$top at width $$width: proved, planted cells caught"; \
	done

.PHONY: core-lockstep
core-lockstep: core-round-equiv $(CORE_LOCKSTEP)/same/Vtb_core_lockstep $(CORE_LOCKSTEP)/planted/Vtb_core_lockstep
	@for run in $(CORE_LOCKSTEP_RUNS); do \
	  log=$(CORE_LOCKSTEP)/same/$$(echo $$run | tr -d + | tr := --).log; \
	  $(CORE_LOCKSTEP)/same/Vtb_core_lockstep $$(echo $$run | tr : ' ') +verilator+rand+reset+0 > $$log 2>&1 || \
	    { tail -20 $$log; echo "FAIL core-lockstep $$run against $(CORE_LOCKSTEP_REF)"; exit 1; }; \
	  grep -q "^PASS" $$log || { tail -20 $$log; echo "FAIL core-lockstep $$run against $(CORE_LOCKSTEP_REF)"; exit 1; }; \
	  echo "$$run: $$(grep 'cycles compared' $$log), $$(grep 'moves between' $$log)"; \
	done
	@{ $(CORE_LOCKSTEP)/planted/Vtb_core_lockstep +seed=3 +moves=30 +cycles=20000 +verilator+rand+reset+0 \
	    > $(CORE_LOCKSTEP)/planted/run.log 2>&1 || true; } && grep -q "^FAIL" $(CORE_LOCKSTEP)/planted/run.log && \
	  grep -m 1 "lockstep: t=" $(CORE_LOCKSTEP)/planted/run.log || \
	  { echo "FAIL core-lockstep: the planted reference was not caught"; exit 1; }
	@echo "PASS core-lockstep against $(CORE_LOCKSTEP_REF), planted reference caught"
