W12: the whole sign-off of the gated design
===========================================

W12 is ``make signoff`` from a fresh clone of the repository at commit 67c334f, with
``SIGNOFF_ARGS="-j 8 --record"``: the layout on eight threads, the clock report, the hand-off views, the
sign-off command with eight jobs, the read-back of the views and the project's own checks. It built the
layout R16 (final DEF sha256 6c085a26c3ccdb2e). R16 repeats R15, the layout of W11 (commit 1fa1edb), but for
the two hold cells that the ECO stage of commit 67c334f resized::

    eco: u_core.u_tx.tx_data[20]$_DFFE_PN0P_/D    setup -0.078 ns, hold +0.510 ns, 0 hold cells at the pin, 18 ahead
    eco: u_core.u_tx.tx_data[20]$_DFFE_PN0P_/D    hold16418 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1: setup +0.255 ns, hold +0.510 ns
    eco: u_core.u_tx.tx_data[22]$_DFFE_PN0P_/D    hold16911 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1: setup +0.180 ns, hold +1.013 ns

Verdict
-------

The first three steps passed::

    === check layout passed in 1430 s
    === check clock-report passed in 23 s
    === check handoff passed in 15 s

The sign-off command's groups, in the order they ended, when the run was stopped in its DRC decks::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        18 of 18 items passed, 48 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 120 s
    PASS  grid         11 of 11 items passed, 125 s
    PASS  crossings    8 of 8 items passed, 166 s
    PASS  macros       11 of 11 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 204 s
    FAIL  electrical   13 of 19 items passed, 204 s
        fail fanout/func/slow_1p08V_125C: 58 pins over; worst clock_gate_buffer_1415/X 19 (at most 8), clock_gate_buffer_1366/X 18 (at most 8)
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  corners      12 of 12 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  exceptions   3 of 3 items passed, 370 s
    PASS  constrained  19 of 19 items passed, 370 s
    PASS  clocks       16 of 16 items passed, 370 s
    PASS  sdc          25 of 25 items passed, 371 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  routing      6 of 6 items passed, 769 s
    PASS  power        6 of 6 items passed, 799 s
    PASS  ir           2 of 2 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1411 s
    PASS  rtl          7 of 7 items passed, 1469 s
    PASS  lvs          23 of 23 items passed, 2558 s

The DRC decks that had ended found no marker but the 924 ``Pad.fR`` markers inside the kit's pad
cells, which the sign-off does not count; one deck of extra rules was still running.

The own checks after the sign-off command did not run in W12. ``make test`` on commit d475486 ran the
wake-up testbench and its planted faults, equivalence, scan shift, the four-state reset check and the
pad list, all passing; the coupling check and the glitch thresholds were run by hand on R16 and R18 as
above, and the power on R15 and R18.

Two faults stop W12 from being the release run:

- The sign-off's electrical group fails on fanout in both modes at every corner: 58 buffers of the gated
  branches drive more than 8 pins (``clock_gate_buffer_1415/X`` 19, ``clock_gate_buffer_1366/X`` 18). The
  tree builder, given ``sg13g2_buf_4`` alone for the branches, left small branches on their one buffer.
- The own coupling check fails: the layout tool names ``test_mode_1280_net`` at 0.64 of the supply at global
  route and 0.69 on the final layout. The net runs 1,059 um on Metal4 and Metal5 from one ``sg13g2_buf_8``
  to 10 gate test pins, the reset and select muxes' test nets among them; the ``test_mode`` tree grouped
  pins within 300 um and fed each group from the last repeater of its chain, one step short of the group.
  The same check on R16, run by hand, gave::

      noise table: FAIL test_mode_1280_net is named at global_route, 0.64 of the supply
      noise table: FAIL test_mode_1280_net is named at final, 0.69 of the supply

Commit d475486 splits every branch net that the tree builder leaves over 8 pins, keeps the taps of the
SRAM pins and far sinks off nets that already drive 8, groups the ``test_mode`` pins within 150 um and ends
each chain with a repeater at the group's centre. R18 ran its clock tree stage onward on W12's placement:

::

    noise nets: 8686 set and reset pins, 7 mux select pins, 192 of 192 clock gate test pins
    noise table: worst coupled share 0.607 on test_mode_1541_net, limit 0.35 of the supply
    noise table: ok   all 2016 reset and select nets under 0.35 of the supply by their couplings, and none named by the layout tool
    PASS  electrical   19 of 19 items passed, 162 s
    PASS  slack        36 of 36 items passed, 162 s

The ``test_mode`` tree of R18 has 307 dont-touch buffers, against 106 in R16. Its clock report gives, skew /
insertion in ns at the sampling edge at the slow corner: core 0.450 / 2.753, receive 0.377 / 1.898,
transmit 0.255 / 1.162, SPI 0.008 / 1.137, shift 0.450 / 2.753, against 0.413, 0.336, 0.243, 0.007 and
0.416 ns of skew in R16: splitting 58 branch nets added a level to those branches. Every skew stays under the
requirement's 0.6 ns and at or under the 0.45 ns of release 1.1. The worst enable check of R18 keeps
3.542 ns of setup at the slow corner and 0.231 ns of hold at the fast corner. ``make power-traffic`` and
``make power-idle`` on R18 gave 93.53 mW under traffic and 7.87 mW at idle at the typical corner. R18 ran no
GDS, DRC or LVS.

Figures
-------

Clock report of R16, skew / insertion in ns at the sampling edge (slow corner): core 0.413 / 2.723,
receive 0.336 / 1.866, transmit 0.243 / 1.140, SPI 0.007 / 1.126, shift 0.416 / 2.727; every skew under
0.45 ns at every corner. Every one of the 192 gates is listed with its enable check; the worst is 3.445 ns of
setup at the slow corner (``u_core.u_select.gen_queue[1]``) and 0.253 ns of hold at the fast corner. Hold
buffers: 755 cells, 0.92%. Transmit window: 41 ps of setup at the slow corner, 35 ps of hold at the fast
corner. The power, IR and current density figures were measured on R15 (integration notes).

Runs W9 and R17
---------------

W9 (commit 11b5463) was stopped at its clock tree stage. Eight weight matrix gates lay a little beyond the
far-sink reach of the receive tree and were hung like far registers, level with the flops, so their
registers came 0.7 ns after the rest (receive skew 0.932 ns, shift skew 1.044 ns on the placement's
estimates). Commit fdadb7d keeps gates on their trees. R17 built every gate's branch by place instead of by
the tree builder, to keep the branches at ``sg13g2_buf_4`` and 8 pins; on W12's placement its clock tree
stage gave a core skew of 0.507 ns and a shift skew of 0.540 ns on the placement's estimates, against 0.390
and 0.392 ns for the tree builder's branches with the split of commit d475486 (R18), so it was stopped and
not committed.
