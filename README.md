# Papakura-TRQ

Papakura-TRQ is a standalone MPEG-2 trellis requantizer for broadcast transraters, built flat in IHP SG13G2
with an 80-pad ring. A host FPGA sends macroblock headers and nonzero coefficients on a 24-bit receive port
at 100 MHz. For each macroblock the chip tries three coarser quantizer scales in parallel trellis lanes at
115 MHz, keeps the scale with the least rate-weighted cost, and sends the requantized run-level pairs as one
bit stream on a 24-bit transmit port at 50 MHz. An SPI slave loads the weight matrices, the Lagrange
multipliers and the candidate offsets. Release 1.2 gates the clocks of the registers that hold their value.
Release 1.3 mends the lanes' recovery from breaches of the receive rules as a functional ECO on the layout of
release 1.2, and delivers hand-off constraints that propagate the clocks. Release 1.4 adds to that ECO the
soft resets' flushes, so that a core-path reset that starts as another path's reset ends begins once that
one has ended.

![Routed layout of release 1.4, the ECO of run W18 on layout R20](runs/w18-eco-chip.png)

## Targets and results

Release 1.4 (tag `v1.4`) is the signed-off release. Its figures come from run W18, the whole `make signoff`
of commit 2f28b47 from a clean checkout with `SIGNOFF_ARGS="-j 5 --record"`: release 1.2's layout R20 rebuilt
byte for byte, then the ECO on it. Both sign-offs end SIGNOFF PASS (`trq_chip` 28 groups, `trq_chip_eco`
29 groups; the lock group found no lock beside the clone's folder, and passes in the repository's own
checkout), and 75 of the 76 own checks pass; the 76th, the comparison of the ECO level's clock skew with
R20's, is a miss listed below (runs/w18-release-1-4.rst).
The figures are the ECO level's, which the hand-off views come from. The notes of every release are in
[doc/releases.rst](doc/releases.rst), and every run in [runs/runs.rst](runs/runs.rst).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Idle power at most 20 mW, typical corner, workload's idle window, every clock running | 7.90 mW, as in release 1.2 (release 1.1: 53.46 mW); expected 14.20 mW | W18; 2f28b47 |
| Sustained traffic power at most 100 mW, typical corner, workload's traffic window | 93.63 mW, the sign-off's `power_mw` (release 1.2: 93.56 mW); expected 90.55 mW; 114.35 mW at the fast corner | W18; 2f28b47 |
| Core clock 115 MHz (8.6957 ns), setup at the slow corner with 5% OCV, extracted, hold also at the fast corner | met in both modes; the sign-off's slack group passes with worst setup +0.035 ns (transmit output, slow, as in release 1.2; the ECO's new logic keeps +0.121 ns, lane 1's `mb_pairs[7]`) and worst hold +0.053 ns (transmit output, fast) | W18; 2f28b47 |
| Transmit port: 13 ns output delay, 2 ns hold, 10 pF; window at least 40 ps on each side (release 1.1: 44 and 43 ps) | setup +0.036 ns at the slow corner (`tx_data[21]`), hold +0.054 ns at the fast corner (`tx_data[6]`), as in release 1.2: the setup side is under 40 ps (Open) | W18; 2f28b47 |
| Receive port: 4.5 ns maximum, 1.0 ns minimum input delay | setup +0.573 ns at the slow corner (`rx_data[20]`), hold +1.593 ns at the fast corner (`rx_data[7]`); every receive and transmit data port as in release 1.2 (the flow's port report) | W18; 2f28b47 |
| Skew per domain 0.6 ns at the sampling edge, flops and SRAM clock pins together; at most 0.45 ns in release 1.1 | slow corner: core 0.466, receive 0.373, transmit 0.217, SPI 0.011, shift 0.466 ns: core and shift 12 ps over release 1.2's 0.454 ns (Open) | W18, clock report; 2f28b47 |
| Insertion from the clock pad 3.5 ns | slow corner: core 2.763, receive 1.895, transmit 1.161, SPI 1.139, shift 2.763 ns | W18, clock report; 2f28b47 |
| Hold buffers under 8% of standard-cell area | 0.97% (832 cells, as in release 1.2; the ECO added none) | W18, clock report; 2f28b47 |
| Square core at 53% utilization, inside the frozen outline | die 2413.0 um square, 5,822,569 um2 against the goal of 5,822,570 um2; core 1711.2 x 1712.3 um; the sign-off's frozen group holds R20's ports, pins, outline, clock tree and placement | W18; 2f28b47 |
| Signals on Metal1 to Metal5, power on the top metals | routing and grid groups pass; 0 router violations after the ECO's 1,081 rerouted nets | W18; 2f28b47 |
| Static IR drop 3% per rail | 0.62% (7.49 mV) under traffic at the typical corner | W18; 2f28b47 |
| Current density within the technology LEF's DC limits | worst use 33.1% of the limit at the typical corner and 37.1% at the fast corner, over all 762,447 segments and vias | W18; 2f28b47 |
| Reset, select and gate test nets under 0.35 of the supply by coupling | 2,016 nets judged, all 192 gate test pins among them; none named by the layout tool, and every net under 0.35 of the supply by its coupling or by its driver's hold | W18; 2f28b47 |
| Scan shift at 25 MHz, chains from the receive to the transmit data pads | 24 chains of 359 or 360 flops (8,620), unchanged by the ECO; scan shift through every chain of the final netlist passes with the gates open in test mode, and its planted faults fail | W18; 2f28b47 |
| Sustained throughput, one coefficient per receive cycle; pattern floors of release 1.1 | 100% on the workload; alternating 98%, burst 84%, one-coefficient 76%, as in release 1.1 | W18; 2f28b47 |
| About 55,000 cells (ceiling 110,000), 8 SRAMs | 55,587 cells in the patched copy's synthesis (release 1.2: 55,658), 8,620 registers, 192 clock gates, 8 SRAMs; the ECO added 441 cells to R20 and removed 185 | W18; 2f28b47 |
| GDS with seal ring and fill, DRC and LVS clean | the sign-off's drc (3 of 3 items) and lvs (23 of 23) groups pass; the 924 `Pad.fR` markers inside the kit's pad cells are not counted by the sign-off | W18; 2f28b47 |

## Closed and open

Closed: the targets that the table shows met. Release 1.3 adds the breach recovery and its test (the
patched basic run, with `make eco-breach-fault` failing on the release RTL and on each half of the mend,
and `make eco-breach-lanes` passing it at four and five lanes where the release RTL fails it),
hand-off constraints that a fresh timing session reads with propagated clocks (`make handoff-readback`, with
`make handoff-readback-sdc-fault`), and the interface's SPI reset rule and running clocks. Release 1.4 adds
the flushes' start and its test (the patched resets run's two reset-race sweeps, with `make eco-race-fault`
failing in both on the release's flush). The design review's rows RE-02 and RE-03 pass in W18 but for the
skew below; RE-01 is deferred with the record-reservation change.

Open:

| Item | Figure and cause | What stands in |
|---|---|---|
| Antenna rule on the nets into the output pads and the bond pads | The sign-off's antenna check judges a net only through pins that carry antenna gate area in their LEF, and the kit's pad and bond pad LEFs carry none, as its note says | `make antenna-check`, the kit's deck made stricter at run time, on the final GDS, with `make antenna-check-fault` |
| Transmit window, setup side | 36 ps at the slow corner (`tx_data[21]`), under the 40 ps that release 1.1 held (44 ps); the hold side has 54 ps. The north edge's last leaf (`tx_data[21]` to `[23]`, `tx_valid`) reaches its registers 35 ps after the east edge's first at the slow corner, and their outputs take 19 ps longer to their pad buffers; the leaf is already an `sg13g2_buf_16` behind the north edge's levelling cell, whose smallest step (about 0.1 ns) is twice the gap it levels (runs/w13-w14-release-1-2.rst) | none |
| Skew of the core and shift clocks at the ECO level | 0.466 ns at the slow corner, 12 ps over R20's 0.454 ns, which `make eco-frozen-figures` holds the ECO to (the requirement is 0.6 ns). The ECO's new wires couple to the branch nets of the lanes' totals gates (lane 1's: 130.7 to 141.4 fF at the slow corner), whose registers take their clock about 41 ps later (run W18). Holding the clock nets in place shuts 22 new pins in, and wider spacing for the new wires moved 120 clock nets and made the skew worse (trials V6 and V7, runs/w17-release-1-3.rst); a route that closes only the branches' neighbouring tracks to the new wires is not written | none |
| Skew of the core and shift clocks of R20 | 0.454 ns at the slow corner, 4 ps over the 0.45 ns of release 1.1 (the requirement is 0.6 ns): the earliest pin is an SRAM clock pin (lane 2, bank 1), which the tree leads by 0.2 ns on purpose and which R20's routes reach 6.5 ps earlier than W13's layout R19 (0.450 ns); the latest are the broadcast unit's fetch registers | none |

The pending list ([tb/pending](tb/pending)) holds the one check that fails, the ECO level's comparison
with R20 (`eco-frozen-figures`), with its figure. The other open items above are judged by no check that
fails, so they stand in this table alone.

Known weaknesses:

- The ECO's new logic keeps 0.121 ns of setup slack at the slow corner (`mb_pairs[7]` of lane 1, run W18).
  Its cells are placed up to 141 um from their start, since the lanes had no free sites nearer. The patched
  copy's lanes are synthesized anew with each patch, so each ECO copies their cones again and lands
  elsewhere (release 1.3's left 2 ps on `mb_pairs[8]`).
- Reset races: the patched resets run sweeps the core-path write over 8 steps of 4 ns around the one core
  cycle in which the release's flush fails (1140 ns after the end of the first path's frame), with that
  path's clock at 173 core periods, one seed, `tx_ready` low and no traffic during the sweeps. The sweeps
  stand on today's SPI and flush latencies; a shift of more than about two core cycles would move that
  cycle out of them, and `make eco-race-fault` would then fail. No run starts a receive-path or
  transmit-path reset in the cycle in which a core-path reset's flush releases; the same start rule covers
  it (run B8, runs/w18-release-1-4.rst). The sweeps doubled the resets run's simulated time (396 to 799
  us), and the bench's twelve runs took 38.8 s together in W18 (33.7 s in V8), close to the 40 s that the
  sign-off's bench advises.

- Idle power came out 6.3 mW under the 14.20 mW that the specification derived before layout, a finding
  over 5 mW: the derivation kept the shared part of the trees at its release 1.1 figure (6.58 mW), and it
  fell to 1.74 mW once the gates took most of its sinks. Traffic came within 3.0 mW of its 90.55 mW. The
  lanes' coefficient stages open for a slot coming in and once more to empty themselves (97.6% of traffic
  cycles against a word rate of 86%), because the slot's valid bits sit inside the stage registers, which
  this release does not split; under traffic the lanes and the dequantizer draw 3.4 mW more than in release
  1.1.
- Registers behind a gate now hold their value between loads where they used to take stale data, in the
  lanes' pipeline, the bank outputs, the broadcast and receive registers and the packer's port registers;
  nothing reads them then. No comparison of the gated and ungated RTL register by register is kept in the
  repository; the statement rests on reading the RTL and on the testbench's record checks.
- One queue entry of the packer's field queue, the one under its write index, stays clocked at idle, and its
  field and port gates stay open at idle if the queue's head happens to hold a lead pair. The selector's
  length stage (16 flops) loads in every cycle.
- Several enables are two to four levels of logic deep, not one: the distortion unit's first stage, the
  selector's slots, queue and ticket counters. The worst enable check keeps 3.494 ns of setup at the slow
  corner (the selector's queue entry 1) and 0.233 ns of hold at the fast corner (run W14).
- Throughput: the one-coefficient pattern runs at 76% and the burst pattern at 84% of the receive rate.
  Trials of a record-reservation ECO (runs V1 to V3) found that the seven descriptors' turnover (21 core
  cycles), not the reservation, holds the one-coefficient stream, and that change is deferred. Its patches
  are in `eco/reservation/`, outside the build, and run as `eco/rtl.patch` and `eco/tb.patch` at commit
  7ef26d2 (runs/release-1-3-trials.rst). A stream of coded 1-coefficient macroblocks is not measured.
- Breaches of the receive rules: the patched testbench's places for a breached macroblock accept one record
  of any content or none, so a record there that happened to equal the next expected one would be taken for
  it (a false fail, never a false pass). The breach sections run with `tx_ready` high, one seed and no soft
  reset near a breach, and late stuffing is caught only by the 200 us no-progress watchdog. The patched RTL
  fills every place with a record; an empty place is seen only on the release RTL. The seven places are
  shown free only by records that keep coming after nine breaches, with no throughput measured there.
  The sign-off's bench runs the breach sections at three lanes, as built; `make eco-breach-lanes` runs the
  basic case at four and five lanes too (run B7), but the patched copy is not synthesized at four or five
  lanes.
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
- Mutation: the draw now holds the gates' enables, and four mutants survive in W14's mutants group, as in W12, whose
  bars hold (27 of 30 and 19 of 20 caught in the same draw by `make signoff-function`). Survivors 5 and 15
  change a lane's survivor-stage enables (a term inverted, and a constant in the logic of the lambda
  stage's enable), 106 inverts the clear term of the broadcast enable, and 29 forces the packer's SRAM
  write in a cycle that keeps its field. None changes a port in the bench's runs. Run B6 gives each a test
  that fails on it (`make mutant-tests`, `make mutant-tests-fault`): checks bound into the RTL, the gates'
  clocked shares against the specification's table, and a core path reset while the lanes work. These tests
  reach inside the design, so the sign-off's bench does not run them and its mutants group still counts the
  four as survivors.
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
| `make test` | the landing checks that continuous integration runs: model self-checks, the committed cases, the sign-off groups lock, design, bench, mutants and coverage at both levels, the wake-up testbench, the flow through scan stitching with its checks, equivalence, scan shift, the four-state reset check, the pad list, the mutant tests, and the patched copy's synthesis, early sign-off run, breach faults and reset-race fault, each check with a run on a faulty input that must fail |
| `make bench`, `make bench-sim` | the testbench's twelve runs on the release 1.2 RTL in Verilator or in the four-state simulator |
| `make idle-bench` | the wake-up testbench: an SPI write, a soft reset of each path and traffic after a long idle |
| `make duty` | the load duty of every register and gate in the workload's traffic and idle windows |
| `make flow-final` | synthesis through the GDS with seal ring and fill, and the layout picture |
| `make clock-report` | the final layout's clock arrivals at every sink and gate, one corner a session |
| `make power-traffic`, `make power-idle`, `make power-fast`, `make power-breakdown` | power and IR drop by the sign-off's own groups, and the power by unit and part |
| `make noise-nets`, `make noise-threshold` | the reset, select and gate test nets against coupling noise, and the pins' glitch thresholds |
| `make handoff` | the hand-off views (see the integration notes, Hand-off views) |
| `make handoff-readback`, `make handoff-readback-sdc-fault` | the views read back against a sign-off run in fresh timing sessions, and the read-back failing on constraints that leave the clocks ideal |
| `make mutant-tests`, `make mutant-tests-fault` | the tests of W14's four mutant survivors, on the RTL and on each survivor planted |
| `make eco-src`, `make eco-bench`, `make eco-bench-sim`, `make eco-synth` | the patched copy under `build/eco/src` (`eco/rtl.patch`, `eco/tb.patch`), its twelve testbench runs and its synthesis |
| `make eco-breach-fault` | the patched basic run, with its breaches of the receive rules, failing on the release RTL and on the patched RTL with either half of the mend taken out |
| `make eco-breach-lanes` | the patched basic run with LANES at 4 and at 5 (the basic case written again for that lane count): the patched RTL passes it and the release RTL fails it |
| `make eco-race-fault` | the patched resets run, whose two sweeps start a core-path reset around the end of a transmit-path and of a receive-path reset, failing in both sweeps on the patched RTL with the release's flush |
| `make eco-final` | the functional ECO on the rebuilt release 1.2 layout: logic change, placement, routing, repair, final views, GDS and pictures, in `build/eco/flow` |
| `make LEVEL=eco TARGET` | an own check of the ECO level, such as `clock-report`, `power-idle` or `noise-nets`, on the ECO's layout and with `signoff/trq_chip_eco.toml` |
| `make signoff` | everything from a clean checkout: the release 1.2 layout, its hash against R20's, the ECO, both sign-off runs side by side and every own check at both levels, each run to its end; `SIGNOFF_ARGS` pins each sign-off's threads (5 by default) |

The specification is [doc/plan.rst](doc/plan.rst), the port-level description
[doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst), the
design review [doc/design_review.rst](doc/design_review.rst) and the release notes of 1.0 to 1.4
[doc/releases.rst](doc/releases.rst). Each release is a tag (`v1.0`, `v1.1`, `v1.2`, `v1.3`, `v1.4`) whose `make signoff`
rebuilds its views. The lock group at `v1.2` and at `v1.0` compares the tag's files with a lock that has
moved since (release 1.3 locks `rtl/` and `constraints/` and no longer the testbench) and fails there; the
views of each tag still rebuild.
