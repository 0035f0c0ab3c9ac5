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

# CORRELATOR SHARE UNIT
# Two group sides against a correlator of its own per group. The faulty
# copies are built without the unit's own assertions, so that the faults are
# shown by the testbench's checks.
SHARE_TB  := $(BUILD)/sharetest/share
SHARE_RTL := $(filter-out rtl/group/jc_group_share.sv,$(GROUP_RTL))

TESTS += tb-group-share
test-tb-group-share:
	@scripts/run_test tb-group-share 300 sh -c 'mkdir -p $(SHARE_TB) && \
	  { verilator $(VERILATOR_SIM_FLAGS) $(SHARE_RTL) rtl/group/jc_group_share.sv sim/group/tb_group_share.sv \
	    --top-module tb_group_share -Mdir $(SHARE_TB)/obj -o tb > $(SHARE_TB)/build.log 2>&1 || \
	    { tail -n 30 $(SHARE_TB)/build.log; exit 1; }; } && $(SHARE_TB)/obj/tb'

TESTS += tb-group-share-bad
test-tb-group-share-bad:
	@scripts/run_test tb-group-share-bad 600 sh -c 'mkdir -p $(SHARE_TB) && \
	  $(PYTHON) scripts/unit_mutants.py share write rtl/group/jc_group_share.sv $(SHARE_TB)/mutants.sv && \
	  { verilator $(VERILATOR_SIM_FLAGS) +define+SYNTHESIS $(SHARE_RTL) $(SHARE_TB)/mutants.sv sim/group/tb_group_share.sv \
	    --top-module tb_group_share -Mdir $(SHARE_TB)/bad -o tb > $(SHARE_TB)/bad.log 2>&1 || \
	    { tail -n 30 $(SHARE_TB)/bad.log; exit 1; }; } && \
	  $(PYTHON) scripts/unit_mutants.py share run $(SHARE_TB)/bad/tb $(SHARE_TB)/logs'
