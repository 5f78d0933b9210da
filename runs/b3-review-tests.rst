B3: testbench with the review's cases
=====================================

B3 ran the twelve testbench runs on commit fb3658d, which adds committed tests for the second design review:
the 384-then-130 macroblock pattern in the alternating run, a transmit-path reset while a kept
macroblock's tail is in the set the lanes have just left, a receive-path reset with an open macroblock and
an idle host, and a run that packs 80 blocks ending inside a word next to one-pair blocks. All twelve runs
passed in Verilator and in the four-state simulator::

    bench verilator  case=workload,seed=1         BENCH PASS FIGURE rx_throughput_pct 100 FIGURE cycles 49475
    bench verilator  case=alternating,seed=1      BENCH PASS FIGURE pattern_rx_throughput_pct 98 FIGURE cycles 97951

The pattern reaches 98% of the receive rate over 60 pairs once the input FIFO has filled, about 605 core
cycles a pair against 593 of receive time. It is not part of the locked goal, which the workload meets.

The mutant check on the same draw caught 28 of 30 (one more proved equivalent) and 19 of 20 in control
logic. Three survivors remain, and none changes the ports' output in functional use:

- lane 1's set pointer cleared to 1 at a core-path reset: the first header after every such reset goes to
  set 1, so both reset values lead to the same state;
- the test pin of one weight word's clock gate stuck at 0: it matters only in scan shift or while the
  weight flops are held by their asynchronous reset;
- the selector's choice of the newer macroblock stuck on: records are still reserved, written and
  published in order, so only the cycle in which a record completes moves, and the interface does not
  bound that.
