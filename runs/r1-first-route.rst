R1: first clock trees, routing and GDS
======================================

R1 took the RTL of commit a0974eb (one macroblock a bank set) from synthesis to a filled GDS with a seal
ring, with the stages of commit b7b6ec5, in about 17 minutes on eight threads. It decided the clock-tree
structure and the routing settings, and it is the first layout that the sign-off command timed.

========================= =====================================================================
Figure                    R1
========================= =====================================================================
Standard-cell area        950,858 um2 after repair (core 2.713 mm2, 56% with the SRAMs)
Hold buffers              572 cells, 6,260 um2, 0.66% of standard-cell area
Global route              no overflow after three extra rounds, tightest place 90%
Detailed route            0 router violations, 0 antenna violations
Fill inside the seal ring Activ 39.4%, GatPoly 15.5% (limit 15), Metal1 to Metal5 35 to 45%
========================= =====================================================================

Clock trees at the slow corner, flops and SRAM clock pins together, insertion from the clock pad's pin:

============ ======= ========= ===========
Clock        Flops   Skew      Insertion
============ ======= ========= ===========
core_clk     5,816   0.400 ns  2.470 ns
rx_clk       1,366   0.353 ns  1.647 ns
tx_clk       211     0.328 ns  1.093 ns
spi_sclk     74      0.051 ns  0.850 ns
shift, all   7,467   0.589 ns  2.660 ns
============ ======= ========= ===========

The SRAM clock pins sit 0.26 to 0.33 ns ahead of the flops that meet them, except the output FIFO's read
port, which lies 1.5 mm from the transmit clock pad and ends 0.28 ns late, so its read address takes hold
buffers. The transmit output registers see 0.66 to 0.81 ns of tree after the pad at the slow corner.

The sign-off command's timing groups on this layout (``--only slack,electrical,clocks``)::

    OPEN  slack        35 of 36 items passed
          fail output_hold/func/fast_1p32V_m40C: -0.022223 ns (at least 0), u_core.u_tx.tx_data[6]$_DFFE_PN0P_/Q
          to tx_data[6]; 7 of 26 endpoints miss, by 0.1104 ns in all
    figures: period_ns=8.6957 setup_slack_ns=0.061818 hold_slack_ns=-0.022223

Electrical and clocks passed every item. The one miss is transmit output hold at the fast corner on
``tx_data[3]`` to ``tx_data[9]``, while the worst transmit setup is +0.062 ns. Into 10 pF the output pad
takes 4.3 ns rising at the slow corner and 1.5 ns falling at the fast one, and ordinary cells keep only
0.36 to 0.45 of their slow delay at the fast corner. Between setup against 13 ns and hold against -2 ns that
leaves a window of about 0.05 to 0.2 ns a port. Leaf balancing, per-port buffer chains and a stretch of the
falling edge were tried and taken out: each closed the window on some ports or got no credit in static
timing. A lasting fix needs a wider window.

The router's own extraction adds about 1.6 pF of bond-pad metal to each port net, which the sign-off
extraction does not, so the flow's final report shows transmit setup at -0.236 ns where sign-off sees
+0.062 ns. A repair round against the router's extraction made sign-off's hold miss worse (-0.075 ns) and
was taken out. DRC, LVS, antennas in the kit's deck, power and IR drop were not run.
