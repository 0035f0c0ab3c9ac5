# REGISTERED GROUP PORTS
# The estimator's port checks must stop its smoke testbench on a copy that
# loads rd_en a phase early.
EST_PORT_BAD := $(EST_BUILD)/port-bad

$(EST_PORT_BAD)/Vtb_rls_top: sim/est/tb_rls.cpp sim/est/tb_rls_top.sv $(EST_CELLS) $(EST_PKG) $(EST_RTL) $(EST_SEED) \
    $(EST_ROM) $(EST_TB_MODEL)
	@mkdir -p $(dir $@)
	sed "s/phase == 3.d2 \&\& mode_run/phase == 3\x27d1 \&\& mode_run/" rtl/est/jc_rls.sv > $(dir $@)jc_rls.sv
	! cmp -s rtl/est/jc_rls.sv $(dir $@)jc_rls.sv
	verilator --cc --exe --build -j 2 -Wno-fatal --public-flat-rw --top-module tb_rls_top \
	  -GSEED_FILE='"$(abspath $(EST_SEED))"' -GROM_FILE='"$(abspath $(EST_ROM))"' -Mdir $(dir $@) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath $(EST_MODEL))" \
	  $(EST_CELLS) $(EST_PKG) $(filter-out rtl/est/jc_rls.sv,$(EST_RTL)) $(dir $@)jc_rls.sv sim/est/tb_rls_top.sv \
	  $(abspath sim/est/tb_rls.cpp) $(abspath $(EST_TB_MODEL)) -o Vtb_rls_top > $(dir $@)build.log

TESTS += est-port-bad
test-est-port-bad:
	@scripts/run_test est-port-bad 300 sh -c '$(MAKE) --no-print-directory $(EST_PORT_BAD)/Vtb_rls_top || exit 1; \
	  ! $(EST_PORT_BAD)/Vtb_rls_top 4 5 > $(EST_PORT_BAD)/run.log 2>&1 || exit 1; \
	  grep -m 1 "rd_en 1 in phase 2" $(EST_PORT_BAD)/run.log'

# LUT LEVELS AT THE GROUP PORTS
# Group 5 and its wrapper with a shared core, synthesized alone, and the LUT
# levels on each side of the ports between them. Not a pass or fail check.
IF_DEPTH := $(BUILD)/interface-depth
IF_DEPTH_GROUP_RTL := rtl/common/jc_pkg.sv rtl/group/jc_group_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/group/*.sv))

.PHONY: interface-depth
interface-depth:
	@mkdir -p $(IF_DEPTH)
	TMPDIR=/tmp yosys -q -l $(IF_DEPTH)/group.log -p "read_slang --top jc_group -G GROUP=5 $(IF_DEPTH_GROUP_RTL); \
	  synth_ecp5 -top jc_group -nowidelut -json $(IF_DEPTH)/group.json"
	TMPDIR=/tmp yosys -q -l $(IF_DEPTH)/rls.log -p "read_slang -v $(EST_LIB) $(EST_PKG) $(filter-out rtl/est/jc_extract.sv,$(EST_RTL)) \
	  --top jc_rls -G GROUP=5 -G SHARED_CORE=1 -G PHASE_OFFSET=5; synth_ecp5 -top jc_rls -nowidelut -json $(IF_DEPTH)/rls.json"
	@echo "wrapper outputs"
	@$(PYTHON) scripts/lut_depth.py $(IF_DEPTH)/rls.json jc_rls to job_ready job_done rd_en rd_chain rd_ref_addr rd_fb_addr lag
	@echo "group outputs"
	@$(PYTHON) scripts/lut_depth.py $(IF_DEPTH)/group.json jc_group to job_valid job rd_ref rd_fb
	@echo "group inputs"
	@for port in job_done job_ready rd_en rd_chain rd_ref_addr rd_fb_addr; do \
	  $(PYTHON) scripts/lut_depth.py $(IF_DEPTH)/group.json jc_group from $$port || exit 1; done
	@echo "wrapper inputs"
	@for port in job_valid job rd_ref rd_fb; do \
	  $(PYTHON) scripts/lut_depth.py $(IF_DEPTH)/rls.json jc_rls from $$port || exit 1; done
