# Papakura-TRQ

Papakura-TRQ is a standalone MPEG-2 trellis requantizer for broadcast transraters, built flat in IHP SG13G2
with an 80-pad ring. A host FPGA sends macroblock headers and nonzero coefficients on a 24-bit receive port
at 100 MHz. For each macroblock the chip tries three coarser quantizer scales in parallel trellis lanes at
115 MHz, keeps the scale with the least rate-weighted cost, and sends the requantized run-level pairs as one
bit stream on a 24-bit transmit port at 50 MHz. An SPI slave loads the weight matrices, the Lagrange
multipliers and the candidate offsets. Release 1.2 gates the clocks of the registers that hold their value.

![Routed layout of release 1.2, layout R16 of run W12](runs/routed.png)

## Targets and results

Release 1.1 (tag `v1.1`) is the signed-off release; its figures and notes are in
[doc/releases.rst](doc/releases.rst). Release 1.2 gates the clocks and is not signed off yet. Its figures come
from run W12, the whole `make signoff` of commit 67c334f from a clean checkout, on the layout R16, unless a
row names another run. Power, IR drop and current density were measured on R15, the layout of run W11 (commit
1fa1edb), which R16 repeats but for two hold cells that the ECO stage resized. W12 is not a release run: the
sign-off command's electrical group failed on 58 buffers of the gated branches over the fanout limit of 8, and
the own coupling check failed on the `test_mode` net `test_mode_1280_net` (0.69 of the supply on the final
layout). Every other group of its sign-off command that ended passed, LVS among them; its DRC decks were still
running, with no marker in the decks that had ended, when the run was stopped for this landing, so neither its
verdict nor its own checks were reached. Commit d475486 mends both in the clock tree stage, and run R18 shows
them mended on W12's placement; the release run of the current commit and the tag `v1.2` are still to come. On
R18 the power is 93.53 mW under traffic and 7.87 mW at idle. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Idle power at most 20 mW, typical corner, workload's idle window, every clock running | 8.07 mW (release 1.1: 53.46 mW); expected 14.20 mW | W11 on R15 (R16 before the ECO stage's two cells); 1fa1edb |
| Sustained traffic power at most 100 mW, typical corner, workload's traffic window | 93.18 mW, the sign-off's `power_mw` (release 1.1: 109.31 mW); expected 90.55 mW; 113.84 mW at the fast corner | W11 on R15 (R16 before the ECO stage's two cells); 1fa1edb |
| Core clock 115 MHz (8.6957 ns), setup at the slow corner with 5% OCV, extracted, hold also at the fast corner | met in both modes; worst setup +0.041 ns (transmit output `tx_data[11]`, slow), worst hold +0.035 ns (transmit output `tx_data[14]`, fast), from the flow's timing on the sign-off's extraction; the sign-off's slack group passes | W12; 67c334f |
| Transmit port: 13 ns output delay, 2 ns hold, 10 pF; window at least 40 ps on each side (release 1.1: 44 and 43 ps) | setup +0.041 ns at the slow corner (`tx_data[11]`), hold +0.035 ns at the fast corner (`tx_data[14]`): the hold side is under 40 ps (Known weaknesses) | W12; 67c334f |
| Receive port: 4.5 ns maximum, 1.0 ns minimum input delay | setup +0.927 ns at the slow corner (`rx_data[19]`), hold +1.570 ns at the fast corner (`rx_data[3]`) | W12; 67c334f |
| Skew per domain 0.6 ns at the sampling edge, flops and SRAM clock pins together; at most 0.45 ns in release 1.1 | slow corner: core 0.413, receive 0.336, transmit 0.243, SPI 0.007, shift 0.416 ns | W12, clock report; 67c334f |
| Insertion from the clock pad 3.5 ns | slow corner: core 2.723, receive 1.866, transmit 1.140, SPI 1.126, shift 2.727 ns | W12, clock report; 67c334f |
| Hold buffers under 8% of standard-cell area | 0.92% (755 cells, 10,119 um2 of 1,102,569 um2) | W12, clock report; 67c334f |
| Square core at 53% utilization, inside the frozen outline | die 2413.0 um square, 5,822,569 um2 against the goal of 5,822,570 um2; core 1711.2 x 1712.3 um, 53.1% of it filled by the cells after scan and the SRAMs | W12; 67c334f |
| Signals on Metal1 to Metal5, power on the top metals | routing and grid groups pass; no overflow, 0 router violations | W12; 67c334f |
| Static IR drop 3% per rail | VDD 0.62% (7.42 mV), VSS 0.57% (6.84 mV) under traffic at the typical corner | W11 on R15 (R16 before the ECO stage's two cells); 1fa1edb |
| Current density within the technology LEF's DC limits | worst use 32.0% of the limit at the typical corner and 35.8% at the fast corner, on a Metal1 cell rail at the core ring, over all 754,461 segments and vias (release 1.1: 42.3% and 47.3%) | W11 on R15 (R16 before the ECO stage's two cells); 1fa1edb |
| Reset, select and gate test nets under 0.35 of the supply by coupling | fails on R16: of 1,834 nets, the layout tool names the `test_mode` net `test_mode_1280_net` (a group of 10 test pins 1,059 um long behind one `sg13g2_buf_8`) at 0.64 of the supply at global route and 0.69 on the final layout. With the fix of commit d475486 (smaller groups, a repeater at each group's centre), R18 passes: 2,016 nets, none named, every net under the limit by its coupling or by its driver | W12; 67c334f |
| Scan shift at 25 MHz, chains from the receive to the transmit data pads | 24 chains of 359 or 360 flops (8,620); scan shift through every chain of the stitched netlist passes with the gates open in test mode; the final netlist's run is part of the release run | `make test`; d475486 |
| Sustained throughput, one coefficient per receive cycle; pattern floors of release 1.1 | 100% on the workload; alternating 98%, burst 84%, one-coefficient 76%, as in release 1.1 | W12; 67c334f |
| About 55,000 cells (ceiling 110,000), 8 SRAMs | 55,594 cells, 8,620 registers, 192 clock gates, 8 SRAMs | W12; 67c334f |
| GDS with seal ring and fill, DRC and LVS clean | LVS: 23 items pass; DRC: no marker in the decks that ended in W12 but the 924 `Pad.fR` markers inside the kit's pad cells, which the sign-off does not count; one deck of extra rules had not ended when W12 was stopped | W12; 67c334f |

## Closed and open

Closed: the targets that the table shows met. Release 1.2 adds the gating's own checks: the wake-up
testbench (`make idle-bench`, design review RG-01) with its planted faults, the gate test nets in the
coupling check and the gate's test pin among the glitch thresholds (RG-02), every gate in the clock report
with its enable check, and the power targets (`make power-targets`). The design review's rows RG-01 and
RG-02 name the runs that cover them; RG-02 stays open until the release run passes its coupling check.

Open:

| Item | Figure and cause | What stands in |
|---|---|---|
| Antenna rule on the nets into the output pads and the bond pads | The sign-off's antenna check judges a net only through pins that carry antenna gate area in their LEF, and the kit's pad and bond pad LEFs carry none, as its note says | `make antenna-check`, the kit's deck made stricter at run time, on the final GDS, with `make antenna-check-fault` |
| The release run of 1.2 and the tag `v1.2` | W12 failed the sign-off's electrical group (58 branch buffers over the fanout limit of 8) and the own coupling check (`test_mode_1280_net`); commit d475486 mends both, and R18 shows them mended on W12's placement; the whole `make signoff` of that commit has not run | the figures of W12 and R15 in this README |
| Transmit window, hold side | 35 ps at the fast corner, under the 43 ps of release 1.1 and the 40 ps that release 1.1 held; the output branch is built as in release 1.1, and the cause was not traced | none |

The pending list ([tb/pending](tb/pending)) holds only the locked row `*`, which lets an open item be
listed; no check of the project is listed there.

Known weaknesses:

- Idle power came out 6.1 mW under the 14.20 mW that the specification derived before layout, a finding
  over 5 mW: the derivation kept the shared part of the trees at its release 1.1 figure (6.58 mW), and it
  fell to 1.98 mW once the gates took most of its sinks. Traffic came within 2.6 mW of its 90.55 mW. The
  lanes' coefficient stages open for a slot coming in and once more to empty themselves (97.6% of traffic
  cycles against a word rate of 86%), because the slot's valid bits sit inside the stage registers, which
  this release does not split; under traffic the lanes and the dequantizer draw 2.9 mW more than in release
  1.1.
- Registers behind a gate now hold their value between loads where they used to take stale data, in the
  lanes' pipeline, the bank outputs, the broadcast and receive registers and the packer's port registers;
  nothing reads them then. The register-by-register comparisons of the gated and ungated RTL that showed
  this for the selector and the packer were made outside the repository and are not kept.
- One queue entry of the packer's field queue, the one under its write index, stays clocked at idle, and its
  field and port gates stay open at idle if the queue's head happens to hold a lead pair. The selector's
  length stage (16 flops) loads in every cycle.
- Several enables are two to four levels of logic deep, not one: the distortion unit's first stage, the
  selector's slots, queue and ticket counters. The worst enable check keeps 3.445 ns of setup at the slow
  corner (the selector's queue entry 1) and 0.253 ns of hold at the fast corner.
- Throughput: the two short-macroblock patterns run below their derived rates, 84% against 86% and 76%
  against about 80%, as in release 1.1 (the selector reserves one record every three core cycles, where the
  specification counted two). A stream of coded 1-coefficient macroblocks is not measured.
- The transmit window is 41 ps of setup at the slow corner and 35 ps of hold at the fast corner, where
  release 1.1 had 44 and 43 ps, so the hold side is under the 40 ps that release 1.1 held. The output
  registers' branch and the buffer ahead of its root are as in release 1.1 (the registers at 1.333 ns
  against 1.325 ns on the global routes), and the cause of the 11 ps that the window lost was not traced in
  this release. Board skew between `tx_clk` and the data comes out of these margins.
- Clock skew is judged with each arrival midway between early and late, as the sign-off takes it; the
  clock report also gives an estimate with the derates on the whole path, which is not judged. The scan
  lockup latches are left out of the skew figure. The SRAM clock pins lead their flops by about 0.2 ns and
  are not levelled again on the routes.
- Coupling noise: the coupled share ignores the wire's resistance, the driver's bound assumes the fastest
  edge of any cell, and no glitch was simulated on a routed net. The gate's test pin flips at a held level of
  0.508 of the supply at the fast corner, 0.008 over the limit with its margin.
- Current density: segments inside standard-cell pins are listed and not judged, via figures are upper
  bounds, and the kit gives no current limit for its supply pads.
- Power: the activity comes from a simulation without cell delays, so glitch power is left out.
- Mutation: the draw now holds the gates' enables, and four mutants survive in W12's mutants group, whose
  bars hold (27 of 30 and 19 of 20 caught in the same draw by `make signoff-function`). Survivors 5 and 15
  change a lane's survivor-stage enables (a term inverted, and a constant in the logic of the lambda
  stage's enable), 106 inverts the clear term of the broadcast enable, and 29 forces the packer's SRAM
  write in a cycle that keeps its field. Read against the RTL, each only opens or closes a gate in cycles
  where the group would not change or is not read, or writes again the word that the port registers still
  hold; that is not proved, and no better test was written for them in this release.
- Equivalence lets an unknown value of the RTL take any value in the netlist, so a read past the end of the
  five-entry queue or the six trackers is not caught by it.
- The sign-off does not count 924 markers of the recommended rule `Pad.fR` inside the kit's pad cells.
- The cell count is about twice the first plan's 29,000 at three lanes.

## Using the repository

You need the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout, ngspice, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a roomy folder if you like; everything under it is
rebuilt from committed files.

| Command | What it does |
|---|---|
| `make test` | the landing checks that continuous integration runs: model self-checks, the committed cases, the sign-off groups lock, design, bench, mutants and coverage, the wake-up testbench, the flow through scan stitching with its checks, equivalence, scan shift, the four-state reset check and the pad list, each check with a run on a faulty input that must fail |
| `make bench`, `make bench-sim` | the locked testbench's twelve runs in Verilator or in the four-state simulator |
| `make idle-bench` | the wake-up testbench: an SPI write, a soft reset of each path and traffic after a long idle |
| `make duty` | the load duty of every register and gate in the workload's traffic and idle windows |
| `make flow-final` | synthesis through the GDS with seal ring and fill, and the layout picture |
| `make clock-report` | the final layout's clock arrivals at every sink and gate, one corner a session |
| `make power-traffic`, `make power-idle`, `make power-fast`, `make power-breakdown` | power and IR drop by the sign-off's own groups, and the power by unit and part |
| `make noise-nets`, `make noise-threshold` | the reset, select and gate test nets against coupling noise, and the pins' glitch thresholds |
| `make handoff` | the hand-off views (see the integration notes, Hand-off views) |
| `make signoff` | everything from a clean checkout: the layout, the clock report, the hand-off views, the whole sign-off run and the project's own checks, each run to its end; `SIGNOFF_ARGS="-j 8 --record"` pins the sign-off's threads |

The specification is [doc/plan.rst](doc/plan.rst), the port-level description
[doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst), the
design review [doc/design_review.rst](doc/design_review.rst) and the release notes of 1.0, 1.1 and 1.2
[doc/releases.rst](doc/releases.rst). Each release is a tag (`v1.0`, `v1.1`, `v1.2`) whose `make signoff`
rebuilds its views. The lock group at `v1.0` compares that release's testbench with the testbench locked for
release 1.2 and fails there; the views of `v1.0` still rebuild.
