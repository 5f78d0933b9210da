# Hand-off views of trq_chip

HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/run
HANDOFF_CORNERS := slow typ fast
HANDOFF_FILES := $(addprefix $(HANDOFF)/trq_chip,.gds .v .lvs.v .lef $(HANDOFF_CORNERS:%=_%.lib) \
                 $(HANDOFF_CORNERS:%=_%.spef) .func.sdc .shift.sdc)
corner_name.slow := slow_1p08V_125C
corner_name.typ := typ_1p20V_25C
corner_name.fast := fast_1p32V_m40C

# The finishing stage writes the database and both netlists beside the DEF
ifeq ($(LEVEL),base)
$(FINAL)/trq_chip.odb $(FINAL)/trq_chip.v $(FINAL)/trq_chip.lvs.v: $(FINAL)/trq_chip.def ;
endif

# Layout and netlists
$(HANDOFF)/trq_chip.gds: $(call final_view,trq_chip.gds)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/trq_chip.v: $(call final_view,trq_chip.v)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/trq_chip.lvs.v: $(call final_view,trq_chip.lvs.v)
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of the sign-off extraction, a file for each corner
$(HANDOFF_CORNERS:%=$(HANDOFF)/trq_chip_%.spef) &: \
        $(foreach corner,$(HANDOFF_CORNERS),$(call final_view,signoff/parasitics/$(corner_name.$(corner)).spef))
	@mkdir -p $(HANDOFF)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(FINAL)/signoff/parasitics/$(corner_name.$(corner)).spef $(HANDOFF)/trq_chip_$(corner).spef;)

# Constraints of both modes, which propagate the clocks of the routed layout without any flow variable
$(HANDOFF)/trq_chip.%.sdc: constraints/trq_chip.%.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $@

# Abstract for the package and the board
$(HANDOFF)/trq_chip.lef: $(call final_view,trq_chip.odb) flow/handoff.tcl $(SETTINGS)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=abstract $(call layout,handoff) 2>&1 | tee $(HANDOFF_WORK)/abstract.log

# Functional constraints for the timing models
# Drop the derates, which a model applies to its setup and hold arcs but not to its output arcs, so that every
# arc keeps the corner's own delays. Drop the exceptions that end on a clock or a port, which a model can't hold.
# They bound only the crossings and the status outputs, so no arc at the ports changes. Drop the board's driving
# cell too, because the board's own timing adds its driver.
$(HANDOFF_WORK)/trq_chip.func.model.sdc: constraints/trq_chip.func.sdc flow/handoff.mk
	@mkdir -p $(@D)
	grep -v -E '^ *(set_driving_cell |set_timing_derate |set_(max_delay|min_delay|false_path|multicycle_path) .* -(to|through) )' \
	    $< > $@

# Timing model of each corner, one corner a session
$(HANDOFF)/trq_chip_%.lib: $(call final_view,trq_chip.odb) $(HANDOFF)/trq_chip_%.spef \
        $(HANDOFF_WORK)/trq_chip.func.model.sdc flow/handoff.tcl $(SETTINGS)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$* HANDOFF_SDC=$(HANDOFF_WORK)/trq_chip.func.model.sdc \
	    HANDOFF_SPEF=$(HANDOFF)/trq_chip_$*.spef $(call layout,handoff,,$(LAYOUT_ALLOW_parasitics)) 2>&1 | \
	    tee $(HANDOFF_WORK)/timing_$*.log

# List of the views with their corner, source, commit and checksum
handoff_text.trq_chip.gds := layout with seal ring and fill
handoff_text.trq_chip.v := flat netlist without physical-only cells
handoff_text.trq_chip.lvs.v := flat netlist with every cell and the supplies, for LVS
handoff_text.trq_chip.lef := abstract, every port on its bond pad and every used layer blocked
handoff_text.trq_chip_slow.lib := timing model, functional mode
handoff_text.trq_chip_typ.lib := timing model, functional mode
handoff_text.trq_chip_fast.lib := timing model, functional mode
handoff_text.trq_chip_slow.spef := parasitics of the sign-off extraction
handoff_text.trq_chip_typ.spef := parasitics of the sign-off extraction
handoff_text.trq_chip_fast.spef := parasitics of the sign-off extraction
handoff_text.trq_chip.func.sdc := constraints of the functional mode
handoff_text.trq_chip.shift.sdc := constraints of the scan shift mode
handoff_corner = $(or $(strip $(foreach corner,$(HANDOFF_CORNERS),$(if $(findstring _$(corner).,$(1)),$(corner_name.$(corner))))),all)

$(HANDOFF)/handoff.txt: $(HANDOFF_FILES)
	commit=$$(git rev-parse HEAD) && \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-dirty; fi && \
	{ echo "trq_chip hand-off views"; echo; \
	  echo "layout  $(abspath $(FINAL))"; echo "commit  $$commit"; echo; \
	  printf '%-22s %-16s %-64s  %s\n' view corner sha256 content; \
	  $(foreach file,$^,printf '%-22s %-16s %-64s  %s\n' $(notdir $(file)) $(call handoff_corner,$(notdir $(file))) \
	      $$(sha256sum $(file) | cut -d ' ' -f 1) '$(handoff_text.$(notdir $(file)))';) \
	} > $@
	cat $@

# Sign-off timing of the final layout, whose figures the views must give again when read back
SIGNOFF_REPORT ?= $(HANDOFF_WORK)/signoff/report.json

$(HANDOFF_WORK)/signoff/report.json: $(call final_view,trq_chip.def) $(SIGNOFF_CONFIG)
	@mkdir -p $(HANDOFF_WORK)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --only parasitics,timing -j $(SIGNOFF_JOBS) --out $(HANDOFF_WORK)/signoff \
	    > $(HANDOFF_WORK)/signoff.log 2>&1 || tail -5 $(HANDOFF_WORK)/signoff.log
	test -s $@

.PHONY: handoff-readback handoff-readback-fault handoff-readback-sdc-fault

# Read every view back: timing in the static timer against the sign-off, the abstract and the layout in KLayout
handoff-readback: $(HANDOFF)/handoff.txt $(SIGNOFF_REPORT)
	python3 scripts/handoff_readback.py $(HANDOFF) $(SIGNOFF_REPORT) $(FINAL)/trq_chip.def --work $(HANDOFF_WORK)/readback \
	    2>&1 | tee $(HANDOFF_WORK)/readback.log

# Show that the read-back fails with the fast corner's parasitics read at the slow corner
READBACK_FAULT := $(HANDOFF_WORK)/readback_fault

handoff-readback-fault: $(HANDOFF)/handoff.txt $(SIGNOFF_REPORT)
	rm -rf $(READBACK_FAULT) && mkdir -p $(READBACK_FAULT)
	@if python3 scripts/handoff_readback.py $(HANDOFF) $(SIGNOFF_REPORT) $(FINAL)/trq_chip.def --timing-only \
	    --only func_slow --spef slow=$(HANDOFF)/trq_chip_fast.spef --work $(READBACK_FAULT) > $(READBACK_FAULT)/check.log 2>&1; then \
	  echo "readback: passed the fast corner's parasitics at the slow corner"; exit 1; \
	elif ! grep -q "FAIL func slow setup" $(READBACK_FAULT)/check.log; then \
	  grep -m 3 "FAIL" $(READBACK_FAULT)/check.log; echo "readback: failed, but not on the slow corner's setup slack"; exit 1; \
	else \
	  grep "FAIL" $(READBACK_FAULT)/check.log; echo "readback: failed on the fast corner's parasitics, as it must"; \
	fi

# Show that the read-back fails on plain copies of the constraints, which leave the clocks ideal in a fresh
# timing session
READBACK_SDC_FAULT := $(HANDOFF_WORK)/readback_sdc_fault

handoff-readback-sdc-fault: $(HANDOFF)/handoff.txt $(SIGNOFF_REPORT)
	rm -rf $(READBACK_SDC_FAULT) && mkdir -p $(READBACK_SDC_FAULT)/views
	for view in $(HANDOFF)/trq_chip*; do ln -s $(abspath $(HANDOFF))/$$(basename $$view) $(READBACK_SDC_FAULT)/views/; done
	rm $(READBACK_SDC_FAULT)/views/trq_chip.func.sdc $(READBACK_SDC_FAULT)/views/trq_chip.shift.sdc
	cp constraints/trq_chip.func.sdc constraints/trq_chip.shift.sdc $(READBACK_SDC_FAULT)/views/
	@if python3 scripts/handoff_readback.py $(READBACK_SDC_FAULT)/views $(SIGNOFF_REPORT) $(FINAL)/trq_chip.def --timing-only \
	    --only func_slow --work $(READBACK_SDC_FAULT) > $(READBACK_SDC_FAULT)/check.log 2>&1; then \
	  echo "readback: passed constraints that leave the clocks ideal"; exit 1; \
	elif ! grep -q "FAIL func slow setup" $(READBACK_SDC_FAULT)/check.log; then \
	  grep -m 3 "FAIL" $(READBACK_SDC_FAULT)/check.log; echo "readback: failed, but not on the slow corner's setup slack"; exit 1; \
	else \
	  grep "FAIL" $(READBACK_SDC_FAULT)/check.log; echo "readback: failed on constraints with ideal clocks, as it must"; \
	fi
