# Functional ECO on the release 1.2 layout

ECO_FLOW ?= build/eco/flow
ECO_FROZEN ?= build/flow/final
ECO_CONFIG ?= signoff/trq_chip_eco.toml
ECO_PATCHED_NETLIST ?= build/eco/synth/trq_chip.v
ECO_LOGS := $(ECO_FLOW)/logs
ECO_SETTINGS := eco/settings.tcl flow/settings.tcl flow/queries.tcl
ECO_GDS := $(ECO_FLOW)/gds
ECO_FINAL := $(ECO_FLOW)/final
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# The frozen views go by their absolute paths once they exist, which no rule makes, so that the ECO never
# rebuilds the release layout under it; a missing one is built by the base flow. The ECO starts only from a
# frozen DEF whose sha256 is R20's.
frozen_view = $(if $(wildcard $(ECO_FROZEN)/$(1)),$(abspath $(ECO_FROZEN)/$(1)),$(ECO_FROZEN)/$(1))
ECO_FROZEN_STAMP := $(ECO_FLOW)/frozen.sha256
eco_stage = ECO_BUILD=$(ECO_FLOW) ECO_FROZEN=$(call frozen_view,trq_chip.odb) $(call eco_layout,$(1),$(2),$(3))

.PHONY: eco-final eco-change eco-logic eco-route eco-repair eco-finish eco-gds

eco-final: $(ECO_FINAL)/trq_chip.gds $(ECO_FINAL)/routed.png
eco-change: $(ECO_FLOW)/change/change.tcl
eco-logic: $(ECO_FLOW)/logic/trq_chip.odb
eco-route: $(ECO_FLOW)/route/trq_chip.odb
eco-repair: $(ECO_FLOW)/repair/trq_chip.odb
eco-finish: $(ECO_FINAL)/trq_chip.def
eco-gds: $(ECO_FINAL)/trq_chip.gds

# Hash of the frozen DEF, R20's or none
$(ECO_FROZEN_STAMP): $(call frozen_view,trq_chip.def)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory release-hash RELEASE_DEF=$<
	sha256sum $< > $@

# Logic change from the frozen netlist to the patched copy's synthesis
$(ECO_FLOW)/change/change.tcl: $(ECO_FROZEN_STAMP) $(call frozen_view,trq_chip.v) $(ECO_PATCHED_NETLIST) eco/logic_change.py
	@mkdir -p $(ECO_LOGS) $(@D)
	python3 eco/logic_change.py --frozen $(ECO_FROZEN)/trq_chip.v --patched $(ECO_PATCHED_NETLIST) \
	    $(ECO_LIBS:%=--lib %) --hold test_mode --hold scan_en --ignore-pin CLK --ignore-pin A_CLK --ignore-pin B_CLK \
	    --tcl $@.new --listing $(@D)/change.tsv 2>&1 | tee $(ECO_LOGS)/change.log
	mv $@.new $@

# New cells in free sites beside their fan-in and fan-out, every frozen cell held in place
$(ECO_FLOW)/logic/trq_chip.odb: $(ECO_FLOW)/change/change.tcl $(call frozen_view,trq_chip.odb) eco/logic.tcl $(ECO_SETTINGS)
	$(call eco_stage,logic,placement) 2>&1 | tee $(ECO_LOGS)/logic.log

# Routes of the changed nets alone
$(ECO_FLOW)/route/trq_chip.odb: $(ECO_FLOW)/logic/trq_chip.odb eco/route.tcl $(ECO_SETTINGS)
	$(call eco_stage,route,placement routed route_violations antennas) 2>&1 | tee $(ECO_LOGS)/route.log

# Sign-off extraction of the routed ECO, for its repair
ECO_ROUTE_SPEFS := $(ECO_FLOW)/route/signoff/parasitics/slow_1p08V_125C.spef $(ECO_FLOW)/route/signoff/parasitics/fast_1p32V_m40C.spef

$(ECO_ROUTE_SPEFS) &: $(ECO_FLOW)/route/trq_chip.odb $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) -D flow=$(ECO_FLOW) -D final=route --only parasitics \
	    --out $(ECO_FLOW)/route/signoff > $(ECO_LOGS)/route_parasitics.log 2>&1 || tail -5 $(ECO_LOGS)/route_parasitics.log
	for spef in $(ECO_ROUTE_SPEFS); do test -s $$spef || { echo "eco parasitics: $$spef is missing"; exit 1; }; done

# Repair by sizing the new cells and by hold cells on the changed nets
$(ECO_FLOW)/repair/trq_chip.odb: $(ECO_FLOW)/route/trq_chip.odb $(ECO_ROUTE_SPEFS) eco/repair.tcl $(ECO_SETTINGS) flow/stage_report.tcl
	ECO_PARASITICS=$(ECO_FLOW)/route/signoff/parasitics \
	    $(call eco_stage,repair,placement routed route_violations antennas,$(LAYOUT_ALLOW_parasitics)) 2>&1 | \
	    tee $(ECO_LOGS)/repair.log

# Final database, DEF and netlists
$(ECO_FINAL)/trq_chip.def: $(ECO_FLOW)/repair/trq_chip.odb eco/finish.tcl $(ECO_SETTINGS)
	$(call eco_stage,finish) 2>&1 | tee $(ECO_LOGS)/finish.log

# The release's fill pipeline on the whole ECO'd layout, whose fill counts only inside the ECO's windows
$(ECO_GDS)/trq_chip.merged.gds: $(ECO_FINAL)/trq_chip.def flow/gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r flow/gds.py -rd def_file=$< -rd output=$@ 2>&1 | tee $(ECO_LOGS)/gds.log

$(ECO_GDS)/trq_chip.sealed.gds: $(ECO_GDS)/trq_chip.merged.gds
	read width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(ECO_FINAL)/trq_chip.def) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd input=$< -rd width=$$width -rd height=$$height -rd output=$@ 2>&1 | tee $(ECO_LOGS)/seal_ring.log

$(ECO_GDS)/trq_chip.cover.gds: $(ECO_GDS)/trq_chip.sealed.gds flow/fill.py
	$(KLAYOUT) -b -r flow/fill.py -rd step=cover -rd input_file=$< -rd output_file=$@ 2>&1 | tee $(ECO_LOGS)/fill_cover.log

$(ECO_GDS)/trq_chip.cover_filled.gds: $(ECO_GDS)/trq_chip.cover.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py \
	    -rd output_file=$@ -rd no_metal -rd no_topmetal $< 2>&1 | tee $(ECO_LOGS)/fill_active.log

$(ECO_GDS)/trq_chip.active.gds: $(ECO_GDS)/trq_chip.sealed.gds $(ECO_GDS)/trq_chip.cover_filled.gds flow/fill.py
	$(KLAYOUT) -b -r flow/fill.py -rd step=merge -rd input_file=$< -rd fill_file=$(ECO_GDS)/trq_chip.cover_filled.gds \
	    -rd output_file=$@ 2>&1 | tee $(ECO_LOGS)/fill_merge.log

$(ECO_GDS)/trq_chip.metal.gds: $(ECO_GDS)/trq_chip.active.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py \
	    -rd output_file=$@ -rd no_activ $< 2>&1 | tee $(ECO_LOGS)/fill_metal.log

$(ECO_GDS)/trq_chip.refilled.gds: $(ECO_GDS)/trq_chip.metal.gds flow/fill.py
	$(KLAYOUT) -b -r flow/fill.py -rd step=metal -rd input_file=$< -rd output_file=$@ 2>&1 | tee $(ECO_LOGS)/fill_pieces.log

# Keep the frozen layout's fill outside the ECO's windows and the new fill inside them
$(ECO_FINAL)/trq_chip.gds: $(ECO_GDS)/trq_chip.refilled.gds $(call frozen_view,trq_chip.gds) $(call frozen_view,trq_chip.def) eco/fill.py
	$(KLAYOUT) -b -r eco/fill.py -rd frozen_gds=$(ECO_FROZEN)/trq_chip.gds -rd frozen_def=$(ECO_FROZEN)/trq_chip.def \
	    -rd eco_def=$(ECO_FINAL)/trq_chip.def -rd refilled_gds=$< -rd window_margin=5.0 -rd window_inset=2.0 \
	    -rd windows_file=$(ECO_FINAL)/windows.tsv -rd output_file=$@ 2>&1 | tee $(ECO_LOGS)/fill_windows.log

# Pictures of the whole chip and of the ECO's region, with the new cells marked
$(ECO_FINAL)/routed.png: $(ECO_FINAL)/trq_chip.gds $(ECO_FINAL)/trq_chip.def eco/picture.py
	$(KLAYOUT) -b -r eco/picture.py -rd gds_file=$< -rd def_file=$(ECO_FINAL)/trq_chip.def -rd whole_png=$@ \
	    -rd region_png=$(ECO_FINAL)/eco_region.png 2>&1 | tee $(ECO_LOGS)/picture.log

# Show that the change's check fails on a change that leaves one register on its old logic
ECO_CHANGE_FAULT := $(ECO_FLOW)/change/fault

.PHONY: eco-change-fault
eco-change-fault: $(ECO_FLOW)/change/change.tcl
	rm -rf $(ECO_CHANGE_FAULT) && mkdir -p $(ECO_CHANGE_FAULT)
	sed '/^eco_reconnect {u_core\.gen_lane\[1\]\.u_lane\.mb_pairs\[3\]\$$_DFFE_PN0P_} D /d' $< > $(ECO_CHANGE_FAULT)/change.tcl
	test $$(diff $< $(ECO_CHANGE_FAULT)/change.tcl | grep -c '^<') -eq 1
	@if python3 eco/logic_change.py --frozen $(ECO_FROZEN)/trq_chip.v --patched $(ECO_PATCHED_NETLIST) $(ECO_LIBS:%=--lib %) \
	    --hold test_mode --hold scan_en --ignore-pin CLK --ignore-pin A_CLK --ignore-pin B_CLK \
	    --check $(ECO_CHANGE_FAULT)/change.tcl > $(ECO_CHANGE_FAULT)/check.log 2>&1; then \
	  echo "logic change: passed a change that leaves lane 1's mb_pairs[3] on its old logic"; exit 1; \
	elif ! grep -q -F 'FAIL endpoint u_core.gen_lane[1].u_lane.mb_pairs[3]$$_DFFE_PN0P_/D differs from the patched synthesis' \
	    $(ECO_CHANGE_FAULT)/check.log; then \
	  tail -3 $(ECO_CHANGE_FAULT)/check.log; echo "logic change: failed, but not on lane 1's mb_pairs[3]"; exit 1; \
	else \
	  grep "FAIL" $(ECO_CHANGE_FAULT)/check.log; echo "logic change: failed on lane 1's mb_pairs[3] left on its old logic, as it must"; \
	fi

# Show that the fill's check fails when no window is cut, so that the frozen layout's fill meets the new wires
ECO_FILL_FAULT := $(ECO_GDS)/fill_fault

.PHONY: eco-fill-fault
eco-fill-fault: $(ECO_GDS)/trq_chip.refilled.gds
	rm -rf $(ECO_FILL_FAULT) && mkdir -p $(ECO_FILL_FAULT)
	@if $(KLAYOUT) -b -r eco/fill.py -rd frozen_gds=$(ECO_FROZEN)/trq_chip.gds -rd frozen_def=$(ECO_FROZEN)/trq_chip.def \
	    -rd eco_def=$(ECO_FROZEN)/trq_chip.def -rd refilled_gds=$< -rd window_margin=5.0 -rd window_inset=2.0 \
	    -rd windows_file=$(ECO_FILL_FAULT)/windows.tsv -rd output_file=$(ECO_FILL_FAULT)/trq_chip.gds \
	    > $(ECO_FILL_FAULT)/fill.log 2>&1; then \
	  echo "eco fill: passed the frozen fill over the new wires"; exit 1; \
	elif ! grep -q -E "^eco fill: FAIL [0-9]+ Metal[2-5] fill shapes touch drawn Metal[2-5]" $(ECO_FILL_FAULT)/fill.log; then \
	  tail -3 $(ECO_FILL_FAULT)/fill.log; echo "eco fill: failed, but not on fill touching the new wires"; exit 1; \
	else \
	  grep "FAIL" $(ECO_FILL_FAULT)/fill.log; echo "eco fill: failed on the frozen fill over the new wires, as it must"; \
	fi

# ECO level against R20's own figures: skew, insertion, the transmit window and the hold cells
ECO_FIGURES_FAULT := $(ECO_FINAL)/frozen_figures_fault

.PHONY: eco-frozen-figures eco-frozen-figures-fault
eco-frozen-figures:
	python3 eco/compare_frozen.py $(ECO_FROZEN) $(ECO_FINAL)

# Show that the comparison fails on an ECO clock report whose core clock skew is 5 ps wider than R20's
eco-frozen-figures-fault:
	rm -rf $(ECO_FIGURES_FAULT) && mkdir -p $(ECO_FIGURES_FAULT)
	awk '$$1 == "func" && $$2 == "slow" && $$3 == "core_clk" && NF == 12 { $$9 = sprintf("%.3f", $$9 + 0.005) } { print }' \
	    $(ECO_FINAL)/clock_report.txt > $(ECO_FIGURES_FAULT)/clock_report.txt
	test $$(diff $(ECO_FINAL)/clock_report.txt $(ECO_FIGURES_FAULT)/clock_report.txt | grep -c '^>') -eq 1
	@if python3 eco/compare_frozen.py $(ECO_FROZEN) $(ECO_FINAL) --clock-report $(ECO_FIGURES_FAULT)/clock_report.txt \
	    > $(ECO_FIGURES_FAULT)/compare.log 2>&1; then \
	  echo "compare: passed a core clock skew 5 ps wider than R20's"; exit 1; \
	elif ! grep -q "FAIL func slow core_clk: skew" $(ECO_FIGURES_FAULT)/compare.log; then \
	  grep "FAIL" $(ECO_FIGURES_FAULT)/compare.log; echo "compare: failed, but not on the core clock's skew"; exit 1; \
	else \
	  grep "FAIL" $(ECO_FIGURES_FAULT)/compare.log; echo "compare: failed on the wider core clock skew, as it must"; \
	fi
