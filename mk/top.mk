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
