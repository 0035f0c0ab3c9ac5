# SCHEDULING MODEL CANDIDATES
# Design changes for the budget on updating windows, one line each over the
# four fault cases of the burst table, outside CI.
.PHONY: sched-candidates
sched-candidates: $(MODEL_BUILD)/bin/jc_sched
	@mkdir -p $(BUILD)/runs
	scripts/sched_candidates $< | tee $(BUILD)/runs/sched-candidates.txt

RELEASE += sched-candidates

# Every line of the candidate table must appear unchanged in the run record,
# and a copy with one figure changed must be refused.
TESTS += sched-candidates-record
test-sched-candidates-record: $(MODEL_BUILD)/bin/jc_sched
	@mkdir -p $(BUILD)/runs
	@scripts/run_test sched-candidates-record 180 sh -c '\
	  scripts/sched_candidates $< > $(BUILD)/runs/candidates.txt || exit 1; \
	  test $$(wc -l < $(BUILD)/runs/candidates.txt) -eq 35 || exit 1; \
	  grep -vxFf runs/sched-model.md $(BUILD)/runs/candidates.txt; test $$? -eq 1 || exit 1; \
	  sed "s/| 443.6 \/ 443.6 \/ 443.3/| 443.9 \/ 443.6 \/ 443.3/" runs/sched-model.md > $(BUILD)/runs/candidates-bad.md || exit 1; \
	  ! cmp -s runs/sched-model.md $(BUILD)/runs/candidates-bad.md || exit 1; \
	  grep -vxFf $(BUILD)/runs/candidates-bad.md $(BUILD)/runs/candidates.txt >/dev/null; test $$? -eq 0 || exit 1; \
	  echo "candidate table matches the model"'
