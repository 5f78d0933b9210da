W17, V5 to V7: the release run of release 1.3 and the ECO's clock skew
======================================================================

W17
---

W17 is ``make signoff`` of commit 9e233a8 from a clean checkout into an empty build folder, with
``SIGNOFF_ARGS="-j 5 --record"``. It took about 170 minutes, since the ECO trials below and a
continuous-integration run shared the machine with it. Its code equals that of commit 6e34b31, which W16
ran, but for the change fault's register (commit 4cda704); its documents are those of release 1.3.

========================== ===================== =====================
Item                       ``trq_chip`` (R20)    ``trq_chip_eco``
========================== ===================== =====================
Sign-off                   SIGNOFF PASS, 28      SIGNOFF PASS, 29
                           groups                groups
Own steps                  36 passed             37 passed, 1 listed
                                                 miss
Worst setup, slow          +0.035 ns             +0.002 ns
Worst hold, fast           +0.053 ns             +0.053 ns
Core skew, slow            0.454 ns              0.480 ns
Final DEF, sha256          5003e3890b4134f7      4635356c31ed09ba
========================== ===================== =====================

The run's summary::

    failed but listed in tb/pending: eco-frozen-figures
    base level: 36 passed, 0 failed, 0 listed misses
    eco level: 37 passed, 0 failed, 1 listed misses
    73 passed, 0 failed

``eco-change-fault`` now fails as it must::

    logic change: FAIL endpoint u_core.gen_lane[1].u_lane.mb_pairs[3]$_DFFE_PN0P_/D differs from the patched synthesis

The ECO's stages printed the same lines as in W16 (383 cells added, 146 removed, 629 nets routed again, the
repair from -0.466 to +0.090 ns on the routed stage's extraction, 1527 cells and 931 nets changed by the
fill), and the ``--record`` figures equal W16's: ``runs/signoff.csv`` is unchanged, row for row. The lock
group was N/A in the clone, as in W16, and passes in the repository's own checkout. Its pictures of the chip and of
the ECO's region are byte for byte W16's, ``w16-eco-chip.png`` and ``w16-eco-region.png``.

The cause of the ECO's core clock skew
---------------------------------------

The core and shift clock skew of the ECO level is 0.480 ns at the slow corner against R20's 0.454 ns
(``eco-frozen-figures``). Its clock report, compared sink by sink with R20's on the sign-off's extraction,
puts the change in the lanes' macroblock totals: the registers behind lane 1's and lane 2's totals gates
(``mb_block_pairs``, ``mb_bits``, ``mb_pairs``) take their clock 37 to 43 ps later, and the latest sink moved
from the broadcast unit's ``fetch_data[5]`` to the selector's ``queue[1][38]``. No sink came earlier by more
than 3 ps.

The wires of those clock nets hardly changed. 15 clock nets have wiring that differs from R20's, each by
jogs: their lengths changed by -1 to +7 um, and one SRAM clock net (``macro_clock_1943_net``) by 21 um on
Metal5. ``clock_gate_buffer_1568_net`` and ``clock_gate_buffer_1589_net``, the branches of lane 1's and
lane 2's totals gates, keep R20's wiring. The delay comes from coupling to the ECO's new wires, which
the sign-off's extraction counts. The capacitance of the branch nets at the slow corner:

=========================================== ============ ============ ======================================
Net                                         R20 (fF)     ECO (fF)     Largest new couplings (fF)
=========================================== ============ ============ ======================================
``clock_gate_buffer_1568_net``              130.7        144.2        ``eco_net_131`` 4.2, lane 0's
                                                                      ``mb_block_pairs[35]`` 2.8 (rerouted),
                                                                      ``eco_net_268`` 1.3
``clock_gate_buffer_1589_net``              147.3        155.9
``clock_gate_buffer_1720_net``              141.3        149.7
``clock_gate_buffer_1854_net``              113.2        121.6
``macro_clock_1943_net``                    44.3         54.0
=========================================== ============ ============ ======================================

On the capture path of lane 1's ``mb_bits[6]``, the totals gate's buffer (``sg13g2_buf_4``) sees 190.5 fF
in place of 175.5 fF, and the three stages of its branch grow by 14, 17 and 4 ps; lane 2's totals branch
(``clock_gate_buffer_1589_net``) is loaded in the same way. W16's record put the skew down to
longer clock routes; that was wrong, and it is mended there.

Trials: V5 to V7
----------------

V5 to V7 ran the ECO's routing stage alone, in a working tree after commit 9e233a8, on W17's placed ECO, and
compared its DEF with R20's. Each was judged by the nets other than the 629 that the ECO routes again, and V7
also by the clock report on the sign-off's extraction of the routed stage. W17's own routing stage leaves
158 other nets with changed wiring, 15 of them clock nets.

V5: the router was told to route every other net first and to let it give way last. The DEF was byte for
byte W17's. The option changes nothing for nets that are already routed.

V6: every other net was made special wiring for the routing, so that the router could not move it. 172
pins of new cells then had no way in. With only the clock nets held (2,826 nets), 22 pins had none. A new
cell's pins lie under the clock nets' Metal2, and holding them stops the route.

V7: a non-default rule gave the ECO's nets twice (three times) the layers' spacing, so that new wires keep
off every neighbour. The routing ended with no violation, but it moved 1,286 (1,515) other nets, 120 (145)
of them clock nets, and the routed stage's core clock skew at the slow corner rose to 0.621 (0.606) ns, over
the 0.6 ns of the requirement.

None of the three is kept. The release keeps W17's ECO, whose skew of 0.480 ns meets the requirement and
stays listed against R20's figure in ``tb/pending``. To keep the new wires off the gated branches would take
a route in which only the branch nets' neighbouring tracks are closed to the ECO's nets. That route has not
been written.

B7: the breach sections at four and five lanes
-----------------------------------------------

The mend is in the lane module, which every lane instantiates at any LANES, but the sign-off's bench runs
the chip as built, at three lanes. ``make eco-breach-lanes`` (commit 6c836fa) copies the patched sources,
sets LANES to 4 and then 5 in ``trq_chip.sv`` and in the case generator, writes the basic case again, whose
expected records then differ from the three-lane ones, and runs it on the patched RTL and on the release
RTL at the same lane count. B7 ran it in the working tree of that commit::

    eco lanes: basic run on the patched RTL at 4 lanes
    BENCH PASS
    eco lanes: basic run on the release RTL at 4 lanes
    BENCH FAIL no progress for 200 us in command 783 (60000000): 774 words sent, 469 received, next record 5 of segment 1
    eco lanes: basic run on the patched RTL at 5 lanes
    BENCH PASS
    eco lanes: basic run on the release RTL at 5 lanes
    BENCH FAIL no progress for 200 us in command 783 (60000000): 774 words sent, 469 received, next record 5 of segment 1

Only the basic case runs at four and five lanes, in Verilator alone, and the patched copy is not
synthesized there. W17 predates the check and did not run it.
