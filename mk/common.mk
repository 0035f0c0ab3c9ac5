# COMMON RTL LINT
COMMON_RTL := rtl/common/jc_pkg.sv $(filter-out rtl/common/jc_pkg.sv,$(wildcard rtl/common/*.sv))

TESTS += lint-common
test-lint-common:
	@scripts/run_test lint-common 120 sh -c 'for top in jc_afifo jc_hs_bus jc_pulse_sync; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(COMMON_RTL) --top-module $$top || exit 1; done'

# A listed known failure is reported apart, and one that passes fails the
# summary, so the list cannot go stale.
TESTS += summary-known
test-summary-known:
	@scripts/run_test summary-known 30 sh -c 'd=$(BUILD)/summary-known && rm -rf $$d && mkdir -p $$d/results && \
	  echo pass > $$d/results/a && echo "fail exit 1" > $$d/results/b && echo "b: planted reason" > $$d/list && \
	  KNOWN_FAILURES=$$d/list $(PYTHON) scripts/test_summary.py $$d/results a b | grep -q "^known failure: b: planted reason" && \
	  echo pass > $$d/results/b && ! KNOWN_FAILURES=$$d/list $(PYTHON) scripts/test_summary.py $$d/results a b && \
	  echo "fail exit 1" > $$d/results/a && ! KNOWN_FAILURES=$$d/list $(PYTHON) scripts/test_summary.py $$d/results a b'
