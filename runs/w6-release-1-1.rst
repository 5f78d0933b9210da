W6: the whole sign-off of release 1.1
=====================================

W6 is ``make signoff`` from a fresh clone of the repository at commit 7697790, with
``SIGNOFF_ARGS="-j 8 --record"``: the layout on eight threads, the clock report, the hand-off views, the
sign-off command with eight jobs, the read-back of the views and the project's own checks, each run to its
end. It built the layout R12. Slacks are the sign-off command's, on its own extraction of the final layout,
with 5% derates. The RTL is the frozen RTL of commit ff8b00e.

R12's final DEF (sha256 e33aaa3106b031f7) is byte for byte the final DEF of R11. Two earlier starts of W6 on
the same commit were cut off when the machine stopped, one in the DRC decks and one in the own checks after
the sign-off command's SIGNOFF PASS. Their final DEFs were the same, and every figure that they printed
equals W6's; their logs are not kept. W5, a rehearsal of commit ec67f43 from a clean checkout, was stopped
in the sign-off command to take the fixes of the release review (R4-1 to R4-8) and gave no verdict.

Verdict
-------

All 26 steps passed, in about 139 minutes from the clone to the last line::

    === check layout passed in 1404 s
    === check clock-report passed in 25 s
    === check handoff passed in 16 s
    === check signoff passed in 4592 s
    === check handoff-readback passed in 188 s
    === check handoff-readback-fault passed in 32 s
    === check current-density passed in 71 s
    === check current-density-fault passed in 72 s
    === check current-density-fast passed in 619 s
    === check power-idle passed in 622 s
    === check noise-nets passed in 43 s
    === check noise-nets-fault passed in 16 s
    === check noise-threshold passed in 243 s
    === check noise-threshold-fault passed in 24 s
    === check clocks passed in 2 s
    === check clocks-fault passed in 17 s
    === check utilization passed in 10 s
    === check scan-shift passed in 11 s
    === check scan-shift-fault passed in 14 s
    === check scan-shift-gate-fault passed in 11 s
    === check reset-check passed in 4 s
    === check reset-check-fault passed in 3 s
    === check pad-list passed in 4 s
    === check pad-list-fault passed in 5 s
    === check antenna-fault passed in 11 s
    === check antenna passed in 0 s

    26 passed, 0 failed, 0 listed misses

The own antenna check ran alongside the sign-off command and found no marker; its step only collects the
result. A step whose name ends in ``-fault`` passes when the check that it runs fails on its planted fault.

The sign-off command's closing lines::

    PASS  drc          3 of 3 items passed, 4578 s
            note: not counted: 924 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=55228 die_area_um2=5.8226e+06 core_area_um2=2.9302e+06 cell_area_um2=1.0921e+06
        wire_length_um=3.4501e+06 power_mw=109.31 period_ns=8.6957 setup_slack_ns=0.044373 hold_slack_ns=0.042644
        timed_endpoints=44121 exceptions=22 excepted_endpoints=2638 max_delays_ns=8
    SIGNOFF PASS trq_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock group compared the project with the locked limits and passed; in W4 it had nothing to compare
with and was not applicable, so W4 counted 28 groups. LVS passed its 23 items in 1,852 s, alongside the DRC
decks, which ran 863 rules and density with no marker. The bench group's twelve runs took 10.0 s of
simulation (``rtl_simulation_s``) against the 40 s allowed; run B5 measured 6.7 s on another machine.

Timing
------

Worst slack in ns, by mode and corner:

====== ============== ============== ============== ============== ============== ==============
Mode   Setup, slow    Hold, slow     Setup, typ     Hold, typ      Setup, fast    Hold, fast
====== ============== ============== ============== ============== ============== ==============
func   +0.044         +0.214         +2.495         +0.138         +3.579         +0.043
shift  +1.022         +0.214         +3.987         +0.138         +5.521         +0.083
====== ============== ============== ============== ============== ============== ==============

The worst setup is the transmit output ``tx_data[10]`` at the slow corner and the worst hold the transmit
output ``tx_data[14]`` at the fast corner, so the transmit window is 44 ps wide on the setup side and 43 ps
on the hold side (40 and 43 ps in W4). The receive port has +1.129 ns of setup at the slow corner
(``rx_data[12]``), and +1.571 ns of hold at the fast corner (``rx_data[16]``) in the final stage's port
report, against +0.452 ns of setup in W4. The read-back of the hand-off views gave every one of these twelve worst slacks again to 0.1 ps.

Clock trees
-----------

Skew / insertion in ns at the sampling edge, from the clock report (``doc/clock_report.txt`` is this run's):

================ ================= ================= =================
Clock, mode      Slow              Typical           Fast
================ ================= ================= =================
core_clk, func   0.291 / 2.526     0.200 / 1.602     0.158 / 1.084
rx_clk           0.346 / 1.637     0.236 / 1.054     0.165 / 0.715
tx_clk           0.136 / 1.143     0.092 / 0.725     0.068 / 0.482
spi_sclk         0.163 / 1.101     0.105 / 0.710     0.045 / 0.450
core_clk, shift  0.386 / 2.535     0.257 / 1.614     0.180 / 1.084
================ ================= ================= =================

Every skew is at or under 0.45 ns at every corner. On R8 (run K1) the slow corner gave 0.387, 0.495, 0.130,
0.625 and 0.973 ns. The derated estimate, not judged, reaches 0.633 ns in shift at the slow corner (0.542,
0.506, 0.256 and 0.277 ns for the core, receive, transmit and SPI clocks in ``func``). The sign-off's
``clock_skew_ns`` (0.775 ns) is read back by its sinks below. The 25 transmit output registers spread over
0.055 ns (slow) and 0.027 ns (fast). Hold buffers take 660 cells and 8,205 um2, 0.75% of the standard-cell
area.

The sign-off's clock_skew_ns
----------------------------

After the run, the sinks of the sign-off's timing records in W6's build folder
(``timing/MODE/CORNER/sta.tsv`` under the sign-off's log folder) were read and their spread taken per clock,
mode and corner, as run K1 did for W4. The largest, 0.775054 ns, equals the recorded ``clock_skew_ns``
(0.7750540 ns) and comes from the receive clock in ``func`` at the slow corner::

    sink  rx_clk  u_core.u_rx.data_captured[0]$_DFF_PN0_/CLK   1.593501
    sink  rx_clk  scan_lockup_54/GATE_N                        2.368555

The same pair in shift gives 0.7736 ns, 1.4 ps less. Skew / mean in ns at the slow corner, flops and
latches at their active edge without the SRAM pins:

=================== =================================== =======================
Clock, mode (slow)  Clock report, lockup-latch table    W6 sign-off sinks
=================== =================================== =======================
core_clk, func      0.633 / 2.627                       0.633 / 2.627
rx_clk              0.777 / 1.740                       0.775 / 1.740
tx_clk              0.136 / 1.175                       0.136 / 1.175
spi_sclk            0.645 / 1.187                       0.643 / 1.187
core_clk, shift     0.775 / 2.621                       0.774 / 2.621
=================== =================================== =======================

Over all 17,356 sinks that the sign-off lists at the slow corner (8,612 flops and 66 latches in each mode),
the clock report's arrival at the active edge lies between 0.4 ps earlier and 1.3 ps later than the
sign-off's at the flops, and between 0.2 ps earlier and 2.8 ps later at the latch enables
(``scan_lockup_45/GATE_N`` the most). Both timers read the same extraction; why they differ at the latch
enables was not traced further. The release 1.1 documents first gave the shift figure as the sign-off's; the
commit that added this section corrected that.

Power, IR drop and current density
----------------------------------

The workload's traffic window runs from 231.625 to 424.227 us and its idle section from 427.677 to
447.676 us, of a run of 450.676 us. At the typical corner:

============================ ============ ============ ==============
Figure                       Traffic      Idle         Traffic, fast
============================ ============ ============ ==============
power (mW)                   109.31       53.46        133.54
of which pads (mW)           30.68        0.02         36.80
of which SRAMs (mW)          14.92        0.00         19.16
IR drop VDD                  0.71%,       0.50%,       0.73%,
                             8.56 mV      6.03 mV      9.57 mV
IR drop VSS                  0.60%,       0.46%,       0.61%,
                             7.20 mV      5.52 mV      8.04 mV
worst grid segment, use of   42.3%,       (not run)    47.3%,
its LEF limit                Metal1 rail               Metal1 rail
============================ ============ ============ ==============

The traffic column is the sign-off command's own ``power_mw`` and IR group, since its power window is the
workload's traffic window; ``make power-idle`` and ``make current-density-fast`` ran the same groups on the
idle window and at the fast corner. Q1 measured R8 at 111.44 mW under traffic and 57.22 mW idle, the idle
window then without the SPI clock. The current density check judged all 747,486 segments and vias of both
rails at both corners and passed. The segments inside standard-cell pins, 32,250 on VDD and 33,689 on VSS,
are listed and not judged; the worst of them reaches 82.4% of the Metal1 limit at the fast corner. The
currents into the supply pads summed to 65.52 mA against the solver's 65.50 mA (typical) and 73.28 mA
against 73.26 mA (fast). The planted fault failed with 23 vias over their limit and 1 segment on no supply
shape.

Reset and select nets
---------------------

``make noise-nets`` listed 1,634 nets in front of the 8,678 set and reset pins and the 7 mux select pins
(1,599 reset, 15 reset and select, 20 select), every one with drawn wire. The layout tool named none of them
on the global routes or on the final layout's extraction. 157 nets run beside a switching net on the next
track, for 92 um in all, and the largest coupled share of any net is 0.067 of its capacitance
(``scan_lockup_42_high``), against the limit of 0.35 of the supply. The longest ``test_mode`` nets,
``test_mode_1234_net`` (640 um from an ``sg13g2_buf_16``) and ``test_mode_1261_net`` (429 um from an
``sg13g2_buf_8``), have no coupling in the extraction. ``make noise-threshold`` simulated 300 cases and found
no held level under 0.50 of the supply that flips a pin, and both planted faults failed as they must.

What was not run or read
------------------------

- The own antenna check stands in for the sign-off's antenna group on the nets into the output pads and the
  bond pads, which the group notes as not checked for want of antenna gate area in their LEF.
- The derated skew estimate and the lockup-latch spread are printed by the clock report and not judged.
- The sign-off does not count 924 ``Pad.fR`` markers inside the kit's pad cells.
- 638 of the rtl group's 27,010 compare points rest on 20,000 random cycles rather than a proof.
- The run's logs are in its build folder and are not kept with this repository; ``runs/signoff.csv`` holds
  its 23 recorded figures.
