# SCHEDULING MODEL RUNS
# The burst table of the scheduling model, both closing rules, outside CI.
.PHONY: sched-model
sched-model: $(MODEL_BUILD)/bin/jc_sched
	@mkdir -p $(BUILD)/runs
	$< --table --periods 2 | tee $(BUILD)/runs/sched-model.txt

RELEASE += sched-model
