B1: testbench on the first RTL
==============================

All twelve runs of the testbench passed in Verilator and in the four-state simulator on commit 8825f6e,
and the sign-off groups lock, design, bench, coverage and mutants passed. The sustained workload reached
only 84% of the receive rate against the goal of 100%::

    PASS  bench        18 of 18 items passed, 27 s
    figures: bench_rx_throughput_pct=84 bench_cycles=53827

The testbench's sections of the workload, measured at the ports:

================================================ =============
Section                                          Receive rate
================================================ =============
dense macroblocks (N about 200)                  100%
sparse, one coefficient in each block (N = 6)    70%
alternating dense and sparse (DR-01)             94%
bursts of N = 2 and N = 4 (DR-03)                41%
================================================ =============

While the host was stalled, the transmit port was idle about half the time, so the core was the limit.
A bank set holds one macroblock and is free again only after the lanes' pipeline has finished it, its
record has been reserved and its trace has ended. That is many more cycles than a short macroblock takes
to arrive, so with two sets the lanes wait for a set at almost every header of a short macroblock.

Fix. A bank set is to hold several macroblocks: the lanes keep writing one set while the other is traced,
and move over at a header once the other set is free. This is in work and has not landed. Until then the
throughput goal stands in the pending list with its figure of 84%.

Mutant survivors of the same run (the bars were met, 26 of 30 and 14 of 20 being needed), each still to
get a better test: a distortion product bit of levels of 512 and more, the top weight bit of one
non-intra matrix entry, the matrix clock gate's test enable, the test-mode select of the transmit clock
mux, and the reset of the transmit flush synchronizer.
