P2: placement with three lanes
==============================

P2 ran the whole flow through detailed placement on commit 8825f6e, with three lanes. It took about
three minutes on eight threads. The floorplan check and the early sign-off run passed.

========================= ==========================================
Figure                    P2
========================= ==========================================
Standard cells            49,354 after synthesis, 7,467 registers
Core                      1646.9 x 1648.1 um at 53% (2.714 mm2)
Die                       2349 um square (the pad ring alone needs 2240)
Utilization after place   54.7% (check: 53 +-2)
Scan chains               24, all 7,467 scan flops, lengths within 1
========================= ==========================================

Timing after detailed placement and setup repair::

    func   setup core_clk   WNS    1.010 ns  TNS      0.000 ns      0 failing
    func   setup rx_clk     WNS    3.032 ns  TNS      0.000 ns      0 failing
    func   setup tx_clk     WNS    1.225 ns  TNS      0.000 ns      0 failing
    func   setup spi_sclk   WNS    2.037 ns  TNS      0.000 ns      0 failing
    func   hold  core_clk   WNS   -0.612 ns  TNS    -28.140 ns     89 failing
    func   hold  rx_clk     WNS   -0.579 ns  TNS     -6.496 ns     16 failing
    shift  setup core_clk   WNS    0.337 ns  TNS      0.000 ns      0 failing
    shift  hold  core_clk   WNS   -0.612 ns  TNS    -34.642 ns    105 failing

Setup meets every clock in both modes with ideal clocks. The hold misses lie at the SRAM address and
data inputs and at the receive capture registers. They are left to the clock tree, which is to clock the
SRAMs about 0.3 ns ahead of their flops, and to hold repair. No clock tree, routing, parasitic extraction
or fast-corner analysis was run. The layout picture is ``runs/placed.png``.

The core is 1.65 mm, above the planned 1.54 mm, because the cells are 1.5 times the planned area. The pads
are spread along the larger die with fillers.
