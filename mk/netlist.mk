# TOP-LEVEL TESTBENCH ON THE NETLIST
# A top-level case runs on the design as Yosys reads it, in place of the RTL.
# The case is tb_large_lag and not tb_smoke, because tb_smoke's windows are
# unrelated noise and every fit in it is void, so its est_model check passes
# even with the extraction result disconnected. tb_large_lag is as short and
# its records carry real estimates. TOP_SRC, ECP5_MODELS and the testbench's
# variables come from mk/top.mk and mk/tb.mk, which are read after this file,
# so the rules use second expansion and the recipes recursive variables.
.SECONDEXPANSION:

NET_BUILD := $(BUILD)/netlist
NET_JOBS  ?= 2
NET_CASE  ?= tb_large_lag

# The testbench samples these internal buses. Each one becomes an output port
# of the netlist before it is written, and tb/top/jc_top_shell.sv maps the
# ports back to the names the testbench reaches, so the run does not depend on
# the names that survive synthesis. A probe that is missing stops Yosys.
NET_PROBES := est_clk ctl_clk est_rst_n ctl_rst_n cor_rst_n eth_rst_n dfr link_stat \
  job job_valid job_ready job_done cfg_ack cfg_chain cfg_row rec rec_valid \
  cor_clk eth_clk eth_locked est_cfg udp_cfg cor_stat
# Probes inside units are renamed after they are brought out, with each dot
# made an underscore, because the shell cannot connect a port whose name
# holds a dot.
NET_UNIT_PROBES := ctl.eth_cfg_bus.req ctl.eth_write ctl.cor_late ctl.tdd_untimed \
  ctl.regs.eth_ok ctl.regs.bus_write udp_tx.est_enable udp_tx.raw_enable udp_tx.raw_chain
NET_EXPOSE := $(foreach p,$(NET_PROBES) $(NET_UNIT_PROBES),select -assert-count 1 jc_top/w:$(p);) \
  expose $(addprefix jc_top/w:,$(NET_PROBES) $(NET_UNIT_PROBES)); \
  cd jc_top; $(foreach p,$(NET_UNIT_PROBES),rename $(p) $(subst .,_,$(p));) cd ..

# The extraction unit's result register is cut into an output and an input
# port, which the shell joins again. With +netlist_plant the shell flips the
# gain's LSB on the way, so a planted run of the same build must fail
# est_model. The cut needs the register's own name on the flip-flops' outputs,
# which holds after proc and opt_clean but not in the mapped netlist. Cutting
# an alias of it (ext_res) leaves the register open and ties the alias to the
# new input.
NET_CUT := select -assert-count 1 jc_top/w:extraction.res; expose -cut -sep _ jc_top/w:extraction.res; \
  cd jc_top; rename extraction.res ext_res_o; rename extraction.res_i ext_res_i; cd ..

NET_PKG   = rtl/common/jc_pkg.sv rtl/link/jc_link_pkg.sv rtl/est/jc_est_pkg.sv rtl/est/jc_rls_pkg.sv rtl/out/jc_out_pkg.sv
NET_TB    = $(NET_PKG) tb/top/jc_top_shell.sv $(TB_SV)

# The netlist makes about 70 MB of C++. GCC's full redundancy elimination
# takes most of its compile time at -O1 for no gain in run time, so it is
# turned off, and the run-once code is built without optimization.
NET_VFLAGS = --binary --timing --timescale 1ns/1ps -j $(NET_JOBS) +define+TB_SIDE_PROBES \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS "-std=c++17 -fno-tree-fre -I$(abspath model/src) -I$(abspath tb/top) $(TB_TRACKER)" \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
  '+define+TB_STAND_INS="$(or $(subst $(space),$(comma),$(notdir $(TOP_STUBS))),none)"' \
  -LDFLAGS "$(abspath $(MODEL_LIB))"

# net_build,DIR,CELL MODELS: the testbench on DIR/jc_top_net.v
define net_build
	verilator $(NET_VFLAGS) sim/ecp5/ecp5.vlt $(2) $(NET_TB) $(1)/jc_top_net.v $(abspath $(TB_CPP)) \
	  --top-module tb_top -Mdir $(1)/obj -o Vtb_top > $(1)/verilator.log 2>&1 || { tail -40 $(1)/verilator.log; exit 1; }
endef

# ELABORATED NETLIST
# Processes and hierarchy as synthesis reads them, before any optimization.
# bwmuxmap is needed because write_verilog leaves the masked writes' $bwmux
# cells, which Verilator does not know. The device cells in the RTL (carry
# chains, multipliers, clock and I/O cells) stay as cells and take the
# project's own models.
NET_ELAB := $(NET_BUILD)/elab

$(NET_ELAB)/jc_top_net.v: $$(TOP_SRC) mk/netlist.mk
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(NET_ELAB)/yosys.log -p "read_slang -v $(ECP5_LIB) $(TOP_SRC) --top jc_top; \
	  proc; flatten; bwmuxmap; opt_clean; $(NET_EXPOSE); $(NET_CUT); rename jc_top jc_top_net; \
	  write_verilog -noattr $@"

$(NET_ELAB)/obj/Vtb_top: $(NET_ELAB)/jc_top_net.v $$(NET_TB) $$(TB_CPP) $$(TB_HDR) $$(MODEL_LIB) \
  $$(addprefix sim/ecp5/,$$(addsuffix .sv,$$(ECP5_MODELS)))
	$(call net_build,$(NET_ELAB),$(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))))

# net_run,DIR: the clean and the planted run side by side. The clean run
# must pass every check, the planted one must fail est_model.
define net_run
	{ $(1)/obj/Vtb_top +case=$(NET_CASE) $(TB_RUN_FLAGS) > $(1)/clean.log 2>&1 & \
	  $(1)/obj/Vtb_top +case=$(NET_CASE) $(TB_RUN_FLAGS) +netlist_plant > $(1)/planted.log 2>&1; \
	  planted=$$?; wait $$!; clean=$$?; \
	  grep -E "^(PASS|FAIL) " $(1)/clean.log; tail -n 2 $(1)/clean.log; \
	  echo "planted run: exit $$planted, $$(grep -c "^FAIL est_model" $(1)/planted.log) est_model failure line"; \
	  grep -A2 "^FAIL est_model" $(1)/planted.log | head -3; \
	  test $$clean = 0 && grep -q "^PASS $(NET_CASE)$$" $(1)/clean.log && \
	  test $$planted != 0 && grep -q "^FAIL est_model" $(1)/planted.log; }
endef

TESTS += tb_netlist_elab
test-tb_netlist_elab: $$(MODEL_LIB)
	@scripts/run_test tb_netlist_elab 600 sh -c 'rm -f $(NET_ELAB)/jc_top_net.v && \
	  $(MAKE) --no-print-directory $(NET_ELAB)/obj/Vtb_top && $(call net_run,$(NET_ELAB))'

# MAPPED NETLIST
# Every probe port must have a driver in the mapped netlist
# (scripts/check_driven.py): a register that synthesis removed would leave its
# port open, and the testbench would read a constant without a word.
# synth_ecp5 as flow/synth.sh runs it, after the same proc, flatten and
# opt_clean that it starts with itself. The probes and the cut are made before
# synthesis, because several probes (job_valid, job_done, cfg_ack, rec_valid)
# keep no name in the mapped netlist. Their unused bits then stay in the
# netlist and no optimization crosses the cut, so the cell counts are compared
# with flow/synth.sh's in the run record.
NET_MAPPED := $(NET_BUILD)/mapped

$(NET_MAPPED)/jc_top.json: $$(TOP_SRC)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(NET_MAPPED)/yosys.log -p "read_slang -v $(ECP5_LIB) $(TOP_SRC) --top jc_top; \
	  proc; flatten; opt_clean; $(NET_EXPOSE); $(NET_CUT); \
	  synth_ecp5 -nowidelut -top jc_top -run begin:map_ffs; \
	  dfflegalize -minsrst 256 -cell \$$_DFF_?_ 01 -cell \$$_DFF_?P?_ r -cell \$$_SDFF_?P?_ r -cell \$$_DFFE_??_ 01 -cell \$$_DFFE_?P??_ r -cell \$$_SDFFE_?P??_ r -cell \$$_DLATCH_?_ x; \
	  synth_ecp5 -nowidelut -top jc_top -run map_ffs: -json $@; tee -q -o $(NET_MAPPED)/stat.txt stat"
	$(PYTHON) scripts/check_driven.py $@ jc_top || { rm -f $@; exit 1; }

$(NET_MAPPED)/jc_top_net.v: $(NET_MAPPED)/jc_top.json
	TMPDIR=/tmp yosys -q -l $(NET_MAPPED)/write.log -p "read_json $<; rename jc_top jc_top_net; write_verilog -noattr $@"

# The installed Yosys models every mapped cell except the block RAM (a black
# box in cells_sim.v) and the I/O, clock and multiplier cells, which take the
# project's own models. Its common and carry files are read in place of
# cells_sim.v to leave that black box out, and NO_INCLUDES skips the
# technology-mapping wrappers that cells_sim.v would otherwise read twice. The
# three tristate pads stay as generic $_TBUF_ cells, modelled in simcells.v.
NET_YOSYS_SIM := /usr/local/share/yosys/ecp5
NET_MAPPED_MODELS := +define+NO_INCLUDES $(NET_YOSYS_SIM)/common_sim.vh $(NET_YOSYS_SIM)/ccu2c_sim.vh \
  /usr/local/share/yosys/simcells.v \
  $(addprefix sim/ecp5/,EHXPLLL.sv ECLKSYNCB.sv CLKDIVF.sv IDDRX2F.sv DELAYF.sv ODDRX1F.sv MULT18X18D.sv DP16KD.sv DCCA.sv)

$(NET_MAPPED)/obj/Vtb_top: $(NET_MAPPED)/jc_top_net.v $$(NET_TB) $$(TB_CPP) $$(TB_HDR) $$(MODEL_LIB) \
  $(filter-out +%,$(NET_MAPPED_MODELS))
	$(call net_build,$(NET_MAPPED),$(NET_MAPPED_MODELS))

.PHONY: tb-netlist
tb-netlist: $(NET_MAPPED)/obj/Vtb_top
	@mkdir -p $(BUILD)/runs
	@grep -E "^ +[0-9]+ +(cells|[A-Z][A-Z0-9_]+)$$" $(NET_MAPPED)/stat.txt
	@$(call net_run,$(NET_MAPPED)) > $(BUILD)/runs/tb-netlist.txt 2>&1; status=$$?; \
	  cat $(BUILD)/runs/tb-netlist.txt; exit $$status

RELEASE += tb-netlist

# SMOKE CASE ON THE MAPPED NETLIST
# The same build runs tb_smoke. Its fits are void, so the extraction plant
# does not show in it. Its planted run instead plants the expectation of every
# check that the CI plant list gives tb_smoke, and each one must pass clean
# and fail planted on the netlist, as tb_plant requires on the RTL.
NET_SMOKE := $(NET_BUILD)/smoke

.PHONY: tb-netlist-smoke
tb-netlist-smoke: $(NET_MAPPED)/obj/Vtb_top
	@mkdir -p $(BUILD)/runs
	@{ tb/top/plant.sh $(NET_MAPPED)/obj/Vtb_top $(NET_SMOKE) $(filter tb_smoke:%,$(TB_PLANTS)); planted=$$?; \
	  grep -E "^(PASS|FAIL) " $(NET_SMOKE)/tb_smoke.clean; tail -n 2 $(NET_SMOKE)/tb_smoke.clean; \
	  test $$planted = 0 && grep -q "^PASS tb_smoke$$" $(NET_SMOKE)/tb_smoke.clean; } \
	  > $(BUILD)/runs/tb-netlist-smoke.txt 2>&1; status=$$?; cat $(BUILD)/runs/tb-netlist-smoke.txt; exit $$status

RELEASE += tb-netlist-smoke

# EVERY CI CASE ON THE MAPPED NETLIST
# The same build runs each top-level CI case with the flags of its RTL run. A
# case passes when it ends normally with its PASS line.
NET_CASES := $(NET_BUILD)/cases

.PHONY: tb-netlist-cases
net-case-%: $(NET_MAPPED)/obj/Vtb_top
	@mkdir -p $(NET_CASES)
	@timeout 3600 $(NET_MAPPED)/obj/Vtb_top +case=$* $(TB_RUN_FLAGS) > $(NET_CASES)/$*.log 2>&1; rc=$$?; \
	  if [ $$rc = 0 ] && grep -q "^PASS $*$$" $(NET_CASES)/$*.log; then echo "PASS $*" > $(NET_CASES)/$*.result; \
	  else echo "FAIL $* (exit $$rc)" > $(NET_CASES)/$*.result; fi; cat $(NET_CASES)/$*.result

tb-netlist-cases: $$(addprefix net-case-,$$(TB_CASES))
	@mkdir -p $(BUILD)/runs
	@cat $(addprefix $(NET_CASES)/,$(addsuffix .result,$(TB_CASES))) > $(BUILD)/runs/tb-netlist-cases.txt; \
	  echo "$$(grep -c '^PASS' $(BUILD)/runs/tb-netlist-cases.txt) of $(words $(TB_CASES)) cases passed on the mapped netlist" \
	  >> $(BUILD)/runs/tb-netlist-cases.txt; cat $(BUILD)/runs/tb-netlist-cases.txt; \
	  ! grep -q "^FAIL" $(BUILD)/runs/tb-netlist-cases.txt

RELEASE += tb-netlist-cases

# BLOCK RAM MODEL
# Tested like the other cell models, in Verilator and Icarus. A copy whose
# 36-bit read swaps its two rows must fail.
TESTS += ecp5-dp16kd
test-ecp5-dp16kd:
	@scripts/run_test ecp5-dp16kd 300 sh -c 'mkdir -p $(ECP5_SIM)/bad && \
	  $(PYTHON) scripts/check_model_ports.py sim/ecp5/DP16KD.sv && \
	  verilator $(VERILATOR_SIM_FLAGS) sim/ecp5/DP16KD.sv sim/ecp5/tests/tb_dp16kd.sv --top-module tb_dp16kd \
	    -Mdir $(ECP5_SIM)/dp16kd -o tb && $(ECP5_SIM)/dp16kd/tb | tee $(ECP5_SIM)/dp16kd.out && \
	  grep -q "^PASS" $(ECP5_SIM)/dp16kd.out && \
	  iverilog -g2012 -o $(ECP5_SIM)/dp16kd.vvp sim/ecp5/DP16KD.sv sim/ecp5/tests/tb_dp16kd.sv && \
	  vvp -n $(ECP5_SIM)/dp16kd.vvp | tee $(ECP5_SIM)/dp16kd-icarus.out && grep -q "^PASS" $(ECP5_SIM)/dp16kd-icarus.out && \
	  sed "s/dob_low <= rows\[row_of(36, adb)\];/dob_low <= rows[row_of(36, adb) + 1];/" sim/ecp5/DP16KD.sv \
	    > $(ECP5_SIM)/bad/DP16KD.sv && ! cmp -s sim/ecp5/DP16KD.sv $(ECP5_SIM)/bad/DP16KD.sv && \
	  iverilog -g2012 -o $(ECP5_SIM)/bad/dp16kd.vvp $(ECP5_SIM)/bad/DP16KD.sv sim/ecp5/tests/tb_dp16kd.sv && \
	  { vvp -n $(ECP5_SIM)/bad/dp16kd.vvp > $(ECP5_SIM)/bad/dp16kd.out; \
	    ! grep -q "^PASS" $(ECP5_SIM)/bad/dp16kd.out && grep -q "^FAIL" $(ECP5_SIM)/bad/dp16kd.out; } && \
	  grep "^FAIL" $(ECP5_SIM)/bad/dp16kd.out | head -2'
