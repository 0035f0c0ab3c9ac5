# IMPLEMENTATION FLOW
IMPL := $(BUILD)/impl
SEED ?= 1
SEEDS ?= 1 2 3 4

TESTS += flow-cdc-selftest
test-flow-cdc-selftest:
	@scripts/run_test flow-cdc-selftest 300 tests/flow/cdc_selftest.sh

.PHONY: synth pnr pnr-seeds
synth:
	flow/synth.sh $(IMPL)/synth

pnr: synth
	-flow/pnr.sh $(IMPL)/synth $(IMPL)/seed$(SEED) $(SEED)
	python3 flow/impl_report.py $(IMPL)/synth $(IMPL)/seed$(SEED)

pnr-seeds: synth
	-for s in $(SEEDS); do flow/pnr.sh $(IMPL)/synth $(IMPL)/seed$$s $$s & done; wait
	for s in $(SEEDS); do python3 flow/impl_report.py $(IMPL)/synth $(IMPL)/seed$$s; done

RELEASE += pnr-seeds
