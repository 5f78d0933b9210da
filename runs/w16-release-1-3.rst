V4 and W16: the breach ECO and release 1.3
==========================================

Two breaches of the receive rules stopped the output until a core-path reset, although the interface
specifies the output again from the next header. A last-in-macroblock word without its last-in-block flag
closed the macroblock in the broadcast unit and the bank pointer, but the lanes' totals waited for both
flags, so the selector's count of the bank set never fell. A block number above 5 or given twice added its
pairs to the lanes' total but not to the per-block counts that the trace reads, so the packer waited for
pairs that never came. ``eco/rtl.patch`` ends a block at a last-in-macroblock word too and counts the total
from the per-block counts. ``eco/tb.patch`` ends the basic run with breach sections after a chip reset.

The ECO
-------

V4 laid the change out on R20 rebuilt in the working tree, and W16 repeated it from a clean checkout of
commit 6e34b31 (``make signoff`` with ``SIGNOFF_ARGS="-j 5 --record"``, 89 minutes). The two final DEFs are
byte for byte the same. From W16's logs::

    release hash: build/flow/final/trq_chip.def has sha256 5003e3890b4134f7, R20's
    logic change: 18818 endpoints compared, 33 differ
    logic change: 383 cells to add, 146 frozen cells to remove, 33 endpoints to reconnect
    eco route: 629 nets taken up and routed again
    eco route: 0 violations left
    eco repair: new logic before: setup -0.466 ns, hold +0.301 ns
    eco repair: new logic after: setup +0.090 ns, hold +0.301 ns, 4 cells changed
    eco fill: 1527 cells and 931 nets changed, windows of 355472 um2 in 1 pieces

The legalizer moved 80 new cells over up to 12 rows, ``eco_208`` by 140.4 um, since no site was free
nearer. The 33 endpoints are, in each lane, ``expect_first``, the nine bits of ``mb_pairs`` and the block-end bit
of the requantizer's tag. ``w16-eco-change.tsv`` lists every added, removed and reconnected cell. The
pictures are ``w16-eco-chip.png`` and ``w16-eco-region.png`` (new cells in white).

V4 first stopped in the repair, which asked the timer's pins for a property that they lack (commit
8011746 mends it). The repaired pair total reached +0.090 ns on the route stage's extraction, but the
sign-off's extraction of the final layout gives +0.002 ns: eco_147 (``sg13g2_nand2_1``) drives 82 fF and
eco_146 (``sg13g2_nor2_2``) 109 fF, the wires of cells placed up to 140 um from their start in the crowded
lanes.

Verdicts
--------

========================== ===================== =====================
Item                       ``trq_chip`` (R20)    ``trq_chip_eco``
========================== ===================== =====================
Sign-off                   SIGNOFF PASS, 28      SIGNOFF PASS, 29
                           groups                groups
Own steps                  36 passed             36 passed, 2 failed
Worst setup, slow          +0.035 ns             +0.002 ns
Worst hold, fast           +0.053 ns             +0.053 ns
Transmit window            36 / 54 ps            36 / 54 ps
Core skew, slow            0.454 ns              0.480 ns
Core insertion, slow       2.750 ns              2.777 ns
Hold buffers               832 (0.97%)           832 (0.97%)
Traffic power, typical     93.56 mW              93.63 mW
Idle power, typical        7.90 mW               7.90 mW
IR drop, typical           0.62%                 0.62%
Standard-cell area         1,108,987 um2         1,111,458 um2
Frozen group               (not judged)          7 of 7
========================== ===================== =====================

The lock group of both runs was N/A, because the clone stood where no lock is beside it. Run in the
repository's own checkout, whose ``rtl/`` and ``constraints/`` equal the commit's, both pass. With
``--record`` the record group was N/A too, and W16's figures became ``runs/signoff.csv``.

What failed
-----------

``eco-change-fault`` failed at its first step: it still removed the reconnection of a register of the
deferred reservation change, which this change does not reconnect, so its own count test stopped it.
The next commit names lane 1's ``mb_pairs[3]`` instead, and on W16's change (the same ``change.tcl``, by
sha256) the check fails as it must::

    logic change: FAIL endpoint u_core.gen_lane[1].u_lane.mb_pairs[3]$_DFFE_PN0P_/D differs from the patched synthesis

``eco-frozen-figures`` failed on the core and shift clock skew::

    compare: FAIL func slow core_clk: skew 0.480 ns, frozen 0.454 ns
    compare: FAIL shift slow core_clk: skew 0.480 ns, frozen 0.454 ns
    compare: ok   transmit window setup +0.036 ns at the slow corner, frozen +0.036 ns
    compare: ok   hold buffers 832 (0.97%), frozen 832 (0.97%), limit 8.0%

The registers of lane 1's and lane 2's totals gates take their clock up to 43 ps later, and the latest
arrival rose from 2.750 to 2.777 ns. It is listed in ``tb/pending``; the requirement of 0.6 ns holds. The
cause is the ECO's new wires coupling to those gates' branch nets, as ``w17-release-1-3.rst`` shows; the
15 clock nets whose DEF wiring differs from R20's changed by jogs only.

The breach fault and the read-back
----------------------------------

``make eco-breach-fault`` ran the patched basic run on the release RTL and on the patched RTL with either
half of the mend taken out::

    eco breach: basic run on rtl
    BENCH FAIL no progress for 200 us in command 783 (60000000): 774 words sent, 492 received, next record 5 of segment 1
    eco breach: basic run on build/eco/breach_fault/rtl_without_block_end
    BENCH FAIL no progress for 200 us in command 783 (60000000): 774 words sent, 492 received, next record 5 of segment 1
    eco breach: basic run on build/eco/breach_fault/rtl_without_pair_count
    BENCH FAIL no progress for 200 us in command 1981 (60000000): 1968 words sent, 1271 received, next record 40 of segment 1

On the patched RTL all 12 runs pass in both simulators and in the sign-off's bench, gate-level and mutant
groups. The hand-off read-back passed at both levels with the new constraints, and failed on plain copies::

    readback: FAIL func slow setup: worst slack -1.2935 ns, sign-off +0.0021 ns, difference -1.2956 ns, tolerance 0.005 ns

Not checked: the breach sections run with ``tx_ready`` high, one seed and no soft reset near a breach, and
the mend was simulated at three lanes only (the lane code is shared by every lane count from 3 to 5, whose
elaboration was linted).
