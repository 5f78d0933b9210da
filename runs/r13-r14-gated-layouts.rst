R13 and R14: the first layouts of the gated design
==================================================

R13 is ``make flow-final`` of the gated RTL at commit 5a26f07, with the clock tree step that takes
placement's buffers off ``test_mode`` before its repeated tree in the working tree; commit 3f46cb8 then
committed that step together with a first way of hanging the transmit gates, which R13 did not have. R14 ran
the clock tree stage onward from R13's placement with the transmit gates of commit 81aae46. Both sized the core from the cells again, which gave a die of
2417.0 um where the frozen outline has 2413.0 um; commit 0d3b26b keeps the frozen core since.

Clock trees
-----------

The transmit tree is built by hand from its registers' places and knows nothing of the gates below it. In
R13 the five transmit gates hung on a tap of that tree with the tree builder's branch below them, 0.64 ns
deep, and their registers arrived 0.45 ns after the rest. The transmit skew and, through it, the shift skew
failed the clock check::

    clocks: FAIL func slow tx_clk: skew 0.624 ns over 211 flops and 1 SRAM pins at their active edges, from u_core.u_tx.u_write_pointer_sync.meta[4]$_DFF_PN0_/CLK to u_core.u_tx.captured[17]$_DFF_PN0_/CLK, limit 0.6 ns
    clocks: FAIL shift slow core_clk: skew 0.645 ns over 8620 flops and 10 SRAM pins at their active edges, from u_core.gen_lane[2].u_lane.u_bank1.u_macro/A_CLK to u_core.u_tx.captured[17]$_DFF_PN0_/CLK, limit 0.6 ns

R14 drove each transmit gate's 24 registers from one ``sg13g2_buf_8`` (0.48 ns below the gate) and left the
gates on the mux output, where they sat at 0.69 ns and their registers met the rest at about 1.2 ns. The
clock check passed, but the gates' wires slowed the mux that also feeds the transmit output registers, and
the outputs missed setup::

    func_slow  setup tx_clk     WNS   -0.011 ns  TNS     -0.047 ns      7 failing

Commit 11b5463 hangs the gates on the output of the transmit tree's root buffer instead, which leaves the
mux's load as in release 1.1.

=========================== ================ ================ ================
Skew at the slow corner     R12 (1.1)        R13              R14
=========================== ================ ================ ================
core                        0.291            0.370            0.367
receive                     0.346            0.334            0.338
transmit                    0.136            0.624            0.247
SPI                         0.163            0.078            0.096
shift                       0.386            0.645            0.437
transmit setup / hold (ns)  +0.044 / +0.043  +0.041 / +0.039  -0.011 / +0.057
=========================== ================ ================ ================

Every gate is listed in the clock report with its fanout, arrival and enable check. On R13 the worst enable
check is 2.510 ns of setup at ``u_core.gen_lane[1].u_lane.u_clock_gate_totals`` and 0.142 ns of hold at the
fast corner at ``u_core.u_tx.u_clock_gate_captured``.

Power
-----

``make power-traffic`` and ``make power-idle`` on R13, at the typical corner:

================= ============ ============ ============ ============
Part (mW)         R12 traffic  R13 traffic  R12 idle     R13 idle
================= ============ ============ ============ ============
clock network     15.50        23.14        15.53        4.81
registers         39.03        25.72        37.32        2.85
logic             9.18         8.96         0.59         0.28
SRAMs             14.92        14.92        0.00         0.00
pads              30.68        30.65        0.02         0.02
total             109.31       103.38       53.46        7.97
================= ============ ============ ============ ============

Idle came out 6.2 mW under the expected 14.20 mW, because the shared part of the trees fell from 6.58 to
1.81 mW once the gates took over most of their sinks. Traffic came out 12.8 mW over the expected 90.55 mW, a
finding: the tree builder had made all 1,519 buffers below the gates ``sg13g2_buf_16``, which drew 17.7 mW
under traffic, where the whole free-running tree of R12 drew 10.3 mW in its leaves, mostly ``sg13g2_buf_4``.
Commit b4b158c gives the gated branches ``sg13g2_buf_4`` alone. The IR drop under traffic on R13 is 0.73% on
VDD and 0.66% on VSS.
