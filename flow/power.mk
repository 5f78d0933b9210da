# Power of trq_chip under traffic and at idle, and the current density of its grid

# These targets only read the final layout and never rebuild it, so that they can judge a layout built
# elsewhere. Build it first with make flow-final, or at the ECO level with make eco-final.

POWER_JOBS ?= 4
POWER_TRAFFIC ?= traffic
POWER_IDLE ?= idle
POWER_BUILD ?= $(LEVEL_BUILD)/power
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DENSITY_RUN ?= $(LEVEL_BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
DENSITY_DEF ?= $(FLOW_BUILD)/final/trq_chip.def
DENSITY_TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
DENSITY_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
                $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
current_density = python3 scripts/check_current_density.py $(1) $(DENSITY_DEF) $(DENSITY_TECH_LEF) $(DENSITY_LEFS) \
                  --work $(2)

.PHONY: power-traffic power-idle power-fast power-breakdown power-targets power-targets-fault current-density current-density-fast current-density-fault

# Traffic and idle power at the typical corner, and traffic power at the fast corner, by the sign-off's groups
power_measure = python3 scripts/power_measure.py $(1) --config $(SIGNOFF_CONFIG) --folder $(POWER_BUILD)/$(1) \
                --flow $(FLOW_BUILD) --jobs $(POWER_JOBS)

power-traffic:
	$(call power_measure,traffic) --window $(POWER_TRAFFIC)

power-idle:
	$(call power_measure,idle) --window $(POWER_IDLE)

power-fast:
	$(call power_measure,fast) --window $(POWER_TRAFFIC) --corner fast

# Traffic and idle power by unit and part, from the sign-off's per-instance tables of the traffic and idle runs
POWER_TRAFFIC_RUN ?= $(POWER_BUILD)/traffic/signoff
POWER_IDLE_RUN ?= $(POWER_BUILD)/idle/signoff

power-breakdown:
	python3 scripts/power_breakdown.py --def $(FLOW_BUILD)/final/trq_chip.def \
	    --window traffic=$(POWER_TRAFFIC_RUN)/power/instances.tsv \
	    --window idle=$(POWER_IDLE_RUN)/power/instances.tsv --out $(POWER_BUILD)/breakdown.tsv

# Traffic and idle power against the specification's targets, and a run that must fail on targets of 1 mW
power-targets:
	python3 scripts/check_power.py --traffic $(POWER_TRAFFIC_RUN)/report.json --idle $(POWER_IDLE_RUN)/report.json

power-targets-fault:
	@mkdir -p $(POWER_BUILD)
	@if python3 scripts/check_power.py --traffic $(POWER_TRAFFIC_RUN)/report.json --idle $(POWER_IDLE_RUN)/report.json \
	    --traffic-limit 1 --idle-limit 1 > $(POWER_BUILD)/targets_fault.log 2>&1; then \
	  echo "power targets: passed targets of 1 mW"; exit 1; \
	elif [ $$(grep -c "FAIL .* over its target of 1.00 mW" $(POWER_BUILD)/targets_fault.log) -ne 2 ]; then \
	  cat $(POWER_BUILD)/targets_fault.log; echo "power targets: failed, but not on both windows"; exit 1; \
	else \
	  cat $(POWER_BUILD)/targets_fault.log; echo "power targets: failed on targets of 1 mW, as it must"; \
	fi

# Current density at the sign-off run's power, which is the traffic's at the typical corner
current-density:
	$(call current_density,$(DENSITY_RUN),$(POWER_BUILD)/density)

# Current density at the traffic's power at the fast corner
current-density-fast: power-fast
	$(call current_density,$(POWER_BUILD)/fast/signoff,$(POWER_BUILD)/density-fast)

# Show that the check fails on TopVia2 currents ten times over and on a segment away from every supply wire
DENSITY_FAULT ?= $(POWER_BUILD)/density_fault

current-density-fault:
	rm -rf $(DENSITY_FAULT) && mkdir -p $(DENSITY_FAULT)/ir
	cp $(DENSITY_RUN)/ir/VDD.log $(DENSITY_RUN)/ir/VSS.log $(DENSITY_RUN)/ir/VSS.current.csv $(DENSITY_FAULT)/ir/
	awk -F, -v OFS=, '$$1 == "TopMetal1" && $$4 == "TopMetal2" { $$7 = sprintf("%.3e", 10 * $$7) } \
	    NR == 2 { $$0 = "Metal1,5.0000,5.0000,Metal1,6.0000,5.0000,1.000e-05" } { print }' \
	    $(DENSITY_RUN)/ir/VDD.current.csv > $(DENSITY_FAULT)/ir/VDD.current.csv
	test $$(diff $(DENSITY_RUN)/ir/VDD.current.csv $(DENSITY_FAULT)/ir/VDD.current.csv | grep -c '^>') -gt 100
	@if $(call current_density,$(DENSITY_FAULT),$(DENSITY_FAULT)/work) > $(DENSITY_FAULT)/check.log 2>&1; then \
	  echo "current density: passed TopVia2 currents ten times over"; exit 1; \
	elif ! grep -q "FAIL VDD TopVia2 .* over 10.000 mA" $(DENSITY_FAULT)/check.log; then \
	  grep "FAIL" $(DENSITY_FAULT)/check.log; echo "current density: failed, but not on the TopVia2 currents"; exit 1; \
	elif ! grep -q "FAIL VDD Metal1 segment (5.000, 5.000) to (6.000, 5.000) lies in no supply wire" \
	    $(DENSITY_FAULT)/check.log; then \
	  grep "FAIL" $(DENSITY_FAULT)/check.log; echo "current density: failed, but not on the stray segment"; exit 1; \
	else \
	  grep "FAIL" $(DENSITY_FAULT)/check.log; \
	  echo "current density: failed on the TopVia2 currents and the stray segment, as it must"; \
	fi
