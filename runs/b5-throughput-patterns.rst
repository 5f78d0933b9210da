B5: the burst and one-coefficient patterns
==========================================

B5 ran the testbench on commit 448d373, which adds a run for each of the two patterns that the
specification (Throughput) derives below the receive rate. Each sends more traffic than the input FIFO
absorbs at the full rate, opens its throughput window only after that, and checks every record against the
reference model. All twelve runs pass in Verilator and in the four-state simulator with the same figures::

    bench verilator  case=burst,seed=1    BENCH PASS FIGURE pattern_burst_rx_throughput_pct 84 FIGURE cycles 23559
    bench verilator  case=short,seed=1    BENCH PASS FIGURE pattern_short_rx_throughput_pct 76 FIGURE cycles 10615
      36403.7 ns  rx_almost_full holds the host for the first time, after 2558 words
     192693.7 ns  throughput window closes: 11301 words in 13339 rx_clk cycles
      29963.7 ns  rx_almost_full holds the host for the first time, after 1914 words
      83303.7 ns  throughput window closes: 3001 words in 3913 rx_clk cycles

Both patterns run below their derived rates:

================================================= ============ ========== =================== ================
Pattern (run)                                     Derived      Measured   Absorbed at the     Measured
                                                  rate         rate (B5)  full rate, derived  (B5)
================================================= ============ ========== =================== ================
384 coefficients, then sixty macroblocks of 2,    86%          84%        4 sequences         4.5 sequences
half survival (``+case=burst``, 20 sequences)                                                 (2,558 words)
1 coefficient that no lane codes                  about 80%    76%        about 1,000         957
(``+case=short``, 1,500 macroblocks)
================================================= ============ ========== =================== ================

A 1-coefficient macroblock is only at half survival or below when its coefficient is dropped, so the short
run's records are bare 25-bit headers, which the transmit port keeps pace with.

Cause
-----

The counts below come from a monitor module in the build folder that instantiates the testbench and reads
the selector's and the broadcast unit's signals over each window. It is not one of the project's checks
and is not committed::

    short: 4500 core cycles, 1500 macroblocks (3.000 cycles each), grants 3 cycles apart for 1499 of 1500
           descriptors in use: 7 for 3000 cycles, 6 for 1500; header held 1500 cycles
    burst: 15339 core cycles, 1220 macroblocks, 767 cycles a sequence
           header held for a descriptor 3953 cycles, 3808 of them while the dense macroblock holds its own
           dense macroblock: grant to trace end 200.4 cycles

One-coefficient stream. The selector reserves one record every three core cycles, where the specification
counted two. In the cycle of a grant, its choice of the next record to request is still the oldest waiting
context, which is the one just granted, so no request is made and the next one follows a cycle later. The
packer could grant again a cycle earlier. A descriptor therefore comes free every three cycles, and every
header finds all seven in use and waits for it, which gives 2.3 / 3.0 = 76.7% of the receive rate.

Burst. The lanes stand 201 core cycles a sequence waiting for a descriptor. Of these, 190 fall while the
dense macroblock's 192 reads keep its descriptor (about 200 cycles after its grant) and six short ones
hold the rest, which matches the derivation. The other 11 follow, because the short macroblocks queued
behind the dense one are reserved at one every three cycles. 767 cycles a sequence against the 650 of its
565 words at the full receive rate give 84.7%.

The RTL is frozen, so neither is fixed. Each window now requires its measured figure (84 and 76), so that a
slower reservation or descriptor release fails the run. With each minimum raised by one in a copy of the
case, the run fails as it must::

    BENCH FAIL pattern_burst_rx_throughput_pct is 84, below its minimum of 85
    BENCH FAIL pattern_short_rx_throughput_pct is 76, below its minimum of 77

Joined runs
-----------

The sign-off allows twelve runs, so four former runs became two. The small run's traffic runs as a section
of the sparse run, and the abandon run's as a section of the overflow run. Each section starts after the
host run's traffic has drained, from the former run's seed, with the same register settings. The joined
stimulus equals the two former runs' commands in order, and the expected records equal their records in
order, so every record, STATUS read and interrupt check is still made. The cycle counts become 14007
(sparse, from 7011 and 7356) and 13939 (overflow, from 7686 and 6589).

The workload run also marks its traffic, from ``traffic_start_ns`` 231625 to ``traffic_end_ns`` 424227, and
ends with an idle section from ``idle_start_ns`` 427677 to ``idle_end_ns`` 447676. There every clock runs,
``spi_sclk`` toggles at 10 MHz with ``spi_cs_n`` high, ``rx_data`` is held still and nothing is sent. Its
records and its 100% window are unchanged, and its cycle count grows from 49475 to 51798.

Run times
---------

Each run was timed alone, three times in each of two sessions, and the fastest is given (wall time in
seconds, with the process start). Other work kept the machine at a load of about 10 on 15 cores, so single
runs vary by up to 40%.

================ ============== ============== ================ ================
Run              Verilator      Verilator      Four-state       Four-state
                 before         after          before           after
================ ============== ============== ================ ================
workload         0.84           0.81           1.46             1.08
basic            0.07           0.07           0.23             0.19
spi              1.12           1.11           1.46             1.34
resets           0.68           0.71           0.88             0.99
backpressure     0.64           0.64           0.83             0.90
overflow         0.14           0.22           0.31             0.52
alternating      1.99           1.84           1.76             1.72
burst            (none)         0.40           (none)           0.65
short            (none)         0.18           (none)           0.43
sparse           0.13           0.24           0.37             0.52
small            0.14           (joined)       0.45             (joined)
abandon          0.12           (joined)       0.30             (joined)
merging          1.08           1.07           1.16             1.21
test_mode        0.04           0.04           0.17             0.21
total            6.99           7.33           9.38             9.76
================ ============== ============== ================ ================

The sign-off's groups, run with ``--only lock,design,bench,mutants,coverage -j 4`` on the same commit, pass,
with the lock group not applicable in that working copy::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 246 s
    figures: bench_traffic_start_ns=2.3162e+05 bench_rx_throughput_pct=100 bench_traffic_end_ns=4.2423e+05
             bench_idle_start_ns=4.2768e+05 bench_idle_end_ns=4.4768e+05 bench_cycles=51798
             bench_pattern_rx_throughput_pct=98 bench_mixed_rx_throughput_pct=100
             bench_pattern_burst_rx_throughput_pct=84 bench_pattern_short_rx_throughput_pct=76

The bench group's simulation time is 6.7 s (``rtl_simulation_s``) against the 40 s allowed. Mutants stay at
28 of 30 caught (2 equivalent) and 20 of 20 in control logic, with the same survivors 22 and 31, and
coverage at 99.725% of lines and 99.334% of branches, as in run W4.

Not checked
-----------

The gatesim group, which repeats every run on the netlists, was not run. The new windows use one seed each,
and the short run sends only dropped coefficients, so a stream of coded 1-coefficient macroblocks, which
the transmit port limits, is not measured. The design review still names the small run in its rows DR-03
and R3-3, whose traffic now runs in the sparse run.
