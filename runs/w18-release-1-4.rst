B8, V8 and W18: the flushes' start, and the release run of release 1.4
=======================================================================

B8: reset races on the patched copy
-----------------------------------

A core-path reset whose CONTROL write reached the registers in the cycle in which a receive-path or
transmit-path reset's flush released never ended: STATUS read 0x0002 for good, ``rx_almost_full`` stayed
high and the core datapath stayed cleared. The release's flush counted as open in that cycle, so the
core-path reset set both core owners; the releasing flush ignored the start and ended, its done cleared the
core owner that it never served, and the other flush held for ever on a settle that could not come. Commit
07a779f makes a flush open only while it is idle or holds and does not release, on both FIFOs, so that any
reset started then begins once the flush has ended.

B8 ran the patched testbench of that commit in Verilator in the working tree, on the patched RTL (the
mended flush) and on the patched RTL with the release's ``trq_flush.sv``. The bench's new command sweeps a
core-path write over the end of a receive-path or transmit-path reset: it slows that path's clock to 173
core periods as simulated (1504.408 ns), starts each step at a rising edge of that clock and the next one
of ``core_clk``, writes the path's CONTROL bit, waits, writes the core-path bit, and reads STATUS until it
is 0, eight reads at most, then waits for ``rx_almost_full`` to fall.

First, a probe case swept the core-path frame over more than one period of the slow clock, from 200 to
1736 ns after the end of the first frame in steps of 4 ns (255 steps from 200 ns, then 130 from 1220 ns,
for each path):

================================ ============================ ============================
First path                       release flush                mended flush
================================ ============================ ============================
transmit (``tx_clk`` slowed)     the step at 1140 ns stuck    none stuck in the 255 steps of
                                 (STATUS 0002 after 8 reads); the first sweep and the steps
                                 the run hit its 5 ms limit   of the second that ran before
                                 in the second sweep          the 5 ms limit
receive (``rx_clk`` slowed)      the step at 1140 ns stuck,   none of 385 stuck; BENCH PASS
                                 1 of 385
================================ ============================ ============================

Each step took about 19 us of simulated time, so a whole period is too long for the sign-off's bench,
whose runs together should stay under 40 seconds. The resets run therefore ends with two sweeps of 8 steps,
1124 to 1152 ns, about 1.8 core cycles either side of the step that fails, followed by a core-path reset
and traffic (``eco/tb.patch``). Its run grew from 396 to 799 us of simulated time::

    mended flush:   798633.7 ns  15354 words sent, 5573 words received, 99 records, 18 stuffings, 9 restart markers
                    BENCH PASS
    release flush:  516705.5 ns  error: reset race of paths 100, step 4: STATUS 0002 after 8 reads
                    733349.0 ns  error: reset race of paths 001, step 4: STATUS 0002 after 8 reads
                    BENCH FAIL reset race: 2 of 16 steps left a reset running (receive path first: 1, from step 4; transmit path first: 1, from step 4)

``make eco-race-fault`` runs the second of these and requires a stuck step in both sweeps. To see the check
fail on a bad input, it was run on a copy of the patched sources whose resets case starts the sweeps at 1300
ns, where no step meets the release: the release's flush then passes the run, and the check fails::

    eco bench verilator  case=resets,seed=1           BENCH PASS FIGURE cycles 95195
    eco race: passed the flush that takes a start as it releases

The sweeps stand on the timing of today's RTL: the slow clock's period is a whole number of core periods,
so every step meets the same phases, and the failing step sits at 1140 ns. A change of the SPI's or the
flush's latency by more than about two core cycles would move that cycle out of the 8 steps, and the sweeps
would then pass the release's flush; ``make eco-race-fault`` would fail and show it.

V8: the ECO in the working tree
-------------------------------

V8 ran ``make eco-finish``, ``make eco-final`` and ``make LEVEL=eco final-timing clock-report`` in the working
tree of commit 2f28b47 on the release 1.2 layout R20, rebuilt by W17 (final DEF sha256 5003e3890b4134f7),
and the sign-off's design, bench, coverage and mutants groups of ``signoff/trq_chip_eco.toml``.

The patched copy's synthesis gives 55,523 cells (W17's patched copy: 55,744). Its lane logic is mapped
anew, so the logic change copies the lanes' cones again with the sequencer's. One frozen net it reuses,
lane 1's inverted ``block_item[18]`` (``net2499``), already drove 8 pins, so a buffer for its new load would
have left it at 9; the logic change now gives such a load a copy of the net's driver (commit 454570a)::

    logic change: 18818 endpoints compared, 51 differ
    logic change: net2499 drives 9 pins; its 1 new loads take a copy of its driver rebuffer2499
    logic change: 441 cells to add, 185 frozen cells to remove, 51 endpoints to reconnect

The 51 register inputs are W17's 33 in the lanes (``expect_first``, ``mb_pairs``, ``start_tag[27]``) and 18
of the soft-reset sequencer: the pending, owner and clear registers and the flushes' state, request and
settle counts. The sequencer's new cells lie among its own registers.

================================ =========================================================================
Stage                            V8
================================ =========================================================================
Placement                        new cells at most 141.0 um from their start (73 moved over 12 rows)
Routing                          734 nets taken up and routed again, 0 violations
Repair, routed stage's           new logic -0.328 ns before; two cells sized (``eco_144``, ``eco_136``);
extraction                       +0.115 ns after, hold +0.249 ns
Fill                             1,899 cells and 1,081 nets changed; windows of 406,465 um2
Final timing, sign-off's         core setup +0.121 ns (lane 1's ``mb_pairs[7]``), transmit hold +0.054 ns
extraction                       (fast); receive +0.573 ns; transmit setup +0.036 ns
Clocks, slow corner              core and shift skew 0.466 ns, insertion 2.763 ns; rx 0.373, tx 0.217,
                                 SPI 0.011 ns
Function groups                  design 14 of 14, bench 18 of 18 (rtl_simulation_s 33.7), coverage lines
                                 99.74% and branches 99.39%, mutants 27 of 30 and 19 of 20
================================ =========================================================================

The core skew rose from R20's 0.454 ns for the cause that W17 found: sink by sink against R20, the
registers behind lane 1's totals gate (``mb_bits``, ``mb_block_pairs``, ``mb_pairs``) take their clock about
41 ps later, and the branch nets of the lanes' totals gates carry more coupling on the sign-off's
extraction (``clock_gate_buffer_1568_net`` 130.7 to 141.4 fF, ``clock_gate_buffer_1720_net`` 141.3 to
150.7 fF, ``clock_gate_buffer_1589_net`` 147.3 to 155.5 fF at the slow corner). No sink came earlier by
more than 2 ps.

The routes that the ECO moved shift the slack of the status outputs, the SPI pins and ``scan_en`` by at most
17 ps (``scan_en`` hold in shift mode), and the receive data ports by at most 1 ps.

W18
---

W18 is ``make signoff`` of commit 2f28b47 from a clean checkout into an empty build folder, with
``SIGNOFF_ARGS="-j 5 --record"``, in about 189 minutes; a continuous-integration run of the same commit
(``.ci/run`` with an empty home folder: 24 checks, 0 failed, 27 minutes) shared the machine with its first
half.

========================== ===================== =====================
Item                       ``trq_chip`` (R20)    ``trq_chip_eco``
========================== ===================== =====================
Sign-off                   SIGNOFF PASS, 28      SIGNOFF PASS, 29
                           groups                groups
Own checks                 36 passed             39 passed, 1 listed
                                                 miss
Worst setup, slow          +0.035 ns             +0.035 ns (new logic
                                                 +0.121 ns)
Worst hold, fast           +0.053 ns             +0.053 ns
Core skew, slow            0.454 ns              0.466 ns
Final DEF, sha256          5003e3890b4134f7      48ead1f5243874ec
========================== ===================== =====================

The run's summary::

    failed but listed in tb/pending: eco-frozen-figures
    base level: 36 passed, 0 failed, 0 listed misses
    eco level: 39 passed, 0 failed, 1 listed misses
    75 passed, 0 failed

The comparison with R20 fails on the core clock's skew alone::

    compare: FAIL func slow core_clk: skew 0.466 ns, frozen 0.454 ns
    compare: FAIL shift slow core_clk: skew 0.466 ns, frozen 0.454 ns
    compare: ok   transmit window setup +0.036 ns at the slow corner, frozen +0.036 ns
    compare: ok   transmit window hold +0.054 ns at the fast corner, frozen +0.054 ns
    compare: ok   hold buffers 832 (0.97%), frozen 832 (0.97%), limit 8.0%

``make eco-race-fault`` printed B8's lines. The ECO's stages printed V8's lines, its final DEF is byte for
byte V8's, and so are its pictures, committed as ``w18-eco-chip.png`` and ``w18-eco-region.png``;
``w18-eco-change.tsv`` lists every added, removed and reconnected cell. The ECO level's figures:

================================ =========================================================================
Figure                           W18, ``trq_chip_eco``
================================ =========================================================================
Power, typical corner            traffic 93.63 mW (``power_mw``), idle 7.90 mW; traffic 114.35 mW at the
                                 fast corner
IR drop, typical, traffic        0.62% (7.49 mV)
Current density                  worst use 33.1% of the limit at the typical corner and 37.1% at the
                                 fast corner, over 762,447 segments and vias
Noise nets                       2,016 reset, select and gate test nets under 0.35 of the supply
Area and cells                   1,111,592 um2 of standard cells; 55,587 cells in the patched copy's
                                 synthesis; 441 cells added, 185 removed, none moved or resized; 1,081
                                 nets rerouted
Function groups                  bench 18 of 18; coverage lines 99.74%, branches 99.39%; mutants 27 of
                                 30 and 19 of 20, with the four survivors of release 1.3
DRC and LVS                      drc 3 of 3 items, 924 ``Pad.fR`` markers inside the kit's pad cells not
                                 counted; lvs 23 of 23
================================ =========================================================================

``--record`` changed five rows of ``runs/signoff.csv``, all of the ECO level: ``cell_area_um2``,
``power_mw`` (93.6271 to 93.6309), ``setup_slack_ns`` (0.002146 to 0.035346), ``synth_cells`` (55808 to
55587) and ``wire_length_um``. The lock group was N/A in the clone and passes in the repository's own
checkout (``signoff lock``: 34 files).
