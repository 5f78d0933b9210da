# Layout flow of trq_chip, from synthesis to detailed placement

.DELETE_ON_ERROR:

FLOW_BUILD ?= build/flow
export FLOW_BUILD
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
SETTINGS := flow/settings.tcl flow/queries.tcl flow/scan_cells.tcl
LOGS := $(FLOW_BUILD)/logs
SYNTH_STAGES ?= $(FLOW_BUILD)/synth/stages
SIGNOFF_CONFIG ?= signoff/trq_chip.toml

.PHONY: flow-check-fault flow flow-ci flow-synth flow-floorplan flow-power-grid flow-scan-insert flow-global-place \
        flow-scan-stitch flow-place flow-check flow-early

flow: flow-place $(FLOW_BUILD)/place/timing_shift.txt $(FLOW_BUILD)/place/placed.png $(FLOW_BUILD)/place/check.log

# CI: synthesis through global placement, the chains, the floorplan check and the early sign-off run
flow-ci: flow-scan-stitch flow-check flow-early

flow-synth: $(FLOW_BUILD)/synth/trq_chip.v
flow-floorplan: $(FLOW_BUILD)/floorplan/trq_chip.odb
flow-power-grid: $(FLOW_BUILD)/power_grid/trq_chip.odb
flow-scan-insert: $(FLOW_BUILD)/scan_insert/trq_chip.odb
flow-global-place: $(FLOW_BUILD)/global_place/trq_chip.odb
flow-scan-stitch: $(FLOW_BUILD)/scan_stitch/trq_chip.odb
flow-place: $(FLOW_BUILD)/place/trq_chip.odb

$(FLOW_BUILD)/synth/trq_chip.v: $(RTL) constraints/trq_chip.func.sdc tools/synth.tcl
	@mkdir -p $(LOGS) $(FLOW_BUILD)/synth
	rm -rf $(SYNTH_STAGES)
	$(SYNTHESIZE) $(FLOW_BUILD)/synth $(SYNTH_STAGES) $(RTL) 2>&1 | tee $(LOGS)/synth.log

$(FLOW_BUILD)/floorplan/trq_chip.odb: $(FLOW_BUILD)/synth/trq_chip.v flow/floorplan.tcl flow/pads.tcl flow/macros.tcl $(SETTINGS)
	@mkdir -p $(LOGS)
	$(call layout,floorplan) 2>&1 | tee $(LOGS)/floorplan.log

$(FLOW_BUILD)/power_grid/trq_chip.odb: $(FLOW_BUILD)/floorplan/trq_chip.odb flow/power_grid.tcl $(SETTINGS)
	$(call layout,power_grid) 2>&1 | tee $(LOGS)/power_grid.log

$(FLOW_BUILD)/scan_insert/trq_chip.odb: $(FLOW_BUILD)/power_grid/trq_chip.odb flow/scan_insert.tcl $(SETTINGS)
	$(call layout,scan_insert) 2>&1 | tee $(LOGS)/scan_insert.log

$(FLOW_BUILD)/global_place/trq_chip.odb: $(FLOW_BUILD)/scan_insert/trq_chip.odb flow/global_place.tcl $(SETTINGS) \
        constraints/trq_chip.func.sdc
	$(call layout,global_place) 2>&1 | tee $(LOGS)/global_place.log

$(FLOW_BUILD)/scan_stitch/trq_chip.odb: $(FLOW_BUILD)/global_place/trq_chip.odb flow/scan_stitch.tcl $(SETTINGS)
	$(call layout,scan_stitch) 2>&1 | tee $(LOGS)/scan_stitch.log

$(FLOW_BUILD)/place/trq_chip.odb: $(FLOW_BUILD)/scan_stitch/trq_chip.odb flow/place.tcl flow/timing_report.tcl $(SETTINGS) \
        constraints/trq_chip.func.sdc
	$(call layout,place,$(LAYOUT_CHECKS_place)) 2>&1 | tee $(LOGS)/place.log

$(FLOW_BUILD)/place/timing_shift.txt: $(FLOW_BUILD)/place/trq_chip.odb flow/report.tcl constraints/trq_chip.shift.sdc
	MODE=shift $(call layout,report) 2>&1 | tee $(LOGS)/report_shift.log

$(FLOW_BUILD)/place/placed.png: $(FLOW_BUILD)/place/trq_chip.odb flow/picture.tcl
	$(call picture,$(FLOW_BUILD)/place/trq_chip.def,$@) 2>&1 | tee $(LOGS)/picture.log

# Floorplan and scan targets, on the stitched and on the placed layout
flow-check: $(FLOW_BUILD)/scan_stitch/check.log

$(FLOW_BUILD)/%/check.log: $(FLOW_BUILD)/%/trq_chip.odb scripts/check_floorplan.tcl $(SETTINGS)
	$(call floorplan_check,$(FLOW_BUILD)/$*/trq_chip.def) 2>&1 | tee $@

# Constraints against the locked limits, on the stitched layout
flow-early: $(FLOW_BUILD)/scan_stitch/trq_chip.odb
	signoff run -j 8 $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/scan_stitch/trq_chip.def --out $(FLOW_BUILD)/early 2>&1 | tee $(LOGS)/early.log

# Show that the floorplan check fails on a layout with a turned SRAM
flow-check-fault: $(FLOW_BUILD)/scan_stitch/trq_chip.odb
	sed '/u_core.u_infifo_ram.u_macro RM_IHPSG13/s/ FS ;/ E ;/' $(FLOW_BUILD)/scan_stitch/trq_chip.def > $(FLOW_BUILD)/scan_stitch/turned.def
	@if $(call floorplan_check,$(FLOW_BUILD)/scan_stitch/turned.def) > $(FLOW_BUILD)/scan_stitch/turned.log 2>&1; then \
	  echo "floorplan check: passed a turned SRAM"; exit 1; \
	else \
	  grep -m 1 "check: FAIL" $(FLOW_BUILD)/scan_stitch/turned.log; echo "floorplan check: failed on the turned SRAM, as it must"; \
	fi
	perl -pe 's/FIXED \( (\d+) (\d+) \)/"FIXED ( $$1 " . ($$2 + 7560) . " )"/e if /^ +- u_core\.u_tx\.tx_data\\\[5\\\]\S* /' \
	    $(FLOW_BUILD)/scan_stitch/trq_chip.def > $(FLOW_BUILD)/scan_stitch/moved.def
	test $$(diff $(FLOW_BUILD)/scan_stitch/trq_chip.def $(FLOW_BUILD)/scan_stitch/moved.def | grep -c '^>') -eq 1
	@if $(call floorplan_check,$(FLOW_BUILD)/scan_stitch/moved.def) > $(FLOW_BUILD)/scan_stitch/moved.log 2>&1; then \
	  echo "floorplan check: passed a moved transmit output register"; exit 1; \
	elif ! grep -q "output register of tx_data_5, is .* off its pad's axis" $(FLOW_BUILD)/scan_stitch/moved.log; then \
	  grep -m 3 "check: FAIL" $(FLOW_BUILD)/scan_stitch/moved.log; echo "floorplan check: failed, but not on the moved register"; exit 1; \
	else \
	  grep "check: FAIL" $(FLOW_BUILD)/scan_stitch/moved.log; echo "floorplan check: failed on the moved transmit output register, as it must"; \
	fi
