V1 to V3 and W15: trials of release 1.3
=======================================

V1, V2 and V3 laid out release 1.3's ECO on the final database of R20 as run W14 built it (final DEF sha256
5003e3890b4134f7), with ``make eco-final`` pointed at that build, and ran the ECO level's sign-off on the
result. V1 started from a synthesis of a working patch that states the candidate rule in other words than
``eco/rtl.patch``; V2 started from ``make eco-synth``, the synthesis of ``eco/rtl.patch`` itself, in the
working tree of commit c2f3695, and V3 from the same synthesis with the logic change of commit 48c310f. All
ran with 8 threads while other runs shared the machine. W15 is ``make signoff`` from a clean checkout of
commit 840fe40, the first run of both levels end to end.

Logic change
------------

Both syntheses differ from R20's netlist at the same 51 register inputs of the selector, found on 4,096
random words at every register, port and macro output (functional mode, ``test_mode`` and ``scan_en`` at 0):

=============================== =======
Register                        Bits
=============================== =======
``record_header``               25
``record_length_word``          9
``record_pairs``                9
``record_length_offset``        5
``record_request``              1
``record_stuff``                1
``request_context``             1
=============================== =======

The candidate context is the select of every record field's load, so each field bit's next state changes.
The change copies the cones of those 51 inputs from the patched netlist down to nets that R20 already holds,
and removes the gates that lose their last load:

=========== ===== ======= ==============================================================================
Run         Added Removed Masters added (most)
=========== ===== ======= ==============================================================================
V1          167   159     ``a22oi_1`` 59, ``o21ai_1`` 40, ``nand2_1`` 17, ``buf_2`` 16, ``inv_1`` 13
V2          180   168     ``a22oi_1`` 64, ``o21ai_1`` 33, ``nand2_1`` 30, ``inv_1`` 13, ``buf_2`` 12
=========== ===== ======= ==============================================================================

V2 removes 62 ``a22oi_1``, 40 ``o21ai_1``, 18 ``inv_1``, 15 ``buf_1`` (repair buffers of R20), 14
``nand2_1`` and 19 others. ``runs/v3-eco-change.tsv`` lists every cell added and removed and every pin
reconnected in V3 (V2's and the fanout buffer ``eco_181``), as ``eco/logic_change.py`` wrote it to ``build/eco/flow/change/change.tsv``; its removed names
are the frozen check's exceptions. A smaller patch that drives a few internal nets anew (the candidate context is a net of
R20, ``_029014_``) was tried while writing the script: no single net carries the candidate's validity,
which the synthesis merged into the load condition, and a search over single nets mended 4 of the 51 inputs.
The cone copy was kept.

Layout
------

The new cells start at the centre of their neighbours. Many centres fall in the SRAMs' halos beside the
selector, so legalization moved them up to 57 um (V2). 261 fill cells gave way to new cells and 458 new
fill cells fill the gaps. 385 nets changed pins; global and detailed routing of those nets ended with no
violation in three iterations. The router also gave short jogs to 58 other nets next to the new pins,
three of them clock leaf nets (``clknet_leaf_2_clock_gate_buffer_1721_net``,
``clknet_leaf_3_clock_gate_buffer_1726_net``, ``clknet_leaf_79_u_pad_core_clk_core``). Holding every other
net dont-touch during detailed routing left the same 58 jogs.

On the sign-off's extraction the register pins behind the new logic keep +0.446 ns of setup at the slow
corner and +0.251 ns of hold at the fast corner, so the repair changed nothing. The core clock's worst setup
fell from +1.112 to +0.446 ns, now on those pins; every other line of the final timing equals R20's.

Fill
----

V1's sign-off failed LVS with 29 shorts (and its frozen check on the 159 removed cells, which were not yet
listed as exceptions) between selector nets. R20's metal fill lay over new wires, because
the fill windows were built from the wires' centre lines, which a region drops as boxes of no width, so the
windows held only the changed cells. Each wire box is now 2 um wide before the 5 um margin, and
``eco/fill.py`` checks every metal for fill that touches a drawn shape (``make eco-fill-fault`` shows it
failing when no window is cut). In V2 the windows cover 179,738 um2 round the ECO in one piece; 28,029 new
fill shapes and cells lie inside them and 888,000 of R20's outside, and no fill touches metal on any layer.

Figures
-------

=============================================== ============= ==============
Figure                                          R20 (W14)     V2
=============================================== ============= ==============
Skew at the sampling edge, slow (core, rx, tx,  0.454, 0.373, 0.454, 0.373,
spi, shift), ns                                 0.217, 0.011, 0.217, 0.011,
                                                0.454         0.454
Core skew, typical corner, ns                   0.281         0.283
Insertion, slow, worst, ns                      2.750         2.750
Transmit window, setup (slow) / hold (fast), ns +0.036/+0.054 +0.036/+0.054
Hold buffers                                    832, 0.97%    832, 0.97%
Standard-cell area, um2                         1,108,987     1,109,125
Core clock worst setup, slow, ns                +1.112        +0.446
=============================================== ============= ==============

``make eco-frozen-figures`` passes on V2: every clock's slow-corner skew, the transmit window, the
insertion and the hold cells hold against R20's.

Sign-off
--------

V2's sign-off run (``signoff/trq_chip_eco.toml`` with the flow folder and the frozen start pointed at the
trial) passed lock, design, size, bench (18 runs), placement, structure, antenna, grid, crossings, equiv,
macros, parasitics, slack, corners, coverage, constrained, clocks, exceptions, sdc, frozen (with the 168
exceptions), gatesim (24 runs), routing, power, ir, mutants, rtl and lvs (23 of 23). It failed electrical::

    FAIL  electrical   13 of 19 items passed, 366 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_select.oldest$_DFFE_PN0P_/Q 11 (at most 8)

The cone copy had put five new loads on the selector's ``oldest`` register, which drove six pins in R20.
Commit 48c310f puts the new loads of such a net behind a buffer (``eco_181`` in V3, ``sg13g2_buf_2``), so
``oldest`` drives seven pins. With it the new logic keeps +0.232 ns of setup and +0.250 ns of hold, and the
V3 layout is otherwise V2's: 181 cells added, 168 removed, 386 nets rerouted, no router violation, and no
fill touching metal. V2's sign-off run gave no verdict: the kernel's out-of-memory killer stopped it in its DRC decks, while three sign-off runs and a stray fill process from V1 shared the machine's 47 GB. V3 ran only the
parasitics, electrical, frozen and slack groups, and all four passed (electrical 19 of 19, frozen 7 of 7,
slack 36 of 36). Its frozen group gives the ECO's scope: 181 cells added, 168 removed, none resized or
moved, and 618 nets rerouted, the new, removed and touched nets with the neighbours' jogs. The sign-off's
worst setup is +0.035 ns at the slow corner and its worst hold +0.053 ns at the fast corner, both at the
transmit outputs as in W14.

Not run or not checked
----------------------

V1 to V3 did not run the ECO level's own checks beyond the final timing, the clock report and the
comparison with R20; W15 ran them (below), on a layout with V2's fanout fault. The
one-coefficient goal of 80% is missed at 76% (specification, Throughput) and listed in ``tb/pending``.
The RTL variants that reach 80% and 84% (below) were run in Verilator and the four-state simulator on the
patched copy only, and were not laid out.

RTL variants of the descriptor accounting
-----------------------------------------

With the candidate rule in place, the one-coefficient pattern stays at 76% because the seven descriptors
turn over in 21 core cycles (13.3 to the lanes' totals, 1.4 in the queue, 3 to the grant, 1 to the trace's
end, 1 to free, 1.3 to the next header). Two changes inside ``trq_select``, with no register added, were
measured on the patched copy, all twelve runs passing in both simulators at seeds 1 to 3 with the transmit
stream equal to the ECO's word for word:

================================================================= ============== =========
Variant                                                           One-coeff.     Burst
================================================================= ============== =========
release 1.2                                                       76%            84%
candidate rule (release 1.3)                                      76%            84%
and the ticket freed in the cycle the trace ends                  80%            84%
and a trace without pairs ended in its grant cycle                84%            84%
and a newer context's single block taken ahead of the oldest      84%            83% (fails)
================================================================= ============== =========

Both of the first two variants make ``idle`` true a cycle sooner, so at an idle run of exactly the
stuffing threshold a stuffing record goes out where release 1.2 sends none. That changes the stream's
content, which this release must not, so neither is part of release 1.3. The burst pattern is held by the
dense macroblock's trace over its busier slot (specification, Throughput), which no change of the
reservation or the descriptors moves.

W15
---

W15 is ``make signoff`` from a clean checkout of commit 840fe40 with ``SIGNOFF_ARGS="-j 6"``. Its base
layout took 1,524 s and its final DEF is byte for byte R20's::

    release hash: build/flow/final/trq_chip.def has sha256 5003e3890b4134f7, R20's
    release hash: FAIL build/flow/final/release_hash_fault/trq_chip.def has sha256 9d8e58eb96199201, not R20's 5003e3890b4134f7
    release hash: failed on a cell moved by 1 nm, as it must

The ECO layout took 1,376 s, and its logic change is V2's, so its sign-off fails electrical on the same pin
of ``oldest``. These steps had passed when this record was written: the base layout, clock report, hand-off
views and hash with its fault; the patched copy, its synthesis, the ECO layout, the change's and the fill's
planted faults, the patched copy's twelve runs in the four-state simulator (one-coefficient 76%, burst 84%,
spacing 61 of 1,496 spans within 15 cycles) and the spacing check's fault; the ECO's final timing, clock report
and hand-off views; and at the base level the clocks, scan shift, reset, pad list, antenna fault, noise nets,
idle bench, idle power, fast-corner current density, utilization, noise thresholds and mutant tests, each
with its planted fault. At the ECO level the clock check, the comparison with R20 (every figure held) and its
fault, scan shift, reset check, pad list, antenna fault, noise nets, idle bench, idle power and fast-corner
current density passed, each with its planted fault where it has one. The ECO level's sign-off had failed its
electrical group on ``oldest``, as in V2, and neither sign-off had given its verdict, nor had the checks that
read them run, when W15 was stopped with the session.

``runs/v2-eco-chip.png`` and ``runs/v2-eco-region.png`` are V2's pictures (``eco/picture.py``): the whole chip
with the ECO's region framed, and the region with the new cells in red.
