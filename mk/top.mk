# PIN PLAN
PINPLAN := constraints/pinplan.csv

constraints/jc_top.lpf doc/pinout_table.inc: $(PINPLAN) scripts/pinplan.py doc/interface.rst rtl/top/jc_top.sv
	$(PYTHON) scripts/pinplan.py $(PINPLAN) --lpf constraints/jc_top.lpf --table doc/pinout_table.inc

.PHONY: pinplan
pinplan: constraints/jc_top.lpf

TESTS += pinplan
test-pinplan:
	@scripts/run_test pinplan 60 $(PYTHON) scripts/pinplan.py $(PINPLAN) \
	  --lpf constraints/jc_top.lpf --table doc/pinout_table.inc --compare

TESTS += pinplan-bad
test-pinplan-bad:
	@scripts/run_test pinplan-bad 120 scripts/pinplan_cases.sh tests/cases/pinplan $(BUILD)/pinplan

# PIN TEST DESIGN
ECP5_LIB   := /usr/local/share/yosys/ecp5/cells_bb.v
PINTEST    := $(BUILD)/pintest
PINTEST_RTL := rtl/common/jc_reset_sync.sv rtl/common/jc_sync_bits.sv \
  rtl/top/jc_clocks_pkg.sv rtl/top/jc_clocks.sv tests/cases/pintest/jc_pin_test.sv

$(PINTEST)/pintest.json: $(PINTEST_RTL)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(PINTEST)/yosys.log -p "read_slang -v $(ECP5_LIB) $(PINTEST_RTL) \
	  --top jc_pin_test; synth_ecp5 -top jc_pin_test -json $@"

$(PINTEST)/nextpnr.log: $(PINTEST)/pintest.json constraints/jc_top.lpf
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json $< \
	  --lpf constraints/jc_top.lpf --textcfg $(PINTEST)/pintest.config -l $@ > /dev/null 2>&1

TESTS += pintest
test-pintest:
	@scripts/run_test pintest 300 sh -c 'rm -f $(PINTEST)/nextpnr.log && \
	  $(MAKE) --no-print-directory $(PINTEST)/nextpnr.log && \
	  $(PYTHON) scripts/check_pintest.py $(PINTEST)/nextpnr.log $(PINTEST)/pintest.config'

# The check must reject a run whose log lacks the reference PLL placement.
TESTS += pintest-bad
test-pintest-bad: test-pintest
	@scripts/run_test pintest-bad 60 sh -c 'grep -v "placed PLL .clocks.ref_pll" $(PINTEST)/nextpnr.log \
	  > $(PINTEST)/bad.log && ! $(PYTHON) scripts/check_pintest.py $(PINTEST)/bad.log $(PINTEST)/pintest.config'

# ECP5 PRIMITIVE MODELS
# Each model has a unit test run in Verilator and in Icarus.
ECP5_MODELS := EHXPLLL ECLKSYNCB CLKDIVF IDDRX2F DELAYF ODDRX1F CCU2C MULT18X18D DCCA
ECP5_SIM    := $(BUILD)/ecp5
VERILATOR_SIM_FLAGS := --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style

ecp5_lower = $(shell echo $(1) | tr A-Z a-z)
ecp5_files = sim/ecp5/$(1).sv $(if $(filter IDDRX2F,$(1)),sim/ecp5/CLKDIVF.sv)

define ECP5_MODEL_TEST
TESTS += ecp5-$(call ecp5_lower,$(1))
test-ecp5-$(call ecp5_lower,$(1)):
	@scripts/run_test ecp5-$(call ecp5_lower,$(1)) 300 sh -c 'mkdir -p $(ECP5_SIM) && \
	  verilator $(VERILATOR_SIM_FLAGS) $(call ecp5_files,$(1)) sim/ecp5/tests/tb_$(call ecp5_lower,$(1)).sv \
	    --top-module tb_$(call ecp5_lower,$(1)) -Mdir $(ECP5_SIM)/$(call ecp5_lower,$(1)) -o tb && \
	  $(ECP5_SIM)/$(call ecp5_lower,$(1))/tb +ecp5_pll_lock_ns=2000 && \
	  iverilog -g2012 -o $(ECP5_SIM)/$(call ecp5_lower,$(1)).vvp $(call ecp5_files,$(1)) \
	    sim/ecp5/tests/tb_$(call ecp5_lower,$(1)).sv && \
	  vvp -n $(ECP5_SIM)/$(call ecp5_lower,$(1)).vvp +ecp5_pll_lock_ns=2000 | tee $(ECP5_SIM)/$(call ecp5_lower,$(1)).out && \
	  grep -q "^PASS" $(ECP5_SIM)/$(call ecp5_lower,$(1)).out'
endef
$(foreach m,$(ECP5_MODELS),$(eval $(call ECP5_MODEL_TEST,$(m))))

# Four deliberately wrong copies of the models must fail their tests: the
# PLL with every output divider one larger, the gearing with its bit order
# reversed, the multiplier with its operands never sign-extended, and the
# global buffer with its enable ignored.
TESTS += ecp5-models-bad
test-ecp5-models-bad:
	@scripts/run_test ecp5-models-bad 300 sh -c '\
	  mkdir -p $(ECP5_SIM)/bad && \
	  sed "s/period = t_vco \* div;/period = t_vco * (div + 1);/" sim/ecp5/EHXPLLL.sv > $(ECP5_SIM)/bad/EHXPLLL.sv && \
	  sed "s/{Q0, Q1, Q2, Q3} <= word;/{Q3, Q2, Q1, Q0} <= word;/" sim/ecp5/IDDRX2F.sv > $(ECP5_SIM)/bad/IDDRX2F.sv && \
	  ! cmp -s sim/ecp5/EHXPLLL.sv $(ECP5_SIM)/bad/EHXPLLL.sv && ! cmp -s sim/ecp5/IDDRX2F.sv $(ECP5_SIM)/bad/IDDRX2F.sv && \
	  iverilog -g2012 -o $(ECP5_SIM)/bad/pll.vvp $(ECP5_SIM)/bad/EHXPLLL.sv sim/ecp5/tests/tb_ehxplll.sv && \
	  iverilog -g2012 -o $(ECP5_SIM)/bad/iddr.vvp $(ECP5_SIM)/bad/IDDRX2F.sv sim/ecp5/CLKDIVF.sv sim/ecp5/tests/tb_iddrx2f.sv && \
	  { vvp -n $(ECP5_SIM)/bad/pll.vvp +ecp5_pll_lock_ns=2000 > $(ECP5_SIM)/bad/pll.out; \
	    ! grep -q "^PASS" $(ECP5_SIM)/bad/pll.out && grep -q "^FAIL" $(ECP5_SIM)/bad/pll.out; } && \
	  { vvp -n $(ECP5_SIM)/bad/iddr.vvp > $(ECP5_SIM)/bad/iddr.out; \
	    ! grep -q "^PASS" $(ECP5_SIM)/bad/iddr.out && grep -q "^FAIL" $(ECP5_SIM)/bad/iddr.out; } && \
	  sed "s/{19{a_signed \& a_use\[17\]}}/{19{1'"'"'b0}}/" sim/ecp5/MULT18X18D.sv > $(ECP5_SIM)/bad/MULT18X18D.sv && \
	  ! cmp -s sim/ecp5/MULT18X18D.sv $(ECP5_SIM)/bad/MULT18X18D.sv && \
	  iverilog -g2012 -o $(ECP5_SIM)/bad/mult.vvp $(ECP5_SIM)/bad/MULT18X18D.sv sim/ecp5/tests/tb_mult18x18d.sv && \
	  { vvp -n $(ECP5_SIM)/bad/mult.vvp > $(ECP5_SIM)/bad/mult.out; \
	    ! grep -q "^PASS" $(ECP5_SIM)/bad/mult.out && grep -q "^FAIL" $(ECP5_SIM)/bad/mult.out; } && \
	  sed "s/assign CLKO = CLKI & CE;/assign CLKO = CLKI;/" sim/ecp5/DCCA.sv > $(ECP5_SIM)/bad/DCCA.sv && \
	  ! cmp -s sim/ecp5/DCCA.sv $(ECP5_SIM)/bad/DCCA.sv && \
	  iverilog -g2012 -o $(ECP5_SIM)/bad/dcca.vvp $(ECP5_SIM)/bad/DCCA.sv sim/ecp5/tests/tb_dcca.sv && \
	  { vvp -n $(ECP5_SIM)/bad/dcca.vvp > $(ECP5_SIM)/bad/dcca.out; \
	    ! grep -q "^PASS" $(ECP5_SIM)/bad/dcca.out && grep -q "^FAIL" $(ECP5_SIM)/bad/dcca.out; } && \
	  grep -h "^FAIL" $(ECP5_SIM)/bad/pll.out $(ECP5_SIM)/bad/iddr.out $(ECP5_SIM)/bad/mult.out $(ECP5_SIM)/bad/dcca.out | head -8'

# TOP-LEVEL SOURCES
# A unit whose module is not in rtl/, or that is named in TOP_STANDINS, is
# replaced by its stand-ins from sim/stub. Stand-ins take the unit's own
# package, so the package must be present either way.
TOP_STANDINS ?=
STUB_DIR     ?= sim/stub

unit_real  = $(and $(wildcard rtl/$(1)/$(2).sv),$(if $(filter $(1),$(TOP_STANDINS)),,yes))
unit_files = $(if $(call unit_real,$(1),$(2)),$(wildcard rtl/$(1)/*.sv),\
  rtl/$(1)/jc_$(1)_pkg.sv $(addprefix $(STUB_DIR)/,$(addsuffix .sv,$(2) $(3))))

TOP_UNIT_SRC := \
  $(call unit_files,link,jc_link_rx) \
  $(call unit_files,group,jc_group,jc_group_share) \
  $(call unit_files,est,jc_rls,jc_rls_pipe jc_extract jc_extract_queue) $(if $(call unit_real,est,jc_rls),,rtl/est/jc_rls_pkg.sv) \
  $(call unit_files,out,jc_cor_tx,jc_udp_tx) \
  $(call unit_files,ctl,jc_ctl)

TOP_SRC_ALL := $(COMMON_RTL) rtl/top/jc_clocks_pkg.sv $(sort $(filter-out rtl/top/jc_clocks_pkg.sv,$(wildcard rtl/top/*.sv))) \
  $(TOP_UNIT_SRC)
TOP_SRC := $(filter %_pkg.sv,$(TOP_SRC_ALL)) $(filter-out %_pkg.sv,$(TOP_SRC_ALL))
TOP_STUBS := $(filter $(STUB_DIR)/%,$(TOP_SRC))

.PHONY: top-sources
top-sources:
	@echo $(TOP_SRC) | tr ' ' '\n'

# TOP-LEVEL LINT
# Waivers are in, each with its reason.
.PHONY: lint-top
lint-top:
	@echo "stand-ins: $(or $(TOP_STUBS),none)"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --timing \
	  sim/ecp5/ecp5.vlt $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) $(TOP_SRC) \
	  --top-module jc_top

TESTS += lint-top
test-lint-top:
	@scripts/run_test lint-top 300 $(MAKE) --no-print-directory lint-top

# Every unit alone, then all of them, replaced by its stand-in must still lint,
# so that the top level builds from any subset of finished units. A stand-in
# estimator with seven-bit lags must fail.
TOP_UNITS := link group est out ctl

TESTS += lint-top-standins
test-lint-top-standins:
	@scripts/run_test lint-top-standins 600 sh -c 'for units in $(TOP_UNITS) "$(TOP_UNITS)"; do \
	  $(MAKE) --no-print-directory lint-top TOP_STANDINS="$$units" || exit 1; done && \
	  rm -rf $(TOP_BUILD)/bad_stub && mkdir -p $(TOP_BUILD) && cp -r sim/stub $(TOP_BUILD)/bad_stub && \
	  sed -i "s/output logic \[3:0\]\[7:0\]       lag/output logic [3:0][6:0]       lag/" $(TOP_BUILD)/bad_stub/jc_rls.sv && \
	  ! cmp -s sim/stub/jc_rls.sv $(TOP_BUILD)/bad_stub/jc_rls.sv && \
	  { ! $(MAKE) --no-print-directory lint-top TOP_STANDINS=est STUB_DIR=$(TOP_BUILD)/bad_stub \
	      > $(TOP_BUILD)/bad_stub.log 2>&1; } && grep -m1 "Warning-WIDTH" $(TOP_BUILD)/bad_stub.log'

# TOP-LEVEL SYNTHESIS AND PACKING
TOP_BUILD := $(BUILD)/top

SLANG_FLAGS :=

$(TOP_BUILD)/jc_top.json: $(TOP_SRC)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -l $(TOP_BUILD)/yosys.log -p "read_slang $(SLANG_FLAGS) -v $(ECP5_LIB) $(TOP_SRC) --top jc_top; \
	  synth_ecp5 -nowidelut -top jc_top -run begin:map_ffs; \
	  dfflegalize -minsrst 256 -cell \$$_DFF_?_ 01 -cell \$$_DFF_?P?_ r -cell \$$_SDFF_?P?_ r -cell \$$_DFFE_??_ 01 -cell \$$_DFFE_?P??_ r -cell \$$_SDFFE_?P??_ r -cell \$$_DLATCH_?_ x; \
	  synth_ecp5 -nowidelut -top jc_top -run map_ffs: -json $@" > /dev/null

# The whole design takes about 19 minutes in Yosys (1,270 s of CPU at 53aca1b).
TESTS += synth-top
test-synth-top:
	@scripts/run_test synth-top 1800 sh -c 'echo "stand-ins: $(or $(TOP_STUBS),none)"; \
	  rm -f $(TOP_BUILD)/jc_top.json && $(MAKE) --no-print-directory $(TOP_BUILD)/jc_top.json && \
	  $(PYTHON) scripts/synth_report.py $(TOP_BUILD)/yosys.log'

TESTS += pack-top
test-pack-top: test-synth-top
	@scripts/run_test pack-top 600 sh -c 'nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
	  --json $(TOP_BUILD)/jc_top.json --lpf constraints/jc_top.lpf --pre-pack flow/floorplan.py --pack-only \
	  -l $(TOP_BUILD)/pack.log > $(TOP_BUILD)/pack.out 2>&1 && grep -q "Program finished normally" $(TOP_BUILD)/pack.log && \
	  grep "^floorplan:" $(TOP_BUILD)/pack.out && \
	  grep -E "^Info:\s+(TRELLIS_IO|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|IOLOGIC|ECLKSYNCB|CLKDIVF):" $(TOP_BUILD)/pack.log'

# RESET PATHS OF THE SYNTHESIZED IMAGE
# The crossing check's reset rule on the netlist of synth-top. Without routed
# delays only the structure is checked: every reset of one clock that reaches
# a flop of another must end at a synchronizer first stage or be listed.
# There are 18 first stages (two at each jc_afifo, two at each reset pair,
# the UDP flush and the link header reset).
RESET_FIRST_STAGES := 18

TESTS += reset-paths-top
test-reset-paths-top: test-synth-top
	@scripts/run_test reset-paths-top 120 $(PYTHON) flow/cdc_check.py --synthesized $(TOP_BUILD)/jc_top.json \
	  --top jc_top --min-first-stages $(RESET_FIRST_STAGES)

# The same check on a copy of that netlist whose UDP flush synchronizer is
# cleared whole by the est reset must fail on that synchronizer alone.
TESTS += reset-paths-top-bad
test-reset-paths-top-bad: test-synth-top
	@scripts/run_test reset-paths-top-bad 120 sh -c '$(PYTHON) tests/flow/reset_plant.py $(TOP_BUILD)/jc_top.json \
	  udp_tx.flush_sync.first $(TOP_BUILD)/reset_planted.json && \
	  { $(PYTHON) flow/cdc_check.py --synthesized $(TOP_BUILD)/reset_planted.json --top jc_top \
	      --min-first-stages $(RESET_FIRST_STAGES) > $(TOP_BUILD)/reset_planted.out; test $$? -eq 1; } && \
	  rm -f $(TOP_BUILD)/reset_planted.json && grep "^FAIL" $(TOP_BUILD)/reset_planted.out && \
	  test "$$(grep -c "^FAIL" $(TOP_BUILD)/reset_planted.out)" -eq 1 && \
	  grep -q "^FAIL: .* -> udp_tx.flush_sync.*beyond a synchronizer first stage" $(TOP_BUILD)/reset_planted.out'

# CONTROL SETS OF THE SYNTHESIZED IMAGE
# Small flop sets with a synchronous reset each take whole tiles and stall the
# static placer's legaliser (flow/ctrl_sets.py). The bad case plants five
# more in a copy of the netlist.
CTRL_SYNC_SMALL := 4

TESTS += ctrl-sets-top ctrl-sets-top-bad
test-ctrl-sets-top: test-synth-top
	@scripts/run_test ctrl-sets-top 120 $(PYTHON) flow/ctrl_sets.py $(TOP_BUILD)/jc_top.json \
	  --max-sync-small $(CTRL_SYNC_SMALL)
test-ctrl-sets-top-bad: test-synth-top
	@scripts/run_test ctrl-sets-top-bad 120 sh -c '$(PYTHON) tests/flow/ctrl_plant.py $(TOP_BUILD)/jc_top.json 5 \
	  $(TOP_BUILD)/ctrl_planted.json && \
	  { $(PYTHON) flow/ctrl_sets.py $(TOP_BUILD)/ctrl_planted.json --max-sync-small $(CTRL_SYNC_SMALL) \
	      > $(TOP_BUILD)/ctrl_planted.out; test $$? -eq 1; } && rm -f $(TOP_BUILD)/ctrl_planted.json && \
	  grep "^FAIL: .* synchronous sets of at most 8 flops, limit $(CTRL_SYNC_SMALL)" $(TOP_BUILD)/ctrl_planted.out'

# UNIT RESOURCES
# The whole design synthesized with its hierarchy kept, then each unit's cells
# summed over its submodules. Outside CI, because it takes as long as
# synth-top.
$(TOP_BUILD)/units/stat.json: $(TOP_SRC)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -l $(TOP_BUILD)/units/yosys.log -p "read_slang --keep-hierarchy $(SLANG_FLAGS) -v $(ECP5_LIB) \
	  $(TOP_SRC) --top jc_top; synth_ecp5 -noflatten -top jc_top; tee -q -o $@ stat -json" > /dev/null

.PHONY: synth-units
synth-units: $(TOP_BUILD)/units/stat.json
	$(PYTHON) scripts/synth_units.py $<

RELEASE += synth-units

# Packing alone does not check capacity, so every resource in the packer's
# utilisation must fit the device. The check must fail on a log whose
# utilisation section was removed.
TESTS += fit-top
test-fit-top: test-pack-top
	@scripts/run_test fit-top 60 $(PYTHON) scripts/pack_fit.py $(TOP_BUILD)/pack.log

TESTS += fit-report-bad
test-fit-report-bad: test-pack-top
	@scripts/run_test fit-report-bad 60 sh -c 'sed "/Device utilisation/,\$$d" $(TOP_BUILD)/pack.log \
	  > $(TOP_BUILD)/pack-cut.log && ! $(PYTHON) scripts/pack_fit.py $(TOP_BUILD)/pack-cut.log \
	  > $(TOP_BUILD)/pack-cut.out && grep "no utilisation section" $(TOP_BUILD)/pack-cut.out'

# The floorplan must stop the run when a rule takes a different number of
# cells than it expects: a copy that expects 91 pipeline multipliers.
TESTS += floorplan-bad
test-floorplan-bad: test-synth-top
	@scripts/run_test floorplan-bad 300 sh -c 'mkdir -p $(TOP_BUILD) && \
	  sed "s/, 92, None)/, 91, None)/" flow/floorplan.py > $(TOP_BUILD)/floorplan_bad.py && \
	  ! cmp -s flow/floorplan.py $(TOP_BUILD)/floorplan_bad.py && \
	  ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(TOP_BUILD)/jc_top.json --lpf constraints/jc_top.lpf \
	    --pre-pack $(TOP_BUILD)/floorplan_bad.py --pack-only > $(TOP_BUILD)/floorplan_bad.log 2>&1 && \
	  grep "floorplan: MULT18X18D rule" $(TOP_BUILD)/floorplan_bad.log'

# The region script must stop the run when a region gets too few cells: a
# copy that looks for the link receiver under another name.
TESTS += regions-bad
test-regions-bad: test-synth-top
	@scripts/run_test regions-bad 300 sh -c 'mkdir -p $(TOP_BUILD) && \
	  sed "s/(\"link\", \"link\./(\"link\", \"nolink./" flow/regions.py > $(TOP_BUILD)/regions_bad.py && \
	  ! cmp -s flow/regions.py $(TOP_BUILD)/regions_bad.py && \
	  ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(TOP_BUILD)/jc_top.json --lpf constraints/jc_top.lpf \
	    --pre-pack flow/floorplan.py --pre-place $(TOP_BUILD)/regions_bad.py > $(TOP_BUILD)/regions_bad.log 2>&1 && \
	  grep "regions: only 0 link cells" $(TOP_BUILD)/regions_bad.log'

# The same on the pipeline's sum regions: a copy that looks for the product
# registers under another name.
TESTS += regions-pv-bad
test-regions-pv-bad: test-synth-top
	@scripts/run_test regions-pv-bad 300 sh -c 'mkdir -p $(TOP_BUILD) && \
	  sed "s/\"pv_c2\": 180/\"pv_cx\": 180/" flow/regions.py > $(TOP_BUILD)/regions_pv_bad.py && \
	  ! cmp -s flow/regions.py $(TOP_BUILD)/regions_pv_bad.py && \
	  ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(TOP_BUILD)/jc_top.json --lpf constraints/jc_top.lpf \
	    --pre-pack flow/floorplan.py --pre-place $(TOP_BUILD)/regions_pv_bad.py > $(TOP_BUILD)/regions_pv_bad.log 2>&1 && \
	  grep "regions: part 0 of the pipeline.s sums has 160 flops, expected 320" $(TOP_BUILD)/regions_pv_bad.log'

# The same on the blocks of the reset paths between clocks: a copy with a
# misspelt name pattern misses the two first stages named first.
TESTS += regions-reset-bad
test-regions-reset-bad: test-synth-top
	@scripts/run_test regions-reset-bad 300 sh -c 'mkdir -p $(TOP_BUILD) && \
	  sed "s/|wr_first|rd_first|first)_TRELLIS/|wr_first|rd_first|frist)_TRELLIS/" flow/regions.py > $(TOP_BUILD)/regions_reset_bad.py && \
	  ! cmp -s flow/regions.py $(TOP_BUILD)/regions_reset_bad.py && \
	  ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(TOP_BUILD)/jc_top.json --lpf constraints/jc_top.lpf \
	    --pre-pack flow/floorplan.py --pre-place $(TOP_BUILD)/regions_reset_bad.py > $(TOP_BUILD)/regions_reset_bad.log 2>&1 && \
	  grep "regions: 16 first stages of reset paths between clocks, expected 18" $(TOP_BUILD)/regions_reset_bad.log'

# The report must fail on a log whose statistics were removed.
TESTS += synth-report-bad
test-synth-report-bad: test-synth-top
	@scripts/run_test synth-report-bad 60 sh -c 'sed "/Printing statistics/,/End of script/{/End of script/!d}" \
	  $(TOP_BUILD)/yosys.log > $(TOP_BUILD)/cut.log && \
	  ! $(PYTHON) scripts/synth_report.py $(TOP_BUILD)/cut.log > $(TOP_BUILD)/cut.out && \
	  grep "no statistics section" $(TOP_BUILD)/cut.out'

# UNIT TESTBENCHES OF THE TOP FOLDER
TOP_TB_FLAGS := $(VERILATOR_SIM_FLAGS)

TESTS += tb-collect
test-tb-collect:
	@scripts/run_test tb-collect 300 sh -c 'mkdir -p $(TOP_BUILD) && verilator $(TOP_TB_FLAGS) rtl/common/jc_pkg.sv \
	  rtl/top/jc_collect.sv sim/top/tb_jc_collect.sv --top-module tb_jc_collect \
	  -Mdir $(TOP_BUILD)/tb_collect -o tb && $(TOP_BUILD)/tb_collect/tb'

TB_CLOCKS_SRC := sim/ecp5/EHXPLLL.sv sim/ecp5/DCCA.sv rtl/common/jc_reset_sync.sv rtl/common/jc_sync_bits.sv \
  rtl/top/jc_clocks_pkg.sv

TESTS += tb-clocks
test-tb-clocks:
	@scripts/run_test tb-clocks 300 sh -c 'mkdir -p $(TOP_BUILD) && verilator $(TOP_TB_FLAGS) $(TB_CLOCKS_SRC) rtl/top/jc_clocks.sv \
	  sim/top/tb_jc_clocks.sv --top-module tb_jc_clocks -Mdir $(TOP_BUILD)/tb_clocks -o tb && \
	  $(TOP_BUILD)/tb_clocks/tb +ecp5_pll_lock_ns=2000'

# A collector whose poll pointer stays at stream 0, an Ethernet reset that ignores the Ethernet
# PLL and an estimator reset level that never asserts must each fail their testbench.
TESTS += tb-top-bad
test-tb-top-bad:
	@scripts/run_test tb-top-bad 300 sh -c 'mkdir -p $(TOP_BUILD)/bad && \
	  sed "s/pointer <= pointer + 1.b1;/pointer <= 0;/" rtl/top/jc_collect.sv > $(TOP_BUILD)/bad/jc_collect.sv && \
	  sed "s/ctl_arst_n \& eth_locked \& !cfg.eth;/ctl_arst_n \& !cfg.eth;/" rtl/top/jc_clocks.sv > $(TOP_BUILD)/bad/jc_clocks.sv && \
	  ! cmp -s rtl/top/jc_collect.sv $(TOP_BUILD)/bad/jc_collect.sv && \
	  ! cmp -s rtl/top/jc_clocks.sv $(TOP_BUILD)/bad/jc_clocks.sv && \
	  verilator $(TOP_TB_FLAGS) rtl/common/jc_pkg.sv $(TOP_BUILD)/bad/jc_collect.sv sim/top/tb_jc_collect.sv \
	    --top-module tb_jc_collect -Mdir $(TOP_BUILD)/bad/collect -o tb && \
	  verilator $(TOP_TB_FLAGS) $(TB_CLOCKS_SRC) $(TOP_BUILD)/bad/jc_clocks.sv sim/top/tb_jc_clocks.sv \
	    --top-module tb_jc_clocks -Mdir $(TOP_BUILD)/bad/clocks -o tb && \
	  { ! $(TOP_BUILD)/bad/collect/tb > $(TOP_BUILD)/bad/collect.out 2>&1; } && grep "^FAIL" $(TOP_BUILD)/bad/collect.out && \
	  { ! $(TOP_BUILD)/bad/clocks/tb +ecp5_pll_lock_ns=2000 > $(TOP_BUILD)/bad/clocks.out 2>&1; } && \
	  grep "^FAIL" $(TOP_BUILD)/bad/clocks.out && \
	  sed "s/assign est_rst_level_n = est_rst_n_local;/assign est_rst_level_n = 1'"'"'b1;/" rtl/top/jc_clocks.sv \
	    > $(TOP_BUILD)/bad/jc_clocks_level.sv && \
	  ! cmp -s rtl/top/jc_clocks.sv $(TOP_BUILD)/bad/jc_clocks_level.sv && \
	  verilator $(TOP_TB_FLAGS) $(TB_CLOCKS_SRC) $(TOP_BUILD)/bad/jc_clocks_level.sv sim/top/tb_jc_clocks.sv \
	    --top-module tb_jc_clocks -Mdir $(TOP_BUILD)/bad/clocks_level -o tb && \
	  { ! $(TOP_BUILD)/bad/clocks_level/tb +ecp5_pll_lock_ns=2000 > $(TOP_BUILD)/bad/clocks_level.out 2>&1; } && \
	  grep "^FAIL est_rst_n" $(TOP_BUILD)/bad/clocks_level.out'

# FOUR-STATE SMOKE TEST
# Icarus runs the elaborated top level, written out by Yosys as plain Verilog
# after slang, with the primitive models. Icarus does not take every
# SystemVerilog construct of the RTL, so it never reads the RTL itself. The
# planted variant drives an unknown value from the correction transmitter and
# must fail. bwmuxmap turns the bit-wise multiplexers that slang makes for
# masked writes into gates, because write_verilog leaves them as $bwmux cells,
# which Icarus does not know. The hierarchy is kept because Icarus needs
# minutes for one flat module of 190,000 lines and seconds for the units.
SMOKE_MODELS := $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS)))
smoke_elab = TMPDIR=/tmp yosys -q -p "read_slang --keep-hierarchy -v $(ECP5_LIB) $(1) --top jc_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $(2)"

TESTS += smoke-top
test-smoke-top:
	@scripts/run_test smoke-top 600 sh -c 'mkdir -p $(TOP_BUILD) && echo "stand-ins: $(or $(TOP_STUBS),none)" && \
	  $(call smoke_elab,$(TOP_SRC),$(TOP_BUILD)/elab.v) && \
	  iverilog -g2012 -o $(TOP_BUILD)/smoke.vvp $(SMOKE_MODELS) $(TOP_BUILD)/elab.v sim/top/tb_jc_top_smoke.sv && \
	  vvp -n $(TOP_BUILD)/smoke.vvp +ecp5_pll_lock_ns=2000 | tee $(TOP_BUILD)/smoke.out && \
	  grep -q "^PASS" $(TOP_BUILD)/smoke.out'

TESTS += smoke-top-bad
test-smoke-top-bad:
	@scripts/run_test smoke-top-bad 600 sh -c 'mkdir -p $(TOP_BUILD)/bad && \
	  sed "s/assign cor_data    = .0;/assign cor_data    = 2\x27bx0;/" sim/stub/jc_cor_tx.sv > $(TOP_BUILD)/bad/jc_cor_tx.sv && \
	  ! cmp -s sim/stub/jc_cor_tx.sv $(TOP_BUILD)/bad/jc_cor_tx.sv && \
	  $(call smoke_elab,$(filter-out %/jc_cor_tx.sv,$(TOP_SRC)) $(TOP_BUILD)/bad/jc_cor_tx.sv,$(TOP_BUILD)/bad/elab.v) && \
	  iverilog -g2012 -o $(TOP_BUILD)/bad/smoke.vvp $(SMOKE_MODELS) $(TOP_BUILD)/bad/elab.v sim/top/tb_jc_top_smoke.sv && \
	  { vvp -n $(TOP_BUILD)/bad/smoke.vvp +ecp5_pll_lock_ns=2000 > $(TOP_BUILD)/bad/smoke.out; \
	    ! grep -q "^PASS" $(TOP_BUILD)/bad/smoke.out; } && grep -m1 "^FAIL" $(TOP_BUILD)/bad/smoke.out'

# MODEL PORTS
# Every model must have exactly the ports and parameters of its cell in the
# Yosys ECP5 library. A copy with a renamed port must fail.
TESTS += ecp5-ports
test-ecp5-ports:
	@scripts/run_test ecp5-ports 60 sh -c '$(PYTHON) scripts/check_model_ports.py \
	  $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) && mkdir -p $(ECP5_SIM)/bad && \
	  sed "s/ALIGNWD/ALIGN/g" sim/ecp5/CLKDIVF.sv > $(ECP5_SIM)/bad/CLKDIVF.sv && \
	  ! $(PYTHON) scripts/check_model_ports.py $(ECP5_SIM)/bad/CLKDIVF.sv'
