# Scan shift check

SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= $(STITCHED_NETLIST)

.PHONY: scan-shift

# Shift every chain of the stitched netlist from rx_data to tx_data
scan-shift: $(SCAN_NETLIST)
	bash tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_BUILD) $(FLOW_BUILD)/scan_stitch/chains.txt
