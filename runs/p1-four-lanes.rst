P1 and S1: first placement and the lane count
=============================================

P1 took the first complete RTL, with four lanes, through synthesis, the floorplan, the power grid, the
scan swap, global placement, scan stitching and detailed placement. Every stage ran and the floorplan check
passed, but the design was far larger than planned.

=================================== =================== ===================
Figure                              P1 (4 lanes)        S1 (3 lanes)
=================================== =================== ===================
Standard cells after synthesis      60,704              49,297
Registers                           8,742               7,469
Standard-cell area after synthesis  909,340 um2         754,462 um2
SRAM area                           663,775 um2 (10)    573,156 um2 (8)
=================================== =================== ===================

A lane synthesizes to about 10,900 cells against the plan's 5,500. The largest parts are the eight
products of the Lagrange multiplier and a VLC length (two levels for each of four predecessors), the
reconstruction product, the two distortion squares and the pipelined divider of the requantizer. The
selector and packer take about 10,300 cells together, against 7,000 planned for everything outside the
lanes.

The planned 1.54 mm core cannot hold four lanes at 53% utilization. The floorplan grew the core to
1.79 mm and the die to 2.49 mm. Placement met setup with ideal clocks (core_clk +0.958 ns) and missed hold
at the SRAM inputs, as expected before a clock tree.

Decision. The lane count is set to come nearest 29,000 cells at the first synthesis. Three lanes give
49,297 cells and four give 60,704, so LANES is 3 (commit 87796ed). Three lanes still hold the whole
coefficient record in their stripes. The cell count stays 1.7 times the plan, which the ceiling of the
specification (58,000) allows. The area is reported here, and the die follows from it at RTL freeze.
