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

# LOCKSTEP WITH AN EARLIER COMMIT
# The pipeline of PIPE_LOCKSTEP_REF, renamed, is bound beside the one in the
# tree (sim/est/jc_rls_pipe_lockstep.sv) and every output is compared in every
# cycle, on the plans of est-pipe-diff and on settings written at any time.
# The netlist run takes the pipeline as Yosys elaborates it, with its carry
# cells and multipliers, in place of the RTL. A reference whose tap step is
# one place short must fail. Not in CI, which may have no history.
PIPE_LOCKSTEP     := $(PIPE_BUILD)/lockstep
PIPE_LOCKSTEP_REF ?= 554de45
PIPE_LOCKSTEP_SRC := $(PIPE_REF) $(PIPE_RTL) sim/est/jc_rls_pipe_lockstep.sv sim/est/tb_pipe_top.sv \
  sim/est/tb_pipe.cpp $(PIPE_MODEL) rtl/est/jc_rls_seed.hex

# The copy is rewritten only when it changes, so the same reference does not
# rebuild the benches.
.PHONY: est-pipe-lockstep-ref
est-pipe-lockstep-ref:
	@mkdir -p $(PIPE_LOCKSTEP)/rtl $(PIPE_LOCKSTEP)/netlist $(PIPE_LOCKSTEP)/planted
	for unit in jc_rls_pipe_delay jc_rls_pipe_add jc_rls_pipe_mul jc_rls_pipe; do \
	  git show $(PIPE_LOCKSTEP_REF):rtl/est/$$unit.sv || exit 1; done | \
	  sed -E 's/\<(jc_rls_pipe(_delay|_add|_mul)?)\>/\1_ref/g' > $(PIPE_LOCKSTEP)/ref.sv
	test $$(grep -c -E '^module jc_rls_pipe(_delay|_add|_mul)?_ref\>' $(PIPE_LOCKSTEP)/ref.sv) -eq 4
	cmp -s $(PIPE_LOCKSTEP)/ref.sv $(PIPE_LOCKSTEP)/reference.sv || cp $(PIPE_LOCKSTEP)/ref.sv $(PIPE_LOCKSTEP)/reference.sv
	sed "s/int'(slot_c6.exponent) - 15);/int'(slot_c6.exponent) - 16);/" $(PIPE_LOCKSTEP)/ref.sv > $(PIPE_LOCKSTEP)/bad.sv
	! cmp -s $(PIPE_LOCKSTEP)/ref.sv $(PIPE_LOCKSTEP)/bad.sv
	cmp -s $(PIPE_LOCKSTEP)/bad.sv $(PIPE_LOCKSTEP)/planted.sv || cp $(PIPE_LOCKSTEP)/bad.sv $(PIPE_LOCKSTEP)/planted.sv

$(PIPE_LOCKSTEP)/reference.sv $(PIPE_LOCKSTEP)/planted.sv: est-pipe-lockstep-ref ;

PIPE_LOCKSTEP_BUILD = verilator --cc --exe --build -j 2 -Wno-fatal --x-initial 0 --top-module tb_pipe_top \
  -Mdir $(dir $@) -CFLAGS "-O2 -std=c++17 -I$(abspath model/src)" $(1) sim/est/jc_rls_pipe_lockstep.sv \
  sim/est/tb_pipe_top.sv $(abspath sim/est/tb_pipe.cpp) $(abspath $(PIPE_MODEL)) -o Vtb_pipe_top \
  > $(dir $@)build.log 2>&1 || { tail -n 30 $(dir $@)build.log; exit 1; }

$(PIPE_LOCKSTEP)/rtl/Vtb_pipe_top: $(PIPE_LOCKSTEP)/reference.sv $(PIPE_LOCKSTEP_SRC)
	$(call PIPE_LOCKSTEP_BUILD,-GSEED_FILE='"$(PIPE_SEED)"' $(PIPE_REF) $(PIPE_RTL) $(PIPE_LOCKSTEP)/reference.sv)

$(PIPE_LOCKSTEP)/planted/Vtb_pipe_top: $(PIPE_LOCKSTEP)/planted.sv $(PIPE_LOCKSTEP_SRC)
	$(call PIPE_LOCKSTEP_BUILD,-GSEED_FILE='"$(PIPE_SEED)"' $(PIPE_REF) $(PIPE_RTL) $(PIPE_LOCKSTEP)/planted.sv)

$(PIPE_LOCKSTEP)/netlist/jc_rls_pipe.v: $(PIPE_LOCKSTEP_SRC)
	TMPDIR=/tmp yosys -q -l $(dir $@)yosys.log -p "read_slang -v $(EST_LIB) $(PIPE_REF) $(PIPE_RTL) --top jc_rls_pipe \
	  -G SEED_FILE=\"$(PIPE_SEED)\"; proc; flatten; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(PIPE_LOCKSTEP)/netlist/Vtb_pipe_top: $(PIPE_LOCKSTEP)/reference.sv $(PIPE_LOCKSTEP)/netlist/jc_rls_pipe.v
	$(call PIPE_LOCKSTEP_BUILD,+define+PIPE_NETLIST sim/ecp5/ecp5.vlt $(EST_CELLS) sim/ecp5/MULT18X18D.sv \
	  $(PIPE_REF) $(PIPE_LOCKSTEP)/netlist/jc_rls_pipe.v $(PIPE_LOCKSTEP)/reference.sv)

# Each run must end with its count of compared cycles and no difference. The
# run with settings written at any time fails the cores' comparison on
# purpose, and only the lockstep's verdict is taken from it.
PIPE_LOCKSTEP_RUNS := rtl:cycles=2000000,require=1 rtl:cycles=2000000,seed=2 rtl:cycles=400000,seed=7,random=60 \
  rtl:cycles=600000,seed=5,live=1 rtl:cycles=300000,seed=5,live=1,anytime=1 \
  netlist:cycles=300000 netlist:cycles=100000,seed=7,random=60


.PHONY: est-pipe-lockstep
est-pipe-lockstep: $(PIPE_LOCKSTEP)/rtl/Vtb_pipe_top $(PIPE_LOCKSTEP)/netlist/Vtb_pipe_top \
    $(PIPE_LOCKSTEP)/planted/Vtb_pipe_top
	@for run in $(PIPE_LOCKSTEP_RUNS); do \
	  bench=$${run%%:*}; options=$$(echo $${run#*:} | tr , ' '); log=$(PIPE_LOCKSTEP)/$$bench/$$(echo $${run#*:} | tr ,= -_).log; \
	  $(PIPE_LOCKSTEP)/$$bench/Vtb_pipe_top $$options > $$log 2>&1; status=$$?; \
	  if grep -q "lockstep: .* differs" $$log || ! grep -q "^lockstep: [0-9]* cycles compared" $$log; then \
	    grep -m 3 "lockstep" $$log; tail -n 5 $$log; echo "FAIL est-pipe-lockstep $$run against $(PIPE_LOCKSTEP_REF)"; exit 1; fi; \
	  case "$$options" in *anytime*) ;; *) test $$status -eq 0 || \
	    { tail -n 12 $$log; echo "FAIL est-pipe-lockstep $$run: the bench failed"; exit 1; } ;; esac; \
	  echo "$$bench $$options: $$(grep -o '[0-9]* cycles compared' $$log)"; \
	done
	@{ ! $(PIPE_LOCKSTEP)/planted/Vtb_pipe_top cycles=60000 > $(PIPE_LOCKSTEP)/planted/run.log 2>&1; } && \
	  grep -m 1 "lockstep: tail_.* differs" $(PIPE_LOCKSTEP)/planted/run.log || \
	  { echo "FAIL est-pipe-lockstep: the planted reference was not caught"; exit 1; }
	@echo "PASS est-pipe-lockstep against $(PIPE_LOCKSTEP_REF), planted reference caught"

