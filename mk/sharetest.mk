# COLLECTOR PLANTED FAULTS
# Every collector fault of scripts/unit_mutants.py sits in one build behind a
# selector, and each must be reported by the checks listed with it. The
# unchanged collector behind the same selector must pass.
COLLECT_BAD := $(BUILD)/sharetest/collect

TESTS += tb-collect-bad
test-tb-collect-bad:
	@scripts/run_test tb-collect-bad 300 sh -c 'mkdir -p $(COLLECT_BAD) && \
	  $(PYTHON) scripts/unit_mutants.py collect write rtl/top/jc_collect.sv $(COLLECT_BAD)/mutants.sv && \
	  verilator $(VERILATOR_SIM_FLAGS) rtl/common/jc_pkg.sv $(COLLECT_BAD)/mutants.sv sim/top/tb_jc_collect.sv \
	    --top-module tb_jc_collect -Mdir $(COLLECT_BAD)/obj -o tb > $(COLLECT_BAD)/build.log 2>&1 && \
	  $(PYTHON) scripts/unit_mutants.py collect run $(COLLECT_BAD)/obj/tb $(COLLECT_BAD)/logs'
