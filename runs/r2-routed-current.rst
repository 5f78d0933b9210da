R2: the current RTL routed, filled and timed
============================================

R2 ran ``make flow-final`` on commit ef9ddbd: synthesis through detailed placement (the same figures as
P4), then the clock trees, global and detailed routing, the final views and the GDS with the kit's seal ring
and fill, in about 20 minutes on eight threads.

========================= =====================================================================
Figure                    R2
========================= =====================================================================
Standard-cell area        1,072,858 um2 after repair
Hold buffers              581 cells, 6,211 um2, 0.58% of standard-cell area
Global route              no overflow in the final congestion report, tightest place 94%
Detailed route            0 router violations, 0 antenna violations
Fill                      GatPoly 15.9% (limit 15%)
========================= =====================================================================

Clock trees at the slow corner, flops and SRAM clock pins together, insertion from the clock pad's pin:

============ ======= ========= ===========
Clock        Flops   Skew      Insertion
============ ======= ========= ===========
core_clk     6,961   0.413 ns  2.285 ns
rx_clk       1,366   0.440 ns  1.557 ns
tx_clk       211     0.237 ns  1.103 ns
spi_sclk     74      0.040 ns  0.929 ns
shift, all   8,612   0.529 ns  2.401 ns
============ ======= ========= ===========

The sign-off command's structure, crossings, electrical, slack and clocks groups were run on this layout
through a temporary copy of the configuration that names its netlist, DEF and GDS. All passed::

    PASS  structure    7 of 7 items passed, 42 s
    PASS  crossings    8 of 8 items passed, 80 s
    PASS  electrical   19 of 19 items passed, 218 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 421 s
    figures: period_ns=8.6957 setup_slack_ns=0.030748 hold_slack_ns=0.001552

Setup and hold are met in both modes at the slow and fast corners on the sign-off extraction, with 31 ps of
setup and 2 ps of hold to spare. The transmit output hold that R1 missed by 22 ps is met here by 2 ps, so
the transmit window stays the design's tightest margin. The router's own extraction, which adds bond-pad
metal to each port net, still shows transmit setup at -0.303 ns.

Not run on this layout: the rest of the sign-off command (placement, macros, grid, routing, antenna, power,
IR drop, DRC, LVS, gate-level simulation, equivalence), and the equivalence check of CI on the stitched
netlist, which is inconclusive on this RTL.
