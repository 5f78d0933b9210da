# Reset X check

RESET_BUILD ?= $(LEVEL_BUILD)/reset

# The ECO level checks the patched copy's RTL and its own final netlist
ifeq ($(LEVEL),eco)
RESET_DESIGN ?= $(LEVEL_BUILD)/src/design.json
RESET_NETLIST ?= $(call final_view,trq_chip.v)
else
RESET_DESIGN ?= design.json
RESET_NETLIST ?= $(STITCHED_NETLIST)
endif

.PHONY: reset-check reset-check-rtl reset-check-netlist reset-check-fault

# Control outputs known after rst_n, on the RTL and on a netlist, the stitched one unless named
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	$(call eco_source_check,$(RESET_DESIGN),reset check)
	bash tests/reset/run_reset_check.sh $(RESET_BUILD)/rtl $(RESET_DESIGN)

reset-check-netlist: $(RESET_NETLIST)
	bash tests/reset/run_reset_check.sh $(RESET_BUILD)/netlist $(RESET_DESIGN) $(RESET_NETLIST)

# Show that the reset check fails on a netlist whose tx_valid register is never reset
RESET_FAULT ?= $(RESET_BUILD)/no_reset

reset-check-fault: $(RESET_NETLIST)
	rm -rf $(RESET_FAULT) && mkdir -p $(RESET_FAULT)
	sed "/^ *sg13g2_sdfrbpq*_[0-9] .u_core\.u_tx\.tx_valid[$$]/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(RESET_NETLIST) \
	    > $(RESET_FAULT)/trq_chip.v
	test $$(diff $(RESET_NETLIST) $(RESET_FAULT)/trq_chip.v | grep -c '^>') -eq 1
	@if bash tests/reset/run_reset_check.sh $(RESET_FAULT) $(RESET_DESIGN) $(RESET_FAULT)/trq_chip.v \
	    > $(RESET_FAULT)/check.log 2>&1; then \
	  echo "reset check: passed a tx_valid register without reset"; exit 1; \
	elif ! grep -q "tx_valid FAIL" $(RESET_FAULT)/check.log; then \
	  grep -m 3 "FAIL" $(RESET_FAULT)/check.log; echo "reset check: failed, but not on tx_valid"; exit 1; \
	else \
	  grep "FAIL" $(RESET_FAULT)/check.log; echo "reset check: failed on the unreset tx_valid register, as it must"; \
	fi
