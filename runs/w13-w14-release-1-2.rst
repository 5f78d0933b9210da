W13 and W14: the release runs of release 1.2
=============================================

W13 and W14 are ``make signoff`` from fresh clones of the repository, each with
``SIGNOFF_ARGS="-j 8 --record"``: the layout on eight threads, the clock report, the hand-off views, the
sign-off command with eight jobs, the read-back of the views and the project's own checks. R20 lies between
them: the flow of commit 8638f23 from W13's clock tree stage onward.

W13: commit 9da5f86, layout R19
-------------------------------

W13 built the layout R19 (final DEF sha256 52d410c15702dcb1) and ran to its end. The sign-off command gave
SIGNOFF PASS in 5,195 s::

    PASS  lvs          23 of 23 items passed, 2295 s
    PASS  drc          3 of 3 items passed, 5176 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed::

    31 passed, 0 failed, 0 listed misses

Its figures: 93.53 mW under traffic and 7.87 mW at idle at the typical corner, 114.23 mW under traffic at the
fast corner; IR drop under traffic 0.635% (VDD) and 0.602% (VSS) at the fast corner; the coupling check
judged 2,016 nets and named none (RG-02); skew at the sampling edge at the slow corner 0.450 ns in the core
and shift clocks (0.449977 ns, the core tree's flops from 2.434724 to 2.884701 ns), receive 0.377, transmit
0.255, SPI 0.008 ns; 833 hold buffers, 0.97% of the standard-cell area.

W13 is not the release run, for its transmit window. The flow's timing on the sign-off's extraction, worst
over the 25 transmit outputs::

    setup at the slow corner  +0.015 ns  tx_data[11]   (release 1.1: +0.044 ns)
    hold at the fast corner   +0.039 ns  tx_data[14]   (release 1.1: +0.043 ns)

The sign-off's own slack figures agree (``setup_slack_ns`` 0.015624, ``hold_slack_ns`` 0.038593). The cause,
read from every output's path on R19 against W12's layout R16 (commit 67c334f): the data paths, from the
register's clock pin through its pad buffer to the pad, are the same within 3 ps, but the clock reaches the
registers later. On the global routes both layouts levelled the branch's two edges only while they lay
0.07 ns apart or more, and both left them 0.045 ns apart (east 1.360 ns, north 1.315 ns with its 0.08 ns
offset in R19; 1.352 and 1.309 ns in R16), then delayed the root by an ``sg13g2_buf_8``, whose smallest step
is 0.07 ns. Once extracted, the east edge's registers sat at 1.372 ns at the slow corner in R19 against 1.349
ns in R16, and the north edge's lowest leaf (``tx_data[14]`` to ``[16]``) at 1.302 ns against 1.285 ns. The
window of each output, setup plus hold, stayed between 0.09 and 0.15 ns; the branch sat in it 20 ps late on
the east edge. R16's hold side (35 ps) was the same branch 20 ps earlier.

R20: the branch levelled again, from W13's clock tree
------------------------------------------------------

Commit 8638f23 levels the two edges once on the global routes when they lie 0.03 ns apart or more, with a
cell sized among six to bring them nearest, and levels the branch again in the ECO stage on the sign-off's
extraction, by resizing its buffers (specification, Clock trees). R20 ran the flow of that commit on W13's
clock tree database, whose stage that commit does not change, up to the final timing::

    global route: transmit output registers at 1.268 ns, east edge 1.288 ns, north edge 1.243 ns with its offset
    global route: sg13g2_buf_16          ahead of tx_port_north_1873, east edge 1.290 ns, north edge 1.340 ns
    global route: sg13g2_buf_8           ahead of tx_port_north_1873, east edge 1.288 ns, north edge 1.345 ns
    global route: sg13g2_buf_4           ahead of tx_port_north_1873, east edge 1.286 ns, north edge 1.394 ns
    global route: sg13g2_buf_16 ahead of tx_port_north_1873
    global route: transmit output registers at 1.313 ns, east edge 1.291 ns, north edge 1.341 ns with its offset
    eco: transmit window +0.004 ns over 25 outputs, 11 branch buffers
    eco: transmit window +0.025 ns (next +0.028 ns) with tx_port_leaf_1870 from sg13g2_buf_8 to sg13g2_buf_16
    eco: transmit window +0.028 ns (next +0.035 ns) with tx_port_leaf_1871 from sg13g2_buf_8 to sg13g2_buf_16
    eco: transmit window +0.028 ns after 5 branch buffers resized

The mean arrival then lay after the target, so no cell went ahead of the root. On the final layout the
transmit outputs kept 0.036 ns of setup at the slow corner (``tx_data[21]``) and 0.054 ns of hold at the
fast corner (``tx_data[6]``). Two runs tried other ways first and were not kept. F3 ran the ECO stage alone on W13's routed layout and
its sign-off extraction, three times: resizing the branch's buffers to raise the worst output's window alone
stopped at 0.026 ns, since no one buffer moves the whole east edge; raising the worst output, then the next,
also stopped at 0.026 ns after four east leaves went to ``sg13g2_buf_16``; and taking the cell ahead of the root
out and sizing the branch without it read 0.029 ns in its trials, but 0.017 ns of hold on the north edge once
the cell was gone, because the trials timed the root's new input on estimated wires. F4 ran from W13's clock
tree with an ``sg13g2_buf_8`` north edge buffer in place of a levelling cell: it levelled the edges at the slow
corner on the global routes (east 1.287 ns, north 1.285 ns) but not at the fast corner, where the north edge's
outputs kept 0.027 to 0.030 ns of hold in the ECO stage's timing; its final views were not read.

What still limits the setup side: the north edge's last leaf (``tx_data[21]`` to ``[23]`` and
``tx_valid``) reaches its registers at 1.344 ns at the slow corner, 0.035 ns after the east edge's first
(``tx_data[0]``, 1.309 ns), and those registers' outputs take 0.376 ns to their pad buffers against 0.357 ns
for ``tx_data[0]``. Its leaf is already an ``sg13g2_buf_16``, behind the north edge's levelling cell, so
resizing can take it no earlier; the cell's smallest step, about 0.1 ns at the slow corner, is twice the
gap it levels.

W14: commit 8638f23, layout R20
-------------------------------

W14 built the layout R20 again: its final DEF is byte for byte that of R20 (sha256 5003e3890b4134f7), and its
ECO stage made the same five branch changes. The sign-off command gave SIGNOFF PASS in 5,150 s::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  bench        18 of 18 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  grid         11 of 11 items passed, 225 s
    PASS  crossings    8 of 8 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  macros       11 of 11 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  electrical   19 of 19 items passed, 324 s
    PASS  slack        36 of 36 items passed, 350 s
    PASS  corners      12 of 12 items passed, 352 s
    PASS  clocks       16 of 16 items passed, 513 s
    PASS  constrained  19 of 19 items passed, 513 s
    PASS  exceptions   3 of 3 items passed, 513 s
    PASS  sdc          25 of 25 items passed, 514 s
    PASS  gatesim      24 of 24 items passed, 654 s
    PASS  routing      6 of 6 items passed, 866 s
    PASS  power        6 of 6 items passed, 868 s
    PASS  ir           2 of 2 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  rtl          7 of 7 items passed, 1609 s
    PASS  lvs          23 of 23 items passed, 2421 s
    PASS  drc          3 of 3 items passed, 5135 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed::

    31 passed, 0 failed, 0 listed misses

W14 ran for about 160 minutes. Its figures, the release's:

- Timing, the sign-off's: worst setup +0.035 ns and worst hold +0.053 ns, both at the transmit outputs. The
  flow's timing on the sign-off's extraction: setup +0.036 ns at the slow corner (``tx_data[21]``), hold
  +0.054 ns at the fast corner (``tx_data[6]``); receive port setup +0.573 ns (``rx_data[20]``), hold +1.593
  ns (``rx_data[7]``); shift mode setup +0.893 ns, hold +0.068 ns.
- Power at the typical corner: 93.56 mW under traffic, 7.90 mW at idle; 114.26 mW under traffic at
  the fast corner. IR drop under traffic: VDD 0.62% (7.48 mV), VSS 0.60% (7.14 mV). Current density: worst use 33.1% of
  the limit at the typical corner and 37.1% at the fast corner, over 760,607 segments and vias.
- Clocks at the sampling edge, slow corner: skew core 0.454, receive 0.373, transmit 0.217, SPI 0.011, shift
  0.454 ns; insertion core 2.750, receive 1.895, transmit 1.161, SPI 1.139, shift 2.750 ns. The core and
  shift skew runs from the SRAM clock pin of lane 2's bank 1 (2.428 ns, 6.5 ps earlier than in R19) to the
  broadcast unit's fetch registers (2.882 ns). Enable checks: worst setup 3.494 ns (slow corner), worst hold
  0.233 ns (fast corner).
- 832 hold buffers, 0.97% of the standard-cell area (10,747 of 1,108,987 um2); 55,658 cells, 8,620
  registers, 192 clock gates.
- The coupling check judged 2,016 nets, all 192 gate test pins among them, and named none (RG-02).
- Mutants: 27 of 30 and 19 of 20 caught; survivors 5, 15, 29 and 106, as in W12.

Left as it is in commit 8638f23: the global route stage sizes a levelling cell by routing each size again,
while the cell ahead of the root is still sized on the routes of its first size, two ways of the same step;
and ``delay_ahead`` picks an ``sg13g2_buf_16`` for a gap under 0.07 ns, which now sets only the first size of the
root's cell, since the levelling cell is swept over every size and placed by the width of the largest. Making
them one would change the flow after its release run, and no layout run was left to show it.
