# PIPELINED RLS DATAPATH AGAINST SEVEN CORES
PIPE_BUILD := $(BUILD)/pipetest
PIPE_RTL   ?= $(wildcard rtl/est/jc_rls_pipe*.sv)
PIPE_REF   := rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_recip.sv \
              rtl/est/jc_rls_core.sv
PIPE_MODEL := model/src/signal/traffic.cpp model/src/signal/fft.cpp model/src/tracker/rls.cpp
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

# The clean run must reach every stimulus case, and a run too short to reach
# them must fail. A shorter run makes most jobs random slots. The live run
# writes settings at any time and each group takes them between its jobs,
# while the others run. Taken at once instead, they must fail the run. Each
# planted fault must be reported in its own group.
# Seed 3 starts group 1's reference core with its copy of phase 6 low, so a
# slot in the first cycle (warmup=0) loses chain 0's power-up INIT, which the
# INIT check must report. With the warm-up the same seed must pass.
PIPE_CYCLES ?= 2000000
PIPE_CHECK = $(MAKE) --no-print-directory pipe-tb PIPE_RTL="$(PIPE_RTL)" && \
  $(PIPE_TB) cycles=$(PIPE_CYCLES) require=1 && \
  $(PIPE_TB) cycles=2000 seed=3 && \
  { ! $(PIPE_TB) cycles=2000 seed=3 warmup=0 > $(PIPE_DIR)/warmup.log; } && \
    grep -q "^reference core after an INIT slot of chain 0" $(PIPE_DIR)/warmup.log && \
  $(PIPE_TB) cycles=400000 seed=7 random=60 && \
  $(PIPE_TB) cycles=600000 seed=5 live=1 && \
  { ! $(PIPE_TB) cycles=100000 seed=5 live=1 anytime=1 > $(PIPE_DIR)/anytime.log; } && \
    grep -q "^settings changed close to a RUN slot" $(PIPE_DIR)/anytime.log && \
  { ! $(PIPE_TB) cycles=20000 require=1 > $(PIPE_DIR)/short.log; } && grep -q "^stimulus did not reach" $(PIPE_DIR)/short.log && \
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
# Three more seeds at five times the length, and a long live run.
.PHONY: est-pipe-long est-pipe-live
est-pipe-long: pipe-tb
	@for seed in 2 3 4; do $(PIPE_TB) cycles=10000000 seed=$$seed require=1 > $(PIPE_DIR)/long$$seed.log || \
	  { head -n 40 $(PIPE_DIR)/long$$seed.log; tail -n 12 $(PIPE_DIR)/long$$seed.log; exit 1; }; tail -n 1 $(PIPE_DIR)/long$$seed.log; done

est-pipe-live: pipe-tb
	$(PIPE_TB) cycles=$(PIPE_CYCLES) seed=5 live=1 > $(PIPE_DIR)/live.log || { head -n 40 $(PIPE_DIR)/live.log; tail -n 12 $(PIPE_DIR)/live.log; exit 1; }
	@tail -n 1 $(PIPE_DIR)/live.log

RELEASE += est-pipe-long est-pipe-live

# ELABORATED NETLIST AGAINST THE CORES
# The pipeline as Yosys reads it (slang front end, processes, flattened, with
# the device's carry chains and multipliers) takes the place of the RTL. It shows where the
# synthesis front end and Verilator read the same source differently.
PIPE_NET_DIR := $(PIPE_BUILD)/netlist

.PHONY: est-pipe-netlist
est-pipe-netlist: $(PIPE_SRC)
	@mkdir -p $(PIPE_NET_DIR)
	TMPDIR=/tmp yosys -q -l $(PIPE_NET_DIR)/yosys.log -p "read_slang -v $(EST_LIB) $(PIPE_REF) $(PIPE_RTL) --top jc_rls_pipe \
	  -G SEED_FILE=\"$(PIPE_SEED)\"; proc; flatten; bwmuxmap; opt_clean; write_verilog -noattr $(PIPE_NET_DIR)/jc_rls_pipe.v"
	verilator --cc --exe --build -j 2 -Wno-fatal --x-initial unique +define+PIPE_NETLIST --top-module tb_pipe_top \
	  -GSEED_FILE='"$(PIPE_SEED)"' -Mdir $(PIPE_NET_DIR) -CFLAGS "-O1 -std=c++17 -I$(abspath model/src)" \
	  sim/ecp5/ecp5.vlt $(EST_CELLS) sim/ecp5/MULT18X18D.sv $(PIPE_REF) $(PIPE_NET_DIR)/jc_rls_pipe.v sim/est/tb_pipe_top.sv \
	  $(abspath sim/est/tb_pipe.cpp) $(abspath $(PIPE_MODEL)) -o Vtb_pipe_top > $(PIPE_NET_DIR)/build.log 2>&1 || \
	  { tail -n 30 $(PIPE_NET_DIR)/build.log; exit 1; }
	$(PIPE_NET_DIR)/Vtb_pipe_top cycles=300000 > $(PIPE_NET_DIR)/run.log || { head -n 40 $(PIPE_NET_DIR)/run.log; exit 1; }
	@tail -n 1 $(PIPE_NET_DIR)/run.log

RELEASE += est-pipe-netlist
