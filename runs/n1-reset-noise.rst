N1: coupling noise on the reset and select nets
================================================

N1 reran R8 from its clock trees on: global routing with the rules of commit adb4f5e, detailed routing,
the timing ECO, the final views and the sign-off's extraction, then the sign-off's parasitics, slack and
electrical groups. Synthesis, placement and the clock trees are R8's. The GDS was not built.

Before: R8
----------

At global routing the layout tool warned that a switching neighbour could flip four nets ahead of set or
reset pins, the worst of them ``_010709_`` by 0.73 of the supply (the tools' README names the message in
its section Coupling noise estimates).

The warning names only the worst net. ``make noise-nets`` lists every one, with its route in the final
layout and its couplings in the sign-off's extraction. On R8 it found 1,658 nets ahead of the 8,678 set
and reset pins and the seven mux select pins. The layout tool named five of them on R8's global routes and
four on the final layout with the sign-off's extraction:

=================== =============== ====== ====== ======== ============ ========= =========
Net                 Driver          um     fF     cc fF    Next track   Global    Final
                                                           (um)         route
=================== =============== ====== ====== ======== ============ ========= =========
_010709_            sg13g2_mux2_1   48.8   5.4    0.00     0.0          0.73      0.63
net6556             sg13g2_buf_2    463.8  47.0   0.00     0.0          0.70      0.65
net10424            sg13g2_buf_2    348.0  46.3   0.02     0.0          0.64      0.64
test_mode_1261_net  sg13g2_buf_4    413.8  49.7   0.31     3.4          0.63      none
net12899            sg13g2_buf_2    246.2  33.4   0.11     0.8          0.62      none
net7111             sg13g2_buf_1    232.6  28.6   0.16     1.7          none      0.62
=================== =============== ====== ====== ======== ============ ========= =========

``_010709_`` is the output of the core domain's reset mux, which the RTL instantiates as ``sg13g2_mux2_2``
and which repair had made an ``sg13g2_mux2_1``, as it had the transmit and SPI frame reset muxes. The others
are trunks of the reset tree, 230 to 460 um long on Metal4 and Metal5, driven by ``sg13g2_buf_1`` and
``sg13g2_buf_2``, and one net of the ``test_mode`` tree. None of them runs beside a switching net for more
than 3.4 um, so the layout tool's estimate follows the weak driver and the long wire rather than the
extracted couplings.

The nets that did couple were others. In the sign-off's extraction 3,515 fF of the 22,118 fF on these nets
was coupling, and 117 nets had more than 0.35 of their capacitance coupled. The worst were short reset
leaves on Metal2 and Metal3 (``net7489``, 0.62 of 9.3 fF) and the ``test_mode`` nets to the clock muxes,
which run 100 to 256 um on the track next to data nets (``test_mode_1239_net``, 28.0 of 52.5 fF). The
layout tool does not judge the clock mux select pins at all.

Threshold
---------

``make noise-threshold`` found that a level held at 0.50 of the supply flips a ``RESET_B`` or ``S`` pin at
every corner, and that a 200 ps glitch needs 0.68 of the supply or more. The specification (Resets, Coupling
noise on reset and select nets) sets the limit at 0.35 of the supply.

Fix
---

Commit adb4f5e sets the rules before global routing (``flow/quiet_nets.tcl``). Every one of the 1,658 nets
gets a rule of twice its layer's spacing. The reset muxes return to ``sg13g2_mux2_2``, the buffers that they
drive become ``sg13g2_buf_8``, and every buffer that drives such a net over 100 um of pins becomes at least
an ``sg13g2_buf_8``. This resized 230 cells, all made dont-touch. The ``test_mode`` tree's repeaters are the
clock tree stage's and keep their size.

After: N1
---------

At global routing the layout tool named no net. On the final layout with the sign-off's extraction it named
one::

    noise estimates: round 1, 1 flagged, test_mode_1261_net at 0.63 of the supply, driven by sg13g2_buf_4
    noise table: 154 nets run beside switching nets on the next track, 101 um in all

================================= ================= =================
Figure                            R8                N1
================================= ================= =================
Nets named at global routing      5, worst 0.73     none
Nets named on the final layout    4, worst 0.65     1, 0.63
Coupling on the 1,658 nets        3,515 fF          15 fF
Nets over 0.35 coupled            117               0
Worst coupled share               0.62              0.13
Run beside switching nets, next   29,837 um         101 um
track
Global route overflow, demand     0, 18.21%         0, 19.85%
Wire, vias                        3.457 m, 477,742  3.464 m, 486,743
Router violations                 0                 0
Standard-cell area                1,096,141 um2     1,099,543 um2
Worst setup, hold (sign-off)      +0.040, +0.043 ns +0.033, +0.046 ns
================================= ================= =================

The sign-off's groups passed on N1::

    PASS  electrical   19 of 19 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  slack        36 of 36 items passed, 116 s
    figures: period_ns=8.6957 setup_slack_ns=0.032913 hold_slack_ns=0.045817

The worst setup is the transmit output ``tx_data[23]`` at the slow corner and the worst hold the transmit
output ``tx_data[14]`` at the fast corner, as in R8. At global routing the transmit outputs missed setup by
up to 0.030 ns in both runs, before the ECO and the sign-off's extraction.

The net that is still named
---------------------------

``test_mode_1261_net`` runs 428 um on Metal4 and Metal5 from an ``sg13g2_buf_4`` repeater of the
``test_mode`` tree to the select pins of the transmit and SPI frame reset muxes. Only 0.04 fF of its 54 fF is
coupled, so by the extraction it meets the limit, but the layout tool's estimate of 0.63 does not. A trial in
the working tree alone set ``test_repeater`` to ``sg13g2_buf_8`` in ``flow/settings.tcl`` and reran the flow
from the clock tree stage. The layout tool then named no net at global routing or on the final layout, no net
had more than 0.22 of its capacitance coupled, and the sign-off's electrical, parasitics and slack groups
passed with +0.045 ns of setup and +0.041 ns of hold. That change belongs to the clock tree stage and is not
part of commit adb4f5e.

Not checked
-----------

- The whole sign-off was not run on N1: DRC, LVS, antennas, routing, the clock groups and the clock report
  were not, and no GDS was built.
- The layout tool names a net only from about 0.6 of the supply, so it cannot show a net under the 0.35
  limit. The coupled share that stands in for it assumes that every neighbour switches the same way at once
  and that the driver does not hold the net.
- The sign-off's extraction grounds a coupling under 0.1 fF between two pieces of wire. Most of the 73,936 um
  that N1's nets run on the second track from a switching net is therefore counted as ground. If a
  next-track run couples about 0.1 fF a micron, R8's figures leave about 0.0075 fF a micron for the second
  track, which would put the worst N1 net (``net6698``, a reset leaf) at 0.09 of its capacitance.
- No glitch was simulated on a routed net, and a glitch that passes a reset tree buffer is not followed to
  the pins behind it.
- The thresholds leave out mismatch and are taken at the pins of single cells driven by an ideal source.
  The decks read the kit's SPICE view of the cells, which the script checks against the CDL.
