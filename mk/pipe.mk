# SHARED RLS PIPELINE
EST_PIPE_BUILD := $(BUILD)/pipe
EST_PIPE_RTL   := rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_add.sv rtl/est/jc_rls_shift.sv rtl/est/jc_rls_pipe_delay.sv \
              rtl/est/jc_rls_pipe_add.sv rtl/est/jc_rls_pipe_pick_add.sv rtl/est/jc_rls_pipe_mul.sv \
              rtl/est/jc_rls_pipe.sv
EST_PIPE_SEED  := rtl/est/jc_rls_seed.hex

# LINT
# Verilator, then slang as the synthesis reads it. A copy with a five-bit
# n_pi must fail.
EST_PIPE_LINT = verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM sim/ecp5/ecp5.vlt $(EST_CELLS) \
  $(1) --top-module jc_rls_pipe

TESTS += lint-pipe
test-lint-pipe:
	@scripts/run_test lint-pipe 120 sh -c '$(call EST_PIPE_LINT,$(EST_PIPE_RTL)) && \
	  TMPDIR=/tmp yosys -q -p "read_slang -v $(EST_LIB) $(EST_PIPE_RTL) --top jc_rls_pipe; hierarchy -check" && \
	  mkdir -p $(EST_PIPE_BUILD)/bad && \
	  sed "s/logic \[3:0\]           npi_next;/logic [4:0]           npi_next;/" rtl/est/jc_rls_pipe.sv \
	    > $(EST_PIPE_BUILD)/bad/jc_rls_pipe.sv && ! cmp -s rtl/est/jc_rls_pipe.sv $(EST_PIPE_BUILD)/bad/jc_rls_pipe.sv && \
	  { ! $(call EST_PIPE_LINT,$(filter-out rtl/est/jc_rls_pipe.sv,$(EST_PIPE_RTL)) $(EST_PIPE_BUILD)/bad/jc_rls_pipe.sv) \
	      > $(EST_PIPE_BUILD)/bad/lint.log 2>&1; } && grep -m1 "Warning-WIDTH" $(EST_PIPE_BUILD)/bad/lint.log'

# RANDOM SLOTS AGAINST SEVEN CORES
EST_PIPE_TB := $(EST_PIPE_BUILD)/random/Vtb_pipe_random

$(EST_PIPE_TB): sim/est/tb_pipe_random.sv $(EST_CELLS) $(EST_PIPE_RTL) rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv $(EST_PIPE_SEED)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_pipe_random -Mdir $(dir $@) \
	  -GSEED_FILE='"$(abspath $(EST_PIPE_SEED))"' \
	  -CFLAGS -O1 $(abspath $(EST_CELLS) $(EST_PIPE_RTL) rtl/est/jc_rls_recip.sv rtl/est/jc_rls_core.sv sim/est/tb_pipe_random.sv) \
	  -o Vtb_pipe_random > $(dir $@)build.log

# Two seeds, one with forgetting never stopped, then a flipped P bit in the
# reference, which must fail.
TESTS += est-pipe-random
test-est-pipe-random: $(EST_PIPE_TB)
	@scripts/run_test est-pipe-random 300 sh -c 'cd $(dir $(EST_PIPE_TB)) && \
	  ./Vtb_pipe_random +seed=1 +cycles=40000 > seed1.log; grep -E "errors$$|^(PASS|FAIL)" seed1.log; grep -q "^PASS" seed1.log && \
	  ./Vtb_pipe_random +seed=2 +cycles=40000 +no_bound > seed2.log; grep -E "errors$$|^(PASS|FAIL)" seed2.log; grep -q "^PASS" seed2.log && \
	  ./Vtb_pipe_random +seed=3 +cycles=4000 +fault > fault.log; grep -E "errors$$|^(PASS|FAIL)" fault.log; grep -q "^FAIL" fault.log'

# OUT-OF-CONTEXT AREA AND TIMING
EST_PIPE_OOC      := $(EST_PIPE_BUILD)/ooc
EST_PIPE_OOC_FREQ ?= 123
EST_PIPE_OOC_SEED ?= 1

.PHONY: est-pipe-ooc est-pipe-synth
est-pipe-synth: $(EST_PIPE_RTL) $(EST_PIPE_SEED)
	@mkdir -p $(EST_PIPE_OOC)
	TMPDIR=/tmp yosys -q -l $(EST_PIPE_OOC)/yosys.log -p "read_slang -v $(EST_LIB) $(EST_PIPE_RTL) --top jc_rls_pipe \
	  -G SEED_FILE=\"$(EST_PIPE_SEED)\"; synth_ecp5 -top jc_rls_pipe -json $(EST_PIPE_OOC)/jc_rls_pipe.json; stat"

est-pipe-ooc: est-pipe-synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(EST_PIPE_OOC_FREQ) --placer static \
	  --seed $(EST_PIPE_OOC_SEED) --json $(EST_PIPE_OOC)/jc_rls_pipe.json --report $(EST_PIPE_OOC)/report-$(EST_PIPE_OOC_SEED).json \
	  -l $(EST_PIPE_OOC)/nextpnr-$(EST_PIPE_OOC_SEED).log

RELEASE += est-pipe-ooc

# GATED CARRY CHAINS AGAINST THE PLAIN SUM
# Elaborated by Yosys and simulated with the carry cell model, as for the
# adder test in mk/est.mk: the gated chain, then the chain with a picked
# operand at an odd and an even width. fault=1 spoils the reference and must
# fail.
EST_PIPE_ADD := $(EST_PIPE_BUILD)/add

TESTS += est-pipe-add
test-est-pipe-add:
	@scripts/run_test est-pipe-add 120 sh -c 'mkdir -p $(EST_PIPE_ADD) && \
	  TMPDIR=/tmp yosys -q -p "read_slang rtl/est/jc_rls_add.sv rtl/est/jc_rls_pipe_add.sv --top jc_rls_pipe_add \
	    -G W=41; proc; opt_clean; write_verilog -noattr $(EST_PIPE_ADD)/elab.v" && \
	  iverilog -g2012 -o $(EST_PIPE_ADD)/tb.vvp $(EST_CELLS) $(EST_PIPE_ADD)/elab.v sim/est/tb_pipe_add.sv && \
	  vvp -n $(EST_PIPE_ADD)/tb.vvp | tee $(EST_PIPE_ADD)/good.out | grep -q "^PASS" && \
	  vvp -n $(EST_PIPE_ADD)/tb.vvp +fault=1 | tee $(EST_PIPE_ADD)/bad.out | grep -q "^FAIL" && \
	  for width in 41 44; do \
	    TMPDIR=/tmp yosys -q -p "read_slang rtl/est/jc_rls_add.sv rtl/est/jc_rls_pipe_pick_add.sv --top jc_rls_pipe_pick_add \
	      -G W=$$width; proc; opt_clean; write_verilog -noattr $(EST_PIPE_ADD)/pick$$width.v" && \
	    iverilog -g2012 -Ptb_pipe_pick_add.W=$$width -o $(EST_PIPE_ADD)/pick$$width.vvp $(EST_CELLS) \
	      $(EST_PIPE_ADD)/pick$$width.v sim/est/tb_pipe_pick_add.sv && \
	    vvp -n $(EST_PIPE_ADD)/pick$$width.vvp | tee $(EST_PIPE_ADD)/pick$$width.out | grep -q "^PASS" && \
	    vvp -n $(EST_PIPE_ADD)/pick$$width.vvp +fault=1 | tee $(EST_PIPE_ADD)/pick$${width}_bad.out | grep -q "^FAIL" || exit 1; \
	  done'

# MULTIPLIER WITH REGISTERED OPERANDS
# Elaborated by Yosys into the MULT18X18D cell and simulated with its model in
# Icarus. fault=1 compares with the operands of the wrong edge and must fail.
EST_PIPE_MUL := $(EST_PIPE_BUILD)/mul

TESTS += est-pipe-mul
test-est-pipe-mul:
	@scripts/run_test est-pipe-mul 120 sh -c 'mkdir -p $(EST_PIPE_MUL) && \
	  TMPDIR=/tmp yosys -q -p "read_slang -v $(EST_LIB) rtl/est/jc_rls_pkg.sv rtl/est/jc_rls_pipe_mul.sv \
	    --top jc_rls_pipe_mul; proc; opt_clean; write_verilog -noattr $(EST_PIPE_MUL)/elab.v" && \
	  grep -q "MULT18X18D" $(EST_PIPE_MUL)/elab.v && \
	  iverilog -g2012 -o $(EST_PIPE_MUL)/tb.vvp sim/ecp5/MULT18X18D.sv $(EST_PIPE_MUL)/elab.v sim/est/tb_pipe_mul.sv && \
	  vvp -n $(EST_PIPE_MUL)/tb.vvp | tee $(EST_PIPE_MUL)/good.out | grep -q "^PASS" && \
	  vvp -n $(EST_PIPE_MUL)/tb.vvp +fault=1 | tee $(EST_PIPE_MUL)/bad.out | grep -q "^FAIL"'
