# Papakura-TRQ

Papakura-TRQ is a standalone MPEG-2 trellis requantizer for broadcast transraters, built flat in IHP SG13G2
with an 80-pad ring. A host FPGA sends macroblock headers and nonzero coefficients on a 24-bit receive port
at 100 MHz. For each macroblock the chip tries three coarser quantizer scales in parallel trellis lanes at
115 MHz, keeps the scale with the least rate-weighted cost, and sends the requantized run-level pairs as one
bit stream on a 24-bit transmit port at 50 MHz. An SPI slave loads the weight matrices, the Lagrange
multipliers and the candidate offsets.

![Routed layout of release 1.0, run R8](runs/routed.png)

Release 1.0 is signed off. Run W4, the whole `make signoff` from a clean checkout of commit 0e7b4eb, built
the layout R8 from the frozen RTL, and the sign-off command gave SIGNOFF PASS for `trq_chip` with 28 groups
passing, in both modes and at the slow, typical and fast corners, inside the frozen outline. All 18 of the
project's own checks passed in the same run. The pending list is empty. One blind spot of the sign-off
command stays open: its antenna check does not see the nets into the output pads and the bond pads, and the
own antenna check stands in for it (see Closed and open).

## Release 1.0

- Built by run W4: `make signoff` from a clean checkout of commit 0e7b4eb, with `SIGNOFF_ARGS="-j 8 --record"`,
  about 58 minutes. The release commit that follows it, tagged `v1.0`, changes documents only: this README,
  the run records, the released pad list and clock report, `runs/signoff.csv` from W4's record, and the
  layout picture.
- Signed off: every group of the sign-off command (SIGNOFF PASS, 28 groups), and the own checks of skew,
  insertion, SRAM clock arrivals and the hold-buffer share, utilization and floorplan, scan shift, the
  four-state reset check, the pad list, the read-back of the hand-off views and the antenna check, each with
  its faulty-input run failing as it must.
- Open: the sign-off's antenna group does not judge the pad nets; the own antenna check found no marker on
  W4's GDS. The known weaknesses below stay as they are.
- Figures: every figure of this README comes from W4 unless its row names another run; W4 is recorded in
  [runs/w3-w4-clean-signoff.rst](runs/w3-w4-clean-signoff.rst).
- Hand-off: `make handoff` builds the GDS with seal ring and fill, the flat netlist (with and without the
  physical-only cells), both modes' SDC, the abstract LEF, a Liberty model and the SPEF for each corner, and
  a manifest with checksums. W4 read every view back (integration notes, Hand-off views). The released pad
  list is `doc/pad_list.txt` and the released clock report `doc/clock_report.txt`, both from R8.
- `make signoff` at the tag rebuilds every view from committed files and the installed tools.

## RTL freeze

The RTL is frozen at commit ff8b00e. The measured area sets the outline at the specification's 53%: 978,208 um2
of standard cells after scan and 573,156 um2 of SRAMs give a core of 1711.2 x 1712.3 um (2.930 mm2), inside a
die of 2413.0 x 2413.0 um with the 80-pad ring and the seal ring. An RTL change needs a reason from a report, a
review finding or a failing test, named in its commit; none has been made since the freeze.

## Targets

Figures come from run W4, the whole `make signoff` from a clean checkout of commit 0e7b4eb on the layout R8
that it built, unless the last column says otherwise. Runs are listed in [runs/runs.rst](runs/runs.rst), and
W4 is recorded in [runs/w3-w4-clean-signoff.rst](runs/w3-w4-clean-signoff.rst).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 115 MHz (8.6957 ns), setup at the slow corner with 5% OCV, extracted, hold also at the fast corner | met in both modes; worst setup +0.040 ns (transmit output `tx_data[23]`, slow), worst hold +0.043 ns (transmit output `tx_data[14]`, fast) | W4; 0e7b4eb |
| Setup / hold by mode and corner (worst, ns) | func: slow +0.040 / +0.332, typical +2.301 / +0.201, fast +3.319 / +0.043; shift: slow +0.252 / +0.313, typical +3.502 / +0.168, fast +5.198 / +0.079 | W4; 0e7b4eb |
| Receive 100 MHz, transmit 50 MHz, SPI 10 MHz, all asynchronous; uncertainty 3% of the period for setup, 50 ps for hold | constrained as such; 2,226 crossings pass the crossings group; no unconstrained endpoint | W4; 0e7b4eb |
| Receive port: 4.5 ns maximum, 1.0 ns minimum input delay | setup +0.452 ns (slow), hold +1.554 ns (fast) | W4; 0e7b4eb |
| Transmit port: 13 ns output delay, 2 ns hold, 10 pF | setup +0.040 ns (slow), hold +0.043 ns (fast); per corner in the integration notes | W4; 0e7b4eb |
| Skew per domain 0.6 ns, flops and SRAM clock pins together (slow corner, the largest) | core 0.387, receive 0.495, transmit 0.130, SPI 0.045, shift 0.525 ns | W4, clock report; 0e7b4eb |
| Insertion from the clock pad 3.5 ns (slow corner) | core 2.834, receive 1.933, transmit 1.143, SPI 0.843, shift 2.834 ns | W4, clock report; 0e7b4eb |
| Hold buffers under 8% of standard-cell area | 0.84% (724 cells, 9,168 um2 of 1,096,141 um2) | W4, clock report; 0e7b4eb |
| Square core at 53% utilization, inside the frozen outline | core 1711.2 x 1712.3 um at 53% of the measured area (54.4% after placement); die 2413.0 um square, 5,822,569 um2 against the goal of 5,822,570 um2 | W4; 0e7b4eb |
| Signals on Metal1 to Metal5, power on the top metals | signals on Metal2 to Metal5, cell rails on Metal1, grid on TopMetal1 and TopMetal2; no overflow, 0 router violations; routing and grid groups pass | W4; 0e7b4eb |
| Static IR drop 3% per rail | VDD 0.57% (6.9 mV), VSS 0.49% (5.9 mV), fed at the four supply pads of each rail, 75.83 mW on the workload at the typical corner | W4; 0e7b4eb |
| 80 pads, bus order, one core and one I/O supply pair a side | pad list and floorplan checks pass; pad list released | W4; 0e7b4eb |
| Scan shift at 25 MHz on the core clock, chains from the receive to the transmit data pads | 24 chains of 358 or 359 flops (8,612), scan shift through every chain of the final netlist passes; shift mode timed and met | W4; 0e7b4eb |
| Sustained throughput, one coefficient per receive cycle | 100% on the workload; see Throughput for the patterns that run below it | W4; 0e7b4eb |
| About 29,000 cells and ten SRAM macros, lanes 3 to 5 | 55,228 cells at 3 lanes (53,575 without buffers and ties), 8,612 registers, 8 SRAMs; the locked limits carry the corrected estimate of about 55,000 cells with a ceiling of 110,000 | W4; P1, S1 |
| GDS with seal ring and fill, DRC and LVS clean | DRC: no marker in 863 rules and density; LVS: 23 items pass; antenna group passes, and the own antenna check finds no marker | W4; 0e7b4eb |

## Throughput

The workload reaches the full receive rate since bank sets hold several macroblocks
([runs/p3-bank-sets.rst](runs/p3-bank-sets.rst)). The specification (Throughput) derives three patterns that
run below it:

| Pattern | Rate of the receive port | How it is known |
|---|---|---|
| 384-coefficient and 130-coefficient macroblocks alternating, at half survival | 98% | measured: testbench run `+case=alternating`, figure `pattern_rx_throughput_pct` 98 over 60 pairs, in W4's bench group (first in run B3) |
| a 384-coefficient macroblock followed by a burst of sixty 2-coefficient ones, at half survival | 84% (86% derived); the input FIFO absorbs 4.5 such sequences in a row at the full rate | measured: run B5, `+case=burst`, figure `pattern_burst_rx_throughput_pct` 84 over 20 sequences ([runs/b5-throughput-patterns.rst](runs/b5-throughput-patterns.rst)) |
| a stream of 1-coefficient macroblocks that no lane codes | 76% (about 80% derived); the input FIFO absorbs 957 of them at the full rate | measured: run B5, `+case=short`, figure `pattern_short_rx_throughput_pct` 76 over 1,500 macroblocks |

A mixed-context section after the workload (`mixed_rx_throughput_pct`) runs at 100% in W4.

## Closed and open

Closed: every target above, by the sign-off command's SIGNOFF PASS and the project's own checks in run W4.

Open:

| Item | Figure and cause | What stands in |
|---|---|---|
| Antenna rule on the nets into the output pads and the bond pads | The sign-off's antenna check judges a net only through pins that carry antenna gate area in their LEF, and the kit's pad and bond pad LEFs carry none. W4's antenna group passes and notes: "not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA". | `make antenna-check`: the kit's antenna deck, made stricter at run time so that a diffusion joined only by a higher metal earns no credit, on the final GDS; no marker in W4, and `make antenna-check-fault` shows it failing on a gate under a 50 um Metal2 plate |

W4 ran with a pending row for this item, `trq_chip:antenna`, under which nothing failed. It was taken off
after the release (commit 2493493), since a row under which nothing fails must go, and
[signoff/pending](signoff/pending) is now empty. Without it the antenna and lock groups pass on R8.

## After the release

After the release commit 880a59f, two commits change more than documents. Neither changes the signed-off
layout:

| Commit | Change | Evidence |
|---|---|---|
| 79b62f7 | The ECO stage's walk over the hold cells ahead of a register stops at a cell that drives anything else | rerun on R8's routed database: the same single change, and an ECO DEF identical to W4's (sha256 3dbafdceaccedcb4...) |
| 2493493 | The pending row `trq_chip:antenna` is taken off | antenna and lock groups pass on R8 without it |

The whole `make signoff` has not been run again at these commits.

## Known weaknesses

- Throughput: the two short-macroblock patterns run below their derived rates (run B5). A 384-coefficient
  macroblock followed by sixty 2-coefficient ones reaches 84% against 86%, and a stream of 1-coefficient
  macroblocks 76% against about 80%. The selector reserves one record every three core cycles, where the
  specification counted two, so descriptors come free more slowly. The RTL is frozen and this stays as
  measured.
- Power: the 75.83 mW is the mean over the whole workload run, whose first 231.6 us hold the reset and the
  SPI loading without traffic. The power and the IR drop under sustained traffic alone were not measured
  and are higher. Glitch power and the pads' own current are left out.
- The transmit window is narrow: 40 ps of setup at the slow corner and 43 ps of hold at the fast corner.
  Board skew between `tx_clk` and the data at the multiplexer comes out of these margins.
- Coupling noise is not judged by any check. At global routing the layout tool estimates that a
  neighbour's switching could disturb up to 4 nets ahead of asynchronous set or reset pins by up to 0.73 of
  the supply, and push the slew at 1 or 2 SRAM address inputs to 0.38 ns against the 0.357 ns that its repair
  aims for (R8). This was not analysed further. `test_mode`, which selects the clock muxes and the reset
  muxes, was given a repeated tree for this reason (commit 3e3bc03).
- Mutation: survivor 22 (the test pin of a weight word's clock gate) can't be killed by a testbench run on
  the RTL; `make scan-shift-gate-fault` shows the netlist form caught by the scan shift check. Survivor 31
  changes no stored bit; a k-induction proof of that ran on a copy of the module and is not one of the
  project's checks ([runs/b4-mutant-tests.rst](runs/b4-mutant-tests.rst)).
- Equivalence: the proof lets an unknown value of the RTL take any value in the netlist, so a read past the
  end of the five-entry queue or the six trackers is not caught by it
  ([runs/e1-equivalence.rst](runs/e1-equivalence.rst)). The sign-off's rtl check rests 633 of its 27,026
  compare points on 20,000 random cycles rather than a proof.
- The sign-off does not count 924 markers of the recommended rule `Pad.fR` inside the kit's pad cells, where
  each bond pad meets its pad cell.
- The cell count is 1.9 times the first plan's 29,000, because a lane takes about 10,900 cells against 5,500
  planned ([runs/p1-four-lanes.rst](runs/p1-four-lanes.rst)), and the chip has 8 SRAM macros at three lanes
  where the first plan had ten at four.

## Using the repository

You need the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. Make `build/` a link to a roomy folder if you like; everything under it is rebuilt from committed
files.

| Command | What it does |
|---|---|
| `make test` | the landing checks that continuous integration runs: model self-checks, the committed cases, the sign-off groups lock, design, bench, mutants and coverage, the flow through global placement and scan stitching with the floorplan check and the early sign-off run, equivalence of that netlist with the RTL, scan shift, the four-state reset check and the pad list, each with a run on a faulty input that must fail |
| `make bench`, `make bench-sim` | the testbench's twelve runs in Verilator or in the four-state simulator |
| `make flow` | synthesis through detailed placement, with timing reports in both modes and the layout picture |
| `make flow-final` | the clock trees, routing, the timing ECO, the final views, the GDS with seal ring and fill, and the layout picture |
| `make clock-report` | the final layout's clock arrivals at each corner, one corner a session |
| `make handoff` | the hand-off views and their manifest (see the integration notes, Hand-off views) |
| `make handoff-readback` | reads every hand-off view back against a sign-off run of the same layout |
| `make pad-list-release` | checks the final layout's pad list and only then copies it to `doc/pad_list.txt` |
| `make antenna-check` | the own antenna check of the final GDS, which stands in for the sign-off's antenna group on the pad nets |
| `make signoff` | everything from a clean checkout: the layout, the clock report, the hand-off views, the whole sign-off run, the read-back of the views and the project's own checks, each run to its end; `SIGNOFF_ARGS="-j 8 --record"` pins the sign-off's threads and writes `runs/signoff.csv` |

The sign-off command is the project's sign-off. The project's own checks cover what it does not measure:
`scripts/check_clocks.py` (skew at most 0.6 ns and insertion at most 3.5 ns for every clock in both modes and
at every corner, an arrival at every SRAM clock pin with the flops that meet it, the transmit output
registers' skew, hold buffers under 8%, and the clock report), `scripts/check_floorplan.tcl`, `tests/scan`,
`tests/reset`, `scripts/pad_list.py`, `scripts/handoff_readback.py` and the antenna check. The targets
`clocks-fault`, `flow-check-fault`, `scan-shift-fault`, `scan-shift-gate-fault`, `reset-check-fault`,
`pad-list-fault`, `handoff-readback-fault` and `antenna-check-fault` show each of them failing on a planted
fault.

The specification is [doc/plan.rst](doc/plan.rst), the port-level description
[doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst) and the
design review [doc/design_review.rst](doc/design_review.rst). The released pad list is
[doc/pad_list.txt](doc/pad_list.txt) and the released clock report [doc/clock_report.txt](doc/clock_report.txt).
