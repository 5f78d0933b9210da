Releases
========

Each release of ``trq_chip`` is a tag whose ``make signoff`` rebuilds its views from a clean checkout. The
newest comes first.

Release 1.4
-----------

Release 1.4 mends the soft resets' flushes, so that a core-path reset that starts in the cycle in which a
receive-path or transmit-path reset's flush releases begins once that flush has ended, as the interface
asks (Registers, Contention and timing of settings), where it never ended before. The change joins release
1.3's lane mend in the functional ECO on the layout of release 1.2 (specification, Functional ECO).

* Built by run W18: ``make signoff`` from a clean checkout of commit 2f28b47, with
  ``SIGNOFF_ARGS="-j 5 --record"``, into an empty build folder. The commits that follow it, the last tagged
  ``v1.4``, change no view: they add W18's record, its figures and pictures, and the documents.
* Signed off: SIGNOFF PASS for ``trq_chip`` (release 1.2's layout, rebuilt byte for byte, 28 groups) and for
  ``trq_chip_eco`` (the released layout, 29 groups). Of the run's 76 own checks 75 passed; the comparison
  with R20 failed on the core and shift clock skew, 0.466 ns against 0.454 ns, and is listed (README, Closed
  and open): the ECO's new wires couple to the clock branches of the lanes' totals gates
  (runs/w18-release-1-4.rst).
* ``rtl/`` and ``constraints/`` stay as released in 1.2 and are locked. The mends are ``eco/rtl.patch``, their
  tests ``eco/tb.patch``, applied to a copy under ``build/eco/src``.
* The ECO: 441 cells added and 185 removed in the three lanes and the soft-reset sequencer, none resized
  or moved, 1,081 nets rerouted (cells and nets from the frozen group, run W18).

Release 1.3 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================= ============================ ============================
Figure                        Release 1.3 (W17)            Release 1.4 (W18)
============================= ============================ ============================
Worst setup, slow corner      +0.002 ns (lane 1's          +0.035 ns (transmit output;
                              ``mb_pairs[8]``)             new logic +0.121 ns)
Worst hold, fast corner       +0.053 ns                    +0.053 ns
Transmit window               36 / 54 ps                   36 / 54 ps
Core and shift skew, slow     0.480 ns                     0.466 ns
Core insertion, slow          2.777 ns                     2.763 ns
Hold buffers                  832 (0.97%)                  832 (0.97%)
Traffic power, typical        93.63 mW                     93.63 mW
Idle power, typical           7.90 mW                      7.90 mW
IR drop, typical              0.62%                        0.62%
Standard-cell area            1,111,458 um2                1,111,592 um2
Cells in synthesis            55,808 (patched copy)        55,587 (patched copy)
ECO cells added / removed     383 / 146                    441 / 185
Throughput patterns           100 / 98 / 84 / 76%          100 / 98 / 84 / 76%
Core-path reset started as    never ends                   begins once that flush has
another path's flush releases                              ended
============================= ============================ ============================

What changed since release 1.3, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commits
     - Runs
   * - A flush takes a reset only while it is idle or holds, not in the cycle in which its hold releases
     - A core-path reset whose write reached the registers in that cycle set both core owners; the releasing
       flush ended without it and cleared its owner, and the other flush held for good, so STATUS bit 1,
       ``rx_almost_full`` and the core clear stayed set until another write of that path or ``rst_n``
     - 07a779f
     - B8, V8, W18
   * - The patched resets run ends with two sweeps of a core-path write over the end of a transmit-path
       and of a receive-path reset, with that path's clock slowed; ``make eco-race-fault``
     - The mend needs a test that fails without it: both sweeps leave a core-path reset running on the
       release's flush
     - 07a779f
     - B8, W18
   * - The logic change gives the new loads of a net already at the fanout limit a copy of its driver
     - The patched synthesis reuses lane 1's inverted ``block_item[18]``, which already drives 8 pins, and a
       buffer would leave it at 9
     - 454570a
     - V8, W18

Release 1.3
-----------

Release 1.3 mends the lanes' macroblock accounting, so that the chip behaves as specified again from the
next header after a last-in-macroblock word without its last-in-block flag, a block number above 5 or a
block number given twice (interface, Receive port). It is a functional ECO on the layout of release 1.2
(specification, Functional ECO). Its hand-off constraints now propagate the clocks without any flow
variable, and the interface states the SPI reset rule and the clocks that must keep running.

* Built by run W17: ``make signoff`` from a clean checkout of commit 9e233a8, with
  ``SIGNOFF_ARGS="-j 5 --record"``, into an empty build folder. The commits that follow it, the last tagged ``v1.3``,
  change no view: they add W17's record and the trials V5 to V7, state the cause of the skew below, and
  add ``make eco-breach-lanes``, the breach sections at four and five lanes (run B7), to the checks of
  ``make test`` and ``make signoff``, which W17 did not run; ``tb/pending`` keeps only the check that
  fails.
  W16, the same run of commit 6e34b31, gave every figure; its record is ``runs/w16-release-1-3.rst``.
* Signed off: SIGNOFF PASS for ``trq_chip`` (release 1.2's layout, rebuilt byte for byte, 28 groups) and for
  ``trq_chip_eco`` (the released layout, 29 groups). Of the run's 74 own checks 73 passed; the
  comparison with R20 failed on the core and shift clock skew, 0.480 ns against 0.454 ns, and is
  listed (README, Closed and open): the ECO's new wires couple to the clock branches of two lanes' totals
  gates (runs/w17-release-1-3.rst).
* ``rtl/`` and ``constraints/`` stay as released in 1.2 and are locked. The mend is ``eco/rtl.patch``, its test
  ``eco/tb.patch``, applied to a copy under ``build/eco/src``.
* The ECO: 383 cells added and 146 removed in the three lanes, none resized or moved, 931 nets rerouted
  (cells and nets from the frozen group, runs W16 and W17).
* The record-reservation change that was prepared for this release is deferred. Its patches are in
  ``eco/reservation/``, outside the build, and run as ``eco/rtl.patch`` and ``eco/tb.patch`` at commit
  7ef26d2 (runs/release-1-3-trials.rst).

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================= ============================ ============================
Figure                        Release 1.2 (W14)            Release 1.3 (W16, W17)
============================= ============================ ============================
Worst setup, slow corner      +0.035 ns (``tx_data[21]``)  +0.002 ns (lane 1's
                                                           ``mb_pairs[8]``)
Worst hold, fast corner       +0.053 ns                    +0.053 ns
Transmit window               36 / 54 ps                   36 / 54 ps
Core and shift skew, slow     0.454 ns                     0.480 ns
Core insertion, slow          2.750 ns                     2.777 ns
Hold buffers                  832 (0.97%)                  832 (0.97%)
Traffic power, typical        93.56 mW                     93.63 mW
Idle power, typical           7.90 mW                      7.90 mW
IR drop, typical              0.62%                        0.62%
Standard-cell area            1,108,987 um2                1,111,458 um2
Cells in synthesis            55,658                       55,808 (patched copy)
Throughput patterns           100 / 98 / 84 / 76%          100 / 98 / 84 / 76%
Recovery after a breach       not until a core-path reset  from the next header
Hand-off SDC                  clocks ideal unless the      clocks propagated
                              flow variable is set
============================= ============================ ============================

What changed since release 1.2, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commits
     - Runs
   * - The lanes end a block at a last-in-macroblock word too, and count the macroblock's pairs from the
       per-block counts that the trace reads
     - A last-in-macroblock word without its last-in-block flag left the bank set counted for good, so
       stuffing never came and one of the seven places was lost; a block number above 5 or given twice made
       the packer wait for pairs that were never traced, and no later record was published
     - c644feb
     - V4, W16, W17
   * - The patched basic run ends with breach sections after a chip reset; the model gives a breached
       macroblock's place as one record of any content or none; ``make eco-breach-fault``; ``make
       eco-breach-lanes`` runs it at four and five lanes
     - Each mend needs a test that fails without it: the run fails on the release RTL and with either half
       of the mend taken out, and at four and five lanes on the release RTL
     - c644feb, 6e34b31, 6c836fa
     - W16, W17, B7
   * - The ECO's setup repair takes each path pin's instance and skips the clock port
     - It asked for a property that the timer's pins lack and stopped at the first path short of setup, which
       the breach ECO's pair total was (-0.466 ns before repair)
     - 8011746
     - V4, W16, W17
   * - The hand-off SDC files propagate every clock without a flow variable, and the read-back reads them
       in fresh sessions; ``make handoff-readback-sdc-fault``
     - A static timer fed the delivered netlist, SPEF and SDC timed the routed layout with ideal clocks
       (worst setup slack -1.294 ns at the slow corner, against the sign-off's +0.035 ns)
     - 3176e37
     - W16, W17
   * - The interface and bring-up ask for ``spi_cs_n`` high or ``spi_sclk`` still while ``rst_n`` rises,
       and state the clocks that must run, the SPI clock ratios, the end of ``spi_miso``'s data, the core
       path reset's ``mb_abort``, CONTROL writes during a reset's ending and the first SPI frame
     - With ``spi_cs_n`` low and ``spi_sclk`` running, the frame logic's release falls asynchronously on
       the ``rst_n`` edge; the other items had to be guessed from the RTL
     - a9afd20
     - (documents)

Release 1.2
-----------

Release 1.2 gates the clocks of the register groups that hold their value. Nothing seen at the ports
changes.

* Built by run W14: ``make signoff`` from a clean checkout of commit 8638f23, with
  ``SIGNOFF_ARGS="-j 8 --record"``, about 160 minutes. The release commit that follows it, tagged ``v1.2``,
  changes documents only: the README, the run records, the specification's and the integration notes'
  figures, the design review's rows, the released pad list and clock report, ``runs/signoff.csv`` from W14's
  record, and the layout picture. W13 and W14 are recorded in ``runs/w13-w14-release-1-2.rst``.
* Signed off: every group of the sign-off command (SIGNOFF PASS, 29 groups), and the 31 own steps
  of the run, each planted fault failing as it must.
* The testbench and its cases are locked for this release and equal the locked copies (the lock group
  passes). The pending list moved to ``tb/pending``, as the locked testbench holds it; it holds only the
  locked row ``*``.
* The RTL changed for the first time since its freeze, for a reason from a report: W6's power groups gave
  37.32 mW in registers and 15.53 mW in the clock network at idle. The gating touched 14 of the RTL files
  (914 lines in, 252 out) and put 8,056 of the 8,673 flops behind 192 gates, 128 new ones and the 64 of
  the weight matrices. ``read_delay`` in each lane and ``after_clear`` and ``port_enable`` in the packer
  were added for enables (specification, Clock gating).
* The outline is unchanged: die 2413.0 um, core 1711.2 x 1712.3 um, now filled to 53.1%.
* Two figures of release 1.1 moved and are open: the transmit window's setup side (36 ps, under 40 ps) and
  the skew of the core and shift clocks (0.454 ns, over 0.45 ns), each with its cause in the README.

What changed since release 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commits
     - Runs
   * - Power by unit and part (``make power-breakdown``) and the load duty of every register and gate
       (``make duty``), with the expected power derived before layout
     - The groups to gate had to come from a measurement, and the figures after gating from a derivation
     - c660ca4, 3e9c910, 5a26f07
     - Q2, G1, G2
   * - Clock gates in the lanes, requantizers and dequantizer, the selector, the packer, the receive and
       transmit ports, the control registers and the broadcast unit, through ``trq_clock_gate`` with
       ``test_mode`` on the test pin; synchronizers, their decode registers, FIFO pointers, reset
       synchronizers, the soft-reset sequencer, SRAM clock pins and the transmit output registers stay on the
       free-running clocks
     - W6's power groups: 7,588 of 8,612 flops were clocked on every edge; RG-01 of the design review
     - babdd97, c51ba17, e78bcae, 64ffe55, 26f898e
     - G2, W11
   * - A wake-up testbench (``make idle-bench``) and its planted faults (``make idle-bench-fault``)
     - The locked testbench has no SPI write, soft reset and traffic after a long idle with every gate
       closed (RG-01)
     - 4263333, 09c4e25, 08f1584
     - W11
   * - The gates' test nets join the reset and select nets' spacing, drivers and noise check; the gate's
       test pin joins the simulated glitch thresholds
     - RG-02 of the design review
     - 67e3e14, 3f46cb8
     - W11
   * - Each gate placed at the middle of its registers with one buffer beside it; branches of
       ``sg13g2_buf_4`` held while the trees above are built; transmit gates on the transmit tree's root
       buffer; far gates kept on their tree; the clock report lists every gate with its enable check
     - The kit's gate has drive strength 1; the tree builder made every branch buffer ``sg13g2_buf_16``
       (R13, W10); the hand-built transmit tree did not balance the gates (R13, R14); a far gate hung like a
       register came 0.7 ns late (W9)
     - 67e3e14, 81aae46, b4b158c, 11b5463, fdadb7d, 1fa1edb
     - R13, R14, W9, W10, W11
   * - The ECO stage also trims hold cells within eight levels of logic ahead of a register short of setup,
       while the whole design's hold stays at the margin
     - In W11 the hold cells into ``tx_data[20]`` from ``tx_ready`` sat ahead of the logic in front of it,
       none at the pin, and its setup stayed at -0.078 ns
     - 67c334f
     - W11, W12
   * - The ``test_mode`` tree groups its pins within 150 um and ends each chain with a repeater at the group's
       centre; branch nets that the tree builder left over 8 pins are split; no tap takes a ninth pin
     - W12's coupling check named ``test_mode_1280_net`` (0.69 of the supply), a group of 10 pins 1,059 um
       long, and its electrical group found 58 branch buffers over the fanout limit of 8
     - d475486
     - W12, R18
   * - The transmit output registers' branch is levelled once when its edges lie 0.03 ns apart on the global
       routes, by a cell sized to bring them nearest, and again in the ECO stage on the sign-off's extraction,
       by resizing its buffers
     - In W13 (commit 9da5f86) the branch's east edge kept 0.015 ns of setup at the pads, where release 1.1
       kept 0.044 ns; the edges had been levelled only at 0.07 ns apart
     - 8638f23
     - W13, R20, W14
   * - The core keeps the frozen outline instead of being sized from the cells again
     - The gates' cells would have grown the die to 2417.0 um (R13), over the outline's goal
     - 0d3b26b
     - W11
   * - Own checks of the power targets (``make power-targets``, with a run that must fail) and of the power
       by unit and part in ``make signoff``
     - The sign-off judges no power target
     - 3f46cb8
     - W11

Figures of release 1.1 and release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (W6, layout R12, commit 7697790)
     - 1.2 (W14, layout R20, commit 8638f23)
   * - Power at the typical corner: traffic, idle; traffic at the fast corner
     - 109.31 mW, 53.46 mW; 133.54 mW
     - 93.56 mW, 7.90 mW; 114.26 mW
   * - Static IR drop under traffic, VDD / VSS
     - 0.71% / 0.60%
     - 0.62% (7.48 mV) / 0.60% (7.14 mV)
   * - Current density, worst use of the LEF limit, typical / fast
     - 42.3% / 47.3%
     - 33.1% / 37.1%
   * - Worst setup / hold (ns), flow timing on the sign-off's extraction
     - +0.044 / +0.043 (transmit outputs)
     - +0.036 / +0.054 (transmit outputs)
   * - Transmit window, setup (slow) / hold (fast)
     - 44 / 43 ps
     - 36 / 54 ps
   * - Skew at the sampling edge, slow corner (ns): core, receive, transmit, SPI, shift
     - 0.291, 0.346, 0.136, 0.163, 0.386
     - 0.454, 0.373, 0.217, 0.011, 0.454
   * - Insertion, slow corner (ns): core, receive, transmit, SPI, shift
     - 2.526, 1.637, 1.143, 1.101, 2.535
     - 2.750, 1.895, 1.161, 1.139, 2.750
   * - Hold buffers
     - 660 cells, 0.75%
     - 832 cells, 0.97%
   * - Registers, clock gates, cells
     - 8,612 registers, 64 gates, 55,228 cells
     - 8,620 registers, 192 gates, 55,658 cells
   * - Standard-cell area after routing; core filled
     - 1,092,051 um2; 52.9% by the netlist after scan
     - 1,108,987 um2; 53.1%

W7 to W13 were starts of the release run. W7 to W11 were stopped, each for a fault that its layout showed: W7
and W8 before their layouts ended, for the fixes of R13 and R14; W9 at its clock tree stage, where far gates
came 0.7 ns late; W10 in its sign-off, whose electrical group failed on the transmit gates' fanout and whose
traffic power was 113.24 mW; W11 after its layout, whose timing left ``tx_data[20]`` 0.078 ns short of
setup, which the ECO stage of commit 67c334f mends. W12 was stopped in its DRC decks, after its electrical
group had failed on 58 branch buffers over the fanout limit, which commit d475486 mends. W13, of commit
9da5f86, ran to its end with SIGNOFF PASS and all 31 own steps passing, but left the transmit window at 15 ps
of setup; commit 8638f23 levels the output registers' branch again and W14 is its release run.

Release 1.1
-----------

* Built by run W6: ``make signoff`` from a clean checkout of commit 7697790, with ``SIGNOFF_ARGS="-j 8 --record"``,
  about 139 minutes. The release commit that follows it, tagged ``v1.1``, changes documents only: this
  README, the run records, the specification's and the integration notes' figures, the design review's rows
  of this release, the released pad list and clock report, ``runs/signoff.csv`` from W6's record, and the
  layout picture. W6 is recorded in runs/w6-release-1-1.rst.
* The RTL is unchanged since its freeze at commit ff8b00e. The testbench gained two runs and its workload
  two sections; the outline and the locked limits are as in release 1.0.
* Signed off: every group of the sign-off command (SIGNOFF PASS, 29 groups), and the 22 own steps of the
  run, each planted fault failing as it must. The eight new steps are the current density at the traffic
  power at the typical and fast corners, the idle power, the coupling of the reset and select nets and the
  glitch thresholds of their pins, with their faulty-input runs.
* Every figure of this release comes from W6 unless its row names another run.

What changed since release 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Commits
     - Runs
   * - Two testbench runs, ``+case=burst`` and ``+case=short``, measure the patterns that the specification had only derived; four former runs became two sections of two runs (small into sparse, abandon into overflow) so that the bench stays at twelve runs
     - The specification derived 86% and about 80% for them, and no run measured either. They measure 84% and 76%, a finding whose cause is in Known weaknesses
     - 33cd7de, 448d373, 8c094aa, c66fe9f
     - B5, W6
   * - The workload marks its traffic (``traffic_start_ns``, ``traffic_end_ns``) and ends with an idle section in which every clock runs; the sign-off's power and IR groups take the traffic window alone
     - The 75.83 mW of release 1.0 was the mean of a run whose first 231.6 us carry no traffic, so the supply design had no figure for sustained traffic
     - 33cd7de, c86d265, d47af05, ec67f43
     - Q1, W6
   * - A check of the current density of every segment and via of the core supply grid and of the core supply pads, at the traffic power of the typical and the fast corner
     - The sign-off does not judge current density
     - 614796c, 8326cd0, 4c0ef29
     - Q1, W6
   * - Every net ahead of an asynchronous set or reset pin and every ``test_mode`` net to a mux select pin gets twice its layer's spacing before global routing; the reset muxes return to ``sg13g2_mux2_2``, long nets get ``sg13g2_buf_8`` drivers, and the ``test_mode`` tree ``sg13g2_buf_8`` repeaters
     - In R8 the layout tool estimated that a neighbour's switching could move 4 such nets by up to 0.73 of the supply, and 117 of them had more than 0.35 of their capacitance coupled
     - adb4f5e, 4a7c2a8
     - N1, R10, W6
   * - The glitch thresholds of these pins are simulated from the kit's cells, the limit is 0.35 of the supply with its margin (specification, Resets), and ``make noise-nets`` judges every such net of the final layout against it
     - A limit needs a reason from the cells, and the layout tool names a net only from about 0.6 of the supply
     - e818b23, 29b8fdc, e46ae3c, 8a7a772, e18ea50, 87c9daa
     - N1, W6
   * - The clock report times every sink at both edges of its source and judges skew at the edge on which the pin samples; a pin whose arrival it can't read fails the check
     - The SPI output flop ``u_core.u_spi.miso`` samples on the falling edge, and the rising-edge report hid its 0.49 ns offset (R8's sampling-edge SPI skew was 0.625 ns and shift skew 0.973 ns)
     - f6c83e9, e03a990, 7697790
     - K1, W6
   * - Each clock tree is built in a call of its own; sinks far from their tree (the capture registers of ``rx_data[0]`` to ``[2]``) are hung on the built tree afterwards; miso's clock inverter is a fixed ``sg13g2_inv_8`` beside the SPI mux; the SRAM clock pins lead their flops by 0.2 ns, not 0.3 ns; the transmit and SPI trees meet the core tree in shift by their registers' sampling edges
     - The receive tree had come out 0.34 ns deeper after an unrelated change, because the trees built in one call followed one another's sinks and the three far registers pulled the first branch point away from the mux (run K2)
     - 1fd678e, 45e2ad7, 6546a79, fcdef47, 08e4f08
     - K2, R9 to R11, W6
   * - The ECO stage's walk over the hold cells ahead of a register stops at a cell that drives anything else; the pending row ``trq_chip:antenna`` is taken off
     - Both came after release 1.0 (the former section "After the release"): the walk could have resized a shared cell, and a pending row under which nothing fails must go
     - 79b62f7, 2493493, d5d7a0d
     - W4a

The two commits of the last row are covered by a whole run: W4a, the whole ``make signoff`` of commit d5d7a0d
from a clean checkout, gave SIGNOFF PASS with 28 groups and all 18 own checks of that commit passing, in
about 78 minutes, and repeated W4's figures exactly (setup +0.039714 ns, hold +0.042768 ns, 75.8345 mW, IR
drop 0.574%, 55,228 cells, die 5,822,569 um2). The first rerun of 79b62f7 on R8's routed database had given
the same single ECO change and an ECO DEF identical to W4's.

Figures of release 1.0 and release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (W4, layout R8, commit 0e7b4eb)
     - 1.1 (W6, layout R12, commit 7697790)
   * - Worst setup / hold, sign-off (ns)
     - +0.040 / +0.043 (transmit outputs)
     - +0.044 / +0.043 (transmit outputs ``tx_data[10]``, slow, and ``tx_data[14]``, fast)
   * - Skew at the sampling edge, slow corner (ns): core, receive, transmit, SPI, shift
     - 0.387, 0.495, 0.130, 0.625, 0.973 (run K1 on R8; the 1.0 report gave 0.045 and 0.525 for SPI and shift at the rising edge)
     - 0.291, 0.346, 0.136, 0.163, 0.386
   * - Insertion, slow corner (ns): core, receive, transmit, SPI, shift
     - 2.834, 1.933, 1.143, 1.436, 3.295 (K1)
     - 2.526, 1.637, 1.143, 1.101, 2.535
   * - Hold buffers
     - 724 cells, 0.84%
     - 660 cells, 0.75%
   * - Receive port setup, slow (ns)
     - +0.452
     - +1.129
   * - Power at the typical corner
     - 75.83 mW over the whole workload run
     - 109.31 mW under sustained traffic, 53.46 mW idle, 133.54 mW under traffic at the fast corner
   * - Static IR drop VDD / VSS
     - 0.57% / 0.49% over the whole run
     - 0.71% / 0.60% under traffic
   * - Current density, worst use of the LEF limit
     - not checked
     - 42.3% at the typical corner and 47.3% at the fast corner, on a Metal1 cell rail where it meets the core ring
   * - Reset and select nets: named by the layout tool; worst coupled share
     - 5 at global route (worst 0.73 of the supply), 4 on the final layout; 0.62
     - none at global route and none on the final layout; 0.067 (``scan_lockup_42_high``)
   * - Burst and one-coefficient patterns
     - derived only (86%, about 80%)
     - 84%, 76% (measured)
   * - Standard-cell area after routing
     - 1,096,141 um2
     - 1,092,051 um2

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

The README of ``v1.1`` (Closed and open, Known weaknesses) lists the antenna check of the pad nets (own check stands in), the two
patterns below their derived rates, the narrow transmit window, the derated skew estimate, the scan lockup
latches outside the skew figure, the bounds of the coupling check, the cell-pin segments of the current
density check, mutants 22 and 31, the equivalence proof's unknowns, the ``Pad.fR`` markers and the cell count.

Corrected after the tag
~~~~~~~~~~~~~~~~~~~~~~~

The documents at ``v1.1`` gave the sign-off's ``clock_skew_ns`` of 0.775 ns as the spread of the shift mode at
the slow corner. Read back by its sinks from W6's timing records, it is the receive clock's spread in ``func``
at the slow corner, between ``u_core.u_rx.data_captured[0]`` and the lockup latch ``scan_lockup_54`` (the shift
mode's is 0.774 ns). A documents-only commit after the tag corrected the README, the specification (Clock
trees) and the record of W6, which now compares the clock report with the sign-off's sinks clock by clock.
No file that builds the design changed, so W6 covers it.

Release 1.0
-----------

Run W4, the whole ``make signoff`` from a clean checkout of commit 0e7b4eb, built the layout R8 and gave
SIGNOFF PASS with 28 groups and all 18 own checks passing, in about 58 minutes; the release commit 880a59f,
which changed documents only, was tagged ``v1.0``. W4 is recorded in
runs/w3-w4-clean-signoff.rst. ``make signoff`` at the tag rebuilds its views.

RTL freeze
----------

The RTL is frozen at commit ff8b00e. The measured area sets the outline at the specification's 53%: 978,208 um2
of standard cells after scan and 573,156 um2 of SRAMs give a core of 1711.2 x 1712.3 um (2.930 mm2), inside a
die of 2413.0 x 2413.0 um with the 80-pad ring and the seal ring. An RTL change needs a reason from a report, a
review finding or a failing test, named in its commit; none has been made since the freeze.
