# PIPELINED RLS DATAPATH AGAINST SEVEN CORES
PIPE_BUILD := $(BUILD)/pipetest
PIPE_RTL   ?= $(wildcard rtl/est/jc_rls_pipe*.sv)
PIPE_REF   := rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv \
              rtl/est/jc_rls_core.sv
PIPE_MODEL := model/src/signal/traffic.cpp model/src/signal/fft.cpp
PIPE_SRC   := sim/est/tb_pipe_top.sv sim/est/tb_pipe.cpp $(PIPE_REF) $(PIPE_RTL) $(PIPE_MODEL) rtl/est/jc_rls_seed.hex
PIPE_SEED  := $(abspath rtl/est/jc_rls_seed.hex)

# One build per pipeline source, so the stand-in and the real pipeline can
# sit side by side.
PIPE_DIR = $(PIPE_BUILD)/$(if $(filter sim/%,$(PIPE_RTL)),standin,pipe)
PIPE_TB  = $(PIPE_DIR)/Vtb_pipe_top

.PHONY: pipe-tb
pipe-tb: $(PIPE_SRC)
	@mkdir -p $(PIPE_DIR)
	verilator --cc --exe --build -j 2 -Wno-fatal --x-initial unique --top-module tb_pipe_top \
	  -GSEED_FILE='"$(PIPE_SEED)"' -Mdir $(PIPE_DIR) -CFLAGS "-O2 -std=c++17 -I$(abspath model/src)" \
	  $(PIPE_REF) $(PIPE_RTL) sim/est/tb_pipe_top.sv $(abspath sim/est/tb_pipe.cpp) $(abspath $(PIPE_MODEL)) \
	  -o Vtb_pipe_top > $(PIPE_DIR)/build.log 2>&1 || { tail -n 30 $(PIPE_DIR)/build.log; exit 1; }

# The clean run must reach every stimulus case. Each planted fault must be
# reported in its own group.
PIPE_CYCLES ?= 2000000
PIPE_CHECK = $(MAKE) --no-print-directory pipe-tb PIPE_RTL="$(PIPE_RTL)" && \
  $(PIPE_TB) cycles=$(PIPE_CYCLES) require=1 && \
  { ! $(PIPE_TB) cycles=60000 plant=1 > $(PIPE_DIR)/plant1.log; } && grep -q "^planted fault seen in group 3" $(PIPE_DIR)/plant1.log && \
  { ! $(PIPE_TB) cycles=60000 plant=2 > $(PIPE_DIR)/plant2.log; } && grep -q "^planted fault seen in group 5" $(PIPE_DIR)/plant2.log && \
  { ! $(PIPE_TB) cycles=60000 plant=3 > $(PIPE_DIR)/plant3.log; } && grep -q "^planted fault seen in group 0" $(PIPE_DIR)/plant3.log

PIPE_NAME ?= est-pipe-diff

TESTS += est-pipe-diff
test-est-pipe-diff:
	@scripts/run_test $(PIPE_NAME) 900 sh -c '$(PIPE_CHECK)'

# The same against seven cores behind the pipeline's ports, which shows the
# testbench itself working.
.PHONY: est-pipe-standin
est-pipe-standin:
	@$(MAKE) --no-print-directory test-est-pipe-diff PIPE_RTL=sim/est/jc_rls_pipe_standin.sv PIPE_NAME=est-pipe-standin

# LONG RUNS
# Three more seeds at five times the length. The live run also changes the
# settings while updates are in flight.
.PHONY: est-pipe-long est-pipe-live
est-pipe-long: pipe-tb
	@for seed in 2 3 4; do $(PIPE_TB) cycles=10000000 seed=$$seed require=1 > $(PIPE_DIR)/long$$seed.log || \
	  { tail -n 30 $(PIPE_DIR)/long$$seed.log; exit 1; }; tail -n 1 $(PIPE_DIR)/long$$seed.log; done

est-pipe-live: pipe-tb
	$(PIPE_TB) cycles=$(PIPE_CYCLES) seed=5 live=1 > $(PIPE_DIR)/live.log || { tail -n 30 $(PIPE_DIR)/live.log; exit 1; }
	@tail -n 1 $(PIPE_DIR)/live.log

RELEASE += est-pipe-long
