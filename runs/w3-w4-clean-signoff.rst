W3 and W4: the whole sign-off from a clean checkout
===================================================

Both runs are ``make signoff`` from a fresh clone of the repository, with ``SIGNOFF_ARGS="-j 8 --record"``:
the layout on eight threads, the clock report, the hand-off views, the sign-off command with eight jobs,
the read-back of the views and the project's own checks, each run to its end. Slacks are the sign-off
command's, on its own extraction of the final layout, with 5% derates.

W3: commit 00d406d, layout R7
-----------------------------

The layout took 743 s and the sign-off command 2,494 s, 2,487 s of it in the DRC decks alongside LVS. The
verdict was SIGNOFF FAIL: 27 groups passed and the electrical group failed. Of the own checks 16 passed, and
the antenna check failed::

    FAIL  electrical   17 of 19 items passed, 96 s
    SIGNOFF FAIL trq_chip (not signed off): 27 passed; failed: electrical; ...
    failed: signoff antenna
    16 passed, 2 failed, 0 listed misses

Everything else passed, the DRC decks with no marker and LVS with 23 items, which the fill of commit b46c064
had not yet shown in a whole run. Setup and hold met in both modes at every corner (worst setup +0.017 ns,
``tx_data[9]`` at the slow corner; worst hold +0.041 ns, ``tx_data[15]`` at the fast corner).

Electrical: the test_mode net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five pins on one net broke the slew limit at the slow corner, in both modes::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_spi_clock_mux.u_cell/S 3.435 ns (at most 2.507),
        u_core.u_rx_clock_mux.u_cell/S 3.424 ns (at most 2.507)

The net is ``test_mode``'s, from the buffer that the clock tree stage puts beside its pad to the select pins
of the receive, SPI and transmit clock muxes (``tx``: 3.384 ns) and a chain towards the reset muxes. The
stage had placed an ``sg13g2_buf_16`` there. The setup repair that follows the trees resizes every cell at
once for slack and area, and since ``test_mode`` is held by case analysis in both modes no path through it is
timed: the repair shrank the buffer to ``sg13g2_buf_1`` and strung sixteen ``sg13g2_buf_1`` along the net,
one every 100 to 170 um, towards the reset muxes. The 2 mm wires to the three clock muxes were then driven by
the smallest buffer.

Three layouts were built on R7's placement from the clock tree stage on, in the working tree, the second and
third as runs F1 and F2:

============================================== ============== ============== ==============================
Layout                                         Electrical     Slack          Layout tool's noise estimate
============================================== ============== ============== ==============================
R7, buffer left to the repair                  fail, 3.435 ns pass           0.83 of the supply on
                                                                             ``test_mode``
F1: one ``sg13g2_buf_16``, dont-touch, net too 19 of 19 pass  not run        0.82 on ``test_mode``
F2: repeated tree, dont-touch (commit 3e3bc03) 19 of 19 pass  fail, -0.051   0.73 on another net, none
                                                                             on ``test_mode``
repeated tree and the ECO of commit 9ddc2e4    19 of 19 pass  36 of 36 pass  as above
(R8)
============================================== ============== ============== ==============================

The last column is the layout tool's own estimate, at global routing, of how far a neighbour's switching
could disturb the worst net that leads to asynchronous set or reset pins, as a share of the supply. No limit
of the specification or of the sign-off judges it.
A single strong buffer mended the edge but left the long wires open to their neighbours. Commit 3e3bc03 drives
``test_mode`` through a root ``sg13g2_buf_16`` and, for each group of loads within 300 um of one another, a
chain of ``sg13g2_buf_4`` no more than 300 um apart: 34 cells, dont-touch with their nets.

Slack: tx_ready into a transmit output register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the repeated tree the placement moved a little, and one register missed setup at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.051024 ns (at least 0), tx_ready to u_core.u_tx.tx_data[8]$_DFFE_PN0P_/D

``tx_ready`` arrives 13 ns after ``tx_clk`` and may change 0 ns after it, while the output registers' branch
is delayed to about 1.3 ns to centre the outputs. The hold repair therefore pads the short paths into these
registers, and four hold cells ahead of the data pin (three ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_buf_1``,
2.05 ns at the slow corner) also sit on the long path from ``tx_ready``. The ECO stage (commit 9ddc2e4) now
takes every register whose setup lies under its 30 ps margin in either mode and steps the hold cells ahead of
its data pin down one size at a time while hold at the fast corner keeps the margin. On this register one step
(``hold16066``, ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd2_1``) took setup from -0.050 to +0.253 ns and
hold from +0.288 to +0.167 ns, in the ECO's timing on the sign-off's extraction. The sign-off's slack and
electrical groups then passed on that layout, R8, with worst setup +0.040 ns and hold +0.043 ns.

The repeated tree also changed the clock trees that the tree builder made next to it: the receive tree lies
1.82 ns below its mux in R8 against 1.46 ns in R7, and the core tree, which the flow delays to end level with
the receive tree in shift mode, took two more ``sg13g2_dlygate4sd1_1`` at its root. The core clock's
insertion at the slow corner rose from 2.488 to 2.834 ns, under the 3.5 ns limit, and its skew fell from
0.448 to 0.387 ns. Why the receive tree came out deeper was not traced further.

The own antenna check
~~~~~~~~~~~~~~~~~~~~~

The own antenna check ran the kit's deck, made stricter, on R7's GDS in 23 minutes, and its report held no
marker. The check still failed: with the build's pipefail, the marker count's ``grep`` exits 1 when it finds
nothing, and the failed assignment ended the recipe before its message. Commit 25a16db counts a search that
finds nothing as zero. The faulty-input target had passed all along, since its planted plate gives six markers.

The clock report
~~~~~~~~~~~~~~~~

Commit 0e7b4eb adds, for each SRAM clock pin, the flops that meet it (those that launch into its port and
those that capture its read data, on the pin's clock) with their number, their first and last arrival and the
pin's offset from their mean, and the clock check fails when a pin has none. A clean run of commit 25a16db
was stopped in its fill for this change.

W4: commit 0e7b4eb, layout R8
------------------------------

W4 is the closure run. The layout took 808 s, the sign-off command 2,655 s (2,647 s in the DRC decks, with LVS
in 1,263 s alongside them), and the whole ``make signoff`` about 58 minutes. The sign-off command gave SIGNOFF
PASS, and every own check passed::

    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  lvs          23 of 23 items passed, 1263 s
    PASS  drc          3 of 3 items passed, 2647 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS trq_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    === check signoff passed in 2655 s
    18 passed, 0 failed, 0 listed misses

``lock`` is not applicable in a clone outside the project's own folder, where the sign-off command finds no
lock to compare the limits with. ``signoff lock`` in the project's folder compared the same
``signoff/trq_chip.limits.toml`` with the lock after W4 and gave LOCK PASS. ``record`` wrote its 17 figures
to ``runs/signoff.csv``, committed with this record.

Layout R8
~~~~~~~~~

======================== ===================================================================================
Figure                   R8 (W4)
======================== ===================================================================================
Die, core                2413.0 um square (5,822,569 um2, goal at most 5,822,570); core 1711.2 x 1712.3 um
Cells                    55,228 after synthesis (53,575 without buffers and ties), 8,612 registers, 8 SRAMs
Placement                54.4% of the core after detailed placement; 64,210 placed cells, 1,096,141 um2 of
                         standard cells after the trees and repairs (57.0% with the SRAMs)
Hold buffers             724 cells, 9,168 um2, 0.84% of the standard-cell area
Routing                  3.457 m of wire on Metal2 to Metal5, 477,742 vias, 0 router violations
Antenna                  0 violations in the sign-off's antenna group; own antenna check, no marker
DRC, LVS                 0 markers in 863 rules and density; LVS 23 items pass
Power, IR drop           75.83 mW on the workload at the typical corner; VDD 0.57% (6.89 mV), VSS 0.49%
                         (5.93 mV)
======================== ===================================================================================

Worst slack from the slack group, setup / hold in ns:

============ =============== =============== ===============
Mode         Slow            Typical         Fast
============ =============== =============== ===============
func         +0.040 / +0.332 +2.301 / +0.201 +3.319 / +0.043
shift        +0.252 / +0.313 +3.502 / +0.168 +5.198 / +0.079
============ =============== =============== ===============

The worst setup is the transmit output ``tx_data[23]`` at the slow corner and the worst hold the transmit
output ``tx_data[14]`` at the fast corner. The transmit outputs, from the slack group's endpoint lists:

=========== ================================ ================================
Corner      Setup, worst output (ns)         Hold, worst output (ns)
=========== ================================ ================================
slow        +0.040 (``tx_data[23]``)         +3.422 (``tx_data[14]``)
typical     +2.497 (``tx_data[3]``)          +1.117 (``tx_data[14]``)
fast        +3.703 (``tx_data[3]``)          +0.043 (``tx_data[14]``)
=========== ================================ ================================

Against W3 the window moved 23 ps towards setup at the slow corner and kept its hold. The register that
missed before the ECO, ``u_core.u_tx.tx_data[8]``, has +0.251 ns of setup from ``tx_ready`` at the slow corner.

Clock report
~~~~~~~~~~~~

From the project's clock report (``scripts/check_clocks.py``, one corner a session, on the sign-off's
extraction), skew / insertion in ns:

=============== =============== =============== ===============
Clock, mode     Slow            Typical         Fast
=============== =============== =============== ===============
core_clk, func  0.387 / 2.834   0.277 / 1.809   0.211 / 1.229
rx_clk          0.495 / 1.933   0.326 / 1.256   0.224 / 0.856
tx_clk          0.130 / 1.143   0.084 / 0.725   0.065 / 0.482
spi_sclk        0.045 / 0.843   0.021 / 0.526   0.011 / 0.347
core_clk, shift 0.525 / 2.834   0.341 / 1.809   0.239 / 1.229
=============== =============== =============== ===============

The 25 transmit output registers arrive within 0.055 ns of one another at the slow corner (1.219 to 1.275 ns
from the ideal edge), 0.039 ns at the typical and 0.028 ns at the fast. The lanes' SRAMs are clocked 0.21 to
0.33 ns ahead of the 273 to 275 flops that meet each of them at the slow corner, whose arrivals spread over
0.08 ns. The released copy of the report is ``doc/clock_report.txt``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-readback`` read all twelve views back against W4's report: every checksum matched the
manifest, the netlist with each corner's SPEF and each mode's SDC gave the sign-off's worst setup and hold in
both modes at all three corners to 0.1 ps, each timing model gave the cell ``trq_chip`` with 64 signal pins,
the abstract and the GDS gave the top cell, the die's box and 68 pins, and the LVS netlist held all 175,061
cells of the layout. ``make handoff-readback-fault`` failed as it must, on the fast corner's SPEF read at the
slow corner (+0.0857 ns of setup difference).

Notes of the sign-off that stay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- antenna: "not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70,
  sg13g2_IOPadOut16mA". W4 ran with the pending row ``trq_chip:antenna``, under which nothing failed; commit
  2493493 takes it off, and the antenna and lock groups pass on R8 without it. The own antenna check stands in.
- drc: 924 markers of the recommended rule ``Pad.fR`` inside the kit's cells, where a bond pad meets its pad
  cell, are not counted.
- rtl: 633 of 27,026 compare points rest on 20,000 random cycles, not a proof; only ``scan_en`` = 0 is compared.
- mutants: 28 of 30 caught and 2 proved equivalent; survivors 22 and 31, explained in run B4.
- power: activity from a run without cell delays, so glitch power is left out; ir: the pads' own current is
  left out, and the supplies are ideal at the four pads of each rail.

W4a: commit d5d7a0d
-------------------

Two commits followed the release commit and changed more than documents: 79b62f7, which stops the ECO's
walk over the hold cells ahead of a register at a cell that drives anything else, and 2493493, which takes
the pending row ``trq_chip:antenna`` off. W4a is the whole ``make signoff`` of commit d5d7a0d from a clean
checkout. It gave SIGNOFF PASS with 28 groups and all 18 own checks passing, in about 78 minutes, and
repeated W4's figures exactly: setup +0.039714 ns, hold +0.042768 ns, 75.8345 mW, IR drop 0.574%, 55,228
cells and a die of 5,822,569 um2. Both commits are therefore covered by a whole run. Its logs are not kept
with this repository.
