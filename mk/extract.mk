# SHARED EXTRACTION UNIT
EXT_BUILD := $(BUILD)/extract
EXT_RTL   := rtl/common/jc_pkg.sv rtl/est/jc_rls_pkg.sv rtl/est/jc_extract.sv
EXT_ROM   := rtl/est/jc_extract_rom.hex
EXT_ROM_TOOL := $(BUILD)/model/bin/extract_rom

# ROM from the model's tables. The committed file is rewritten only on
# request (make extract-rom-regen); the test checks it against the tool and
# then checks that the comparison fails on a copy with one entry changed.
.PHONY: extract-rom-regen
extract-rom-regen: $(EXT_ROM_TOOL)
	$(EXT_ROM_TOOL) $(EXT_ROM)

TESTS += extract-rom
test-extract-rom:
	@scripts/run_test extract-rom 300 sh -c 'mkdir -p $(EXT_BUILD) && \
	  $(MAKE) --no-print-directory $(EXT_ROM_TOOL) && $(EXT_ROM_TOOL) $(EXT_BUILD)/rom.hex && \
	  cmp $(EXT_BUILD)/rom.hex $(EXT_ROM) && \
	  sed "100s/^./f/" $(EXT_BUILD)/rom.hex > $(EXT_BUILD)/rom_bad.hex && \
	  ! cmp -s $(EXT_BUILD)/rom_bad.hex $(EXT_ROM)'

# LINT
# Verilator, then slang as the synthesis reads it. A copy with an unused
# signal must fail the Verilator pass.
TESTS += lint-extract
test-lint-extract:
	@scripts/run_test lint-extract 120 sh -c 'mkdir -p $(EXT_BUILD) && \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(EXT_RTL) --top-module jc_extract && \
	  TMPDIR=/tmp yosys -q -p "read_slang $(EXT_RTL) --top jc_extract; hierarchy -check" && \
	  sed "s/^endmodule/  logic spare_bit;\nendmodule/" rtl/est/jc_extract.sv > $(EXT_BUILD)/lint_bad.sv && \
	  ! verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/common/jc_pkg.sv rtl/est/jc_rls_pkg.sv \
	      $(EXT_BUILD)/lint_bad.sv --top-module jc_extract > $(EXT_BUILD)/lint_bad.log 2>&1 && \
	  grep -m1 "spare_bit" $(EXT_BUILD)/lint_bad.log'

# OUT-OF-CONTEXT TIMING
EXT_OOC      := $(EXT_BUILD)/ooc
EXT_OOC_FREQ ?= 123
EXT_OOC_SEED ?= 1

.PHONY: est-extract-ooc
est-extract-ooc: $(EXT_RTL) $(EXT_ROM)
	@mkdir -p $(EXT_OOC)
	TMPDIR=/tmp yosys -q -l $(EXT_OOC)/yosys.log -p "read_slang $(EXT_RTL) --top jc_extract \
	  -G ROM_FILE=\"$(EXT_ROM)\"; synth_ecp5 -top jc_extract -json $(EXT_OOC)/jc_extract.json; stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(EXT_OOC_FREQ) --placer static \
	  --seed $(EXT_OOC_SEED) --json $(EXT_OOC)/jc_extract.json --report $(EXT_OOC)/report.json \
	  -l $(EXT_OOC)/nextpnr.log

RELEASE += est-extract-ooc
