T1 to T3, X1, P5, D1 and C1: the transmit window, one extraction, the output FIFO's place and the fill
========================================================================================================

These runs prepared the closure layout. X1 and D1 ran on R6's routed layout (commit ff8b00e, the frozen
RTL). P5 and T1 to T3 ran the flow on the same RTL while the flow changes of commits d91bf56 to f5debc8 were
written, so they name no commit of their own. Port slacks are the sign-off extraction's, timed with the
functional constraints: setup at the slow corner, hold at the fast one.

X1: which extraction prices a pad net
-------------------------------------

The flow's final timing read the transmit outputs 1.1 ns slower than the sign-off. In the router's SPEF
the net of ``tx_data[0]`` carries 1.62 pF: 1.12 pF on the pad cell's ``pad`` pin, 0.49 pF on the bond
pad's pin and 6 fF on the port, joined by 0.14 ohm of wire. The extractor prices each stacked plate of the
pad and bond pad pins as a wire of its own. The pad cell's Liberty view already covers the pad's own metal
(its ``pad`` pin's tables are indexed by the board load from 1 to 15 pF), so that charge is counted twice.
The sign-off's SPEF holds no net between a pad and its bond pad, so those nets take the Liberty pin data and
the board's 10 pF. It leaves out only the bond pad's lowest plate, about 0.08 pF, under 1% of the load.

======================== ===================== ===================== ===================== =====================
Port                     Setup slow, router    Setup slow, sign-off  Hold fast, router     Hold fast, sign-off
======================== ===================== ===================== ===================== =====================
``tx_data[22]``          -1.140                +0.055                +0.532                +0.102
``tx_data[12]``          -1.025                +0.146                +0.485                +0.061
``tx_valid``             -1.041                +0.152                +0.496                +0.066
``spi_miso``             -1.394                +0.408                +52.809               +52.142
``rx_data[22]``          -0.094                +0.610                +2.155                +2.143
======================== ===================== ===================== ===================== =====================

The router's figure was pessimistic for setup and, at the fast corner, 0.42 to 0.67 ns optimistic for the
transmit outputs' hold. The final timing, the clock report, the ECO and the hand-off views now read the
sign-off command's parasitics (commit d91bf56). Loaded with the kit's newer standard-cell views, the same
parasitics still read 3 to 68 ps pessimistic; with the flow platform's views, which the sign-off reads,
the ports came within 9 ps.

P5: the output FIFO at either end of the north row
--------------------------------------------------

Both placements had the transmit output registers fixed by their pads (``scripts/transmit_metrics.tcl``
on each placed layout; global routing from each run's log).

================================================ ================== ==================
Figure, after detailed placement                 East end           West end
================================================ ================== ==================
Transmit-side nets, half-perimeter wire          46,246 um          55,564 um
Worst core-to-transmit crossing (8 ns bound)     1.623 ns, 5.856    0.924 ns, 6.533
Worst transmit-to-core crossing (8 ns bound)     0.470 ns, 7.129    0.452 ns, 7.139
Global route, first and last overflow (tracks)   6,519, 0           6,410, 0
Global route, total wire                         4.698 m            4.751 m
================================================ ================== ==================

The worst crossings are the flush handshake between ``trq_regs`` and ``trq_tx``, not the FIFO pointers, and
keep over 5.8 ns of their bound either way. The east end takes 17% less transmit-side wire, so the SRAM
stays there, as the specification says (commit 9322702). The west run had no buffers of the registers' other
loads, which add 25 short nets to the east figure.

T1 to T3: the fixed output registers
-------------------------------------

The 25 output registers (``tx_data`` and ``tx_valid``) and the transmit clock mux are fixed by their pads,
and the registers hang on a fixed branch of their own.

==== ============================================================== =================== ===================
Run  Layout                                                         Setup slow (ns)     Hold fast (ns)
==== ============================================================== =================== ===================
R6   placer's registers, hold buffers between register and pad      +0.055 to +0.152    +0.061 to +0.102
T1   register drives its pad, edges levelled on the placement       -0.424 to -0.161    +0.074 to +0.128
T2   fixed pad buffer at the core edge                              -0.241 to +0.040    +0.062 to +0.148
T3   own buffer for the registers' other loads, north offset        +0.134 to +0.187    +0.008 to +0.029
==== ============================================================== =================== ===================

In T1 the pad's input and its pin shapes, about 60 fF, slowed the register's edge to 0.39 ns at the slow
corner, and the pad turned that into 0.2 ns more delay. ``tx_valid`` also drives logic inside the chip,
27 fF more. A fixed ``sg13g2_buf_8`` at the core edge between register and pad (T2) restored the edge. The
north edge still read 0.1 ns later than the east edge once extracted, though levelled on the placement
estimate, because the two ``sg13g2_buf_1`` that levelled it read 0.37 ns routed. T3 levels the edges on the
global routes with the north edge's extra 0.08 ns of extraction allowed for, and moves each register's other
loads behind a buffer of their own, so that every pad path sees the same load. Every output then met its
window, with the clock 0.03 to 0.04 ns early against the window's middle (skew of the 25 registers 0.049 ns
slow, 0.022 ns fast). The target at global routing went from 1.29 to 1.32 ns for the first closure run, C1,
to centre them, and to 1.30 ns after it.

With no cell but the pad buffer after the register, the window is about 0.17 ns wide in T3: the pad takes
4.48 ns at the slow corner against 1.42 ns at the fast one, and the clock tree 2.4 to 2.7 times as long,
so every picosecond of clock delay that helps hold costs about 2.6 ps of setup.

D1: the current fill under the sign-off's decks
-----------------------------------------------

D1 rebuilt R6's GDS with the fill of commit b46c064 (rectangular metal and poly pieces) and ran the sign-off
command's drc group alone on it (``--only drc``, 6,585 s). It found no marker, and failed only on the
pending row that still listed the fill, which commit fc9fb01 took off.

=================== ====== ======
Deck                W2     D1
=================== ====== ======
density             34     0
extra rules         4      0
main, front end     0      0
main, back end      0      0
wells               0      0
=================== ====== ======

The back end's recommended exit-length rule (``Pad.fR``) marks 924 places where a bond pad meets its pad
cell in both runs. The sign-off counts them as inside the kit's black boxes, and W2 passed with them.

C1: the first closure run
-------------------------

C1 ran ``make signoff`` from a clean checkout of commit fc9fb01. Its global routing put an ``sg13g2_buf_4``
ahead of the branch's root for a gap of 0.07 ns, and that cell took 0.14 ns at the slow corner once
extracted. The ECO stage's port report then read the east edge's outputs at +0.003 to +0.011 ns of setup
and +0.076 to +0.082 ns of hold, with ``tx_data[9]`` at -0.002 ns. The run was stopped in the fill, before
the sign-off command. Commit e4fd7ea then sizes the delay cell ahead of the root among six cells by its
arrival on the global routes, with the target at 1.30 ns. On R6's clock tree an ``sg13g2_buf_8`` came
nearest, at 1.302 ns (``sg13g2_buf_4`` 1.340 ns, ``sg13g2_buf_16`` 1.359 ns, because its input loads the
mux).
