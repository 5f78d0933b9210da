# Papakura-TRQ

Papakura-TRQ is a standalone MPEG-2 trellis requantizer for broadcast transraters, built flat in IHP SG13G2
with an 80-pad ring. A host FPGA sends macroblock headers and nonzero coefficients on a 24-bit receive port
at 100 MHz. For each macroblock the chip tries three coarser quantizer scales in parallel trellis lanes at
115 MHz, keeps the scale with the least rate-weighted cost, and sends the requantized run-level pairs as one
bit stream on a 24-bit transmit port at 50 MHz. An SPI slave loads the weight matrices, the Lagrange
multipliers and the candidate offsets.

![Routed layout of release 1.1, layout R12 of run W6](runs/routed.png)

Release 1.1 is signed off. Run W6, the whole `make signoff` from a clean checkout of commit 7697790, built
the layout R12 from the frozen RTL, and the sign-off command gave SIGNOFF PASS for `trq_chip` with 29 groups
passing (the comparison with the locked limits among them), in both modes and at the slow, typical and fast
corners, inside the frozen outline. All 26 steps of the run passed: the layout, the clock report, the
hand-off views, the sign-off command, and 22 own steps, that is 12 checks and 10 runs that show a check
failing on a planted fault. The pending list is empty. One blind spot of the sign-off
command stays open: its antenna check does not see the nets into the output pads and the bond pads, and the
own antenna check stands in for it (see Closed and open).

## Release 1.1

- Built by run W6: `make signoff` from a clean checkout of commit 7697790, with `SIGNOFF_ARGS="-j 8 --record"`,
  about 139 minutes. The release commit that follows it, tagged `v1.1`, changes documents only: this
  README, the run records, the specification's and the integration notes' figures, the design review's rows
  of this release, the released pad list and clock report, `runs/signoff.csv` from W6's record, and the
  layout picture. W6 is recorded in [runs/w6-release-1-1.rst](runs/w6-release-1-1.rst).
- The RTL is unchanged since its freeze at commit ff8b00e. The testbench gained two runs and its workload
  two sections; the outline and the locked limits are as in release 1.0.
- Signed off: every group of the sign-off command (SIGNOFF PASS, 29 groups), and the 22 own steps of the
  run, each planted fault failing as it must. The eight new steps are the current density at the traffic
  power at the typical and fast corners, the idle power, the coupling of the reset and select nets and the
  glitch thresholds of their pins, with their faulty-input runs.
- Every figure of this README comes from W6 unless its row names another run.

### What changed since release 1.0, and why

| Change | Why | Commits | Runs |
|---|---|---|---|
| Two testbench runs, `+case=burst` and `+case=short`, measure the patterns that the specification had only derived; four former runs became two sections of two runs (small into sparse, abandon into overflow) so that the bench stays at twelve runs | The specification derived 86% and about 80% for them, and no run measured either. They measure 84% and 76%, a finding whose cause is in Known weaknesses | 33cd7de, 448d373, 8c094aa, c66fe9f | B5, W6 |
| The workload marks its traffic (`traffic_start_ns`, `traffic_end_ns`) and ends with an idle section in which every clock runs; the sign-off's power and IR groups take the traffic window alone | The 75.83 mW of release 1.0 was the mean of a run whose first 231.6 us carry no traffic, so the supply design had no figure for sustained traffic | 33cd7de, c86d265, d47af05, ec67f43 | Q1, W6 |
| A check of the current density of every segment and via of the core supply grid and of the core supply pads, at the traffic power of the typical and the fast corner | The sign-off does not judge current density | 614796c, 8326cd0, 4c0ef29 | Q1, W6 |
| Every net ahead of an asynchronous set or reset pin and every `test_mode` net to a mux select pin gets twice its layer's spacing before global routing; the reset muxes return to `sg13g2_mux2_2`, long nets get `sg13g2_buf_8` drivers, and the `test_mode` tree `sg13g2_buf_8` repeaters | In R8 the layout tool estimated that a neighbour's switching could move 4 such nets by up to 0.73 of the supply, and 117 of them had more than 0.35 of their capacitance coupled | adb4f5e, 4a7c2a8 | N1, R10, W6 |
| The glitch thresholds of these pins are simulated from the kit's cells, the limit is 0.35 of the supply with its margin (specification, Resets), and `make noise-nets` judges every such net of the final layout against it | A limit needs a reason from the cells, and the layout tool names a net only from about 0.6 of the supply | e818b23, 29b8fdc, e46ae3c, 8a7a772, e18ea50, 87c9daa | N1, W6 |
| The clock report times every sink at both edges of its source and judges skew at the edge on which the pin samples; a pin whose arrival it can't read fails the check | The SPI output flop `u_core.u_spi.miso` samples on the falling edge, and the rising-edge report hid its 0.49 ns offset (R8's sampling-edge SPI skew was 0.625 ns and shift skew 0.973 ns) | f6c83e9, e03a990, 7697790 | K1, W6 |
| Each clock tree is built in a call of its own; sinks far from their tree (the capture registers of `rx_data[0]` to `[2]`) are hung on the built tree afterwards; miso's clock inverter is a fixed `sg13g2_inv_8` beside the SPI mux; the SRAM clock pins lead their flops by 0.2 ns, not 0.3 ns; the transmit and SPI trees meet the core tree in shift by their registers' sampling edges | The receive tree had come out 0.34 ns deeper after an unrelated change, because the trees built in one call followed one another's sinks and the three far registers pulled the first branch point away from the mux (run K2) | 1fd678e, 45e2ad7, 6546a79, fcdef47, 08e4f08 | K2, R9 to R11, W6 |
| The ECO stage's walk over the hold cells ahead of a register stops at a cell that drives anything else; the pending row `trq_chip:antenna` is taken off | Both came after release 1.0 (the former section "After the release"): the walk could have resized a shared cell, and a pending row under which nothing fails must go | 79b62f7, 2493493, d5d7a0d | W4a |

The two commits of the last row are covered by a whole run: W4a, the whole `make signoff` of commit d5d7a0d
from a clean checkout, gave SIGNOFF PASS with 28 groups and all 18 own checks of that commit passing, in
about 78 minutes, and repeated W4's figures exactly (setup +0.039714 ns, hold +0.042768 ns, 75.8345 mW, IR
drop 0.574%, 55,228 cells, die 5,822,569 um2). The first rerun of 79b62f7 on R8's routed database had given
the same single ECO change and an ECO DEF identical to W4's.

### Figures of release 1.0 and release 1.1

| Figure | 1.0 (W4, layout R8, commit 0e7b4eb) | 1.1 (W6, layout R12, commit 7697790) |
|---|---|---|
| Worst setup / hold, sign-off (ns) | +0.040 / +0.043 (transmit outputs) | +0.044 / +0.043 (transmit outputs `tx_data[10]`, slow, and `tx_data[14]`, fast) |
| Skew at the sampling edge, slow corner (ns): core, receive, transmit, SPI, shift | 0.387, 0.495, 0.130, 0.625, 0.973 (run K1 on R8; the 1.0 report gave 0.045 and 0.525 for SPI and shift at the rising edge) | 0.291, 0.346, 0.136, 0.163, 0.386 |
| Insertion, slow corner (ns): core, receive, transmit, SPI, shift | 2.834, 1.933, 1.143, 1.436, 3.295 (K1) | 2.526, 1.637, 1.143, 1.101, 2.535 |
| Hold buffers | 724 cells, 0.84% | 660 cells, 0.75% |
| Receive port setup, slow (ns) | +0.452 | +1.129 |
| Power at the typical corner | 75.83 mW over the whole workload run | 109.31 mW under sustained traffic, 53.46 mW idle, 133.54 mW under traffic at the fast corner |
| Static IR drop VDD / VSS | 0.57% / 0.49% over the whole run | 0.71% / 0.60% under traffic |
| Current density, worst use of the LEF limit | not checked | 42.3% at the typical corner and 47.3% at the fast corner, on a Metal1 cell rail where it meets the core ring |
| Reset and select nets: named by the layout tool; worst coupled share | 5 at global route (worst 0.73 of the supply), 4 on the final layout; 0.62 | none at global route and none on the final layout; 0.067 (`scan_lockup_42_high`) |
| Burst and one-coefficient patterns | derived only (86%, about 80%) | 84%, 76% (measured) |
| Standard-cell area after routing | 1,096,141 um2 | 1,092,051 um2 |

### Open in release 1.1

See Closed and open and Known weaknesses: the antenna check of the pad nets (own check stands in), the two
patterns below their derived rates, the narrow transmit window, the derated skew estimate, the scan lockup
latches outside the skew figure, the bounds of the coupling check, the cell-pin segments of the current
density check, mutants 22 and 31, the equivalence proof's unknowns, the `Pad.fR` markers and the cell count.

### Corrected after the tag

The documents at `v1.1` gave the sign-off's `clock_skew_ns` of 0.775 ns as the spread of the shift mode at
the slow corner. Read back by its sinks from W6's timing records, it is the receive clock's spread in `func`
at the slow corner, between `u_core.u_rx.data_captured[0]` and the lockup latch `scan_lockup_54` (the shift
mode's is 0.774 ns). A documents-only commit after the tag corrected the README, the specification (Clock
trees) and the record of W6, which now compares the clock report with the sign-off's sinks clock by clock.
No file that builds the design changed, so W6 covers it.

## Release 1.0

Run W4, the whole `make signoff` from a clean checkout of commit 0e7b4eb, built the layout R8 and gave
SIGNOFF PASS with 28 groups and all 18 own checks passing, in about 58 minutes; the release commit 880a59f,
which changed documents only, was tagged `v1.0`. W4 is recorded in
[runs/w3-w4-clean-signoff.rst](runs/w3-w4-clean-signoff.rst). `make signoff` at the tag rebuilds its views.

## RTL freeze

The RTL is frozen at commit ff8b00e. The measured area sets the outline at the specification's 53%: 978,208 um2
of standard cells after scan and 573,156 um2 of SRAMs give a core of 1711.2 x 1712.3 um (2.930 mm2), inside a
die of 2413.0 x 2413.0 um with the 80-pad ring and the seal ring. An RTL change needs a reason from a report, a
review finding or a failing test, named in its commit; none has been made since the freeze.

## Targets

Figures come from run W6, the whole `make signoff` from a clean checkout of commit 7697790 on the layout R12
that it built, unless the last column says otherwise. Runs are listed in [runs/runs.rst](runs/runs.rst), and
W6 is recorded in [runs/w6-release-1-1.rst](runs/w6-release-1-1.rst).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 115 MHz (8.6957 ns), setup at the slow corner with 5% OCV, extracted, hold also at the fast corner | met in both modes; worst setup +0.044 ns (transmit output `tx_data[10]`, slow), worst hold +0.043 ns (transmit output `tx_data[14]`, fast) | W6; 7697790 |
| Setup / hold by mode and corner (worst, ns) | func: slow +0.044 / +0.214, typical +2.495 / +0.138, fast +3.579 / +0.043; shift: slow +1.022 / +0.214, typical +3.987 / +0.138, fast +5.521 / +0.083 | W6; 7697790 |
| Receive 100 MHz, transmit 50 MHz, SPI 10 MHz, all asynchronous; uncertainty 3% of the period for setup, 50 ps for hold | constrained as such; 2,226 crossings pass the crossings group; no unconstrained endpoint | W6; 7697790 |
| Receive port: 4.5 ns maximum, 1.0 ns minimum input delay | setup +1.129 ns (slow), hold +1.571 ns (fast) | W6; 7697790 |
| Transmit port: 13 ns output delay, 2 ns hold, 10 pF | setup +0.044 ns (slow), hold +0.043 ns (fast); per corner in the integration notes | W6; 7697790 |
| Skew per domain 0.6 ns, flops and SRAM clock pins together, each at the edge it samples on (slow corner, the largest) | core 0.291, receive 0.346, transmit 0.136, SPI 0.163, shift 0.386 ns; every domain at or under 0.45 ns at every corner | W6, clock report; 7697790 |
| Insertion from the clock pad 3.5 ns (slow corner) | core 2.526, receive 1.637, transmit 1.143, SPI 1.101, shift 2.535 ns | W6, clock report; 7697790 |
| Hold buffers under 8% of standard-cell area | 0.75% (660 cells, 8,205 um2 of 1,092,051 um2) | W6, clock report; 7697790 |
| Square core at 53% utilization, inside the frozen outline | core 1711.2 x 1712.3 um at 53% of the measured area (54.4% after placement, 56.8% as the sign-off reads the routed layout after placement); die 2413.0 um square, 5,822,569 um2 against the goal of 5,822,570 um2 | W6; 7697790 |
| Signals on Metal1 to Metal5, power on the top metals | signals on Metal2 to Metal5, cell rails on Metal1, grid on TopMetal1 and TopMetal2; no overflow, 0 router violations; routing and grid groups pass | W6; 7697790 |
| Static IR drop 3% per rail | VDD 0.71% (8.56 mV), VSS 0.60% (7.20 mV), fed at the four supply pads of each rail, at 109.31 mW of sustained traffic at the typical corner | W6; 7697790 |
| 80 pads, bus order, one core and one I/O supply pair a side | pad list and floorplan checks pass; pad list released | W6; 7697790 |
| Scan shift at 25 MHz on the core clock, chains from the receive to the transmit data pads | 24 chains of 358 or 359 flops (8,612), scan shift through every chain of the final netlist passes; shift mode timed and met | W6; 7697790 |
| Sustained throughput, one coefficient per receive cycle | 100% on the workload; see Throughput for the patterns that run below it | W6; 7697790 |
| About 29,000 cells and ten SRAM macros, lanes 3 to 5 | 55,228 cells (53,575 without buffers and ties) at 3 lanes, 8,612 registers, 8 SRAMs; the locked limits carry the corrected estimate of about 55,000 cells with a ceiling of 110,000 | W6; P1, S1 |
| GDS with seal ring and fill, DRC and LVS clean | DRC: no marker in 863 rules and density; LVS: 23 items pass; antenna group passes, and the own antenna check finds no marker | W6; 7697790 |

## Throughput

The workload reaches the full receive rate since bank sets hold several macroblocks
([runs/p3-bank-sets.rst](runs/p3-bank-sets.rst)). The specification (Throughput) derives three patterns that
run below it, and each has a testbench run that checks every record against the reference model:

| Pattern | Rate of the receive port | How it is known |
|---|---|---|
| 384-coefficient and 130-coefficient macroblocks alternating, at half survival | 98% | measured: `+case=alternating`, figure `pattern_rx_throughput_pct` 98 over 60 pairs, in W6's bench group (first in run B3) |
| a 384-coefficient macroblock followed by a burst of sixty 2-coefficient ones, at half survival | 84% (86% derived); the input FIFO absorbs 4.5 such sequences in a row at the full rate | measured: `+case=burst`, figure `pattern_burst_rx_throughput_pct` 84 over 20 sequences, in W6's bench group (first in run B5, [runs/b5-throughput-patterns.rst](runs/b5-throughput-patterns.rst)) |
| a stream of 1-coefficient macroblocks that no lane codes | 76% (about 80% derived); the input FIFO absorbs 957 of them at the full rate | measured: `+case=short`, figure `pattern_short_rx_throughput_pct` 76 over 1,500 macroblocks, in W6's bench group (first in run B5) |

A mixed-context section after the workload (`mixed_rx_throughput_pct`) runs at 100% in W6. The twelve
bench runs take 10.0 s of simulation together against the sign-off's 40 s.

## Power, IR drop and current density

The integration notes (Power) give the figures and what each assumes. In short, at the typical corner on the
final netlist with the sign-off's extraction: 109.31 mW under sustained traffic (the sign-off's
`power_mw`, over the workload's traffic window), 53.46 mW idle with every clock running, and 133.54 mW
under the same traffic at the fast corner. The static drop under traffic is 0.71% on VDD and 0.60% on VSS
against 3%. Every segment and via of the core supply grid and every core supply pad passes the technology
LEF's DC current limit at the traffic power of both corners; the worst use is 42.3% at the typical corner
and 47.3% at the fast corner, on a Metal1 cell rail where it meets the core ring.

## Coupling noise on the reset and select nets

The specification (Resets, Coupling noise on reset and select nets) sets the limit at 0.35 of the supply,
from the simulated glitch thresholds of the kit's cells (a level of 0.50 of the supply held at a pin flips
it) less a margin of 0.15. On R12, `make noise-nets` lists 1,634 nets ahead of the set and reset pins
and the mux select pins. The layout tool names none of them at global route or on the final layout, 157 run
beside a switching net on the next track for 92 um in all, and the largest coupled share of any of them is
0.067 of its capacitance (`scan_lockup_42_high`), so every net meets the limit by its coupling alone. On R8
the largest share was 0.62 and the layout tool named four nets on the final layout.

## Closed and open

Closed: every target above, by the sign-off command's SIGNOFF PASS and the project's own checks in run W6.

Open:

| Item | Figure and cause | What stands in |
|---|---|---|
| Antenna rule on the nets into the output pads and the bond pads | The sign-off's antenna check judges a net only through pins that carry antenna gate area in their LEF, and the kit's pad and bond pad LEFs carry none. W6's antenna group passes and notes: "not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA" | `make antenna-check`: the kit's antenna deck, made stricter at run time so that a diffusion joined only by a higher metal earns no credit, on the final GDS; no marker in W6, and `make antenna-check-fault` shows it failing on a gate under a 50 um Metal2 plate |

[signoff/pending](signoff/pending) is empty: no check fails in W6.

## Known weaknesses

- Throughput: the two short-macroblock patterns run below their derived rates (runs B5 and W6). A
  384-coefficient macroblock followed by sixty 2-coefficient ones reaches 84% against 86%, and a stream of
  1-coefficient macroblocks 76% against about 80%. The selector reserves one record every three core
  cycles, where the specification counted two, so descriptors come free more slowly. The RTL is frozen and
  this stays as measured. The short run sends only dropped coefficients, so a stream of coded
  1-coefficient macroblocks, which the transmit port limits to 96%, is not measured.
- The transmit window is narrow: 44 ps of setup at the slow corner and 43 ps of hold at the fast corner.
  Board skew between `tx_clk` and the data at the multiplexer comes out of these margins.
- Clock skew is judged with each arrival midway between early and late, as the sign-off takes it. With the
  5% derates on the whole clock path and no credit for the shared part, the clock report's estimate of the
  shift skew at the slow corner is 0.633 ns, over the 0.6 ns limit; it is not judged, since the derates
  act on each register pair in the setup and hold checks, which pass.
- The scan lockup latches are neither flops nor SRAM pins and are left out of the skew figure. With them the
  sign-off's `clock_skew_ns` reads 0.775 ns: in the sign-off's timing records of W6 it is the receive clock in `func`
  at the slow corner, from the capture register `u_core.u_rx.data_captured[0]` (1.594 ns) to the lockup
  latch `scan_lockup_54`, which the falling edge opens (2.369 ns), because the clock input pads pass a
  falling edge about 0.56 ns later than a rising one. The clock report's lockup-latch table gives 0.777 ns
  for the same pair; over all 17,356 sinks at the slow corner its arrivals lie within 1.3 ps of the
  sign-off's at the flops and within 2.8 ps at the latch enables, a difference between the two timers on
  the same extraction whose cause was not traced further (record of W6). The shift mode's setup and hold
  checks time the latches and pass.
- The SRAM clock pins arrive 0.163 to 0.284 ns ahead of the flops that meet them after routing (the input
  FIFO's write clock the most), against the 0.2 ns aimed at on the placement; they are not levelled again on
  the routes, and the input FIFO's write clock sets the receive and shift skews.
- Coupling noise: the coupled share ignores the wire's resistance, so the far end of a long branch may see
  a larger share than the net's whole; the driver's bound assumes the fastest edge of any cell; no glitch
  was simulated on a routed net, and mismatch is covered only by the margin. The layout tool names a net only
  from about 0.6 of the supply.
- Current density: the IR solver joins the pin shapes of a cell at one node, so about 33,000 short segments
  inside standard-cell pins on each rail carry current that the real rail does not; they are listed and not
  judged (the worst reaches 82.4% of the Metal1 limit). The via figures count one cut a segment and are
  upper bounds. The kit gives no current limit for its supply pad cells, so only their metal is held to the
  LEF rule, and the pads' internal metal is outside the IR network.
- Power: the activity comes from a simulation without cell delays, so glitch power is left out, and the
  IR analysis leaves out the pads' own current and takes the four supply pads of each rail as ideal.
- Mutation: survivor 22 (the test pin of a weight word's clock gate) can't be killed by a testbench run on
  the RTL; `make scan-shift-gate-fault` shows the netlist form caught by the scan shift check. Survivor 31
  changes no stored bit; a k-induction proof of that ran on a copy of the module and is not one of the
  project's checks ([runs/b4-mutant-tests.rst](runs/b4-mutant-tests.rst)).
- Equivalence: the proof lets an unknown value of the RTL take any value in the netlist, so a read past the
  end of the five-entry queue or the six trackers is not caught by it
  ([runs/e1-equivalence.rst](runs/e1-equivalence.rst)). The sign-off's rtl check rests 638 of its 27,010 compare
  points on 20,000 random cycles rather than a proof.
- The sign-off does not count 924 markers of the recommended rule `Pad.fR` inside the kit's pad cells,
  where each bond pad meets its pad cell.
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
| `make clock-report` | the final layout's clock arrivals at both source edges at each corner, one corner a session |
| `make handoff` | the hand-off views and their manifest (see the integration notes, Hand-off views) |
| `make handoff-readback` | reads every hand-off view back against a sign-off run of the same layout |
| `make power-traffic`, `make power-idle`, `make power-fast` | power and IR drop of the traffic window, the idle window, or the traffic window at the fast corner, by the sign-off's own groups on the final layout |
| `make current-density`, `make current-density-fast` | the current density of the core supply grid and pads at the sign-off run's traffic power, or at the fast corner's |
| `make noise-nets` | lists every reset and select net of the final layout with its route, couplings and the layout tool's estimates, and judges it against the limit |
| `make noise-threshold` | simulates the glitch thresholds of the reset, select and buffer input pins at three corners |
| `make pad-list-release` | checks the final layout's pad list and only then copies it to `doc/pad_list.txt` |
| `make antenna-check` | the own antenna check of the final GDS, which stands in for the sign-off's antenna group on the pad nets |
| `make signoff` | everything from a clean checkout: the layout, the clock report, the hand-off views, the whole sign-off run, the read-back of the views and the project's own checks, each run to its end; `SIGNOFF_ARGS="-j 8 --record"` pins the sign-off's threads and writes `runs/signoff.csv` |

The sign-off command is the project's sign-off. The project's own checks cover what it does not measure:
`scripts/check_clocks.py` (skew at most 0.6 ns and insertion at most 3.5 ns for every clock in both modes and
at every corner at the sampling edge, an arrival at every SRAM clock pin with the flops that meet it, the
transmit output registers' skew, hold buffers under 8%, and the clock report), `scripts/check_floorplan.tcl`,
`tests/scan`, `tests/reset`, `scripts/pad_list.py`, `scripts/handoff_readback.py`,
`scripts/check_current_density.py`, `scripts/noise_table.py`, `scripts/noise_threshold.py` and the antenna
check. The targets `clocks-fault`, `flow-check-fault`, `scan-shift-fault`, `scan-shift-gate-fault`,
`reset-check-fault`, `pad-list-fault`, `handoff-readback-fault`, `current-density-fault`, `noise-nets-fault`,
`noise-threshold-fault` and `antenna-check-fault` show each of them failing on a planted fault.

The specification is [doc/plan.rst](doc/plan.rst), the port-level description
[doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst) and the
design review [doc/design_review.rst](doc/design_review.rst). The released pad list is
[doc/pad_list.txt](doc/pad_list.txt) and the released clock report [doc/clock_report.txt](doc/clock_report.txt),
both from R12.
