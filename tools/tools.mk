# Tool commands of the trq_chip flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# Synthesis: output folder, stage folder for the equivalence checker, then the RTL
SYNTH_THREADS ?= 8
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl

# Layout stages stop at any guess, such as a constraint that matches nothing.
# Allowed: two LEF files of the kit end without END LIBRARY or give a pin no direction,
# and the pad placer makes the supply terminals that the netlist lacks.
LAYOUT_ALLOW = --allow ODB-9700 --allow ODB-9709 --allow PAD-0033 --allow STA-9719 --allow STA-1556 \
               --allow STA-3526 --allow ANT-9312 --allow DRT-9890
layout = FLOW_STAGE=flow/$(1).tcl LAYOUT_CHECKS="$(2)" $(LAYPNR) --no-guess $(LAYOUT_ALLOW) $(3) -exit tools/layout_stage.tcl
eco_layout = FLOW_STAGE=eco/$(1).tcl LAYOUT_CHECKS="$(2)" $(LAYPNR) --no-guess $(LAYOUT_ALLOW) $(3) -exit tools/layout_stage.tcl

# The sign-off extraction, which the ECO, the final timing, the clock report and the timing models read,
# leaves out the nets between the pads and the bond pads
LAYOUT_ALLOW_parasitics = --allow STA-3366

# Legal placement is judged at the end of detailed placement only
LAYOUT_CHECKS_place = placement
LAYOUT_CHECKS_clock_tree = placement
LAYOUT_CHECKS_global_route = placement
LAYOUT_CHECKS_detail_route = placement routed route_violations antennas
LAYOUT_CHECKS_eco = placement routed route_violations antennas

# Pictures and the floorplan check run in the open tool
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
floorplan_check = CHECK_DEF=$(1) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Four-state simulation of the testbench: file list, then plusargs
FOUR_STATE_SIM = poppy sim -D FUNCTIONAL --top trq_chip_tb --threads 1 -f
export FOUR_STATE_SIM

# Scan shift and reset checks, with the kit's cell models untimed: file list, then plusargs
CHECK_SIM = poppy sim -D FUNCTIONAL -nospecify --timescale 1ns/1ps --threads 1
SCAN_SHIFT_SIM = $(CHECK_SIM) --top scan_shift_tb -f
RESET_CHECK_SIM = $(CHECK_SIM) --top reset_check_tb -f
export SCAN_SHIFT_SIM RESET_CHECK_SIM

# Equivalence of the stitched netlist with the RTL

# Name the flow folder here too, because this include is read before the flow's
FLOW_BUILD ?= build/flow
EQUIV_BUILD ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600
STITCHED_NETLIST = $(FLOW_BUILD)/scan_stitch/trq_chip.v
goal_before_equiv := $(.DEFAULT_GOAL)

$(STITCHED_NETLIST): $(FLOW_BUILD)/scan_stitch/trq_chip.odb flow/netlist.tcl flow/settings.tcl
	$(call layout,netlist) 2>&1 | tee $(FLOW_BUILD)/logs/netlist.log

equiv: $(STITCHED_NETLIST)
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) bash tools/equiv.sh $(STITCHED_NETLIST) $(SYNTH_STAGES) $(EQUIV_BUILD)

# Leave the default goal to the top Makefile
.DEFAULT_GOAL := $(goal_before_equiv)

# The router's estimate of coupling noise on the nets ahead of set and reset pins, by peeling its report:
# stage, output file, then a folder of extracted parasitics and allowed messages where the stage is routed
noise_estimate = NOISE_STAGE=$(1) NOISE_ESTIMATES=$(2) NOISE_PARASITICS=$(3) $(LAYPNR) --no-guess $(LAYOUT_ALLOW) $(4) \
                 -exit tools/noise_estimates.tcl
