# SCHEDULING MODEL RUNS
# The burst table of the scheduling model, both closing rules on updating
# and frozen windows, outside CI.
.PHONY: sched-model
sched-model: $(MODEL_BUILD)/bin/jc_sched
	@mkdir -p $(BUILD)/runs
	$< --table --periods 2 | tee $(BUILD)/runs/sched-model.txt

RELEASE += sched-model

# HOST TOOL END TO END
# jc_host reads the capture with planted losses that host_loss writes. The
# second grep must not match, so a wrong count is seen to fail.
HOST_PCAP := $(BUILD)/host/planted.pcap

TESTS += host-tool
test-host-tool: $(MODEL_BUILD)/tests/host_loss $(MODEL_BUILD)/bin/jc_host
	@mkdir -p $(dir $(HOST_PCAP))
	@scripts/run_test host-tool 60 sh -c '\
	  JC_PCAP_OUT=$(HOST_PCAP) $(MODEL_BUILD)/tests/host_loss >/dev/null || exit 1; \
	  $(MODEL_BUILD)/bin/jc_host --summary $(HOST_PCAP) > $(HOST_PCAP).txt || exit 1; \
	  cat $(HOST_PCAP).txt; \
	  grep -qx "192.168.10.2 50010 estimates 14 12 2 28 0 0" $(HOST_PCAP).txt || exit 1; \
	  grep -qx "192.168.10.2 50011 estimates 3 8388607 1 3 0 0" $(HOST_PCAP).txt || exit 1; \
	  grep -qx "192.168.10.2 50012 raw 7 1 0 0 1 1" $(HOST_PCAP).txt || exit 1; \
	  if grep -qx "192.168.10.2 50010 estimates 14 11 2 28 0 0" $(HOST_PCAP).txt; then exit 1; fi; \
	  $(MODEL_BUILD)/bin/jc_host $(HOST_PCAP).missing 2>/dev/null && exit 1; exit 0'

# RUN RECORD AGAINST THE MODEL
# Every line of the burst table must appear unchanged in the run record. A
# copy with one figure changed must be refused.
TESTS += sched-record
test-sched-record: $(MODEL_BUILD)/bin/jc_sched
	@mkdir -p $(BUILD)/runs
	@scripts/run_test sched-record 60 sh -c '\
	  $< --table --periods 2 > $(BUILD)/runs/sched-table.txt || exit 1; \
	  test -s $(BUILD)/runs/sched-table.txt || exit 1; \
	  grep -vxFf runs/sched-model.md $(BUILD)/runs/sched-table.txt; test $$? -eq 1 || exit 1; \
	  sed "s/| 529.1 |/| 519.1 |/" runs/sched-model.md > $(BUILD)/runs/sched-bad.md || exit 1; \
	  grep -vxFf $(BUILD)/runs/sched-bad.md $(BUILD)/runs/sched-table.txt >/dev/null; test $$? -eq 0 || exit 1; \
	  echo "run record matches the model"'
