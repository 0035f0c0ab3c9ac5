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
