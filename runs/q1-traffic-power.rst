Q1: power and IR drop under traffic, idle power and current density of R8
=========================================================================

Run W4 signed off 75.83 mW at the typical corner, but that figure is the mean over the whole workload run. Its
first 231.6 us hold the reset and the SPI loading, with no traffic, so the supply design had no figure for
sustained traffic. Q1 ran the sign-off command's power and ir groups four times on the released layout R8
with the current workload, through ``scripts/power_measure.py`` (commit c86d265), and the new current density
check of commit 614796c on the IR files of the two traffic runs. The testbench does not yet print the traffic
and idle figures, so Q1 gave both windows as times read from the workload's log:

::

     231623.7 ns  throughput window opens for rx_throughput_pct
     421093.7 ns  throughput window closes: 18948 words in 18948 rx_clk cycles
     424226.1 ns  870 records of segment 0 in, 870 checked in all
     430476.1 ns  18948 words sent, 8063 words received, 870 records, 1 stuffings, 0 restart markers

The traffic window runs from 231,623.7 to 424,226.1 ns, and the idle window from 427,600 to 430,200 ns, after
the last SPI read. The sign-off's own lines for the traffic run::

    PASS  power        6 of 6 items passed, 169 s
            note: activity is counted from 231624 to 424226 ns of the run's 430476
    PASS  ir           2 of 2 items passed, 325 s
            note: static, with ideal supplies: VDD over its 4 pin shapes on TopMetal2, at pads; VSS over its 4 pin shapes on TopMetal2, at pads
    figures: power_mw=111.44

Results
-------

================================ ============== ============== ============== ==============
Figure                           W4, whole run  Q1, traffic    Q1, idle       Q1, traffic,
                                                                              fast corner
================================ ============== ============== ============== ==============
power (mW)                       75.83          111.44         57.22          136.17
of which pads (mW)               13.81          30.69          0.15           36.81
of which SRAMs (mW)              3.27           14.92          0.11           19.16
core supply current (mA)         51.7           67.3           47.6           75.3
IR drop VDD                      0.57%, 6.89 mV 0.73%, 8.75 mV 0.54%, 6.5 mV  0.74%, 9.8 mV
IR drop VSS                      0.49%, 5.93 mV 0.62%, 7.38 mV 0.47%, 5.58 mV 0.63%, 8.26 mV
worst grid segment, use of its   (not run)      46.0%, Metal1  (not run)      51.3%, Metal1
LEF limit                                       rail
================================ ============== ============== ============== ==============

Q1 repeated the whole-run measurement as well and got W4's 75.83 mW and drop exactly. Under traffic the
chip draws 47% more than the whole-run mean. The SRAMs and the pads make up most of the rise, since they
are nearly idle during the loading. The drop stays under a quarter of the 3% limit at both corners.

Fix
---

The sign-off configuration now takes its power window from the testbench's figures ``traffic_start_ns`` and
``traffic_end_ns`` (commit d47af05), so ``power_mw`` and ``ir_drop_pct`` of the release run are traffic
figures. Until the testbench prints both figures the power group of a whole sign-off run can't find its
window, and fails. The supply pads stay the grid's only feed, as in W4, so ``[power]`` names no sources.

Current density
---------------

At the traffic power every segment and via of VDD and VSS passed at both corners. The worst use was 46.0%
(typical) and 51.3% (fast) on a Metal1 rail where it meets the core ring at (337.1, 1134.0) um, and 29.3% on
a TopVia2 of the ring at the east VSS pad, counted as a single cut. The supply pads carried between 7.0 and
26.7 mA each at the typical corner, and their metal reached at most 11.3% of its limit at the fast corner.

The first version of the check took a segment's width only from a shape that holds both of its ends. On W4's
IR files it failed on 714 segments of the pad ring's bus, which runs through the abutting pins of pads and
fillers, for example ``VDD Metal3 segment (309.000, 326.000) to (309.000, 368.000) lies in no supply wire or
pin``. It now follows such a segment across the abutting shapes and keeps the narrowest section. The same run
put its worst Metal1 segment at 66.4% inside the pin of an ``sg13g2_a21o_1``, in a 0.16 um finger that
carried 0.106 mA. The IR solver joins all pin shapes of a cell through one ideal node, so rail current flows
through that finger in the solver but not in the cell. Segments that reach into standard-cell pins are now
listed apart and not judged. At the fast corner the worst of them reaches 89.3%.

``make current-density-fault`` failed as it must on a copy of the traffic run's IR files::

    current density: FAIL VDD Metal1 segment (5.000, 5.000) to (6.000, 5.000) lies in no supply wire or pin
    current density: FAIL VDD TopVia2 (336.880, 1315.440) to (335.000, 1315.995): 21.470 mA over 10.000 mA (214.7%)
    current density: FAIL on 23 over, 1 unmatched

Not checked
-----------

- The idle window has ``spi_sclk`` still, and is 2.6 us long. The testbench's idle section will replace it.
- The kit gives no current limit for its supply pad cells, and the pad cells' own metal between the bond
  pad and the core side is not in the IR network.
- About 32,500 segments on each rail that reach into standard-cell pins are listed, not judged.
- Vias that the solver splits into single cuts are judged as one cut, an upper bound.
- IOVDD and IOVSS carry no solved current, and glitch power is not counted.
- No whole sign-off run has used the new ``[power]`` window yet.
