# Papakura-TRQ

Papakura-TRQ is a standalone MPEG-2 trellis requantizer for broadcast transraters, built flat in IHP SG13G2
with an 80-pad ring. A host FPGA sends macroblock headers and nonzero coefficients on a 24-bit receive port
at 100 MHz. For each macroblock the chip tries three coarser quantizer scales in parallel trellis lanes at
115 MHz, keeps the scale with the least rate-weighted cost, and sends the requantized run-level pairs as one
bit stream on a 24-bit transmit port at 50 MHz. An SPI slave loads the weight matrices, the Lagrange
multipliers and the candidate offsets.

![Routed layout, run R6](runs/routed.png)

The design is not signed off. The RTL is frozen at commit ff8b00e. Its routed GDS with seal ring and fill
(run R6) passes 28 groups of the sign-off command, in both modes and at the slow, typical and fast corners,
and the verdict is SIGNOFF OPEN: the DRC decks still fail on the metal fill's density and on four poly fill
pieces (run W2, [runs/r6-final.rst](runs/r6-final.rst)). W2 judged the GDS before the metal fill pieces, which the
flow now adds as plain rectangles (commits 36f4646 and the next); with them the kit's main deck reports no fill
marker on R2's rebuilt layout, and the whole sign-off has not been run again. The open items stand in
[signoff/pending](signoff/pending), and the project's own checks all pass on R6.

## RTL freeze

The RTL is frozen at commit ff8b00e. The measured area sets the outline at the specification's 53%: 978,208 um2
of standard cells after scan and 573,156 um2 of SRAMs give a core of 1711.2 x 1712.3 um (2.930 mm2), inside a
die of 2413.0 x 2413.0 um with the 80-pad ring and the seal ring. From now on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst), named in the last column. Run R6 is the layout
of commit ff8b00e built by the flow of commit 64d8e17; W2 is the whole sign-off run on it.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 115 MHz (8.6957 ns), setup at the slow corner with 5% OCV, extracted | met in both modes; worst setup +0.055 ns (transmit output), worst hold +0.061 ns (transmit output, fast corner) | R6, W2; ff8b00e |
| Setup and hold by mode and corner (worst, ns) | func: slow +0.055 / +0.302, typical +2.409 / +0.168, fast +3.396 / +0.061; shift: slow +0.603 / +0.302, typical +3.725 / +0.168, fast +5.350 / +0.095 | R6, W2; ff8b00e |
| Skew per domain 0.6 ns, flops and SRAM clock pins together (slow corner) | core 0.411, rx 0.393, tx 0.178, SPI 0.049, shift 0.507 ns | R6, clock report; ff8b00e |
| Insertion from the clock pad 3.5 ns (slow corner) | core 2.394, rx 1.637, tx 1.059, SPI 0.834, shift 2.489 ns | R6, clock report; ff8b00e |
| Hold buffers under 8% of standard-cell area | 0.87% (727 cells, 9,371 um2 of 1,077,534 um2) | R6; ff8b00e |
| Square core at 53% utilization | 1711.2 x 1712.3 um, 54.4% after placement, die 2413.0 um | R6; ff8b00e |
| Signals on Metal1 to Metal5, power on the top metals | no overflow, 0 router and antenna violations; sign-off routing group passes; grid on TopMetal1 and TopMetal2 | R6, W2; ff8b00e |
| Static IR drop 3% per rail | VDD 0.55%, VSS 0.49%, fed at the four supply pads of each rail, 72.6 mW workload power at the typical corner | W2; ff8b00e |
| 80 pads, bus order, supply pairs on every side | pad list and floorplan checks pass | R6; ff8b00e |
| Sustained throughput, one word per receive cycle (goal 100%) | 100% on the workload; 98% on a 384-then-130 pattern, see below | B2, 38e421b; B3, fb3658d |
| About 29,000 cells, lanes 3 to 5 | 55,164 cells at 3 lanes, 8,612 registers (first synthesis: 49,297 at 3, 60,704 at 4) | R6; P1, S1 |
| GDS with seal ring and fill, DRC and LVS clean | LVS clean; DRC clean but for fill: Metal2 to Metal5 under 25% in some 800 um windows and Metal2 under 35% overall (34 markers), 4 poly fill pieces under 0.7 um. The current fill's rectangular pieces pass the kit's main deck and the fill-layer extra rules on R2's rebuilt layout (own runs); the whole sign-off DRC has not been run with them | W2; ff8b00e |

The workload reaches the full receive rate since bank sets hold several macroblocks
([runs/p3-bank-sets.rst](runs/p3-bank-sets.rst)). A review of that change found patterns that the workload
does not reach. The worst, a 384-coefficient macroblock followed by a 130-coefficient one, ran at 70% and
runs at 98% since the packer writes whole words (run B3, ``+case=alternating``). A 384-coefficient macroblock
followed by a burst of sixty 2-coefficient ones runs at 86%, which the input FIFO absorbs four times in a row.
Both limits are derived in the specification (Throughput).

The transmit outputs are the tightest paths. The 13 ns output delay and the multiplexer's 2 ns hold leave
them a window of about 0.15 ns at the slow corner, and runs R4 and R5 missed it by 34 ps on one output before
the current RTL met it ([runs/r3-pin-budgets.rst](runs/r3-pin-budgets.rst)). The flow's own final timing
report reads these outputs about 1.1 ns worse than the sign-off, because the router's extraction prices the
pad and bond pad pin shapes; the ECO stage therefore times them with the sign-off's extraction.

## Known weaknesses

- The whole `make signoff` has not been run in one go from a clean checkout at the latest commit. Its parts
  were run on the layout of run R6: the flow, the sign-off command (W2) and each of the project's checks.
- The hand-off SPEF and the Liberty models come from the router's extraction, which prices the pad and
  bond pad pin shapes at about 1.6 pF a pad net, so they read the transmit outputs about 1 ns slower than
  the sign-off does.
- The equivalence proof lets an unknown value of the RTL take any value in the netlist, so a read past the
  end of the five-entry queue or the six trackers that the design could reach is not caught by it
  ([runs/e1-equivalence.rst](runs/e1-equivalence.rst)).
- The transmit outputs hold +0.055 ns of setup and +0.061 ns of hold; a placement change can move them out
  of their window, as in runs R4 and R5.
- The cell count is 1.9 times the planned 29,000, because a lane takes about 10,900 cells against 5,500
  planned ([runs/p1-four-lanes.rst](runs/p1-four-lanes.rst)).

## Using the repository

You need the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
Make `build/` a link to a roomy folder if you like; everything under it is rebuilt.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, the committed cases, the sign-off groups lock, design, bench, mutants and coverage, the flow through global placement and scan stitching with the floorplan check and the early sign-off run, equivalence of that netlist with the RTL, scan shift, the four-state reset check and the pad list, each with a run on a faulty input that must fail |
| `make bench`, `make bench-sim` | the testbench's twelve runs in Verilator or in the four-state simulator |
| `make flow` | synthesis through detailed placement, with timing reports in both modes and the layout picture |
| `make flow-final` | the clock trees, routing, the timing ECO, the final views and the GDS with seal ring and fill |
| `make clock-report` | the final layout's clock arrivals at each corner, one corner a session |
| `make handoff` | the hand-off views: GDS, netlist, abstract LEF, a Liberty model for each corner, SPEF and both modes' SDC |
| `make signoff` | everything from a clean checkout: the GDS, the hand-off views, the whole sign-off run, and the project's own checks (skew, insertion, hold-buffer share and the clock report, the placed floorplan and utilization, scan shift, the reset check and the pad list on the final layout, each with its faulty-input run), all run to their end |

The sign-off command is the project's sign-off. The project's own checks cover what it does not measure:
`scripts/check_clocks.py` (skew at most 0.6 ns and insertion at most 3.5 ns for every clock in both modes and
at every corner, an arrival at every SRAM clock pin, hold buffers under 8%, and the clock report
`build/flow/final/clock_report.txt`), `scripts/check_floorplan.tcl`, `tests/scan`, `tests/reset` and
`scripts/pad_list.py`. The targets `clocks-fault`, `flow-check-fault`, `scan-shift-fault`, `reset-check-fault`
and `pad-list-fault` show each of them failing on a planted fault.

The specification is [doc/plan.rst](doc/plan.rst), the port-level description [doc/interface.rst](doc/interface.rst),
and the design review [doc/design_review.rst](doc/design_review.rst).
