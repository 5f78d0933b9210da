# Hand-off views of trq_chip

HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/run
HANDOFF_CORNERS := slow typ fast
HANDOFF_FILES := $(addprefix $(HANDOFF)/trq_chip,.gds .v .lef $(HANDOFF_CORNERS:%=_%.lib) .spef .func.sdc .shift.sdc)

# An existing final view is named by its absolute path, which no rule makes, so that make takes it as it
# stands and does not rebuild the layout after a later change of the flow's scripts. A missing one is built.
final_view = $(if $(wildcard $(FINAL)/$(1)),$(abspath $(FINAL)/$(1)),$(FINAL)/$(1))

# The finishing stage writes the database, the netlist and the parasitics beside the DEF
$(FINAL)/trq_chip.odb $(FINAL)/trq_chip.v $(FINAL)/trq_chip.spef: $(FINAL)/trq_chip.def ;

# Layout and netlist
$(HANDOFF)/trq_chip.gds: $(call final_view,trq_chip.gds)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/trq_chip.v: $(call final_view,trq_chip.v)
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of the flow's one extraction, which serve every corner
$(HANDOFF)/trq_chip.spef: $(call final_view,trq_chip.spef)
	@mkdir -p $(@D)
	cp $< $@

# Constraints of both modes
$(HANDOFF)/trq_chip.%.sdc: constraints/trq_chip.%.sdc
	@mkdir -p $(@D)
	cp $< $@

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
$(HANDOFF)/trq_chip_%.lib: $(call final_view,trq_chip.odb) $(call final_view,trq_chip.spef) \
        $(HANDOFF_WORK)/trq_chip.func.model.sdc flow/handoff.tcl $(SETTINGS)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$* HANDOFF_SDC=$(HANDOFF_WORK)/trq_chip.func.model.sdc $(call layout,handoff) 2>&1 | \
	    tee $(HANDOFF_WORK)/timing_$*.log

# List of the views with their sizes
handoff_text.trq_chip.gds := layout with seal ring and fill
handoff_text.trq_chip.v := flat netlist without physical-only cells
handoff_text.trq_chip.lef := abstract, every port on its bond pads and every used layer blocked
handoff_text.trq_chip_slow.lib := timing model, functional mode, slow corner (1.08 V, 125 C)
handoff_text.trq_chip_typ.lib := timing model, functional mode, typical corner (1.20 V, 25 C)
handoff_text.trq_chip_fast.lib := timing model, functional mode, fast corner (1.32 V, -40 C)
handoff_text.trq_chip.spef := parasitics of the one extraction, for every corner
handoff_text.trq_chip.func.sdc := constraints of the functional mode
handoff_text.trq_chip.shift.sdc := constraints of the scan shift mode

$(HANDOFF)/handoff.txt: $(HANDOFF_FILES)
	{ echo "trq_chip hand-off views, from $(FINAL)"; echo; \
	  $(foreach file,$^,printf '%-20s %11d bytes  %s\n' $(notdir $(file)) $$(stat -c %s $(file)) '$(handoff_text.$(notdir $(file)))';) \
	} > $@
	cat $@
