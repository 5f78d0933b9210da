Q2, G1, G2: power of release 1.1 by unit and part, and the load duty that chose the clock gates
===============================================================================================

Release 1.1 draws 53.46 mW at idle, 37.32 mW of it in registers and 15.53 mW in the clock network. Before any
gate was written, these runs measured where that power goes and how often each register changes.

Q2: release 1.1 by unit and part
--------------------------------

Q2 rebuilt R12 from a clean checkout of commit 7697790 with ``make flow-final``. Its final DEF is R12's byte
for byte (sha256 e33aaa3106b031f7). ``make power-traffic`` and ``make power-idle`` then ran the sign-off's
power and ir groups on it and repeated W6's figures exactly::

    traffic: total 109.31 mW, clock network 15.498, registers 39.025, combinational logic 9.180, SRAMs 14.918, pads 30.683
    idle:    total  53.46 mW, clock network 15.531, registers 37.316, combinational logic 0.592, SRAMs 0.002, pads 0.018

``scripts/power_breakdown.py`` (commit 3e9c910, extended in 5a26f07) summed the sign-off's per-instance tables
by unit and part. Its parts add up to the sign-off's own figures in both windows, to the third decimal. The
table by unit is in the specification (Power, Power by unit and part). At idle the selector draws 8.10 mW,
the four stages of the three lanes 18.46 mW, the packer 10.51 mW and the shared part of the trees 6.58 mW.

The per-instance table shows that the power group counts the gated clocks. The 1,024 flops of the weight
matrices sit behind 64 gates that no SPI write opens in either window:

=============================================== ======= =========== ===============
Flops                                           Count   Idle (mW)   Each (uW)
=============================================== ======= =========== ===============
``sg13g2_sdfrbpq_1`` of the weight matrices     1,024   0.001       0.001
other ``sg13g2_sdfrbpq_1``                      7,460   36.498      4.893
``sg13g2_sdfrbpq_2``                            128     0.667       5.210
``sg13g2_slgcp_1``                              64      0.096       1.504
=============================================== ======= =========== ===============

G1 and G2: load duty
--------------------

``make duty`` (``scripts/register_duty.py``) lists every flop of ``trq_core`` by the register that drives it,
from the RTL as Yosys reads it, runs the workload in Verilator with a trace from 230 us, and counts for each
register the share of its clock's edges at which its value changes, and for each gate the share at which it
opens, in the traffic window (231,625 to 424,227 ns) and the idle window (427,677 to 447,676 ns).

G1 ran on the ungated RTL of commit babdd97 with the first version of the script (commit c660ca4). It chose
the groups: the selector changes in 6% of traffic cycles, the packer's field queue in 35%, the lanes'
coefficient stages in 55 to 73% and the dequantizer in 76%, and nothing changes at idle except the packer's
requantizer, whose stages followed the selector's outputs in 91% of idle cycles. G2 ran on the gated RTL of
commit 26f898e with the script of commit 5a26f07, and its table by unit is in the specification (Clock
gating): 8,056 of 8,673 flops behind 191 gates, clocked in 50.8% of traffic edges and 7.5% of idle edges,
flop-weighted.

Expected power
--------------

``scripts/power_estimate.py`` took Q2's per-instance power and G2's duty, before any layout of the gated
design::

    estimate: leaf clock power 0.955 uW a flop (8.22 mW over 8612 flops)
    estimate: 584 gated registers, 6715 of the layout's flops matched to them, 0 registers without a flop in the layout
    estimate: traffic: 109.31 mW measured ungated, 19.19 mW saved by 6715 gated flops, 0.43 mW added by 128 gates, 90.55 mW expected
    estimate: idle: 53.46 mW measured ungated, 39.58 mW saved by 6715 gated flops, 0.32 mW added by 128 gates, 14.20 mW expected

Not run or not counted: Q2 did not repeat the fast corner or the current density, which W6 gave. The
estimate takes the shared part of the trees and the data and logic power as in release 1.1, and gives each
gate's branch the leaf power of the free-running tree; how far the layouts moved from it is in the record of
R13 and R14.
