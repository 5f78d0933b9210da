# Patched copy of the release 1.2 design

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_COPIED := $(ECO_BUILD)/src.copied
ECO_RTL := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_INPUTS := design.json $(RTL_FILES) $(sort $(wildcard tb/*)) tests/cases/gen_cases.py \
              $(sort $(wildcard tests/cases/*/*.hex)) model/trq_model.py eco/rtl.patch eco/tb.patch eco/make_copy.sh

.PHONY: eco-src eco-inputs eco-bench eco-bench-sim eco-synth eco-breach-fault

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

# Show that the breaches in the basic run fail the release RTL under the patched testbench and cases, and
# fail the patched RTL with either of its two mends taken out. Without the block end at a last-in-macroblock
# word, no stuffing follows and the places run out; without the pair count from the per-block counts, no record
# after block 6 or a repeated block is published.
ECO_BREACH_FAULT := $(ECO_BUILD)/breach_fault
# The bench's failure on a record that the RTL never completes
ECO_MISSING_RECORD := "^BENCH FAIL (no progress for [0-9]+ us|segment [0-9]+ (holds [0-9]+ of [0-9]+ records|incomplete))"
ECO_LANE := $(ECO_SRC)/rtl/trq_lane.sv
breach_variant.release := rtl
breach_variant.block_end := $(ECO_BREACH_FAULT)/rtl_without_block_end
breach_variant.pair_count := $(ECO_BREACH_FAULT)/rtl_without_pair_count

eco-breach-fault: $(ECO_COPIED)
	rm -rf $(ECO_BREACH_FAULT) && mkdir -p $(breach_variant.block_end) $(breach_variant.pair_count)
	cp $(ECO_SRC)/rtl/* $(breach_variant.block_end)/
	cp $(ECO_SRC)/rtl/* $(breach_variant.pair_count)/
	sed -i 's/^  assign block_end      = in_entry\[27\] | in_entry\[26\];$$/  assign block_end      = in_entry[27];/' \
	    $(breach_variant.block_end)/trq_lane.sv
	test $$(diff $(ECO_LANE) $(breach_variant.block_end)/trq_lane.sv | grep -c '^>') -eq 1
	sed -i -e 's/^  assign block_kept = block_record.block <= 3.d5;$$/  assign block_kept = 1'"'"'b1;/' \
	    -e 's/^          mb_pairs <= mb_pairs - {2.d0, kept_pairs} + {2.d0, block_pairs};$$/          mb_pairs <= mb_pairs + {2'"'"'d0, block_pairs};/' \
	    $(breach_variant.pair_count)/trq_lane.sv
	test $$(diff $(ECO_LANE) $(breach_variant.pair_count)/trq_lane.sv | grep -c '^>') -eq 2
	@for variant in release block_end pair_count; do \
	  case $$variant in release) rtl=$(breach_variant.release);; block_end) rtl=$(breach_variant.block_end);; \
	    pair_count) rtl=$(breach_variant.pair_count);; esac; \
	  log=$(ECO_BREACH_FAULT)/$$variant/verilator/logs/case=basic,seed=1.log; \
	  echo "eco breach: basic run on $$rtl"; \
	  if bash eco/run_bench.sh verilator $(ECO_SRC)/design.json $(ECO_BREACH_FAULT)/$$variant $$rtl basic \
	      > $(ECO_BREACH_FAULT)/$$variant.log 2>&1; then \
	    cat $(ECO_BREACH_FAULT)/$$variant.log; echo "eco breach: passed $$rtl"; exit 1; \
	  elif ! grep -q -E $(ECO_MISSING_RECORD) $$log; then \
	    cat $(ECO_BREACH_FAULT)/$$variant.log; echo "eco breach: $$rtl failed, but not on a missing record"; exit 1; \
	  else \
	    grep "^BENCH FAIL" $$log; \
	  fi; \
	done
	@echo "eco breach: the release RTL and each half of the mend fail on the records they never complete, as they must"

# Show that the reset races in the resets run fail the patched RTL with the release's flush, which takes a
# start in the cycle in which its hold releases: the core-path reset that starts then never ends, in the
# sweep over the end of a transmit-path reset and in the one over the end of a receive-path reset.
ECO_RACE_FAULT := $(ECO_BUILD)/race_fault
ECO_RACE_FAILURE := "^BENCH FAIL reset race: [0-9]+ of [0-9]+ steps left a reset running \(receive path first: [1-9][0-9]*, from step [0-9]+; transmit path first: [1-9][0-9]*, from step [0-9]+\)$$"

.PHONY: eco-race-fault
eco-race-fault: $(ECO_COPIED)
	rm -rf $(ECO_RACE_FAULT) && mkdir -p $(ECO_RACE_FAULT)/rtl
	cp $(ECO_SRC)/rtl/* $(ECO_RACE_FAULT)/rtl/
	sed -i 's/^  assign open = (state != RELEASE) & ~releasing;$$/  assign open = (state != RELEASE);/' \
	    $(ECO_RACE_FAULT)/rtl/trq_flush.sv
	test $$(diff $(ECO_SRC)/rtl/trq_flush.sv $(ECO_RACE_FAULT)/rtl/trq_flush.sv | grep -c '^>') -eq 1
	@log=$(ECO_RACE_FAULT)/verilator/logs/case=resets,seed=1.log; \
	echo "eco race: resets run on the patched RTL with the release's flush"; \
	if bash eco/run_bench.sh verilator $(ECO_SRC)/design.json $(ECO_RACE_FAULT) $(ECO_RACE_FAULT)/rtl resets \
	    > $(ECO_RACE_FAULT)/bench.log 2>&1; then \
	  cat $(ECO_RACE_FAULT)/bench.log; echo "eco race: passed the flush that takes a start as it releases"; exit 1; \
	elif ! grep -q -E $(ECO_RACE_FAILURE) $$log; then \
	  cat $(ECO_RACE_FAULT)/bench.log; echo "eco race: failed, but not on a reset left running in both sweeps"; exit 1; \
	else \
	  grep "error: reset race" $$log; \
	fi
	@echo "eco race: the release's flush leaves a core-path reset running in both sweeps, as it must"

# The breach sections at four and five lanes: the patched copy with LANES set anew in trq_chip.sv and in the
# case generator, whose basic case is written again for that lane count. The patched RTL must pass it, and
# the release RTL at the same lane count must fail on a record that it never completes.
ECO_LANES_BUILD := $(ECO_BUILD)/lanes
ECO_LANE_COUNTS := 4 5

.PHONY: eco-breach-lanes
eco-breach-lanes: $(ECO_COPIED)
	rm -rf $(ECO_LANES_BUILD)
	@for lanes in $(ECO_LANE_COUNTS); do \
	  dir=$(ECO_LANES_BUILD)/$$lanes; src=$$dir/src; \
	  mkdir -p $$src $$dir/release_rtl && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $$src/ && cp -r model $$src/ && \
	  sed "s|$(ECO_SRC)/|$$src/|g" $(ECO_SRC)/design.json > $$src/design.json && cp rtl/* $$dir/release_rtl/ && \
	  sed -i "s/^  parameter int LANES = 3$$/  parameter int LANES = $$lanes/" $$src/rtl/trq_chip.sv $$dir/release_rtl/trq_chip.sv && \
	  sed -i "s/^LANES = 3$$/LANES = $$lanes/" $$src/tests/cases/gen_cases.py || exit 1; \
	  for top in $$src/rtl/trq_chip.sv $$dir/release_rtl/trq_chip.sv; do \
	    test $$(grep -c -x "  parameter int LANES = $$lanes" $$top) -eq 1 || { echo "eco lanes: LANES of $$top not set to $$lanes"; exit 1; }; \
	  done; \
	  grep -q "^LANES = $$lanes$$" $$src/tests/cases/gen_cases.py || { echo "eco lanes: LANES of the case generator not set to $$lanes"; exit 1; }; \
	  (cd $$src && python3 -c 'import sys; from pathlib import Path; sys.path.insert(0, "tests/cases"); import gen_cases; \
	    [build().save(Path("tests/cases")) for build in gen_cases.CASES if build.__name__ == "basic"]') || exit 1; \
	  cmp -s $(ECO_SRC)/tests/cases/basic/expect.hex $$src/tests/cases/basic/expect.hex && \
	    { echo "eco lanes: the basic case at $$lanes lanes expects what it expects at 3"; exit 1; }; \
	  echo "eco lanes: basic run on the patched RTL at $$lanes lanes"; \
	  bash eco/run_bench.sh verilator $$src/design.json $$dir/patched "" basic > $$dir/patched.log 2>&1 || \
	    { cat $$dir/patched.log; echo "eco lanes: the patched RTL failed at $$lanes lanes"; exit 1; }; \
	  grep "BENCH PASS" $$dir/patched/verilator/logs/case=basic,seed=1.log; \
	  echo "eco lanes: basic run on the release RTL at $$lanes lanes"; \
	  if bash eco/run_bench.sh verilator $$src/design.json $$dir/release $$dir/release_rtl basic > $$dir/release.log 2>&1; then \
	    cat $$dir/release.log; echo "eco lanes: the release RTL passed at $$lanes lanes"; exit 1; \
	  elif ! grep -q -E $(ECO_MISSING_RECORD) \
	      $$dir/release/verilator/logs/case=basic,seed=1.log; then \
	    cat $$dir/release.log; echo "eco lanes: the release RTL failed at $$lanes lanes, but not on a missing record"; exit 1; \
	  else \
	    grep "^BENCH FAIL" $$dir/release/verilator/logs/case=basic,seed=1.log; \
	  fi; \
	done
	@echo "eco lanes: at $(ECO_LANE_COUNTS) lanes the patched RTL passes the breach sections and the release RTL fails them"
