# CONTROL UNIT
CTL_RTL := rtl/common/jc_pkg.sv rtl/top/jc_clocks_pkg.sv rtl/ctl/jc_ctl_pkg.sv \
           rtl/common/jc_sync_bits.sv rtl/common/jc_reset_sync.sv \
           rtl/common/jc_pulse_sync.sv rtl/common/jc_hs_bus.sv \
           $(filter-out rtl/ctl/jc_ctl_pkg.sv,$(sort $(wildcard rtl/ctl/*.sv)))
CTL_BUILD := $(BUILD)/ctl

# LINT
TESTS += lint-ctl
test-lint-ctl:
	@scripts/run_test lint-ctl 120 verilator --lint-only -Wall -Wno-UNUSEDPARAM \
	  $(CTL_RTL) --top-module jc_ctl

# SMOKE TESTBENCH
CTL_TB := $(CTL_BUILD)/tb/Vtb_ctl

$(CTL_TB): $(CTL_RTL) sim/ctl/tb_ctl.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  $(CTL_RTL) sim/ctl/tb_ctl.sv --top-module tb_ctl -Mdir $(CTL_BUILD)/tb -o Vtb_ctl

TESTS += sim-ctl sim-ctl-plant
test-sim-ctl:
	@scripts/run_test sim-ctl 600 sh -c '$(MAKE) --no-print-directory $(CTL_TB) && $(CTL_TB)'

# The same testbench with one expected value inverted must fail on that check.
test-sim-ctl-plant:
	@scripts/run_test sim-ctl-plant 600 sh -c '$(MAKE) --no-print-directory $(CTL_TB) && \
	  { $(CTL_TB) +plant > $(CTL_BUILD)/plant.log 2>&1; rc=$$?; cat $(CTL_BUILD)/plant.log; \
	    test $$rc -ne 0 && grep -q "^FAIL ID" $(CTL_BUILD)/plant.log; }'

# OUT-OF-CONTEXT TIMING
# Clocks are a third above their frequencies (ctl 82, est 123, cor 163, eth 166 MHz).
# nextpnr exits non-zero when any clock misses its target.
CTL_OOC  := $(CTL_BUILD)/ooc
CTL_SEED ?= 1

$(CTL_OOC)/jc_ctl.json: $(CTL_RTL)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(CTL_OOC)/synth.log \
	  -p "read_slang $(CTL_RTL) --top jc_ctl; synth_ecp5 -top jc_ctl -json $@; stat"

.PHONY: ctl-ooc
ctl-ooc: $(CTL_OOC)/jc_ctl.json rtl/ctl/jc_ctl_ooc.sdc
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --json $< --sdc rtl/ctl/jc_ctl_ooc.sdc --seed $(CTL_SEED) --threads 1 \
	  --report $(CTL_OOC)/report-$(CTL_SEED).json --detailed-timing-report \
	  --write $(CTL_OOC)/routed-$(CTL_SEED).json -l $(CTL_OOC)/pnr-$(CTL_SEED).log

RELEASE += ctl-ooc
