# LINK RECEIVER
LINK_RTL := rtl/common/jc_pkg.sv rtl/link/jc_link_pkg.sv \
  rtl/common/jc_sync_bits.sv rtl/common/jc_reset_sync.sv rtl/common/jc_reset_cross.sv rtl/common/jc_pulse_sync.sv \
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
# link-ooc places and routes seeds 1 to 4 and passes when seed 1 and at least
# one other seed meet every clock.
LINK_SEED  ?= 1
LINK_SEEDS := 1 2 3 4

$(LINK_BUILD)/core.json: $(LINK_RTL)
	@mkdir -p $(LINK_BUILD)
	TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/synth.log -p "read_slang $(LINK_RTL) --top jc_link_core; \
	  synth_ecp5 -top jc_link_core -json $@; tee -o $(LINK_BUILD)/synth_stat.txt stat"

.PHONY: link-ooc link-ooc-seed
link-ooc-seed: $(LINK_BUILD)/core.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --json $< --pre-pack sim/link/ooc_clocks.py --seed $(LINK_SEED) \
	  --report $(LINK_BUILD)/ooc_report_seed$(LINK_SEED).json \
	  -l $(LINK_BUILD)/ooc_seed$(LINK_SEED).log

link-ooc: $(LINK_BUILD)/core.json
	@for s in $(LINK_SEEDS); do \
	  $(MAKE) --no-print-directory link-ooc-seed LINK_SEED=$$s >$(LINK_BUILD)/ooc_make_$$s.out 2>&1; \
	  echo $$? >$(LINK_BUILD)/ooc_rc_$$s; done
	$(PYTHON) sim/link/ooc_summary.py $(LINK_BUILD) $(LINK_SEEDS)
RELEASE += link-ooc

# Input cell trial
# The whole receiver with its input cells on bank 6 pins of our own choosing,
# to see the cells pack, the edge clock take the PCLK pin and link_clk close
# with the gearing paths included. The pins are not the pin plan's.
$(LINK_BUILD)/io_trial/trial.json: $(LINK_RTL) sim/link/io_trial_top.sv
	@mkdir -p $(LINK_BUILD)/io_trial
	TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/io_trial/synth.log -p "read_slang --empty-blackboxes $(ECP5_BLACKBOX) \
	  $(LINK_RTL) sim/link/io_trial_top.sv --top jc_link_io_trial; synth_ecp5 -top jc_link_io_trial -json $@"

.PHONY: link-io-trial
link-io-trial: $(LINK_BUILD)/io_trial/trial.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf sim/link/io_trial.lpf \
	  --textcfg $(LINK_BUILD)/io_trial/trial.config --seed 1 -l $(LINK_BUILD)/io_trial/pnr.log
	ecppack $(LINK_BUILD)/io_trial/trial.config $(LINK_BUILD)/io_trial/trial.bit
RELEASE += link-io-trial

# The summary must pass seeds 2 and 3 of the sample logs, where the routed
# link_clk meets. It must refuse seed 1, where only the placement estimate
# meets, and seed 4, which has no log.
TESTS += link-ooc-summary
test-link-ooc-summary:
	@scripts/run_test link-ooc-summary 60 sh -c '\
	  $(PYTHON) sim/link/ooc_summary.py tests/cases/link_ooc 2 3 || exit 1; \
	  if $(PYTHON) sim/link/ooc_summary.py tests/cases/link_ooc 1 2; then echo "passed a failing seed"; exit 1; fi; \
	  if $(PYTHON) sim/link/ooc_summary.py tests/cases/link_ooc 2 4; then echo "passed a missing seed"; exit 1; fi'

# Smoke testbench
# Verilator runs the receiver with the project's ECP5 cell models and a link
# model that sends full-size events.
LINK_CELLS   := sim/ecp5/ecp5.vlt sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/CLKDIVF.sv sim/ecp5/ECLKSYNCB.sv
LINK_TB      := $(LINK_CELLS) $(LINK_RTL) sim/link/tb_link_rx.sv
LINK_VFLAGS  := --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_rx

$(LINK_BUILD)/sim/tb_link_rx: $(LINK_TB)
	@mkdir -p $(LINK_BUILD)/sim
	verilator $(LINK_VFLAGS) -Mdir $(LINK_BUILD)/sim $(LINK_TB) -o tb_link_rx

TESTS += link-smoke
test-link-smoke: $(LINK_BUILD)/sim/tb_link_rx
	@scripts/run_test link-smoke 600 $(LINK_BUILD)/sim/tb_link_rx

# Variants run the bring-up and then one case in place of the main scenario:
# frame_early (a one-bit early slip of the frame lane that only a third skew
# range fits, and back), header_noise (header errors on the first frames of a
# lock in the right range), est_reset (est reset alone in a lock that must
# step its range), lane_limit_one and hold_coincident (hold in the cycle that
# a header loss is decided).
LINK_VARIANTS := frame_early header_noise est_reset lane_limit_one hold_coincident
TESTS += $(addprefix link-smoke-,$(LINK_VARIANTS))

$(addprefix test-link-smoke-,$(LINK_VARIANTS)): test-link-smoke-%: $(LINK_BUILD)/sim/tb_link_rx
	@scripts/run_test link-smoke-$* 600 $(LINK_BUILD)/sim/tb_link_rx +variant=$*

# Every register and memory starts from random values, so the test fails if
# anything depends on its power-up state rather than on its reset.
$(LINK_BUILD)/randinit/tb_link_rx: $(LINK_TB)
	@mkdir -p $(LINK_BUILD)/randinit
	verilator $(LINK_VFLAGS) --x-assign unique --x-initial unique -Mdir $(LINK_BUILD)/randinit $(LINK_TB) -o tb_link_rx

TESTS += link-smoke-randinit
test-link-smoke-randinit:
	@scripts/run_test link-smoke-randinit 600 sh -c '$(MAKE) --no-print-directory $(LINK_BUILD)/randinit/tb_link_rx && \
	  $(LINK_BUILD)/randinit/tb_link_rx +verilator+rand+reset+2 +verilator+seed+7'

# Planted faults
# Each sed script in tests/cases plants one fault in a copy of the RTL. The
# test passes only if the script changed the copy, the testbench built, and
# the testbench then reported errors. A file of the same name ending in .args
# holds the testbench arguments, such as a variant.
LINK_PLANTED := $(patsubst tests/cases/link_planted_%.sed,%,$(wildcard tests/cases/link_planted_*.sed))
TESTS += $(addprefix link-planted-,$(LINK_PLANTED))

test-link-planted-%:
	@scripts/run_test link-planted-$* 600 sh -c '\
	  set -e; dir=$(LINK_BUILD)/planted/$*; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for f in $(LINK_RTL); do mkdir -p $$dir/rtl/$$(dirname $$f); sed -f tests/cases/link_planted_$*.sed $$f > $$dir/rtl/$$f; done; \
	  changed=0; for f in $(LINK_RTL); do cmp -s $$f $$dir/rtl/$$f || changed=$$((changed+1)); done; \
	  [ $$changed -eq 1 ] || { echo "fault script changed $$changed files, expected 1"; exit 1; }; \
	  verilator $(LINK_VFLAGS) -Mdir $$dir/obj $(LINK_CELLS) $(addprefix $$dir/rtl/,$(LINK_RTL)) sim/link/tb_link_rx.sv -o tb >$$dir/build.log 2>&1 \
	    || { echo "planted copy did not build"; tail $$dir/build.log; exit 1; }; \
	  args=$$(cat tests/cases/link_planted_$*.args 2>/dev/null || true); \
	  if $$dir/obj/tb $$args >$$dir/run.log 2>&1; then echo "testbench passed with the fault planted"; tail $$dir/run.log; exit 1; fi; \
	  grep -q "ERROR" $$dir/run.log || { echo "testbench failed without reporting an error"; tail $$dir/run.log; exit 1; }; \
	  grep -m3 "ERROR" $$dir/run.log'

# Line coverage of the smoke testbench, outside CI
.PHONY: link-coverage
link-coverage:
	@mkdir -p $(LINK_BUILD)/cov
	verilator $(LINK_VFLAGS) --coverage-line -Mdir $(LINK_BUILD)/cov $(LINK_TB) -o tb_link_rx
	cd $(LINK_BUILD)/cov && ./tb_link_rx +verilator+coverage+file+coverage.dat
	verilator_coverage --write-info $(LINK_BUILD)/cov/coverage.info $(LINK_BUILD)/cov/coverage.dat
	$(PYTHON) sim/link/line_coverage.py $(LINK_BUILD)/cov/coverage.info rtl/link/ rtl/common/
