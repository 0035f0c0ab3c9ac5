# PLANTED FAULTS
# Each row of tests/mutation/mutants.csv is planted in a copy of the committed
# tree and must make its check fail.
TESTS += planted-faults
test-planted-faults:
	@scripts/run_test planted-faults 1500 python3 scripts/mutation.py run --work $(BUILD)/mutation
