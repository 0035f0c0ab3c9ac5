# COMMON RTL LINT
COMMON_RTL := rtl/common/jc_pkg.sv $(filter-out rtl/common/jc_pkg.sv,$(wildcard rtl/common/*.sv))

TESTS += lint-common
test-lint-common:
	@scripts/run_test lint-common 120 sh -c 'for top in jc_afifo jc_hs_bus jc_pulse_sync; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(COMMON_RTL) --top-module $$top || exit 1; done'
