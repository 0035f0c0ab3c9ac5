# TOP-LEVEL TESTBENCH
# One Verilator build serves every case. TOP_SRC comes from mk/top.mk, which
# is read after this file, so the prerequisites use second expansion.
TB_BUILD := $(BUILD)/tb
TB_BIN   := $(TB_BUILD)/obj/Vtb_top
TB_SV    := tb/top/tb_regs_pkg.sv tb/top/tb_top.sv
TB_CPP   := tb/top/tb_bench.cpp
TB_HDR   := tb/top/tb_bench.h
TB_SEED  ?= 1
TB_JOBS  ?= 4

# The tracker model joins the build once its sources are in the tree.
TB_TRACKER := $(if $(wildcard model/src/tracker/tracker.h),-DTB_TRACKER_MODEL)

TB_VFLAGS := --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS "-O1 -std=c++17 -I$(abspath model/src) -I$(abspath tb/top) $(TB_TRACKER)" \
  -LDFLAGS "$(abspath $(MODEL_LIB))"
TB_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.SECONDEXPANSION:
$(TB_BIN): $$(addprefix sim/ecp5/,$$(addsuffix .sv,$$(ECP5_MODELS))) $$(TOP_SRC) $(TB_SV) $(TB_CPP) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(TB_BUILD)
	@echo "testbench stand-ins: $(or $(TOP_STUBS),none)"
	verilator $(TB_VFLAGS) sim/ecp5/ecp5.vlt $(addprefix sim/ecp5/,$(addsuffix .sv,$(ECP5_MODELS))) \
	  $(TOP_SRC) $(TB_SV) $(abspath $(TB_CPP)) --top-module tb_top -Mdir $(TB_BUILD)/obj -o Vtb_top \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

.PHONY: tb-build
tb-build: $(TB_BIN)

# CI CASES
TB_CASES := tb_smoke tb_stall tb_drift tb_corrupt \
  tb_crc_mid_group tb_large_lag tb_idle_1ms tb_slip_data_lane tb_slip_frame_lane tb_clock_gap \
  tb_reset_link tb_reset_est tb_reset_cor tb_reset_eth tb_reset_ctl tb_relock_worst_phase \
  tb_cfg_every_window tb_cfg_double_commit tb_history_dump

TESTS += $(TB_CASES)
$(addprefix test-,$(TB_CASES)): test-%: $(TB_BIN)
	@scripts/run_test $* 600 $(TB_BIN) +case=$* $(TB_RUN_FLAGS)

# PLANTED EXPECTATIONS
# Every check must pass on its clean case and fail with its expectation
# planted wrong.
TB_PLANTS := \
  tb_smoke:dfr_header,dfr_rows,dfr_outcome,dfr_order,job_present,job_done,job_missing,records,record_flags,record_job,est_model,cor_frame,cor_gap,cor_fresh,cor_repeat,cor_missing,cor_event,cor_latency,cor_centre,udp_wire,udp_frame,udp_address,udp_counter,udp_raw,udp_raw_count,udp_estimates,udp_estimate_count,spi_id,spi_configure,cfg_write,cfg_commit,cfg_consistent,cfg_order \
  tb_corrupt:dfr_missing \
  tb_clock_gap:link_loss,relock_time,resume \
  tb_large_lag:job_lag,skip_count \
  tb_idle_1ms:idle_state \
  tb_cfg_double_commit:cfg_double_commit \
  tb_history_dump:history,history_newest \
  tb_reset_est:reset_refused \
  tb_reset_ctl:reset_first_access \
  tb_relock_worst_phase:worst_phase

TESTS += tb_plant
test-tb_plant: $(TB_BIN)
	@scripts/run_test tb_plant 900 tb/top/plant.sh $(TB_BIN) $(TB_BUILD)/plant $(TB_PLANTS)
