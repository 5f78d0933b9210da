# Coupling noise on the reset and select nets

NOISE_BUILD ?= $(FLOW_BUILD)/noise
NOISE_THRESHOLD_BUILD ?= $(LEVEL_BUILD)/noise_threshold
NOISE_JOBS ?= 4
NOISE_LIBERTY := --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 --edge-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: noise-nets noise-nets-fault noise-threshold noise-threshold-fault

# An existing stage's file is read as it stands, as the hand-off views read the final layout
noise_view = $(if $(wildcard $(1)),$(abspath $(1)),$(1))
NOISE_SPEFS = $(foreach spef,$(FINAL_SPEFS),$(call noise_view,$(spef)))

# The global route stage sets the rules of these nets before it routes them
# The ECO level reads the release's global routes through its link to that stage, and never routes them again.
ifeq ($(LEVEL),base)
$(FLOW_BUILD)/global_route/trq_chip.odb: flow/quiet_nets.tcl
NOISE_ROUTES = $(call noise_view,$(FLOW_BUILD)/global_route/trq_chip.odb)
else
NOISE_ROUTES = | $(FLOW_BUILD)/global_route
endif

# Every net ahead of a set or reset pin or a test mux select, with its route, its couplings in the final
# layout's extraction and the router's own estimates at global routing and on that extraction
noise-nets: $(NOISE_BUILD)/listing.txt

$(NOISE_BUILD)/nets.tsv: $(call final_view,trq_chip.def) scripts/noise_nets.tcl flow/quiet_nets.tcl
	@mkdir -p $(NOISE_BUILD)
	NOISE_DEF=$< NOISE_NETS=$@ $(OPENROAD) -exit -no_init scripts/noise_nets.tcl 2>&1 | tee $(NOISE_BUILD)/nets.log
	test -s $@

$(NOISE_BUILD)/estimates_global_route.tsv: tools/noise_estimates.tcl $(NOISE_ROUTES)
	@mkdir -p $(NOISE_BUILD)
	$(call noise_estimate,global_route,$@) 2>&1 | tee $(NOISE_BUILD)/estimates_global_route.log

$(NOISE_BUILD)/estimates_final.tsv: $(call final_view,trq_chip.odb) $(NOISE_SPEFS) tools/noise_estimates.tcl
	@mkdir -p $(NOISE_BUILD)
	$(call noise_estimate,final,$@,$(FINAL_PARASITICS),$(LAYOUT_ALLOW_parasitics)) 2>&1 | tee $(NOISE_BUILD)/estimates_final.log

$(NOISE_BUILD)/listing.txt: $(NOISE_BUILD)/nets.tsv $(NOISE_BUILD)/estimates_global_route.tsv \
        $(NOISE_BUILD)/estimates_final.tsv $(NOISE_SPEFS) scripts/noise_table.py
	python3 scripts/noise_table.py --nets $< --def $(call final_view,trq_chip.def) \
	    --spef $(FINAL_PARASITICS)/slow_1p08V_125C.spef \
	    --estimates global_route=$(NOISE_BUILD)/estimates_global_route.tsv \
	    --estimates final=$(NOISE_BUILD)/estimates_final.tsv $(NOISE_LIBERTY) --out $(NOISE_BUILD)/table.tsv --listing $@

# Show that the listing fails on a net that an estimate names, and on a coupled share at the limit
NOISE_FAULT ?= $(NOISE_BUILD)/fault

noise-nets-fault: $(NOISE_BUILD)/nets.tsv $(NOISE_SPEFS) scripts/noise_table.py
	rm -rf $(NOISE_FAULT) && mkdir -p $(NOISE_FAULT)
	awk -F'\t' 'NR == 1 && $$1 != "net" { exit 1 } NR == 2 { print "round\tflagged\tnet\testimate"; print "1\t1\t" $$1 "\t0.70" }' \
	    $(NOISE_BUILD)/nets.tsv > $(NOISE_FAULT)/estimates.tsv
	test $$(wc -l < $(NOISE_FAULT)/estimates.tsv) -eq 2
	@if python3 scripts/noise_table.py --nets $(NOISE_BUILD)/nets.tsv --def $(call final_view,trq_chip.def) \
	    --spef $(FINAL_PARASITICS)/slow_1p08V_125C.spef --estimates planted=$(NOISE_FAULT)/estimates.tsv \
	    $(NOISE_LIBERTY) --limit 0.0 --out $(NOISE_FAULT)/table.tsv --listing $(NOISE_FAULT)/listing.txt > $(NOISE_FAULT)/check.log 2>&1; then \
	  echo "noise table: passed a named net and a limit of 0"; exit 1; \
	elif ! grep -q "is named at planted, 0.70 of the supply" $(NOISE_FAULT)/check.log; then \
	  tail -3 $(NOISE_FAULT)/check.log; echo "noise table: failed, but not on the named net"; exit 1; \
	elif ! grep -q "holds it to [0-9.]*, at least 0.00" $(NOISE_FAULT)/check.log; then \
	  tail -3 $(NOISE_FAULT)/check.log; echo "noise table: failed, but not on the coupled share"; exit 1; \
	else \
	  grep -m 3 "FAIL" $(NOISE_FAULT)/check.log; echo "noise table: failed on the named net and the coupled share, as it must"; \
	fi

# Glitch thresholds of the set, reset and select pins at the three corners, simulated with the kit's models
noise-threshold:
	python3 scripts/noise_threshold.py --out $(NOISE_THRESHOLD_BUILD) --jobs $(NOISE_JOBS)

# Show that the threshold run fails when the simulator finds no models, and on a limit too near the thresholds
noise-threshold-fault:
	rm -rf $(NOISE_THRESHOLD_BUILD)/fault && mkdir -p $(NOISE_THRESHOLD_BUILD)/fault
	@if python3 scripts/noise_threshold.py --out $(NOISE_THRESHOLD_BUILD)/fault --jobs 1 \
	    --models $(abspath $(NOISE_THRESHOLD_BUILD))/fault/missing.lib > $(NOISE_THRESHOLD_BUILD)/fault/run.log 2>&1; then \
	  echo "noise threshold: passed without models"; exit 1; \
	elif ! grep -q "FAIL ngspice failed or gave no result" $(NOISE_THRESHOLD_BUILD)/fault/run.log; then \
	  tail -3 $(NOISE_THRESHOLD_BUILD)/fault/run.log; echo "noise threshold: failed, but not on the simulator"; exit 1; \
	else \
	  grep "FAIL" $(NOISE_THRESHOLD_BUILD)/fault/run.log; echo "noise threshold: failed without models, as it must"; \
	fi
	@if python3 scripts/noise_threshold.py --out $(NOISE_THRESHOLD_BUILD)/fault/limit --jobs $(NOISE_JOBS) \
	    --pin sg13g2_buf_1:A --limit 0.40 > $(NOISE_THRESHOLD_BUILD)/fault/limit.log 2>&1; then \
	  echo "noise threshold: passed a limit of 0.40 with a margin of 0.15"; exit 1; \
	elif ! grep -q "FAIL sg13g2_buf_1 A .*held: 0.500 of the supply, under the limit 0.40" $(NOISE_THRESHOLD_BUILD)/fault/limit.log; then \
	  tail -3 $(NOISE_THRESHOLD_BUILD)/fault/limit.log; echo "noise threshold: failed, but not on the held level"; exit 1; \
	else \
	  grep -m 2 "FAIL" $(NOISE_THRESHOLD_BUILD)/fault/limit.log; echo "noise threshold: failed on a limit of 0.40, as it must"; \
	fi
