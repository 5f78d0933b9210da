# Reset X check

RESET_BUILD ?= build/reset
RESET_DESIGN ?= design.json
RESET_NETLIST ?= $(STITCHED_NETLIST)

.PHONY: reset-check reset-check-rtl reset-check-netlist

# Control outputs known after rst_n, on the RTL and on a netlist, the stitched one unless named
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	bash tests/reset/run_reset_check.sh $(RESET_BUILD)/rtl $(RESET_DESIGN)

reset-check-netlist: $(RESET_NETLIST)
	bash tests/reset/run_reset_check.sh $(RESET_BUILD)/netlist $(RESET_DESIGN) $(RESET_NETLIST)
