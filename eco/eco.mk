# Patched copy of the release 1.2 design

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_COPIED := $(ECO_BUILD)/src.copied
ECO_RTL := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_INPUTS := design.json $(RTL_FILES) $(sort $(wildcard tb/*)) tests/cases/gen_cases.py \
              $(sort $(wildcard tests/cases/*/*.hex)) model/trq_model.py eco/rtl.patch eco/tb.patch eco/make_copy.sh

.PHONY: eco-src eco-inputs eco-bench eco-bench-sim eco-synth eco-spacing-fault

# Patched RTL, testbench and cases under build/eco/src, with a design file that names them
eco-src: $(ECO_COPIED)

# Renew the hash of the copy's inputs only when a content changes, because a fresh checkout dates every file anew
$(ECO_BUILD)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: the patched copy's inputs changed"; fi

# The copy keeps the date of every file whose content it leaves unchanged, so synthesis follows content too
$(ECO_COPIED): $(ECO_BUILD)/inputs.sha256
	bash eco/make_copy.sh $(ECO_SRC)
	touch $@

$(ECO_RTL) $(ECO_SRC)/design.json: $(ECO_COPIED)
	@test -e $@

# Every run of the patched testbench on the patched RTL
eco-bench: $(ECO_COPIED)
	bash eco/run_bench.sh verilator $(ECO_SRC)/design.json $(ECO_BUILD)/bench

eco-bench-sim: $(ECO_COPIED)
	bash eco/run_bench.sh four-state $(ECO_SRC)/design.json $(ECO_BUILD)/bench

# Synthesis of the patched RTL, the equivalence reference of the ECO and the input of its logic change
eco-synth: $(ECO_SYNTH)/trq_chip.v

$(ECO_SYNTH)/trq_chip.v: $(ECO_RTL) constraints/trq_chip.func.sdc tools/synth.tcl
	@mkdir -p $(ECO_SYNTH)
	rm -rf $(ECO_SYNTH)/stages
	$(SYNTHESIZE) $(ECO_SYNTH) $(ECO_SYNTH)/stages $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH)/synth.log

# Show that the spacing check fails on the release RTL, whose selector reserves a record every three cycles,
# under the patched testbench and cases
ECO_SPACING_FAULT := $(ECO_BUILD)/spacing_fault
ECO_SPACING_LOG := $(ECO_SPACING_FAULT)/verilator/logs/case=short,seed=1.log

eco-spacing-fault: $(ECO_COPIED)
	rm -rf $(ECO_SPACING_FAULT) && mkdir -p $(ECO_SPACING_FAULT)
	@if bash eco/run_bench.sh verilator $(ECO_SRC)/design.json $(ECO_SPACING_FAULT) rtl short \
	    > $(ECO_SPACING_FAULT)/bench.log 2>&1; then \
	  cat $(ECO_SPACING_FAULT)/bench.log; echo "eco spacing: passed the release RTL"; exit 1; \
	elif ! grep -q -E "^BENCH FAIL no 7 records left the transmit port within 15 core cycles" $(ECO_SPACING_LOG); then \
	  cat $(ECO_SPACING_FAULT)/bench.log; echo "eco spacing: failed, but not on the reservation spacing"; exit 1; \
	else \
	  grep -h -A 1 "reservation spacing:" $(ECO_SPACING_LOG); grep "^BENCH FAIL" $(ECO_SPACING_LOG); \
	  echo "eco spacing: failed on the release RTL's three-cycle reservations, as it must"; \
	fi
