# CORRECTION TRANSMITTER AND UDP STREAMER

OUT_BUILD := $(BUILD)/out
OUT_COMMON := rtl/common/jc_pkg.sv rtl/out/jc_out_pkg.sv rtl/common/jc_afifo.sv \
  rtl/common/jc_sync_bits.sv rtl/common/jc_reset_sync.sv rtl/common/jc_reset_cross.sv \
  rtl/out/jc_count_sync.sv rtl/out/jc_out_ddr.sv rtl/out/jc_settings_bus.sv
OUT_COR_RTL := $(OUT_COMMON) rtl/out/jc_cor_framer.sv rtl/out/jc_cor_tx.sv
OUT_UDP_RTL := $(OUT_COMMON) rtl/out/jc_dc_ram.sv rtl/out/jc_sync_fifo.sv \
  rtl/out/jc_udp_est_pack.sv rtl/out/jc_udp_raw_copy.sv rtl/out/jc_udp_sender.sv \
  rtl/out/jc_udp_tx.sv

OUT_AFIFO_RTL := rtl/common/jc_sync_bits.sv rtl/common/jc_reset_sync.sv rtl/common/jc_afifo.sv

OUT_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -CFLAGS -O0 -MAKEFLAGS OPT_FAST=-O0

# LINT
TESTS += lint-out-cor lint-out-udp
test-lint-out-cor:
	@scripts/run_test lint-out-cor 120 verilator --lint-only -Wall -Wno-PINCONNECTEMPTY \
	  -Wno-UNUSEDPARAM $(OUT_COR_RTL) sim/out/ODDRX1F.sv --top-module jc_cor_tx
test-lint-out-udp:
	@scripts/run_test lint-out-udp 120 verilator --lint-only -Wall -Wno-PINCONNECTEMPTY \
	  -Wno-UNUSEDPARAM $(OUT_UDP_RTL) sim/out/ODDRX1F.sv --top-module jc_udp_tx

# SMOKE TESTBENCHES
# A run passes only on its PASS line, since $finish exits 0 either way.
$(OUT_BUILD)/cor/tb_cor_tx: $(OUT_COR_RTL) sim/out/ODDRX1F.sv sim/out/tb_cor_tx.sv
	@mkdir -p $(dir $@)
	$(OUT_VERILATOR) --top-module tb_cor_tx $^ -Mdir $(OUT_BUILD)/cor -o tb_cor_tx >$(OUT_BUILD)/cor.build.log 2>&1

$(OUT_BUILD)/udp/tb_udp_tx: $(OUT_UDP_RTL) sim/out/ODDRX1F.sv sim/out/tb_udp_tx.sv
	@mkdir -p $(dir $@)
	$(OUT_VERILATOR) --top-module tb_udp_tx $^ -Mdir $(OUT_BUILD)/udp -o tb_udp_tx >$(OUT_BUILD)/udp.build.log 2>&1

$(OUT_BUILD)/afifo/tb_afifo: $(OUT_AFIFO_RTL) sim/out/tb_afifo.sv
	@mkdir -p $(dir $@)
	$(OUT_VERILATOR) --top-module tb_afifo $^ -Mdir $(OUT_BUILD)/afifo -o tb_afifo >$(OUT_BUILD)/afifo.build.log 2>&1

TESTS += sim-out-cor sim-out-udp sim-out-afifo sim-out-afifo-plant
test-sim-out-cor:
	@scripts/run_test sim-out-cor 600 sh -c '$(MAKE) --no-print-directory $(OUT_BUILD)/cor/tb_cor_tx && \
	  $(OUT_BUILD)/cor/tb_cor_tx | tee $(OUT_BUILD)/cor.run.log && grep -q "^PASS tb_cor_tx" $(OUT_BUILD)/cor.run.log'
test-sim-out-udp:
	@scripts/run_test sim-out-udp 600 sh -c '$(MAKE) --no-print-directory $(OUT_BUILD)/udp/tb_udp_tx && \
	  $(OUT_BUILD)/udp/tb_udp_tx | tee $(OUT_BUILD)/udp.run.log && grep -q "^PASS tb_udp_tx" $(OUT_BUILD)/udp.run.log'
test-sim-out-afifo: $(OUT_BUILD)/afifo/tb_afifo
	@scripts/run_test sim-out-afifo 300 sh -c '$(MAKE) --no-print-directory $(OUT_BUILD)/afifo/tb_afifo && \
	  $(OUT_BUILD)/afifo/tb_afifo | tee $(OUT_BUILD)/afifo.run.log && grep -q "^PASS tb_afifo" $(OUT_BUILD)/afifo.run.log'

# Each plant of tb_afifo corrupts what one check sees, once, and its run must
# fail with that check's message.
AFIFO_PLANTS := "read_edge|between rd_clk edges" "write_edge|between wr_clk edges" \
  "unknown|which is not a queued word" "skip|skipped" "doomed|queued before a flush" \
  "read_flag|not empty with a side in reset" "write_flag|not full with a side in reset" \
  "drain|words after draining"

test-sim-out-afifo-plant: $(OUT_BUILD)/afifo/tb_afifo
	@scripts/run_test sim-out-afifo-plant 120 sh -c 'for entry in $(AFIFO_PLANTS); do \
	    name=$${entry%%|*}; message=$${entry#*|}; log=$(OUT_BUILD)/afifo/plant-$$name.log; \
	    $(OUT_BUILD)/afifo/tb_afifo +plant=$$name > $$log 2>&1; \
	    if grep -q "^PASS" $$log || ! grep -q "$$message" $$log; then echo "$$name: not caught"; exit 1; fi; \
	    echo "$$name: caught, $$(grep -m 1 "$$message" $$log)"; \
	  done'

# COUNTER CROSSING
# The run ends in FAIL on any error, and each planted copy of the counter
# (tests/cases/count_sync_planted_NAME.sed) must end that way too.
OUT_COUNT_RTL := rtl/common/jc_sync_bits.sv rtl/out/jc_count_sync.sv
OUT_COUNT_PLANTS := $(patsubst tests/cases/count_sync_planted_%.sed,%,$(wildcard tests/cases/count_sync_planted_*.sed))

$(OUT_BUILD)/count_sync/tb_count_sync: $(OUT_COUNT_RTL) sim/out/tb_count_sync.sv
	@mkdir -p $(dir $@)
	$(OUT_VERILATOR) --top-module tb_count_sync $^ -Mdir $(OUT_BUILD)/count_sync -o tb_count_sync \
	  >$(OUT_BUILD)/count_sync.build.log 2>&1

$(OUT_BUILD)/count_sync_bad/%/tb: tests/cases/count_sync_planted_%.sed $(OUT_COUNT_RTL) sim/out/tb_count_sync.sv
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	sed -f $< rtl/out/jc_count_sync.sv > $(dir $@)jc_count_sync.sv
	@! cmp -s rtl/out/jc_count_sync.sv $(dir $@)jc_count_sync.sv || { echo "$< changed nothing"; exit 1; }
	$(OUT_VERILATOR) --top-module tb_count_sync rtl/common/jc_sync_bits.sv $(dir $@)jc_count_sync.sv \
	  sim/out/tb_count_sync.sv -Mdir $(dir $@) -o tb >$(dir $@)build.log 2>&1

TESTS += sim-out-count-sync $(addprefix sim-out-count-sync-bad-,$(OUT_COUNT_PLANTS))
test-sim-out-count-sync:
	@scripts/run_test sim-out-count-sync 120 sh -c '$(MAKE) --no-print-directory $(OUT_BUILD)/count_sync/tb_count_sync && \
	  $(OUT_BUILD)/count_sync/tb_count_sync | tee $(OUT_BUILD)/count_sync.run.log && \
	  grep -q "^PASS tb_count_sync" $(OUT_BUILD)/count_sync.run.log'
test-sim-out-count-sync-bad-%:
	@scripts/run_test sim-out-count-sync-bad-$* 120 sh -c '$(MAKE) --no-print-directory $(OUT_BUILD)/count_sync_bad/$*/tb && \
	  $(OUT_BUILD)/count_sync_bad/$*/tb > $(OUT_BUILD)/count_sync_bad/$*/run.log; \
	  grep -m 3 "^ERROR" $(OUT_BUILD)/count_sync_bad/$*/run.log; \
	  grep -q "^FAIL tb_count_sync" $(OUT_BUILD)/count_sync_bad/$*/run.log && \
	  ! grep -q "^PASS" $(OUT_BUILD)/count_sync_bad/$*/run.log && echo "planted $*: caught"'

# FOUR-STATE RUN
# Icarus keeps X, so a register left without reset shows at the outputs.
OUT_X_RTL := $(sort $(OUT_COR_RTL) $(OUT_UDP_RTL))
OUT_X_RTL := rtl/common/jc_pkg.sv rtl/out/jc_out_pkg.sv $(filter-out rtl/common/jc_pkg.sv rtl/out/jc_out_pkg.sv,$(OUT_X_RTL))

TESTS += x-out
test-x-out:
	@scripts/run_test x-out 120 sh -c 'mkdir -p $(OUT_BUILD)/x && \
	  iverilog -g2012 -o $(OUT_BUILD)/x/tb.vvp $(OUT_X_RTL) sim/out/ODDRX1F.sv sim/out/tb_out_x.sv && \
	  vvp -n $(OUT_BUILD)/x/tb.vvp | tee $(OUT_BUILD)/x.run.log && grep -q "^PASS tb_out_x" $(OUT_BUILD)/x.run.log'

# PLANTED FAULTS
# Each fault is put into a copy of one RTL file, and the testbench must fail
# on it. The faults are listed in sim/out/planted.txt.
TESTS += planted-out
test-planted-out:
	@scripts/run_test planted-out 900 sh -c 'set -e; \
	  while IFS="|" read -r name file bench pattern replacement; do \
	    case "$$name" in ""|\#*) continue;; esac; \
	    dir=$(OUT_BUILD)/planted/$$name; rm -rf $$dir; mkdir -p $$dir; \
	    sed "s/$$pattern/$$replacement/" $$file > $$dir/$$(basename $$file); \
	    if cmp -s $$file $$dir/$$(basename $$file); then echo "$$name: pattern not found"; exit 1; fi; \
	    case $$bench in \
	      cor)   rtl="$(OUT_COR_RTL) sim/out/ODDRX1F.sv"; top=tb_cor_tx;; \
	      udp)   rtl="$(OUT_UDP_RTL) sim/out/ODDRX1F.sv"; top=tb_udp_tx;; \
	      afifo) rtl="$(OUT_AFIFO_RTL)"; top=tb_afifo;; \
	      *)     rtl="$(OUT_X_RTL) sim/out/ODDRX1F.sv"; top=tb_out_x;; \
	    esac; \
	    rtl=$$(echo " $$rtl " | sed "s| $$file | $$dir/$$(basename $$file) |"); \
	    if [ $$bench = x ]; then \
	      iverilog -g2012 -o $$dir/tb.vvp $$rtl sim/out/$$top.sv >$$dir/build.log 2>&1; \
	      vvp -n $$dir/tb.vvp > $$dir/run.log 2>&1 || true; \
	    else \
	      $(OUT_VERILATOR) --top-module $$top $$rtl sim/out/$$top.sv -Mdir $$dir -o tb >$$dir/build.log 2>&1; \
	      $$dir/tb > $$dir/run.log 2>&1 || true; \
	    fi; \
	    if grep -q "^PASS" $$dir/run.log; then echo "$$name: not caught"; exit 1; fi; \
	    echo "$$name: caught, $$(grep -c ^ERROR $$dir/run.log) errors shown"; \
	  done < sim/out/planted.txt'

# OUT-OF-CONTEXT TIMING
# ODDRX1F must sit next to a pad, which nextpnr refuses out of context, so the
# units are timed with the output registers in the fabric (FABRIC_DDR).
OUT_SEED ?= 1
OUT_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context

RELEASE += ooc-out
.PHONY: ooc-out ooc-out-cor ooc-out-udp
ooc-out: ooc-out-cor ooc-out-udp

ooc-out-cor:
	@mkdir -p $(OUT_BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(OUT_BUILD)/ooc/cor.yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(OUT_COR_RTL) --top jc_cor_tx -G FABRIC_DDR=1; \
	  synth_ecp5 -top jc_cor_tx -json $(OUT_BUILD)/ooc/cor.json"
	printf 'ctx.addClock("cor_clk", 163)\nctx.addClock("est_clk", 123)\n' > $(OUT_BUILD)/ooc/cor_clocks.py
	$(OUT_NEXTPNR) --json $(OUT_BUILD)/ooc/cor.json --pre-pack $(OUT_BUILD)/ooc/cor_clocks.py \
	  --seed $(OUT_SEED) --report $(OUT_BUILD)/ooc/cor.$(OUT_SEED).json \
	  -l $(OUT_BUILD)/ooc/cor.$(OUT_SEED).log

ooc-out-udp:
	@mkdir -p $(OUT_BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(OUT_BUILD)/ooc/udp.yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(OUT_UDP_RTL) --top jc_udp_tx -G FABRIC_DDR=1; \
	  synth_ecp5 -top jc_udp_tx -json $(OUT_BUILD)/ooc/udp.json"
	printf 'ctx.addClock("eth_clk", 166)\nctx.addClock("eth_clk90", 166)\nctx.addClock("est_clk", 123)\n' \
	  > $(OUT_BUILD)/ooc/udp_clocks.py
	$(OUT_NEXTPNR) --json $(OUT_BUILD)/ooc/udp.json --pre-pack $(OUT_BUILD)/ooc/udp_clocks.py \
	  --seed $(OUT_SEED) --report $(OUT_BUILD)/ooc/udp.$(OUT_SEED).json \
	  -l $(OUT_BUILD)/ooc/udp.$(OUT_SEED).log
