# LINK RECEIVER
LINK_RTL := rtl/common/jc_pkg.sv rtl/link/jc_link_pkg.sv \
  rtl/common/jc_sync_bits.sv rtl/common/jc_reset_sync.sv rtl/common/jc_pulse_sync.sv \
  rtl/common/jc_hs_bus.sv rtl/common/jc_afifo.sv \
  rtl/link/jc_link_pace.sv rtl/link/jc_link_train.sv rtl/link/jc_link_writer.sv \
  rtl/link/jc_link_deframer.sv rtl/link/jc_link_restart.sv rtl/link/jc_link_core.sv \
  rtl/link/jc_link_io.sv rtl/link/jc_link_rx.sv
ECP5_BLACKBOX := /usr/local/share/yosys/ecp5/cells_bb.v
LINK_BUILD := $(BUILD)/link

# Lint
TESTS += lint-link
test-lint-link:
	@scripts/run_test lint-link 120 verilator --lint-only -Wall -Wno-UNUSEDPARAM \
	  sim/link/lint.vlt $(LINK_RTL) $(ECP5_BLACKBOX) --top-module jc_link_rx

# Out-of-context timing
# The input cells need pads, which an out-of-context run does not have, so the
# run starts at jc_link_core with link_clk and the gearing outputs as ports.
LINK_SEED ?= 1

$(LINK_BUILD)/core.json: $(LINK_RTL)
	@mkdir -p $(LINK_BUILD)
	TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/synth.log -p "read_slang $(LINK_RTL) --top jc_link_core; \
	  synth_ecp5 -top jc_link_core -json $@; tee -o $(LINK_BUILD)/synth_stat.txt stat"

.PHONY: link-ooc
link-ooc: $(LINK_BUILD)/core.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --json $< --pre-pack sim/link/ooc_clocks.py --seed $(LINK_SEED) \
	  --report $(LINK_BUILD)/ooc_report_seed$(LINK_SEED).json \
	  -l $(LINK_BUILD)/ooc_seed$(LINK_SEED).log
RELEASE += link-ooc
