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
ECP5_MODELS := EHXPLLL ECLKSYNCB CLKDIVF IDDRX2F DELAYF ODDRX1F
ECP5_SIM    := $(BUILD)/ecp5
VERILATOR_SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style

ecp5_lower = $(shell echo $(1) | tr A-Z a-z)
ecp5_files = sim/ecp5/$(1).sv $(if $(filter IDDRX2F,$(1)),sim/ecp5/CLKDIVF.sv)

define ECP5_MODEL_TEST
TESTS += ecp5-$(call ecp5_lower,$(1))
test-ecp5-$(call ecp5_lower,$(1)):
	@scripts/run_test ecp5-$(call ecp5_lower,$(1)) 300 sh -c '\
	  verilator $(VERILATOR_SIM_FLAGS) $(call ecp5_files,$(1)) sim/ecp5/tests/tb_$(call ecp5_lower,$(1)).sv \
	    --top-module tb_$(call ecp5_lower,$(1)) -Mdir $(ECP5_SIM)/$(call ecp5_lower,$(1)) -o tb && \
	  $(ECP5_SIM)/$(call ecp5_lower,$(1))/tb +ecp5_pll_lock_ns=2000 && \
	  iverilog -g2012 -o $(ECP5_SIM)/$(call ecp5_lower,$(1)).vvp $(call ecp5_files,$(1)) \
	    sim/ecp5/tests/tb_$(call ecp5_lower,$(1)).sv && \
	  vvp -n $(ECP5_SIM)/$(call ecp5_lower,$(1)).vvp +ecp5_pll_lock_ns=2000 | tee $(ECP5_SIM)/$(call ecp5_lower,$(1)).out && \
	  grep -q "^PASS" $(ECP5_SIM)/$(call ecp5_lower,$(1)).out'
endef
$(foreach m,$(ECP5_MODELS),$(eval $(call ECP5_MODEL_TEST,$(m))))

# Two deliberately wrong copies of the models must fail their tests: the
# PLL with every output divider one larger, and the gearing with its bit order
# reversed.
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
	  grep -h "^FAIL" $(ECP5_SIM)/bad/pll.out $(ECP5_SIM)/bad/iddr.out | head -4'
