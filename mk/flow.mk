# IMPLEMENTATION FLOW
IMPL := $(BUILD)/impl
SEED ?= 1
SEEDS ?= 1 2 3 4

TESTS += flow-cdc-selftest
test-flow-cdc-selftest:
	@scripts/run_test flow-cdc-selftest 300 tests/flow/cdc_selftest.sh

# The hold check on routed delays must pass a register pair on one clock and
# fail the same pair with six LUTs in the capture clock.
TESTS += flow-hold flow-hold-bad
test-flow-hold:
	@scripts/run_test flow-hold 300 tests/flow/hold_selftest.sh clean
test-flow-hold-bad:
	@scripts/run_test flow-hold-bad 300 tests/flow/hold_selftest.sh bad

# The netlist's probe check must pass a netlist with every output driven and
# fail one with an output that synthesis left open.
TESTS += flow-driven
test-flow-driven:
	@scripts/run_test flow-driven 120 tests/flow/driven_selftest.sh

# The reach check of the reset paths between clocks must pass a first stage
# beside its source and fail one 40 tiles away.
TESTS += flow-reset-reach
test-flow-reset-reach:
	@scripts/run_test flow-reset-reach 60 tests/flow/reset_reach_selftest.sh

# The path report groups the failing endpoints of a small routed case by unit,
# and must refuse a report without endpoints and a walk on other delays.
TESTS += flow-route-paths flow-route-paths-bad
test-flow-route-paths:
	@scripts/run_test flow-route-paths 300 tests/flow/route_paths_selftest.sh clean
test-flow-route-paths-bad:
	@scripts/run_test flow-route-paths-bad 300 tests/flow/route_paths_selftest.sh bad

.PHONY: synth pnr pnr-seeds
synth:
	flow/synth.sh $(IMPL)/synth

pnr: synth
	-flow/pnr.sh $(IMPL)/synth $(IMPL)/seed$(SEED) $(SEED)
	python3 flow/impl_report.py $(IMPL)/synth $(IMPL)/seed$(SEED)

# Every seed is reported, and the gate applies the release rule to the
# outcomes: the committed seed (SEED) and at least one other must pass.
IMPL_REPORT ?= python3 flow/impl_report.py

pnr-seeds: synth
	-for s in $(SEEDS); do flow/pnr.sh $(IMPL)/synth $(IMPL)/seed$$s $$s & done; wait
	$(MAKE) --no-print-directory pnr-seeds-gate

.PHONY: pnr-seeds-gate
pnr-seeds-gate:
	for s in $(SEEDS); do rm -f $(IMPL)/seed$$s/report.rc; \
	  $(IMPL_REPORT) $(IMPL)/synth $(IMPL)/seed$$s; echo $$? > $(IMPL)/seed$$s/report.rc; done
	python3 flow/seeds_gate.py $(SEED) $(addprefix $(IMPL)/seed,$(SEEDS))

# The gate on made-up outcomes, and the recipe above with a stand-in report
# whose committed seed fails.
TESTS += flow-seeds-gate
test-flow-seeds-gate:
	@scripts/run_test flow-seeds-gate 60 tests/flow/seeds_gate_selftest.sh

RELEASE += pnr-seeds

# router2's congestion maps of seed SEED's placement, summed by blocks of the
# die (a diagnosis, stopped after CONG_MINUTES).
CONG_MINUTES ?= 60
.PHONY: congestion
congestion:
	flow/congestion.sh $(IMPL)/seed$(SEED) $(CONG_MINUTES)

# Device and check options of every nextpnr call, and the same synth_ecp5
# options for the image, its mapped netlist and the CI fit check; a copy with
# the wrong speed grade and one whose mapped netlist keeps the wide
# multiplexers must fail.
TESTS += flow-settings
test-flow-settings:
	@scripts/run_test flow-settings 60 sh -c 'python3 flow/check_settings.py && \
	  rm -rf $(BUILD)/flow/settings_bad && mkdir -p $(BUILD)/flow/settings_bad && \
	  cp -r flow mk scripts tests $(BUILD)/flow/settings_bad/ && \
	  sed -i "s/--speed 8 --placer/--speed 6 --placer/" $(BUILD)/flow/settings_bad/flow/pnr.sh && \
	  ! python3 flow/check_settings.py $(BUILD)/flow/settings_bad && \
	  rm -rf $(BUILD)/flow/synth_bad && mkdir -p $(BUILD)/flow/synth_bad && \
	  cp -r flow mk scripts tests $(BUILD)/flow/synth_bad/ && \
	  sed -i "s/synth_ecp5 -nowidelut -top jc_top -run map_ffs: -json \$$@;/synth_ecp5 -top jc_top -run map_ffs: -json \$$@;/" $(BUILD)/flow/synth_bad/mk/netlist.mk && \
	  ! grep -q "synth_ecp5 -nowidelut -top jc_top -run map_ffs: -json \$$@;" $(BUILD)/flow/synth_bad/mk/netlist.mk && \
	  python3 flow/check_settings.py $(BUILD)/flow/synth_bad | grep "options of the image differ"'
