# COMMON RTL LINT
COMMON_RTL := rtl/common/jc_pkg.sv $(filter-out rtl/common/jc_pkg.sv,$(wildcard rtl/common/*.sv))

TESTS += lint-common
test-lint-common:
	@scripts/run_test lint-common 120 sh -c 'for top in jc_afifo jc_hs_bus jc_pulse_sync jc_reset_pair jc_reset_cross; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(COMMON_RTL) --top-module $$top || exit 1; done'

# RESET PAIR
RESET_PAIR_SRC := rtl/common/jc_sync_bits.sv rtl/common/jc_reset_cross.sv rtl/common/jc_reset_pair.sv
RESET_PAIR_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

TESTS += sim-reset-pair
test-sim-reset-pair:
	@scripts/run_test sim-reset-pair 300 sh -c 'd=$(BUILD)/common/reset_pair && rm -rf $$d && mkdir -p $$d && \
	  $(RESET_PAIR_VERILATOR) $(RESET_PAIR_SRC) sim/common/tb_reset_pair.sv --top-module tb_reset_pair \
	    -Mdir $$d/obj -o tb > $$d/build.log 2>&1 && $$d/obj/tb | tee $$d/run.log && grep -q "^PASS" $$d/run.log'

# A copy whose b chain takes the a end's reset on every stage must fail the
# check that an end follows the other end's reset only at its own edges.
TESTS += sim-reset-pair-bad
test-sim-reset-pair-bad:
	@scripts/run_test sim-reset-pair-bad 300 sh -c 'd=$(BUILD)/common/reset_pair_bad && rm -rf $$d && mkdir -p $$d && \
	  sed "/negedge b_arst_n)$$/{N;s/negedge b_arst_n)\n    if (!b_arst_n) {b_run/negedge b_clear_n)\n    if (!b_clear_n) {b_run/}" \
	    rtl/common/jc_reset_pair.sv > $$d/jc_reset_pair.sv && ! cmp -s rtl/common/jc_reset_pair.sv $$d/jc_reset_pair.sv && \
	  $(RESET_PAIR_VERILATOR) $(filter-out rtl/common/jc_reset_pair.sv,$(RESET_PAIR_SRC)) $$d/jc_reset_pair.sv \
	    sim/common/tb_reset_pair.sv --top-module tb_reset_pair -Mdir $$d/obj -o tb > $$d/build.log 2>&1 && \
	  { $$d/obj/tb > $$d/run.log 2>&1; grep -m3 "^FAIL" $$d/run.log; \
	    grep -q "^FAIL edge_b" $$d/run.log && ! grep -q "^PASS" $$d/run.log; }'

# A listed known failure is reported apart, and one that passes fails the
# summary, so the list cannot go stale.
TESTS += summary-known
test-summary-known:
	@scripts/run_test summary-known 30 sh -c 'd=$(BUILD)/summary-known && rm -rf $$d && mkdir -p $$d/results && \
	  echo pass > $$d/results/a && echo "fail exit 1" > $$d/results/b && echo "b: planted reason" > $$d/list && \
	  KNOWN_FAILURES=$$d/list $(PYTHON) scripts/test_summary.py $$d/results a b | grep -q "^known failure: b: planted reason" && \
	  echo pass > $$d/results/b && ! KNOWN_FAILURES=$$d/list $(PYTHON) scripts/test_summary.py $$d/results a b && \
	  echo "fail exit 1" > $$d/results/a && ! KNOWN_FAILURES=$$d/list $(PYTHON) scripts/test_summary.py $$d/results a b'
