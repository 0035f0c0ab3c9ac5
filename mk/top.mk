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
