# GROUP RTL
GROUP_RTL := rtl/common/jc_pkg.sv rtl/group/jc_group_pkg.sv \
             $(filter-out rtl/group/jc_group_pkg.sv,$(wildcard rtl/group/*.sv))

TESTS += lint-group
test-lint-group:
	@scripts/run_test lint-group 120 \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(GROUP_RTL) --top-module jc_group

# PROTOCOL MODELS
# Each model must pass, and each planted fault must be caught with its message.
MURPHI := model/murphi

.PHONY: model model-liveness
model:
	scripts/murphi_check $(MURPHI)/group_msg.m group_msg pass
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle pass '/^liveness/,$$d'
	scripts/murphi_check $(MURPHI)/group_msg.m group_msg_no_defer \
	  'fail:event closed with a member being written' \
	  's/buffer\[c\]\[h\].member & buffer\[c\]\[h\].state = WRITING end end/false end end/'
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle_join_at_timeout \
	  'fail:event closed with a member being written' \
	  's/ & !writer_stays & !join_ok;/ \& !writer_stays;/; /^liveness/,$$d'
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle_good_done_at_close \
	  'fail:closed halves point at their queue entry' \
	  's/^              | (writer_member & end_good);/              ;/; /^liveness/,$$d'

model-liveness: export MURPHI_LIMIT := 1800
model-liveness:
	scripts/murphi_check $(MURPHI)/group_cycle.m group_cycle_liveness pass

RELEASE += model
