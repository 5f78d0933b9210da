R3 to R5: port budgets at the pins, and the transmit window
===========================================================

Run W1 failed the sdc group because the port budgets counted from the registers' mean clock arrival. The
constraints now time every port against its clock's edge at the pin (commits 536b41d and f41faf3), so each
port path carries its tree's insertion. R3 took R2's placement, which the change leaves as it was, and ran
the clock tree, routing and the final views again. R4 and R5 ran the whole flow on the RTL changes that the
rtl group of W1 called for, and R5 added the timing ECO stage.

========================== ============== ============== ============== =========================
Figure                     R3             R4             R5             Source
========================== ============== ============== ============== =========================
Commit                     1beb147        1ea11b2        2f67ab2        RTL and flow
Setup, worst               +0.040 ns      -0.034 ns      -0.034 ns      sign-off slack group
Hold, worst                +0.060 ns      +0.083 ns      +0.083 ns      sign-off slack group
Worst setup endpoint       tx_data[13]    tx_data[11]    tx_data[11]    output, slow corner
Worst hold endpoint        tx_data[11]    tx_data[12]    tx_data[12]    output, fast corner
Hold buffers               681, 0.77%     673, 0.76%     673, 0.76%     final stage
sdc, routing, clocks       pass           pass           pass           sign-off groups
rtl                        not run        267 differ     pass (placed)  sign-off rtl group
========================== ============== ============== ============== =========================

The transmit outputs have a window of about 0.15 ns at the slow corner. The 13 ns output delay leaves
6.4 ns for the clock from the pad to the register, its clock-to-output and the output pad into 10 pF, and
the multiplexer's 2 ns hold asks for 2.05 ns of the same path at the fast corner. The output pad alone takes
4.47 ns at the slow corner and about 1.4 ns at the fast one, a ratio above the 3.1 that the two budgets
allow, so the rest of the path must make up the difference at a lower ratio. Every output of R3 fits; in R4
and R5 tx_data[11], whose register lies 430 um from its pad behind four inverters, misses setup by 34 ps::

    fail output_setup/func/slow_1p08V_125C: -0.034133 ns (at least 0),
         u_core.u_tx.tx_data[11]$_DFFE_PN0P_/Q to tx_data[11]; 1 of 28 endpoints miss

The ECO stage resizes the cells between each output register and its pad where setup or hold is under
30 ps, timed with the sign-off extraction. On R5 it resized five cells on other outputs and found no size
that helps tx_data[11]. A trial that took out the inverter pair next to that register and gave the register
a larger size made setup worse (-0.039 ns): the larger register is slower into the pair's loads. Neither
change was kept. The next step is to place the output registers beside their pads before global placement.

The router's own extraction prices the pin shapes of the nets between the pads and the bond pads at about
1.6 pF a net, where the sign-off extraction counts only the pins, so the flow's final timing report reads
the transmit setup about 1.1 ns worse than the sign-off. The ECO therefore times with the sign-off
extraction, which it asks the sign-off command for.
