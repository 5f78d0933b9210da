K1: clock skew by source edge on R8
===================================

The clock report of W4 timed every sink at the rising edge of its clock's source. The SPI output flop
``u_core.u_spi.miso`` samples on the falling edge of ``spi_sclk`` through an inverter, so the report counted
it at its rising-edge arrival of 0.975 ns, within 0.045 ns of the other SPI flops. The sign-off put the same
pin 0.49 ns after its domain's mean and gave ``clock_skew_ns`` as 0.805 ns, where the report's largest skew
was 0.525 ns. K1 ran the new clock report (``make clock-report``, one corner a session, on the sign-off's
extraction) and the clock check on a copy of R8's final folder, with make kept from rebuilding the layout
and the extraction.

The sign-off's 0.805 ns
-----------------------

The sign-off's timing script lists a sink for every register clock pin that a clock reaches, flops and
latches, and leaves out the SRAM macros and the clock gates. It times each pin at its active edge, which it
reads from the cell's clock-to-output arc (for a latch, the edge that opens it), midway between early and
late and counted from that edge at the source. ``clock_skew_ns`` is the largest spread of these arrivals over
every clock, mode and corner, and ``clock_arrival_*`` is their mean. It judges no limit. In W4 the figure
comes from the shift mode at the slow corner on ``core_clk``, between a flop on the rising edge and a lockup
latch that the falling edge opens. From the sinks of W4's ``timing/shift/slow_1p08V_125C/sta.tsv``::

    sink  core_clk  u_core.u_rx.data_captured[0]$_DFF_PN0_/CLK   2.793577
    sink  core_clk  scan_lockup_44/GATE_N                        3.598823

K1 gives the same pins at 2.793832 ns (rising) and 3.598631 ns (falling), a spread of 0.805 ns. Over all
17,356 sinks that the sign-off lists at the slow corner, K1's arrivals lie within 4 ps of its own. The clock
report now gives this figure on its own line (flops and latches at the active edge, without the SRAM pins):

=================== ======================= =======================
Clock, mode (slow)  K1: skew / mean (ns)    W4 sign-off: skew / mean
=================== ======================= =======================
core_clk, func      0.732 / 2.917           0.732 / 2.917
rx_clk              0.727 / 2.015           0.724 / 2.014
tx_clk              0.130 / 1.180           0.129 / 1.179
spi_sclk            0.635 / 1.064           0.633 / 1.063
core_clk, shift     0.805 / 2.910           0.805 / 2.910
=================== ======================= =======================

The latch reads late because the falling edge is slow through the clock input pad. At the slow corner
``u_pad_core_clk.u_cell`` passes a rising edge in 0.116 ns and a falling one in 0.677 ns, the other three
clock pads within 0.01 ns of that, and every falling arrival in the chip carries the difference. The lockup
latches therefore open 0.54 to 0.69 ns later than the rising edge reaches them, and miso samples 0.58 ns
later than it.

The definition
--------------

The specification (Clock trees) now states that skew and insertion count every flop and SRAM clock pin of a
clock together, each at the source edge on which it samples, and that the 0.6 ns and 3.5 ns limits judge
that figure. The lockup latches are listed but not counted. The clock report writes, for every sink, the
arrival of the rising and the falling source edge and the edge that it samples on. The clock check gives skew
and insertion at each source edge and at the sampling edge, and judges the last. A sink whose arrival can't
be read is written as ``none``. The stage then stops with the pin's name, and the check fails on it, as
``make clocks-fault`` shows beside its two earlier faults::

    clocks: FAIL func slow spi_sclk: no arrival of the falling edge at u_core.u_spi.miso$_DFF_NN0_/CLK
    clocks: FAIL func slow spi_sclk: 91 sinks listed of the 92 that the clock reaches

Figures on R8
-------------

Skew / insertion in ns over the flops and SRAM pins, before (W4's clock report) and after (K1):

================ ============= ============= ============= ======================
Clock, mode      W4, rising    K1, rising    K1, falling   K1, sampling (judged)
================ ============= ============= ============= ======================
slow corner
core_clk, func   0.387 / 2.834 0.387 / 2.834 0.413 / 3.522 0.387 / 2.834
rx_clk           0.495 / 1.933 0.495 / 1.933 0.510 / 2.551 0.495 / 1.933
tx_clk           0.130 / 1.143 0.130 / 1.143 0.142 / 1.795 0.130 / 1.143
spi_sclk         0.045 / 0.843 0.045 / 0.843 0.018 / 1.454 **0.625** / 1.436
core_clk, shift  0.525 / 2.834 0.525 / 2.834 0.612 / 3.522 **0.973** / 3.295
typical corner
core_clk, func   0.277 / 1.809 0.277 / 1.809 0.288 / 2.260 0.277 / 1.809
rx_clk           0.326 / 1.256 0.326 / 1.256 0.331 / 1.663 0.326 / 1.256
tx_clk           0.084 / 0.725 0.084 / 0.725 0.109 / 1.153 0.084 / 0.725
spi_sclk         0.021 / 0.526 0.021 / 0.526 0.022 / 0.941 0.404 / 0.920
core_clk, shift  0.341 / 1.809 0.341 / 1.809 0.382 / 2.260 **0.612** / 2.091
fast corner
core_clk, func   0.211 / 1.229 0.211 / 1.229 0.225 / 1.510 0.211 / 1.229
rx_clk           0.224 / 0.856 0.224 / 0.856 0.229 / 1.109 0.224 / 0.856
tx_clk           0.065 / 0.482 0.065 / 0.482 0.083 / 0.749 0.065 / 0.482
spi_sclk         0.011 / 0.347 0.011 / 0.346 0.024 / 0.613 0.248 / 0.589
core_clk, shift  0.239 / 1.229 0.239 / 1.229 0.272 / 1.510 0.367 / 1.362
================ ============= ============= ============= ======================

The sinks that set each skew at the slow corner, at the sampling edge:

================ =================================================== ====== ============================================================== ======
Clock, mode      First sink                                          ns     Last sink                                                      ns
================ =================================================== ====== ============================================================== ======
core_clk, func   ``u_core.gen_lane[1].u_lane.u_bank0.u_macro/A_CLK`` 2.579  ``u_core.u_pack.u_queue.kept_mask[42]$_DFFE_PN0P_/CLK``        2.966
rx_clk           ``u_core.u_infifo_ram.u_macro/A_CLK``               1.570  ``u_core.u_rx.u_matrix.gen_word[32].stored[12]$_DFF_PN1_/CLK`` 2.065
tx_clk           ``u_core.u_tx.queue[3][16]$_DFFE_PN0P_/CLK``        1.145  ``u_core.u_tx.tx_data[3]$_DFFE_PN0P_/CLK``                     1.275
spi_sclk         ``u_core.u_spi.command_address[0]$_DFFE_PN0P_/CLK`` 0.930  ``u_core.u_spi.miso$_DFF_NN0_/CLK``                            1.555
core_clk, shift  ``u_core.u_infifo_ram.u_macro/A_CLK``               2.441  ``u_core.u_spi.miso$_DFF_NN0_/CLK``                            3.414
================ =================================================== ====== ============================================================== ======

At the rising edge alone the first and last sinks are the same, with miso last in the SPI domain at 0.975 ns,
except in shift mode, where ``kept_mask[42]`` is last at 2.966 ns. At the falling edge the last core sink is
``u_core.u_pack.u_run.held_offset[0][2]$_DFFE_PN0P_/CLK`` (3.641 ns). The transmit output registers, the SRAM
pins and the flops that meet them read as in W4, since all of them sample on the rising edge.

What failed and what was not checked
------------------------------------

The clock check fails on R8 by the new definition: the SPI domain at the slow corner (0.625 ns) and the
shift mode at the slow (0.973 ns) and typical (0.612 ns) corners, each because of miso's falling-edge
arrival. Every other skew and every insertion passes. A fix of the miso clock branch and of the trees is left
to the flow. Until then the clocks check of ``make signoff`` fails. The falling-edge insertion of
``core_clk`` reads 3.522 ns at the slow corner, over 3.5 ns. Only miso samples on that edge, at 3.295 ns in
shift mode, so the figure is not judged. The lockup latches open up to 3.599 ns after the edge, 3.479 ns after the pad's input.

The stage's own stop on a sink without an arrival was seen once, in a session on R8 with one arrival
withheld, and is not a make target. The layout stages' clock summaries, which now use the sampling edge and
stop on such a sink too, were run in a session on R8 but not inside a layout stage. The released
``doc/clock_report.txt`` and the README's targets still give W4's rising-edge figures. Why K1's arrivals at
some latches differ from the sign-off's by up to 4 ps was not traced.
