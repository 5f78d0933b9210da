# Planted survivors of the mutant draw

MUTANT_BUILD ?= build/mutant_tests

.PHONY: mutant-tests mutant-tests-fault

# Lane slot, SRAM write and gate duty checks on the RTL, with every bench run and a core path reset in traffic
mutant-tests:
	rm -rf $(MUTANT_BUILD)/clean
	bash tests/mutants/run_mutant_tests.sh $(MUTANT_BUILD)/clean

# Plant one survivor of run W14 in a copy of the RTL and see the tests fail on it: the mutant's number, the
# lines that its patch changes, the log to read, the failure expected and what it shows. Only the workload
# and the reset case run, which hold every failure expected.
MUTANT_FAULT := $(MUTANT_BUILD)/fault

mutant_fault = mkdir -p $(MUTANT_FAULT)/$(1) && cp -r rtl $(MUTANT_FAULT)/$(1)/rtl && \
	patch -s -p1 -d $(MUTANT_FAULT)/$(1) < tests/mutants/mutant_$(1).patch && \
	test $$(diff -r rtl $(MUTANT_FAULT)/$(1)/rtl | grep -c '^[<>]') -eq $(2) && \
	if bash tests/mutants/run_mutant_tests.sh $(MUTANT_FAULT)/$(1) $(MUTANT_FAULT)/$(1)/rtl workload busy_reset \
	    > $(MUTANT_FAULT)/$(1)/tests.log 2>&1; then \
	  echo "mutant $(1): the tests passed $(5)"; exit 1; \
	elif ! grep -q -E "$(4)" $(MUTANT_FAULT)/$(1)/$(3); then \
	  grep -E "FAIL" $(MUTANT_FAULT)/$(1)/tests.log | head -5; echo "mutant $(1): the tests failed, but not on $(5)"; exit 1; \
	else \
	  grep -m 1 -E "$(4)" $(MUTANT_FAULT)/$(1)/$(3); echo "mutant $(1): the tests failed on $(5), as they must"; \
	fi

mutant-tests-fault:
	rm -rf $(MUTANT_FAULT) && mkdir -p $(MUTANT_FAULT)
	@$(call mutant_fault,5,11,logs/case=workload*.log,^BENCH FAIL .*gen_lane\[2\]\.u_lane\.u_survivors\.u_slot_check: write stage holds a header where the stage ahead sent no slot$$,the header that lane 2's write stage keeps)
	@$(call mutant_fault,15,22,logs/case=busy_reset*.log,^BENCH FAIL .*gen_lane\[1\]\.u_lane\.u_survivors\.u_slot_check: write stage holds a header where the stage ahead sent no slot$$,the header that a clear leaves in lane 1's write stage)
	@$(call mutant_fault,29,2,logs/case=workload*.log,^BENCH FAIL .*u_outfifo_ram\.u_write_check: write of address [0-9]+ with an empty mask$$,the output SRAM write with an empty mask)
	@$(call mutant_fault,106,2,duty.log,^gate duty: FAIL broadcast: clocked in 0\.800 of idle edges. specified 0\.600$$,the broadcast gate that stays open at idle)

# Show that the reset check fails on a run that has no core path reset
	@if bash tests/mutants/check_cleared.sh $(MUTANT_FAULT)/106/logs/case=workload,seed=1.log > $(MUTANT_FAULT)/cleared.log; then \
	  echo "core path reset: passed a run without one"; exit 1; \
	elif ! grep -q "FAIL the clear found slots in 0 of 3 lanes" $(MUTANT_FAULT)/cleared.log; then \
	  cat $(MUTANT_FAULT)/cleared.log; echo "core path reset: failed, but not on the run without one"; exit 1; \
	else \
	  cat $(MUTANT_FAULT)/cleared.log; echo "core path reset: failed on the workload, which has none, as it must"; \
	fi
