# Papakura-TRQ build

# Level of the design: base, the release 1.2 layout, or eco, its functional ECO
LEVEL ?= $(if $(filter build/eco/%,$(FLOW_BUILD))$(filter %/trq_chip_eco.toml,$(SIGNOFF_CONFIG)),eco,base)
ifeq ($(LEVEL),eco)
FLOW_BUILD ?= build/eco/flow
SIGNOFF_CONFIG ?= signoff/trq_chip_eco.toml
endif

include tools/tools.mk
include flow/flow.mk
include flow/finish.mk
include flow/handoff.mk
include flow/power.mk
include flow/noise.mk
include tests/scan/scan.mk
include tests/reset/reset.mk
include tests/mutants/mutants.mk
include eco/eco.mk
include eco/layout.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

RUNS := $(shell python3 -c "import json; print(' '.join('\"' + p + '\"' for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_BUILD := build/bench

.PHONY: all test bench bench-sim duty cases-check model-check signoff-function signoff signoff-early equiv help pad-list \
        placed-check clocks-fault handoff pad-list-fault antenna-check antenna-check-fault release-hash release-hash-fault

# Refuse the base flow's goals at the ECO level, whose layout comes from make eco-final alone
BASE_GOALS := all flow flow-ci flow-synth flow-floorplan flow-power-grid flow-scan-insert flow-global-place flow-scan-stitch \
              flow-place flow-check flow-check-fault flow-early flow-final flow-clock-tree flow-global-route flow-detail-route \
              flow-eco flow-finish flow-gds equiv bench bench-sim duty
ifeq ($(LEVEL),eco)
ifneq ($(filter $(BASE_GOALS),$(or $(MAKECMDGOALS),all)),)
$(error eco level: $(filter $(BASE_GOALS),$(or $(MAKECMDGOALS),all)) would lay out or test the base design in $(FLOW_BUILD); \
    make eco-final lays out the ECO)
endif
endif

all: flow

# Landing checks, as continuous integration runs them
test:
	bash scripts/run_checks.sh

# Reference model self-checks and the committed cases against their generator
model-check:
	python3 model/test_model.py

cases-check:
	rm -rf build/cases && python3 tests/cases/gen_cases.py build/cases > /dev/null
	diff -r -x gen_cases.py -x __pycache__ build/cases tests/cases
	@echo "cases: committed cases equal the generator's output"

# Testbench on the RTL in Verilator, every run of design.json
bench:
	bash scripts/run_bench.sh verilator

# Load duty of every register of the core in the workload's traffic and idle windows
duty:
	python3 scripts/register_duty.py --work build/duty --out build/duty/duty.tsv

# Testbench on the RTL in the four-state simulator
bench-sim:
	bash scripts/run_bench.sh four-state

# Wake-up after a long idle: an SPI write, a soft reset of each path, then the traffic of a case
# The ECO level runs it on the patched copy's RTL.
IDLE_BUILD ?= $(LEVEL_BUILD)/idle_bench
IDLE_RTL ?= $(if $(filter eco,$(LEVEL)),$(LEVEL_BUILD)/src/rtl,rtl)

.PHONY: idle-bench idle-bench-fault

# The patched copy's RTL comes from make eco-src
eco_source_check = $(if $(filter eco,$(LEVEL)),@test -e $(1) || { echo "$(2): $(1) is missing; make eco-src makes it"; exit 1; })

idle-bench:
	$(call eco_source_check,$(IDLE_RTL),idle bench)
	bash tests/idle/run_idle_bench.sh $(IDLE_BUILD) $(IDLE_RTL)

# Show that the wake-up testbench fails on a synchronizer whose clock gate waits for the event that it
# would bring: the transmit write pointer's behind a non-empty FIFO, the SPI write toggle's behind the
# write strobe, and the transmit flush request's behind the flush
IDLE_FAULT ?= $(LEVEL_BUILD)/idle_bench_fault

# Plant one fault in a copy of the RTL and see the bench fail on it: the fault's folder, the RTL file, a
# declaration to add the gated clock after, the synchronizer's instance, the gate's enable, the verdict
# expected and what it shows
idle_fault = cp -r $(IDLE_RTL) $(IDLE_FAULT)/$(1)/rtl && \
	sed -i -E -e '/^\s*logic\s+$(3);/a\  logic        $(4)_clk;' \
	    -e '/\su_$(4) \(/,/^\s*\);/{' -e 's/\.clk(\s*)\(clk\)/.clk\1($(4)_clk)/' \
	    -e '/^\s*\);/a\\n  trq_clock_gate u_clock_gate_$(4) (\n    .clk         (clk),\n    .enable      ($(5)),\n    .test_enable (test_mode),\n    .gated_clk   ($(4)_clk)\n  );' \
	    -e '}' $(IDLE_FAULT)/$(1)/rtl/$(2) && \
	test $$(diff $(IDLE_RTL)/$(2) $(IDLE_FAULT)/$(1)/rtl/$(2) | grep -c '^>') -eq 9 && \
	test $$(diff $(IDLE_RTL)/$(2) $(IDLE_FAULT)/$(1)/rtl/$(2) | grep -c '^<') -eq 1 && \
	if bash tests/idle/run_idle_bench.sh $(IDLE_FAULT)/$(1) $(IDLE_FAULT)/$(1)/rtl > $(IDLE_FAULT)/$(1)/bench.log 2>&1; then \
	  echo "idle bench: passed a gated $(4) that never sees its event"; exit 1; \
	elif ! grep -q -E "^BENCH FAIL $(6)" $(IDLE_FAULT)/$(1)/run.log; then \
	  grep "BENCH" $(IDLE_FAULT)/$(1)/bench.log; echo "idle bench: failed, but not on $(7)"; exit 1; \
	else \
	  grep "^BENCH FAIL" $(IDLE_FAULT)/$(1)/run.log; echo "idle bench: failed on $(7), as it must"; \
	fi

idle-bench-fault:
	$(call eco_source_check,$(IDLE_RTL),idle bench)
	rm -rf $(IDLE_FAULT) && mkdir -p $(IDLE_FAULT)/write_pointer $(IDLE_FAULT)/write_toggle $(IDLE_FAULT)/flush
	@$(call idle_fault,write_pointer,trq_tx.sv,\[9:0\]\s+write_pointer_sync,write_pointer_sync,write_pointer != read_pointer,0 of [0-9]+ records out,the records that the gated write-pointer synchronizer held back)
	@$(call idle_fault,write_toggle,trq_regs.sv,write_toggle_sync,write_sync,write_strobe,SCRATCH reads 0000 after a write of,the write that the gated write synchronizer lost)
	@$(call idle_fault,flush,trq_tx.sv,flushing,flush_sync,flushing,soft reset of the (core|transmit) path still running,the soft reset that the gated flush synchronizer held)

# Pad list of the stitched layout, checked against the pad plan
# The ECO level has no stitched layout of its own, so it reads the final one.
ifeq ($(LEVEL),eco)
PAD_DEF ?= $(call final_view,trq_chip.def)
PAD_LIST ?= $(FINAL)/pad_list.txt
PAD_LAYOUT := $(PAD_DEF)
else
PAD_DEF ?= $(FLOW_BUILD)/scan_stitch/trq_chip.def
PAD_LIST ?= $(FLOW_BUILD)/pad_list.txt
PAD_LAYOUT := $(FLOW_BUILD)/scan_stitch/trq_chip.odb
endif

pad-list: $(PAD_LAYOUT)
	python3 scripts/pad_list.py $(PAD_DEF) $(PAD_LIST)

# Released pad list of the final layout, written to the committed copy only after its checks pass
PAD_RELEASE ?= doc/pad_list.txt
PAD_RELEASE_RUN ?= R7

.PHONY: pad-list-release
pad-list-release: $(call final_view,trq_chip.def)
	python3 scripts/pad_list.py --run $(PAD_RELEASE_RUN) $< $(FLOW_BUILD)/pad_list_release.txt
	cp $(FLOW_BUILD)/pad_list_release.txt $(PAD_RELEASE)

# Show that the pad list check fails on the final layout with the places of rx_data[4] and rx_data[5] exchanged
PAD_FAULT ?= $(dir $(PAD_LIST))pad_fault
PAD_FAULT_DEF ?= $(call final_view,trq_chip.def)

pad-list-fault: $(PAD_FAULT_DEF)
	rm -rf $(PAD_FAULT) && mkdir -p $(PAD_FAULT)
	sed -E '/^ +- u_pad_rx_data_[45]\.u_cell sg13g2_IOPad/{s/rx_data_4\./rx_data_X./;s/rx_data_5\./rx_data_4./;s/rx_data_X\./rx_data_5./}' \
	    $(PAD_FAULT_DEF) > $(PAD_FAULT)/trq_chip.def
	test $$(diff $(PAD_FAULT_DEF) $(PAD_FAULT)/trq_chip.def | grep -c '^>') -eq 2
	@if python3 scripts/pad_list.py $(PAD_FAULT)/trq_chip.def $(PAD_FAULT)/pad_list.txt > $(PAD_FAULT)/check.log 2>&1; then \
	  echo "pad list: passed rx_data[4] and rx_data[5] exchanged"; exit 1; \
	elif ! grep -q -F "FAIL rx_data runs [0, 1, 2, 3, 5, 4, 6," $(PAD_FAULT)/check.log; then \
	  grep -m 3 "FAIL" $(PAD_FAULT)/check.log; echo "pad list: failed, but not on the rx_data order"; exit 1; \
	elif ! grep -q -F "FAIL bond pad IO_BOND_u_pad_rx_data_4.u_cell at" $(PAD_FAULT)/check.log; then \
	  grep -m 3 "FAIL" $(PAD_FAULT)/check.log; echo "pad list: failed, but not on the moved bond pads"; exit 1; \
	else \
	  grep "FAIL" $(PAD_FAULT)/check.log; echo "pad list: failed on rx_data[4] and rx_data[5] exchanged, as it must"; \
	fi

# Hand-off views of the final layout
handoff: $(HANDOFF)/handoff.txt

# Sign-off groups that need only the sources
SIGNOFF_JOBS ?= 8

signoff-function:
	$(call eco_source_check,$(LEVEL_BUILD)/src/design.json,signoff)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(LEVEL_BUILD)/signoff/function

# Constraints and taps on the placed layout, or at the ECO level, which CI does not lay out, on the patched
# copy's synthesized netlist
ifeq ($(LEVEL),eco)
EARLY_NETLIST ?= $(LEVEL_BUILD)/synth/trq_chip.v

signoff-early:
	@test -s $(EARLY_NETLIST) || { echo "signoff: $(EARLY_NETLIST) is missing; make eco-synth makes it"; exit 1; }
	@mkdir -p $(LEVEL_BUILD)/signoff
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --early $(EARLY_NETLIST) \
	    --out $(LEVEL_BUILD)/signoff/early 2>&1 | tee $(LEVEL_BUILD)/signoff/early.log
else
signoff-early: flow-early
endif

# Whole sign-off of the final layout: the layout, the sign-off command and the own checks, each run to its end
signoff:
	bash scripts/run_signoff.sh

# Release 1.2's final layout, rebuilt, must be R20's byte for byte before the ECO starts from it
RELEASE_DEF ?= $(BASE_FLOW)/final/trq_chip.def
RELEASE_SHA256 := 5003e3890b4134f7

release-hash:
	@test -s $(RELEASE_DEF) || { echo "release hash: FAIL $(RELEASE_DEF) is missing"; exit 1; }
	@digest=$$(sha256sum $(RELEASE_DEF) | cut -c 1-16); \
	if [ "$$digest" != $(RELEASE_SHA256) ]; then \
	  echo "release hash: FAIL $(RELEASE_DEF) has sha256 $$digest, not R20's $(RELEASE_SHA256)"; exit 1; \
	fi; \
	echo "release hash: $(RELEASE_DEF) has sha256 $$digest, R20's"

# Show that the hash step fails on the release layout with one cell moved by 1 nm
RELEASE_FAULT ?= $(BASE_FLOW)/final/release_hash_fault

release-hash-fault:
	rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)
	perl -pe '$$moved ||= s/^(    - \S+ sg13g2_\w+ \+ PLACED \( )(\d+)/$$1 . ($$2 + 1)/e' $(RELEASE_DEF) > $(RELEASE_FAULT)/trq_chip.def
	test $$(diff $(RELEASE_DEF) $(RELEASE_FAULT)/trq_chip.def | grep -c '^>') -eq 1
	@if $(MAKE) --no-print-directory release-hash RELEASE_DEF=$(RELEASE_FAULT)/trq_chip.def > $(RELEASE_FAULT)/check.log 2>&1; then \
	  echo "release hash: passed a layout with a cell moved"; exit 1; \
	elif ! grep -q "release hash: FAIL $(RELEASE_FAULT)/trq_chip.def has sha256 [0-9a-f]*, not R20's" $(RELEASE_FAULT)/check.log; then \
	  cat $(RELEASE_FAULT)/check.log; echo "release hash: failed, but not on the hash"; exit 1; \
	else \
	  grep "FAIL" $(RELEASE_FAULT)/check.log; echo "release hash: failed on a cell moved by 1 nm, as it must"; \
	fi

# Floorplan, utilization and scan targets on the placed layout, before the trees and fill
# The ECO level keeps the release's placement, so it judges the placed layout that its link names, without
# the flow's rule, which would place the design again into that folder
ifeq ($(LEVEL),eco)
placed-check: | $(FLOW_BUILD)/place
	$(call floorplan_check,$(FLOW_BUILD)/place/trq_chip.def) 2>&1 | tee $(FLOW_BUILD)/place_check.log
else
placed-check: $(FLOW_BUILD)/place/check.log
endif

# Show that the clock checks fail on a report with one clock's skew over the limit, on one without the flops
# that meet an SRAM clock pin, on a sink whose arrival could not be read and on a sink left out
CLOCK_FAULT := $(FLOW_BUILD)/final/clock_fault
CLOCK_FAULT_PIN := u_core.u_spi.miso$$_DFF_NN0_/CLK

clocks-fault: clock-report
	rm -rf $(CLOCK_FAULT) && mkdir -p $(CLOCK_FAULT)
	cp $(FLOW_BUILD)/final/clocks_*.txt $(FLOW_BUILD)/final/hold_cells.txt $(CLOCK_FAULT)/
	late=$$(awk '$$1 == "func_slow" && $$2 == "rx_clk" && ($$3 == "flop" || $$3 == "SRAM") { time = $$4 == "rise" ? $$6 : $$7; \
	    if (first == "" || time < first) first = time } END { printf "%.6f", first + 0.7 }' $(FLOW_BUILD)/final/clocks_slow.txt) && \
	awk -v late=$$late '!done && $$1 == "func_slow" && $$2 == "rx_clk" && $$3 == "flop" && $$4 == "rise" { $$6 = late; done = 1 } { print }' \
	    $(FLOW_BUILD)/final/clocks_slow.txt > $(CLOCK_FAULT)/clocks_slow.txt
	test $$(diff $(FLOW_BUILD)/final/clocks_slow.txt $(CLOCK_FAULT)/clocks_slow.txt | grep -c '^>') -eq 1
	@if python3 scripts/check_clocks.py $(CLOCK_FAULT) $(FLOW_BUILD)/final/trq_chip.def $(CLOCK_FAULT)/clock_report.txt \
	    > $(CLOCK_FAULT)/check.log 2>&1; then \
	  echo "clock check: passed a skew of 0.700 ns"; exit 1; \
	elif ! grep -q "FAIL func slow rx_clk: skew 0.700 ns" $(CLOCK_FAULT)/check.log; then \
	  grep "FAIL" $(CLOCK_FAULT)/check.log; echo "clock check: failed, but not on the 0.700 ns skew"; exit 1; \
	else \
	  grep "FAIL func slow rx_clk" $(CLOCK_FAULT)/check.log; echo "clock check: failed on the 0.700 ns skew, as it must"; \
	fi
	cp $(FLOW_BUILD)/final/clocks_*.txt $(CLOCK_FAULT)/
	sed -i -E '0,/^func_slow +core_clk +u_core\.u_outfifo_ram\.u_macro\/A_CLK +meeting flops/{/^func_slow +core_clk +u_core\.u_outfifo_ram\.u_macro\/A_CLK +meeting flops/d}' \
	    $(CLOCK_FAULT)/clocks_slow.txt
	test $$(grep -c "meeting flops" $(CLOCK_FAULT)/clocks_slow.txt) -eq $$(( $$(grep -c "meeting flops" $(FLOW_BUILD)/final/clocks_slow.txt) - 1 ))
	@if python3 scripts/check_clocks.py $(CLOCK_FAULT) $(FLOW_BUILD)/final/trq_chip.def $(CLOCK_FAULT)/clock_report.txt \
	    > $(CLOCK_FAULT)/check_meeting.log 2>&1; then \
	  echo "clock check: passed an SRAM clock pin without the flops that meet it"; exit 1; \
	elif ! grep -q "FAIL func slow: 9 of 10 SRAM clock pins have the flops that meet them timed, missing u_core.u_outfifo_ram.u_macro/A_CLK" \
	    $(CLOCK_FAULT)/check_meeting.log; then \
	  grep "FAIL" $(CLOCK_FAULT)/check_meeting.log; echo "clock check: failed, but not on the missing SRAM clock pin"; exit 1; \
	else \
	  grep "FAIL func slow: 9 of 10" $(CLOCK_FAULT)/check_meeting.log; \
	  echo "clock check: failed on the SRAM clock pin without its flops, as it must"; \
	fi
	cp $(FLOW_BUILD)/final/clocks_*.txt $(CLOCK_FAULT)/
	sed -i -E 's/^(func_slow +spi_sclk +flop +fall +u_core\.u_spi\.miso\S+ +\S+ +)\S+$$/\1none/' $(CLOCK_FAULT)/clocks_slow.txt
	test $$(grep -c " none$$" $(CLOCK_FAULT)/clocks_slow.txt) -eq 1
	@if python3 scripts/check_clocks.py $(CLOCK_FAULT) $(FLOW_BUILD)/final/trq_chip.def $(CLOCK_FAULT)/clock_report.txt \
	    > $(CLOCK_FAULT)/check_unread.log 2>&1; then \
	  echo "clock check: passed a sink without an arrival"; exit 1; \
	elif ! grep -q -F 'FAIL func slow spi_sclk: no arrival of the falling edge at $(CLOCK_FAULT_PIN)' $(CLOCK_FAULT)/check_unread.log; then \
	  grep "FAIL" $(CLOCK_FAULT)/check_unread.log; echo "clock check: failed, but not on the sink without an arrival"; exit 1; \
	else \
	  grep -F "FAIL func slow spi_sclk: no arrival" $(CLOCK_FAULT)/check_unread.log; echo "clock check: failed on the sink without an arrival, as it must"; \
	fi
	cp $(FLOW_BUILD)/final/clocks_*.txt $(CLOCK_FAULT)/
	sed -i -E '/^func_slow +spi_sclk +flop +fall +u_core\.u_spi\.miso/d' $(CLOCK_FAULT)/clocks_slow.txt
	test $$(wc -l < $(CLOCK_FAULT)/clocks_slow.txt) -eq $$(( $$(wc -l < $(FLOW_BUILD)/final/clocks_slow.txt) - 1 ))
	@if python3 scripts/check_clocks.py $(CLOCK_FAULT) $(FLOW_BUILD)/final/trq_chip.def $(CLOCK_FAULT)/clock_report.txt \
	    > $(CLOCK_FAULT)/check_dropped.log 2>&1; then \
	  echo "clock check: passed a report that leaves a sink out"; exit 1; \
	elif ! grep -q "FAIL func slow spi_sclk: 91 sinks listed of the 92 that the clock reaches" $(CLOCK_FAULT)/check_dropped.log; then \
	  grep "FAIL" $(CLOCK_FAULT)/check_dropped.log; echo "clock check: failed, but not on the sink left out"; exit 1; \
	else \
	  grep "sinks listed" $(CLOCK_FAULT)/check_dropped.log | grep FAIL; echo "clock check: failed on the sink left out, as it must"; \
	fi
	cp $(FLOW_BUILD)/final/clocks_*.txt $(CLOCK_FAULT)/
	sed -i -E '0,/^func_slow +\S+ +gate /s/^(func_slow +\S+ +gate +\S+ +fanout +[0-9]+ +arrival +\S+ +setup +)\S+/\1-0.100000/' \
	    $(CLOCK_FAULT)/clocks_slow.txt
	test $$(grep -c " setup -0.100000 " $(CLOCK_FAULT)/clocks_slow.txt) -eq 1
	@if python3 scripts/check_clocks.py $(CLOCK_FAULT) $(FLOW_BUILD)/final/trq_chip.def $(CLOCK_FAULT)/clock_report.txt \
	    > $(CLOCK_FAULT)/check_gate.log 2>&1; then \
	  echo "clock check: passed a clock gate whose enable misses its setup"; exit 1; \
	elif ! grep -q "FAIL func slow: enable checks met, worst setup -0.100 ns" $(CLOCK_FAULT)/check_gate.log; then \
	  grep "FAIL" $(CLOCK_FAULT)/check_gate.log; echo "clock check: failed, but not on the clock gate's enable"; exit 1; \
	else \
	  grep "FAIL func slow: enable" $(CLOCK_FAULT)/check_gate.log; echo "clock check: failed on the clock gate's enable, as it must"; \
	fi

# Own antenna check of the final GDS, with the kit's antenna deck made stricter at run time
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_BUILD ?= $(FLOW_BUILD)/antenna
ANTENNA_GDS ?= $(call final_view,trq_chip.gds)
ANTENNA_THREADS ?= 8

# Take no credit for a diffusion that only a higher metal joins, and none for a diode on another layer
antenna-check: $(ANTENNA_GDS)
	rm -rf $(ANTENNA_BUILD) && mkdir -p $(ANTENNA_BUILD)
	sed -e "s|^  script_dir = File.expand_path(File.dirname(__FILE__))|  script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" \
	    -e 's|^    { var => eval(layer.to_s) },|    { "d" => diode, var => eval(layer.to_s) },|' \
	    -e "s|^    \"put('#{ratio_name}', area(#{var}) / area)\"|    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"|" \
	    -e "s|put('has_diode', area(d) > 0.16 ? 1 : 0)|put('has_diode', 0)|" \
	    $(KIT_ANTENNA_DECK) > $(ANTENNA_BUILD)/strict.drc
	test $$(diff $(KIT_ANTENNA_DECK) $(ANTENNA_BUILD)/strict.drc | grep -c '^>') -eq 4
	$(KLAYOUT) -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	    -rd report=$(abspath $(ANTENNA_BUILD))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    -rd log=$(abspath $(ANTENNA_BUILD))/antenna.log > $(ANTENNA_BUILD)/klayout.log 2>&1
	grep -q "Executing rule Ant.i" $(ANTENNA_BUILD)/antenna.log
	test -s $(ANTENNA_BUILD)/antenna.lyrdb
	@markers=$$({ grep -o '<item>' $(ANTENNA_BUILD)/antenna.lyrdb || true; } | wc -l); \
	if [ "$$markers" -ne 0 ]; then echo "antenna: FAIL $$markers markers in $(ANTENNA_BUILD)/antenna.lyrdb"; exit 1; fi; \
	echo "antenna: ok   no marker in $(ANTENNA_BUILD)/antenna.lyrdb"

# Show that the antenna check fails on one gate under a 50 um Metal2 plate
ANTENNA_FAULT = $(ANTENNA_BUILD)/fault

antenna-check-fault:
	rm -rf $(ANTENNA_FAULT) && mkdir -p $(ANTENNA_FAULT)
	$(KLAYOUT) -b -r scripts/antenna_fault.py -rd output=$(ANTENNA_FAULT)/antenna_fault.gds
	@if $(MAKE) --no-print-directory antenna-check ANTENNA_GDS=$(ANTENNA_FAULT)/antenna_fault.gds \
	    ANTENNA_BUILD=$(ANTENNA_FAULT)/check > $(ANTENNA_FAULT)/check.log 2>&1; then \
	  echo "antenna: passed a gate under a 50 um Metal2 plate"; exit 1; \
	elif ! grep -q "Ant.b_Metal2" $(ANTENNA_FAULT)/check/antenna.lyrdb; then \
	  tail -3 $(ANTENNA_FAULT)/check.log; echo "antenna: failed, but not on the Metal2 plate"; exit 1; \
	else \
	  grep "FAIL" $(ANTENNA_FAULT)/check.log; echo "antenna: failed on the Metal2 plate, as it must"; \
	fi
