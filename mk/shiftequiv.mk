# SHIFTER AGAINST AN EARLIER COMMIT
# A proof that jc_rls_shift gives the same result as at SHIFT_REF for every
# amount and value, with the carry cells and with the plain sum that the
# testbenches take. The reference is taken from the history, so this runs
# outside CI. A copy with one wrong table entry in the carry cells must fail.
SHIFT_REF   ?= d5cf7c6
SHIFT_LIMIT ?= 900
SHIFT_EQUIV := $(BUILD)/est/shift_equiv

.PHONY: shift-equiv
shift-equiv:
	@rm -rf $(SHIFT_EQUIV) && mkdir -p $(SHIFT_EQUIV)
	@scripts/run_test shift-equiv $(SHIFT_LIMIT) sh -c 'set -e; \
	  git show $(SHIFT_REF):rtl/est/jc_rls_shift.sv | sed "s/^module jc_rls_shift\$$/module jc_rls_shift_reference/" \
	    > $(SHIFT_EQUIV)/reference.sv; \
	  grep -q "^module jc_rls_shift_reference\$$" $(SHIFT_EQUIV)/reference.sv; \
	  sed "s/INIT1 = (i == 38) ? 16.h0000 : 16.hFCA0/INIT1 = (i == 38) ? 16'"'"'h0000 : 16'"'"'h7CA0/" \
	    rtl/est/jc_rls_shift.sv > $(SHIFT_EQUIV)/planted.sv; \
	  ! cmp -s rtl/est/jc_rls_shift.sv $(SHIFT_EQUIV)/planted.sv; \
	  sed -e "s|@SOURCE@|$(CURDIR)|" -e "s|@WORK@|$(abspath $(SHIFT_EQUIV))|" sim/est/shift_equiv.sby \
	    > $(SHIFT_EQUIV)/shift_equiv.sby; \
	  cd $(SHIFT_EQUIV) && TMPDIR=/tmp sby -f shift_equiv.sby; \
	  grep -H . shift_equiv_*/status; \
	  grep -q "^PASS" shift_equiv_cells/status; grep -q "^PASS" shift_equiv_plain/status; \
	  grep -q "^FAIL" shift_equiv_planted/status; grep -q "returned FAIL for basecase" shift_equiv_planted/logfile.txt'
