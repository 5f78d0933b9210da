# Scan shift check

SCAN_BUILD ?= $(LEVEL_BUILD)/scan
SCAN_CHAINS := $(FLOW_BUILD)/scan_stitch/chains.txt

# The ECO level shifts its final netlist through the chains of the release, which it keeps
ifeq ($(LEVEL),eco)
SCAN_NETLIST ?= $(call final_view,trq_chip.v)
SCAN_INPUTS = $(SCAN_NETLIST) | $(FLOW_BUILD)/scan_stitch
else
SCAN_NETLIST ?= $(STITCHED_NETLIST)
SCAN_INPUTS = $(SCAN_NETLIST)
endif

.PHONY: scan-shift scan-shift-fault

# Shift every chain of the stitched netlist from rx_data to tx_data
scan-shift: $(SCAN_INPUTS)
	bash tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_BUILD) $(SCAN_CHAINS)

# Show that the scan shift check fails on a netlist with chain 5 cut ahead of its output flop
SCAN_FAULT ?= $(SCAN_BUILD)/cut_chain

scan-shift-fault: $(SCAN_INPUTS)
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	sed "/^ *sg13g2_sdfrbpq*_[0-9] .u_core\.u_tx\.tx_data\[5\][$$]/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/" $(SCAN_NETLIST) \
	    > $(SCAN_FAULT)/trq_chip.v
	test $$(diff $(SCAN_NETLIST) $(SCAN_FAULT)/trq_chip.v | grep -c '^>') -eq 1
	@if bash tests/scan/run_scan_shift.sh $(SCAN_FAULT)/trq_chip.v $(SCAN_FAULT) $(SCAN_CHAINS) \
	    > $(SCAN_FAULT)/check.log 2>&1; then \
	  echo "scan shift: passed a cut chain"; exit 1; \
	elif ! grep -q "FAIL chain 5 starts at the undriven net 1'b0" $(SCAN_FAULT)/check.log; then \
	  grep -m 3 "FAIL" $(SCAN_FAULT)/check.log; echo "scan shift: failed, but not on the cut chain"; exit 1; \
	else \
	  grep "FAIL" $(SCAN_FAULT)/check.log; echo "scan shift: failed on the cut chain, as it must"; \
	fi

# Show that the scan shift check fails on a netlist whose weight word 19 clock gate ignores scan_en
SCAN_GATE_FAULT ?= $(SCAN_BUILD)/stopped_gate

.PHONY: scan-shift-gate-fault

scan-shift-gate-fault: $(SCAN_INPUTS)
	rm -rf $(SCAN_GATE_FAULT) && mkdir -p $(SCAN_GATE_FAULT)
	sed "/^ *sg13g2_slgcp_1 .u_core\.u_rx\.u_matrix\.gen_word\[19\]\.u_clock_gate\.u_cell /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/" \
	    $(SCAN_NETLIST) > $(SCAN_GATE_FAULT)/trq_chip.v
	test $$(diff $(SCAN_NETLIST) $(SCAN_GATE_FAULT)/trq_chip.v | grep -c '^>') -eq 1
	@if bash tests/scan/run_scan_shift.sh $(SCAN_GATE_FAULT)/trq_chip.v $(SCAN_GATE_FAULT) $(SCAN_CHAINS) \
	    > $(SCAN_GATE_FAULT)/check.log 2>&1; then \
	  echo "scan shift: passed a clock gate that stops in shift"; exit 1; \
	elif ! grep -q "scan shift: FAIL, [0-9]* of 24 chains" $(SCAN_GATE_FAULT)/check.log; then \
	  grep -m 3 "FAIL" $(SCAN_GATE_FAULT)/check.log; echo "scan shift: failed, but not on the chains"; exit 1; \
	else \
	  grep "FAIL" $(SCAN_GATE_FAULT)/check.log; echo "scan shift: failed on the clock gate that stops in shift, as it must"; \
	fi
