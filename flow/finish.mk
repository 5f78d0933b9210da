# Layout flow of trq_chip, from detailed placement to the GDS

KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
CLOCK_FILES := flow/clock_cells.tcl flow/stage_report.tcl constraints/trq_chip.func.sdc constraints/trq_chip.shift.sdc
FINAL := $(FLOW_BUILD)/final

# Folder of the level's checks beside its layout folder: build at the base level, build/eco at the ECO's
LEVEL_BUILD := $(patsubst %/,%,$(dir $(FLOW_BUILD)))
BASE_FLOW ?= build/flow

# An existing final view is named by its absolute path, which no rule makes, so that make takes it as it
# stands and does not rebuild the layout after a later change of the flow's scripts. A missing one is built.
# At the ECO level the layout files always go by their absolute paths, whose only rule fails, because they
# come from the ECO's own layout.
ECO_LAYOUT := trq_chip.def trq_chip.odb trq_chip.v trq_chip.lvs.v trq_chip.gds
ifeq ($(LEVEL),eco)
final_view = $(if $(filter $(1),$(ECO_LAYOUT))$(wildcard $(FINAL)/$(1)),$(abspath $(FINAL)/$(1)),$(FINAL)/$(1))
else
final_view = $(if $(wildcard $(FINAL)/$(1)),$(abspath $(FINAL)/$(1)),$(FINAL)/$(1))
endif
FINAL_DEF := $(if $(filter eco,$(LEVEL)),$(call final_view,trq_chip.def),$(FINAL)/trq_chip.def)

.PHONY: flow-final flow-clock-tree flow-global-route flow-detail-route flow-eco flow-finish flow-gds clock-report final-timing

ifeq ($(LEVEL),base)
flow-final: $(FINAL)/trq_chip.gds $(FINAL)/routed.png $(FINAL)/timing.txt
flow-clock-tree: $(FLOW_BUILD)/clock_tree/trq_chip.odb
flow-global-route: $(FLOW_BUILD)/global_route/trq_chip.odb
flow-detail-route: $(FLOW_BUILD)/detail_route/trq_chip.odb
flow-eco: $(FLOW_BUILD)/eco/trq_chip.odb
flow-finish: $(FINAL)/trq_chip.def
flow-gds: $(FINAL)/trq_chip.gds

$(FLOW_BUILD)/clock_tree/trq_chip.odb: $(FLOW_BUILD)/place/trq_chip.odb flow/clock_tree.tcl $(CLOCK_FILES) $(SETTINGS)
	$(call layout,clock_tree,$(LAYOUT_CHECKS_clock_tree)) 2>&1 | tee $(LOGS)/clock_tree.log

$(FLOW_BUILD)/global_route/trq_chip.odb: $(FLOW_BUILD)/clock_tree/trq_chip.odb flow/global_route.tcl $(CLOCK_FILES) $(SETTINGS)
	$(call layout,global_route,$(LAYOUT_CHECKS_global_route)) 2>&1 | tee $(LOGS)/global_route.log

$(FLOW_BUILD)/detail_route/trq_chip.odb: $(FLOW_BUILD)/global_route/trq_chip.odb flow/detail_route.tcl $(CLOCK_FILES) $(SETTINGS)
	$(call layout,detail_route,$(LAYOUT_CHECKS_detail_route)) 2>&1 | tee $(LOGS)/detail_route.log

# Timing ECO on the routed database, timed with the sign-off extraction of the routes
$(FLOW_BUILD)/eco/trq_chip.odb: $(FLOW_BUILD)/detail_route/trq_chip.odb flow/eco.tcl $(CLOCK_FILES) $(SETTINGS) $(SIGNOFF_CONFIG)
	@mkdir -p $(FLOW_BUILD)/eco
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -D final=detail_route --only parasitics \
	    --out $(FLOW_BUILD)/eco/signoff > $(LOGS)/eco_parasitics.log 2>&1 || tail -5 $(LOGS)/eco_parasitics.log
	test -s $(FLOW_BUILD)/eco/signoff/parasitics/slow_1p08V_125C.spef
	test -s $(FLOW_BUILD)/eco/signoff/parasitics/fast_1p32V_m40C.spef
	ECO_PARASITICS=$(FLOW_BUILD)/eco/signoff/parasitics $(call layout,eco,$(LAYOUT_CHECKS_eco),$(LAYOUT_ALLOW_parasitics)) 2>&1 | tee $(LOGS)/eco.log

# Final database, DEF and netlists
$(FINAL)/trq_chip.def: $(FLOW_BUILD)/eco/trq_chip.odb flow/finish.tcl $(CLOCK_FILES) $(SETTINGS)
	$(call layout,finish,$(LAYOUT_CHECKS_finish)) 2>&1 | tee $(LOGS)/finish.log
else
# Stages of the release layout that the ECO keeps, linked into the ECO's layout folder: the placement, the
# chains, and the clock tree and global route stages, whose lists of hold cells the final timing counts
# A relative link stays inside a copy of the build folder, as the sign-off's fault runs make.
ECO_LINKED_STAGES := place scan_stitch clock_tree
base_from = $(if $(filter /%,$(BASE_FLOW)),$(BASE_FLOW),$(shell realpath -s -m --relative-to=$(1) $(BASE_FLOW)))

$(ECO_LINKED_STAGES:%=$(FLOW_BUILD)/%):
	@test -d $(BASE_FLOW)/$(@F) || { echo "eco level: $(BASE_FLOW)/$(@F) is missing, so lay out the base level first"; exit 1; }
	@mkdir -p $(@D)
	ln -sfn $(call base_from,$(@D))/$(@F) $@

# Link each file of the release's global route stage but its hold cells, whose list adds the ECO's own
# (eco_hold_*), so that the hold buffer share counts the cells that the ECO's repair inserts
$(FLOW_BUILD)/global_route:
	@test -d $(BASE_FLOW)/global_route || { echo "eco level: $(BASE_FLOW)/global_route is missing, so lay out the base level first"; exit 1; }
	mkdir -p $@
	for file in $(BASE_FLOW)/global_route/*; do \
	  [ "$${file##*/}" = hold_cells.txt ] || ln -sfn $(call base_from,$@)/global_route/$${file##*/} $@/; \
	done

$(FLOW_BUILD)/global_route/hold_cells.txt: $(FINAL_DEF) $(wildcard $(BASE_FLOW)/global_route/hold_cells.txt) | $(FLOW_BUILD)/global_route
	{ awk 1 $(BASE_FLOW)/global_route/hold_cells.txt; \
	  awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" && $$2 ~ /^eco_hold_[0-9]+$$/ { print $$2 }' $<; \
	} > $@
	echo "eco level: $$(grep -c . $@) hold cells listed, $$(grep -c '^eco_hold_' $@) of them the ECO's"

.PHONY: eco-links
eco-links: $(ECO_LINKED_STAGES:%=$(FLOW_BUILD)/%) $(FLOW_BUILD)/global_route/hold_cells.txt

$(ECO_LAYOUT:%=$(abspath $(FINAL))/%):
	@echo "eco level: $(FINAL)/$(@F) is missing; make eco-final lays out the ECO"; exit 1
endif

# Sign-off extraction of the final layout, a file for each corner
# The final timing, the clock report and the hand-off views all read these files, so that they give the sign-off's
# figures. The router's own extraction prices every metal of the stacked pad and bond pad pins apart, about 1.6 pF
# on each port net, which made the transmit outputs read 1.1 ns late.
FINAL_PARASITICS := $(FINAL)/signoff/parasitics
FINAL_SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FINAL_SPEFS := $(FINAL_SPEF_CORNERS:%=$(FINAL_PARASITICS)/%.spef)

$(FINAL_SPEFS) &: $(FINAL_DEF) $(SIGNOFF_CONFIG)
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -D final=final --only parasitics \
	    --out $(FINAL)/signoff > $(LOGS)/final_parasitics.log 2>&1 || tail -5 $(LOGS)/final_parasitics.log
	for spef in $(FINAL_SPEFS); do test -s $$spef || { echo "final parasitics: $$spef is missing"; exit 1; }; done

# Timing of both modes at the slow and the fast corner, the port slacks and the hold buffer share
final-timing: $(FINAL)/timing.txt

$(FINAL)/timing.txt: $(FINAL_DEF) $(FINAL_SPEFS) flow/finish.tcl $(CLOCK_FILES) $(SETTINGS) \
        $(if $(filter eco,$(LEVEL)),$(FLOW_BUILD)/global_route/hold_cells.txt | $(FLOW_BUILD)/clock_tree)
	FINAL_PARASITICS=$(FINAL_PARASITICS) $(call layout,finish,,$(LAYOUT_ALLOW_parasitics)) 2>&1 | \
	    tee $(LOGS)/final_timing.log

# Clock arrivals at each corner, one corner a session
CLOCK_CORNERS := slow typ fast

clock-report: $(CLOCK_CORNERS:%=$(FINAL)/clocks_%.txt)

$(FINAL)/clocks_%.txt: $(FINAL_DEF) $(FINAL_SPEFS) flow/clock_report.tcl flow/stage_report.tcl flow/clock_cells.tcl $(SETTINGS) \
        constraints/trq_chip.func.sdc constraints/trq_chip.shift.sdc
	CORNER=$* FINAL_PARASITICS=$(FINAL_PARASITICS) $(call layout,clock_report,,$(LAYOUT_ALLOW_parasitics)) 2>&1 | \
	    tee $(LOGS)/clock_report_$*.log

# Picture and GDS of the base level's layout
ifeq ($(LEVEL),base)
$(FINAL)/routed.png: $(FINAL)/trq_chip.def flow/picture.tcl
	$(call picture,$<,$@) 2>&1 | tee $(LOGS)/picture_routed.log

# Merge the cells' drawings into the routing
$(FINAL)/trq_chip.merged.gds: $(FINAL)/trq_chip.def flow/gds.py
	$(KLAYOUT) -b -r flow/gds.py -rd def_file=$< -rd output=$@ 2>&1 | tee $(LOGS)/gds.log

# Seal ring round the die, with the kit's script
$(FINAL)/trq_chip.sealed.gds: $(FINAL)/trq_chip.merged.gds
	read width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(FINAL)/trq_chip.def) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd input=$< -rd width=$$width -rd height=$$height -rd output=$@ 2>&1 | tee $(LOGS)/seal_ring.log

# Active and poly fill with the kit's script, on a cover of the cells' outlines
# The kit's active fill had not ended after 9 minutes and 16 GB on the whole layout; on the cover it takes seconds.
$(FINAL)/trq_chip.cover.gds: $(FINAL)/trq_chip.sealed.gds flow/fill.py
	$(KLAYOUT) -b -r flow/fill.py -rd step=cover -rd input_file=$< -rd output_file=$@ 2>&1 | tee $(LOGS)/fill_cover.log

$(FINAL)/trq_chip.cover_filled.gds: $(FINAL)/trq_chip.cover.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py \
	    -rd output_file=$@ -rd no_metal -rd no_topmetal $< 2>&1 | tee $(LOGS)/fill_active.log

$(FINAL)/trq_chip.active.gds: $(FINAL)/trq_chip.sealed.gds $(FINAL)/trq_chip.cover_filled.gds flow/fill.py
	$(KLAYOUT) -b -r flow/fill.py -rd step=merge -rd input_file=$< -rd fill_file=$(FINAL)/trq_chip.cover_filled.gds \
	    -rd output_file=$@ 2>&1 | tee $(LOGS)/fill_merge.log

# Metal fill with the kit's script, about 7 minutes
$(FINAL)/trq_chip.metal.gds: $(FINAL)/trq_chip.active.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py \
	    -rd output_file=$@ -rd no_activ $< 2>&1 | tee $(LOGS)/fill_metal.log

# Metal pieces between the routes, and the density check of every metal
$(FINAL)/trq_chip.gds: $(FINAL)/trq_chip.metal.gds flow/fill.py
	$(KLAYOUT) -b -r flow/fill.py -rd step=metal -rd input_file=$< -rd output_file=$@ 2>&1 | tee $(LOGS)/fill_pieces.log
endif
