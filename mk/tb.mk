# TOP-LEVEL TESTBENCH
# One Verilator build serves every case. TOP_SRC comes from mk/top.mk, which
# is read after this file, so the prerequisites use second expansion.
TB_BUILD := $(BUILD)/tb
TB_BIN   := $(TB_BUILD)/obj/Vtb_top
TB_SV    := tb/top/tb_regs_pkg.sv tb/top/tb_top.sv
TB_CPP   := tb/top/tb_bench.cpp tb/top/tb_traffic.cpp
TB_HDR   := tb/top/tb_bench.h
TB_SEED  ?= 1
TB_JOBS  ?= 4

# TB_STAND_INS names units to replace by their sim/stub stand-ins, for a unit
# whose RTL is in the tree but does not yet fit the top level.
TB_STAND_INS ?=
TB_STUB_link  := rtl/link/jc_link_pkg.sv sim/stub/jc_link_rx.sv
TB_STUB_group := rtl/group/jc_group_pkg.sv sim/stub/jc_group.sv sim/stub/jc_group_share.sv
TB_STUB_est   := rtl/est/jc_est_pkg.sv rtl/est/jc_rls_pkg.sv sim/stub/jc_rls.sv sim/stub/jc_rls_pipe.sv \
  sim/stub/jc_extract.sv sim/stub/jc_extract_queue.sv
TB_STUB_out   := rtl/out/jc_out_pkg.sv sim/stub/jc_cor_tx.sv sim/stub/jc_udp_tx.sv
TB_STUB_ctl   := rtl/ctl/jc_ctl_pkg.sv sim/stub/jc_ctl.sv
TB_TOP_ALL = $(filter-out $(foreach u,$(TB_STAND_INS),rtl/$(u)/%),$(TOP_SRC)) \
  $(foreach u,$(TB_STAND_INS),$(TB_STUB_$(u)))
TB_TOP_SRC = $(filter %_pkg.sv,$(TB_TOP_ALL)) $(filter-out %_pkg.sv,$(TB_TOP_ALL))
TB_STUBS = $(filter sim/stub/%,$(TB_TOP_SRC))
space := $(subst ,, )
comma := ,

# The tracker model joins the build once its sources are in the tree.
TB_TRACKER := $(if $(wildcard model/src/tracker/tracker.h),-DTB_TRACKER_MODEL)

# TB_RTL_PROBES lets the testbench reach RTL signals that the netlist shell
# does not carry.
TB_VFLAGS := --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) +define+TB_RTL_PROBES \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS "-O1 -std=c++17 -I$(abspath model/src) -I$(abspath tb/top) $(TB_TRACKER)" \
  '+define+TB_STAND_INS="$(or $(subst $(space),$(comma),$(notdir $(TB_STUBS))),none)"'  \
  -LDFLAGS "$(abspath $(MODEL_LIB))"
TB_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.SECONDEXPANSION:
$(TB_BIN): $$(addprefix sim/ecp5/,$$(addsuffix .sv,$$(ECP5_MODELS))) $$(TB_TOP_SRC) $(TB_SV) $(TB_CPP) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(TB_BUILD)
	@echo "testbench stand-ins: $(or $(TB_STUBS),none)"
	verilator $(TB_VFLAGS) sim/ecp5/ecp5.vlt $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) \
	  $(TB_TOP_SRC) $(TB_SV) $(abspath $(TB_CPP)) --top-module tb_top -Mdir $(TB_BUILD)/obj -o Vtb_top \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

.PHONY: tb-build
tb-build: $(TB_BIN)

# CI CASES
TB_CASES := tb_smoke tb_stall tb_drift tb_corrupt \
  tb_crc_mid_group tb_large_lag tb_idle_1ms tb_slip_data_lane tb_slip_frame_lane tb_clock_gap \
  tb_reset_link tb_reset_est tb_reset_cor tb_reset_eth tb_reset_ctl tb_relock_worst_phase \
  tb_cfg_every_window tb_cfg_double_commit tb_history_dump tb_setting_mid_job \
  tb_slip_skew_range tb_reset_eth_setting tb_cor_late \
  tb_burst_excite tb_lag_limit tb_slip_skew_range_late tb_relock_header_errors

TESTS += $(TB_CASES)
$(addprefix test-,$(TB_CASES)): test-%: $(TB_BIN)
	@scripts/run_test $* 600 $(TB_BIN) +case=$* $(TB_RUN_FLAGS)

# LAG MOVE
# The checker self-test runs both lag move cases on records of the model's
# estimator, and plants each lag move check.
TESTS += tb_lag_move
test-tb_lag_move: $(TB_BIN)
	@scripts/run_test tb_lag_move 600 $(TB_BIN) +case=tb_lag_move $(TB_RUN_FLAGS)

TB_MOVE_SELFTEST := $(TB_BUILD)/selftest/tb_lag_move_checker

$(TB_MOVE_SELFTEST): tb/top/tb_lag_move_selftest.cpp $(TB_CPP) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_CXXFLAGS) $(TB_TRACKER) -Itb/top -I$(shell verilator --getenv VERILATOR_ROOT)/include/vltstd \
	  tb/top/tb_lag_move_selftest.cpp $(TB_CPP) $(MODEL_LIB) -o $@

TESTS += tb_lag_move_checker
test-tb_lag_move_checker: $(TB_MOVE_SELFTEST)
	@scripts/run_test tb_lag_move_checker 300 $(TB_MOVE_SELFTEST)

# The same moves with the default hold of 16 windows and 84 events, about
# 60 records released after the hold on every chain.
.PHONY: tb-lag-move-long
tb-lag-move-long: $(TB_BIN)
	@mkdir -p $(BUILD)/runs
	$(TB_BIN) +case=tb_lag_move_long $(TB_RUN_FLAGS) > $(BUILD)/runs/tb-lag-move-long.txt 2>&1; \
	  status=$$?; grep -E "chains moved|^(PASS|FAIL) " $(BUILD)/runs/tb-lag-move-long.txt; exit $$status

RELEASE += tb-lag-move-long

# PLANTED EXPECTATIONS
# Every check must pass on its clean case and fail with its expectation
# planted wrong.
TB_PLANTS := \
  tb_smoke:dfr_header,dfr_rows,dfr_outcome,dfr_order,job_present,job_done,job_missing,records,record_flags,record_job,est_model,cor_frame,cor_gap,cor_fresh,cor_repeat,cor_missing,cor_event,cor_latency,cor_centre,udp_wire,udp_frame,udp_address,udp_counter,udp_raw,udp_raw_count,udp_estimates,udp_estimate_count,spi_id,spi_configure,cfg_write,cfg_commit \
  tb_cfg_every_window:cfg_consistent \
  tb_cfg_every_window:cfg_order \
  tb_corrupt:dfr_missing \
  tb_crc_mid_group:job_offer \
  tb_clock_gap:link_loss,relock_time,resume \
  tb_large_lag:job_lag,skip_count \
  tb_idle_1ms:idle_state \
  tb_cfg_double_commit:cfg_double_commit \
  tb_history_dump:history,history_newest \
  tb_reset_est:reset_refused,reset_recovery \
  tb_reset_ctl:reset_first_access \
  tb_relock_worst_phase:worst_phase \
  tb_setting_mid_job:setting_delivery,setting_seen,setting_kept,setting_edge \
  tb_setting_mid_job:est_model,setting_kept@setting_now \
  tb_setting_mid_job:est_model,setting_kept@setting_late \
  tb_cfg_every_window:est_model@row_parity \
  tb_slip_skew_range:link_loss,relock_time,resume,range_flip \
  tb_slip_skew_range_late:link_loss,relock_time,resume,range_flip \
  tb_relock_header_errors:relock_time,resume,range_flip,noise_phase \
  tb_reset_eth_setting:udp_setting_offered,udp_setting_mid_write,udp_setting_kept,eth_first_access,udp_raw_settings \
  tb_reset_eth_setting:udp_setting_kept@eth_copy_reset \
  tb_cor_late:cor_late_marked,cor_late_inside \
  tb_cor_late:cor_late_marked@late_symbol_end \
  tb_reset_cor:reset_leaves@leaf_late \
  tb_smoke:excite_updated \
  tb_burst_excite:excite_updated

# The lag limit's checks, run as a test of their own.
TB_PLANTS_LAG := tb_lag_limit:lag_limit,lag_at_limit

TESTS += tb_plant_lag_limit
test-tb_plant_lag_limit: $(TB_BIN)
	@CLEAN_LOGS=$(BUILD)/logs scripts/run_test tb_plant_lag_limit 300 tb/top/plant.sh $(TB_BIN) $(TB_BUILD)/plant $(TB_PLANTS_LAG)

# SPI FRAMES CUT BY A RESET
# The case has its own rule and plant run, apart from the TB_CASES rule and
# tb_plant, so that a miss of this case leaves tb_plant's verdict on the
# others intact. It still joins TB_CASES for coverage and the netlist runs.
TB_CASES += tb_spi_cut
TB_PLANTS_CUT := tb_spi_cut:spi_cut_reset,spi_cut_rest,spi_cut_held,spi_cut_first,spi_cut_later,spi_cut_next

TESTS += tb_spi_cut tb_plant_spi_cut
test-tb_spi_cut: $(TB_BIN)
	@scripts/run_test tb_spi_cut 600 $(TB_BIN) +case=tb_spi_cut $(TB_RUN_FLAGS)

test-tb_plant_spi_cut: $(TB_BIN)
	@CLEAN_LOGS=$(BUILD)/logs scripts/run_test tb_plant_spi_cut 300 tb/top/plant.sh $(TB_BIN) $(TB_BUILD)/plant $(TB_PLANTS_CUT)

# PLANTED RTL
# An entry ending in @NAME runs its case on a testbench built from a copy of
# the RTL in which tests/cases/tb_planted_NAME.sed plants a fault. The script
# must change exactly one file.
TB_PLANTED := $(TB_BUILD)/planted
TB_RTL_PLANTS := $(sort $(foreach p,$(TB_PLANTS),$(if $(findstring @,$(p)),$(lastword $(subst @, ,$(p))))))

$(TB_PLANTED)/%/obj/Vtb_top: tests/cases/tb_planted_%.sed $$(addprefix sim/ecp5/,$$(addsuffix .sv,$$(ECP5_MODELS))) \
  $$(TB_TOP_SRC) $(TB_SV) $(TB_CPP) $(TB_HDR) $(MODEL_LIB)
	@rm -rf $(TB_PLANTED)/$* && mkdir -p $(TB_PLANTED)/$*
	@for f in $(TB_TOP_SRC); do mkdir -p $(TB_PLANTED)/$*/$$(dirname $$f); sed -f $< $$f > $(TB_PLANTED)/$*/$$f; done
	@changed=0; for f in $(TB_TOP_SRC); do cmp -s $$f $(TB_PLANTED)/$*/$$f || changed=$$((changed+1)); done; \
	  [ $$changed -eq 1 ] || { echo "$< changed $$changed files, expected 1"; exit 1; }
	verilator $(TB_VFLAGS) sim/ecp5/ecp5.vlt $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) \
	  $(addprefix $(TB_PLANTED)/$*/,$(TB_TOP_SRC)) $(TB_SV) $(abspath $(TB_CPP)) --top-module tb_top \
	  -Mdir $(TB_PLANTED)/$*/obj -o Vtb_top > $(TB_PLANTED)/$*/verilator.log 2>&1 \
	  || { tail -40 $(TB_PLANTED)/$*/verilator.log; exit 1; }

TESTS += tb_plant
test-tb_plant: $(TB_BIN) $(foreach p,$(TB_RTL_PLANTS),$(TB_PLANTED)/$(p)/obj/Vtb_top)
	@CLEAN_LOGS=$(BUILD)/logs scripts/run_test tb_plant 900 tb/top/plant.sh $(TB_BIN) $(TB_BUILD)/plant $(TB_PLANTS)

# FOUR-STATE RUN
# Icarus cannot read the unit sources, so Yosys elaborates the top level to
# plain Verilog first and the ECP5 cells stay as their sim/ecp5 models. Every
# output is checked in each reset that holds it and in the first cycle after.
# Three planted runs must fail: one that samples from time zero, before any
# reset, and two RTL copies whose sed script leaves one output's register
# without its reset (the script's name is the output that must show X).
TB_X := $(TB_BUILD)/icarus
TB_X_PLANTS := $(patsubst tests/cases/tb_xcheck_planted_%.sed,%,$(wildcard tests/cases/tb_xcheck_planted_*.sed))
TB_X_VVP = iverilog -g2012 -o $(2) -s tb_xcheck tb/top/tb_xcheck.v $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) $(1)

$(TB_X)/jc_top_rtl.v: $$(TOP_SRC)
	@mkdir -p $(dir $@)
	$(call smoke_elab,$(TOP_SRC),$@)

$(TB_X)/xcheck.vvp: $(TB_X)/jc_top_rtl.v tb/top/tb_xcheck.v
	$(call TB_X_VVP,$<,$@)

$(TB_X)/planted/%/xcheck.vvp: tests/cases/tb_xcheck_planted_%.sed $$(TOP_SRC) tb/top/tb_xcheck.v
	@rm -rf $(TB_X)/planted/$* && mkdir -p $(TB_X)/planted/$*
	@for f in $(TOP_SRC); do mkdir -p $(TB_X)/planted/$*/$$(dirname $$f); sed -f $< $$f > $(TB_X)/planted/$*/$$f; done
	@changed=0; for f in $(TOP_SRC); do cmp -s $$f $(TB_X)/planted/$*/$$f || changed=$$((changed+1)); done; \
	  [ $$changed -eq 1 ] || { echo "$< changed $$changed files, expected 1"; exit 1; }
	$(call smoke_elab,$(addprefix $(TB_X)/planted/$*/,$(TOP_SRC)),$(TB_X)/planted/$*/jc_top_rtl.v)
	$(call TB_X_VVP,$(TB_X)/planted/$*/jc_top_rtl.v,$@)

TESTS += tb_xcheck
test-tb_xcheck:
	@scripts/run_test tb_xcheck 600 sh -c '$(MAKE) --no-print-directory $(TB_X)/xcheck.vvp \
	    $(foreach p,$(TB_X_PLANTS),$(TB_X)/planted/$(p)/xcheck.vvp) && \
	  vvp -n $(TB_X)/xcheck.vvp +ecp5_pll_lock_ns=2000 | tee $(TB_X)/clean.out && grep -q "^PASS" $(TB_X)/clean.out && \
	  vvp -n $(TB_X)/xcheck.vvp +ecp5_pll_lock_ns=2000 +from_zero +end_us=3 > $(TB_X)/planted.out; \
	  grep -q "^FAIL running" $(TB_X)/planted.out && ! grep -q "^PASS\|^CUT" $(TB_X)/planted.out && \
	  echo "planted: sampling from time zero fails as it must" && grep -m 2 "^FAIL" $(TB_X)/planted.out && \
	  [ -n "$(TB_X_PLANTS)" ] && for p in $(TB_X_PLANTS); do \
	    vvp -n $(TB_X)/planted/$$p/xcheck.vvp +ecp5_pll_lock_ns=2000 +end_us=12 > $(TB_X)/planted/$$p/run.out; \
	    grep -q "^FAIL in reset $$p is" $(TB_X)/planted/$$p/run.out && ! grep -q "^PASS\|^CUT" $(TB_X)/planted/$$p/run.out && \
	    echo "planted $$p: caught" && grep -m 1 "^FAIL in reset $$p is" $(TB_X)/planted/$$p/run.out && \
	    { grep -m 1 "^FAIL first cycle $$p is" $(TB_X)/planted/$$p/run.out || true; } || exit 1; done'

# RELEASE RUNS
# tb-full runs four DDDSU periods at full load and records the worst
# correction latency and the peak estimator backlog.
.PHONY: tb-full tb-coverage
tb-full: $(TB_BIN)
	@mkdir -p $(BUILD)/runs
	$(TB_BIN) +case=tb_full $(TB_RUN_FLAGS) | tee $(BUILD)/runs/tb-full.txt; \
	  grep -E "worst latency|^(PASS|FAIL) " $(BUILD)/runs/tb-full.txt

# tb-full-excite is the same run with exciting windows, so that every job
# has its extraction results beside the next job.
.PHONY: tb-full-excite
tb-full-excite: $(TB_BIN)
	@mkdir -p $(BUILD)/runs
	$(TB_BIN) +case=tb_full_excite $(TB_RUN_FLAGS) > $(BUILD)/runs/tb-full-excite.txt 2>&1; \
	  status=$$?; grep -E "worst latency|^(PASS|FAIL) " $(BUILD)/runs/tb-full-excite.txt; exit $$status

# tb-coverage builds the testbench with line coverage, runs every CI case and
# both full runs, and requires 90% of the RTL's lines. tb_full_excite is the
# only run in which the estimators update, so without it the update and
# extraction lines count as missed. It fails its latency checks (README known
# issues), so the verdict of a case does not stop the count, but every case
# must run to its verdict and leave its data file.
TB_COV := $(BUILD)/tb-cov
TB_COV_CASES := $(TB_CASES) tb_full tb_full_excite

$(TB_COV)/obj/Vtb_top: $$(addprefix sim/ecp5/,$$(addsuffix .sv,$$(ECP5_MODELS))) $$(TB_TOP_SRC) $(TB_SV) $(TB_CPP) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(TB_COV)
	verilator $(TB_VFLAGS) --coverage-line sim/ecp5/ecp5.vlt $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) \
	  $(TB_TOP_SRC) $(TB_SV) $(abspath $(TB_CPP)) --top-module tb_top -Mdir $(TB_COV)/obj -o Vtb_top \
	  > $(TB_COV)/verilator.log 2>&1 || { tail -40 $(TB_COV)/verilator.log; exit 1; }

tb-coverage: $(TB_COV)/obj/Vtb_top
	@mkdir -p $(TB_COV)/data $(BUILD)/runs
	rm -f $(TB_COV)/data/*.dat $(TB_COV)/data/*.out
	echo $(TB_COV_CASES) | tr ' ' '\n' | xargs -P 2 -I{} sh -c '$(TB_COV)/obj/Vtb_top +case={} $(TB_RUN_FLAGS) \
	  +verilator+coverage+file+$(TB_COV)/data/{}.dat > $(TB_COV)/data/{}.out 2>&1; true'
	@missing=0; for c in $(TB_COV_CASES); do \
	  verdict=$$(grep -E "^(PASS|FAIL) $$c$$" $(TB_COV)/data/$$c.out); \
	  if [ -s $(TB_COV)/data/$$c.dat ] && [ -n "$$verdict" ]; then echo "$$verdict"; \
	  else echo "NOT RUN $$c"; missing=1; fi; done; exit $$missing
	verilator_coverage --write-info $(TB_COV)/coverage.info $(TB_COV)/data/*.dat
	@$(PYTHON) tb/top/coverage.py $(TB_COV)/coverage.info > $(BUILD)/runs/tb-coverage.txt; \
	  status=$$?; cat $(BUILD)/runs/tb-coverage.txt; exit $$status

RELEASE += tb-full tb-full-excite tb-coverage

# The coverage report must fail on an info file with one line hit in two.
TESTS += tb_coverage_report
test-tb_coverage_report:
	@mkdir -p $(TB_BUILD)
	@printf 'SF:rtl/link/a.sv\nDA:1,3\nDA:2,0\nend_of_record\n' > $(TB_BUILD)/half.info
	@printf 'SF:rtl/link/a.sv\nDA:1,3\nDA:2,1\nend_of_record\nSF:tb/top/tb_top.sv\nDA:1,0\nend_of_record\n' > $(TB_BUILD)/full.info
	@scripts/run_test tb_coverage_report 60 sh -c '$(PYTHON) tb/top/coverage.py $(TB_BUILD)/full.info && \
	  ! $(PYTHON) tb/top/coverage.py $(TB_BUILD)/half.info && ! $(PYTHON) tb/top/coverage.py /dev/null'

# CHECKER SELF-TEST
# The checks that wait for units still missing from the top level run here on
# outputs made from the model: each passes clean and fails planted.
TB_SELFTEST := $(TB_BUILD)/selftest/tb_checker

$(TB_SELFTEST): tb/top/tb_bench_selftest.cpp $(TB_CPP) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_CXXFLAGS) $(TB_TRACKER) -Itb/top -I$(shell verilator --getenv VERILATOR_ROOT)/include/vltstd \
	  tb/top/tb_bench_selftest.cpp $(TB_CPP) $(MODEL_LIB) -o $@

TESTS += tb_checker
test-tb_checker: $(TB_SELFTEST)
	@scripts/run_test tb_checker 300 $(TB_SELFTEST)
