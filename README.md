# Papakura-TRQ

Papakura-TRQ is a standalone MPEG-2 trellis requantizer for broadcast transraters, built flat in IHP SG13G2
with an 80-pad ring. A host FPGA sends macroblock headers and nonzero coefficients on a 24-bit receive port
at 100 MHz. For each macroblock the chip tries three coarser quantizer scales in parallel trellis lanes at
115 MHz, keeps the scale with the least rate-weighted cost, and sends the requantized run-level pairs as one
bit stream on a 24-bit transmit port at 50 MHz. An SPI slave loads the weight matrices, the Lagrange
multipliers and the candidate offsets.

![Routed layout, run R2](runs/routed.png)

The design is not signed off. The current RTL has been routed to a GDS with seal ring and fill (run R2),
and the sign-off command's structure, crossings, electrical, slack and clocks checks pass on it. The whole
sign-off run, with DRC, LVS, power and IR drop, has not been made yet, and the equivalence proof of CI is
inconclusive on this RTL.

## Targets

Figures come from the runs in [runs/runs.rst](runs/runs.rst), named in the last column.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 115 MHz (8.6957 ns), setup at the slow corner with 5% OCV | +0.915 ns, ideal clocks, after placement | P4, 8b5fc8c |
| Receive 100 MHz, transmit 50 MHz, SPI 10 MHz, setup | +3.391, +1.089, +2.041 ns, ideal clocks | P4, 8b5fc8c |
| Scan shift 25 MHz, setup | +3.134 ns, ideal clocks | P4, 8b5fc8c |
| Setup and hold on the extracted layout, both modes, slow and fast corners | met: setup +0.031 ns, hold +0.002 ns (the transmit outputs) | R2, ef9ddbd |
| Skew per domain 0.6 ns, insertion from pad 3.5 ns | core 0.413 / 2.285 ns, rx 0.440 / 1.557, tx 0.237 / 1.103, SPI 0.040 / 0.929, shift 0.529 / 2.401 | R2, ef9ddbd |
| Hold buffers under 8% of standard-cell area | 0.58% (581 cells) | R2, ef9ddbd |
| Square core at 53% utilization | 1709.8 x 1712.3 um, 54.8% after placement, die 2413 um | P4, 8b5fc8c |
| Signals on Metal1 to Metal5, power on the top metals | routed on Metal1 to Metal5, no overflow, 0 router and antenna violations; grid on TopMetal1 and TopMetal2 | R2, ef9ddbd |
| Static IR drop 3% per rail | open: not run | |
| 80 pads, bus order, supply pairs on every side | 80 pads in the planned order, check passes | P4, 8b5fc8c |
| Sustained throughput, one word per receive cycle (goal 100%) | 100% on the workload; 98% on a 384-then-130 pattern, see below | B2, 38e421b; B3, fb3658d |
| About 29,000 cells, lanes 3 to 5 | 55,082 cells at 3 lanes (first synthesis: 49,297 at 3, 60,704 at 4) | P4, S1, P1 |
| GDS with seal ring and fill, DRC and LVS clean | GDS with the kit's seal ring and fill built; DRC and LVS not run; GatPoly density 15.9% against 15% | R2, ef9ddbd |

The workload reaches the full receive rate since bank sets hold several macroblocks
([runs/p3-bank-sets.rst](runs/p3-bank-sets.rst)). A review of that change found patterns that the workload
does not reach. The worst, a 384-coefficient macroblock followed by a 130-coefficient one, ran at 70% and
runs at 98% since the packer writes whole words (run B3, ``+case=alternating``). A 384-coefficient macroblock followed by a burst of sixty 2-coefficient ones runs at 86%,
which the input FIFO absorbs four times in a row. Both limits are derived in the specification
(Throughput).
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
| `make flow-final` | the clock trees, routing, the final views and the GDS with seal ring and fill |
| `make signoff` | the whole sign-off run |

The specification is [doc/plan.rst](doc/plan.rst), the port-level description [doc/interface.rst](doc/interface.rst),
and the design review [doc/design_review.rst](doc/design_review.rst).
