K2, R9 to R11: why the receive tree deepened, and the trees rebuilt
===================================================================

Run R8 put the receive tree 0.34 ns deeper than run R7 had, though the receive tree's sinks, the placement and
the tree settings were the same. The only change between the two was the ``test_mode`` tree of commit
3e3bc03, whose 34 cells lie along the north and the middle of the die, far from the receive tree. Run K2 ran
the clock tree stage alone on R8's placement in four ways to find the cause. Runs R9 to R11 then took the new trees
through routing, the ECO and the final stage.

K2: the tree builder's report
-----------------------------

The tree builder's summary of the receive tree in the stage log, with the core tree's buffer count beside it:

=================================== ================= ========== ========= =========== ============
Clock tree stage                    Receive latency   Receive    Receive   Receive     Core
                                    (ns, at the mux)  buffers    depth     wire (um)   buffers
=================================== ================= ========== ========= =========== ============
R7: trees in one call               1.262 to 1.373    111        7 to 9    57,290      1,054
R8: trees in one call               1.604 to 1.704    110        8 to 9    57,469      1,048
one call, far registers taken off   1.233 to 1.334    85         7 to 9    53,167      1,309
a call a tree                       1.604 to 1.704    110        8 to 9    57,469      1,309
a call a tree, far registers off    1.337 to 1.401    101        7 to 9    53,015      1,309
=================================== ================= ========== ========= =========== ============

R7 and R8 used the same wire and buffers for different latencies. Traced from the mux to the latest register,
R7's tree goes straight east from a root beside the mux to the weight matrices. R8's root lies 150 um from
the mux, and its first branch point at (1024, 854) lies north of the receive band, so the way to the matrices
turns back south and takes one more leaf level.

Two things caused it. First, the receive tree has three sinks far from the rest: the capture registers of
``rx_data[0]`` to ``rx_data[2]`` sit beside their pads on the west edge, 1.2 to 2.1 mm from the median of the
other 1,387 sinks, which lie in a band along the south edge. Built alone with them, the tree takes R8's form
exactly. Second, the three trees were built in one call, and there each tree also followed the others: with
three receive registers taken off, the core tree went from 1,048 to 1,309 buffers. R7's shallower receive
tree came from that interplay, so a change anywhere, such as 34 more cells, could turn it over. Built a call
a tree, the core tree came out the same whether the receive registers were on or off.

The fix (commit 1fd678e) builds each tree in a call of its own and takes off every sink that lies further
from its tree's median point than three times the median distance and more than 500 um. Those sinks are hung
on the built tree like the SRAM pins, level with the mean of the tree's flops. On R8's placement that takes
the three capture registers alone. The same commit drives the clock inverter of ``u_core.u_spi.miso``, which
samples on the falling edge, from the SPI mux output, and brings the SRAM pins' lead from 0.3 to 0.2 ns.
Commit 45e2ad7 then centres the transmit and SPI trees on the core tree in shift mode by their first and
last register at the sampling edge, because miso still read 0.27 ns late there.

The stage now reports::

    clock tree: u_core.u_rx.data_captured\[0\]$_DFF_PN0_      rx_clk at 1.651 ns, its flops at 1.674 ns
    clock tree: rx mux fed at 1.247 ns, its flops 1.522 ns later, at 2.769 ns in shift
    clock tree: core flops at 2.701 ns behind 3 delay cells
    clock tree: spi mux fed at 1.660 ns, the middle of its registers 0.972 ns later

The shallower receive tree also lets the core tree end level with it in shift mode behind three delay cells
where R8 needed four, so the core clock's insertion falls by 0.3 ns.

R9 to R11: the routed layouts
-----------------------------

R9 is R8's placement with the trees of commit 45e2ad7, routed, with the ECO and the final stage, timed by the
sign-off's extraction. R10 adds the spacing rule and the strong drivers of the reset and select nets (run
N1) and ``sg13g2_buf_8`` repeaters in the ``test_mode`` tree (commit 4a7c2a8), and was built from the floorplan
on, with the GDS. Its placement equals R8's. R11 repeats R10 from the floorplan with the miso inverter of
commit 6546a79. The clock report judges skew at the edge on which each pin samples (run K1), over flops and
SRAM pins. Skew / insertion in ns at the slow corner:

================ ================= ================= ================= =================
Clock, mode      R8 (run K1)       R9                R10               R11
================ ================= ================= ================= =================
core_clk, func   0.387 / 2.834     0.283 / 2.535     0.283 / 2.525     0.291 / 2.526
rx_clk           0.495 / 1.933     0.355 / 1.641     0.348 / 1.635     0.346 / 1.637
tx_clk           0.130 / 1.143     0.136 / 1.146     0.128 / 1.138     0.136 / 1.143
spi_sclk         0.625 / 1.436     0.328 / 1.248     0.345 / 1.208     0.163 / 1.101
core_clk, shift  0.973 / 3.295     0.355 / 2.776     0.365 / 2.539     0.386 / 2.535
================ ================= ================= ================= =================

R11 at the typical and fast corners, skew / insertion in ns:

================ ================= =================
Clock, mode      Typical           Fast
================ ================= =================
core_clk, func   0.200 / 1.602     0.158 / 1.084
rx_clk           0.236 / 1.054     0.165 / 0.715
tx_clk           0.092 / 0.725     0.068 / 0.482
spi_sclk         0.105 / 0.710     0.045 / 0.450
core_clk, shift  0.257 / 1.614     0.180 / 1.084
================ ================= =================

The sign-off's slack, electrical and clocks groups passed on R9 and R11. R9's worst setup was +0.043 ns (a
transmit output at the slow corner) and its worst hold +0.043 ns (a transmit output at the fast corner), as in
R8; R11 gave +0.044 and +0.043 ns. The receive port's setup at the slow corner rose from +0.452 ns in R8 to
+1.129 ns in R11, because the capture registers now take their clock with the rest of the tree.

On R10 the clocks group failed on one pin::

    fail slew/func/typ_1p20V_25C: 161.02 ps (at most 150), u_core.u_spi.miso$_DFF_NN0_/CLK; 1 of 8678 pins over

The setup repair after the trees had shrunk miso's clock inverter, which now drives the 330 um from the SPI
mux to the flop, from ``sg13g2_inv_8`` to ``sg13g2_inv_1``, since no path through it comes near failing.
Commit 6546a79 sizes it to ``sg13g2_inv_8`` and makes it dont-touch before the trees are timed. In R11 the
clocks group passes, and the SPI skew falls from 0.345 to 0.163 ns.

The SRAM pins still land 0.16 to 0.30 ns ahead of the flops that meet them after routing, against the 0.2 ns
aimed at on the placement, and the input FIFO's write clock sets the receive skew and, in R11, the shift
skew. They are not levelled again on the routes.
