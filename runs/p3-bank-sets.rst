P3 and B2: bank sets that hold several macroblocks
==================================================

Run B1 left the workload at 84% of the receive rate, because a bank set held one macroblock and the lanes
waited for a set at almost every short macroblock. In commit 38e421b a set holds several macroblocks: the
lanes write consecutive addresses across macroblocks and move to the other set at a header once it is
free, the selector queues up to seven macroblock descriptors, a trace may read a set in any cycle in which
the lanes do not write it, and the packer writes each record header together with its first pair.

B2 ran the twelve testbench runs on commit 38e421b, all passing in Verilator and in the four-state
simulator::

    bench verilator  case=workload,seed=1         BENCH PASS FIGURE rx_throughput_pct 100 FIGURE cycles 49544

=============================================== ========== ==========
Workload section                                B1         B2
=============================================== ========== ==========
dense                                           100%       100%
sparse, one coefficient a block                 70%        100%
alternating dense and sparse (DR-01)            94%        100%
bursts of N = 2 and N = 4 (DR-03)               41%        100%
=============================================== ========== ==========

P3 took the same commit through detailed placement.

========================== ================ ================
Figure                     P2 (8825f6e)     P3 (38e421b)
========================== ================ ================
Standard cells             49,354           54,296
Registers                  7,467            8,488
Core                       1646.9 um        1702.1 um
Die                        2349 um          2405 um
Utilization after place    54.7%            54.8%
WNS core_clk, func         +1.010 ns        +0.909 ns
WNS core_clk, shift        +0.337 ns        +3.653 ns
Hold WNS core_clk          -0.612 ns        -0.668 ns
========================== ================ ================

The descriptor queue and the wider packer cost about 5,000 cells. Setup still meets every clock with ideal
clocks after placement. Hold is left to the clock tree, as in P2.

An independent review of the change then found faults that the workload does not reach (the design review
table, rows R3-1 to R3-5): a 384-coefficient macroblock followed by a 130-coefficient one still stalls the
lanes, the transmit-path reset is not defined for a set that holds several macroblocks, and a receive-path
reset with an idle host can hold back the last word of a traced record.
