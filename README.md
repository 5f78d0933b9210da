# Papakura-TRQ

Papakura-TRQ is a standalone MPEG-2 trellis requantizer for broadcast transraters, built flat in IHP SG13G2
with an 80-pad ring. A host FPGA sends macroblock headers and nonzero coefficients on a 24-bit receive port
at 100 MHz. For each macroblock the chip tries three coarser quantizer scales in parallel trellis lanes at
115 MHz, keeps the scale with the least rate-weighted cost, and sends the requantized run-level pairs as one
bit stream on a 24-bit transmit port at 50 MHz. An SPI slave loads the weight matrices, the Lagrange
multipliers and the candidate offsets.

![Placed layout, run P2](runs/placed.png)

The design is not signed off. The flow ends at detailed placement: no clock tree, routing, GDS or
sign-off run of the layout exists yet.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst), named in the last column.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 115 MHz (8.6957 ns), setup at the slow corner with 5% OCV | +1.010 ns, ideal clocks, after placement | P2, 8825f6e |
| Receive 100 MHz, transmit 50 MHz, SPI 10 MHz, setup | +3.032, +1.225, +2.037 ns, ideal clocks | P2, 8825f6e |
| Scan shift 25 MHz, setup | +0.337 ns, ideal clocks | P2, 8825f6e |
| Hold 50 ps uncertainty, slow and fast corners | open: -0.612 ns before the clock tree, fast corner not run | P2, 8825f6e |
| Skew per domain 0.6 ns, insertion from pad 3.5 ns | open: no clock tree yet | |
| Hold buffers under 8% of standard-cell area | open: no hold repair yet | |
| Square core at 53% utilization | 1646.9 x 1648.1 um, 54.7% after placement | P2, 8825f6e |
| Signals on Metal1 to Metal5, power on the top metals | grid on TopMetal1 and TopMetal2; signals not routed yet | P2, 8825f6e |
| Static IR drop 3% per rail | open: not run | |
| 80 pads, bus order, supply pairs on every side | 80 pads in the planned order, check passes | P2, 8825f6e |
| Sustained throughput, one word per receive cycle (goal 100%) | 84%: missed, see below | B1, 8825f6e |
| About 29,000 cells, lanes 3 to 5 | 49,297 cells at 3 lanes (60,704 at 4) | S1, P1 |
| GDS with seal ring and fill, DRC and LVS clean | open: not built | |

The throughput misses for streams of short macroblocks: a bank set holds one macroblock, and the lanes
wait for a set at almost every header of a short one ([runs/b1-throughput.rst](runs/b1-throughput.rst)).
Every open item stands in [signoff/pending](signoff/pending) with its figure.

## Using the repository

You need the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
Make `build/` a link to a roomy folder if you like; everything under it is rebuilt.

| Command | What it does |
|---|---|
| `make test` | the landing checks: model self-checks, the committed cases, the sign-off groups lock, design, bench and mutants, the flow through global placement and scan stitching with the floorplan check and the early sign-off run, equivalence of that netlist with the RTL, and the floorplan check on a faulty layout |
| `make bench`, `make bench-sim` | the testbench's twelve runs in Verilator or in the four-state simulator |
| `make flow` | synthesis through detailed placement, with timing reports in both modes and the layout picture |
| `make signoff` | the whole sign-off run |

The specification is [doc/plan.rst](doc/plan.rst), the port-level description [doc/interface.rst](doc/interface.rst),
and the design review [doc/design_review.rst](doc/design_review.rst).
