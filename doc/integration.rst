Integration notes
=================

Papakura-TRQ is a complete chip in an 80-pad ring on a die of 2413.0 um square. This page is for you if
you put it on a board between the host FPGA and the multiplexer FPGA, or take its views into a larger
flow. The ports, words and registers are in the interface document.

Package and pads
----------------

The chip goes into the current 80-lead TQFP. Each side has 20 pads at an 88 um pitch, each with a 70 um
bond pad outside it. Every side carries one core supply pair (VDD, VSS) at its two middle places and one
I/O supply pair (IOVDD, IOVSS). The table lists each side in the order in which ``make pad-list`` prints
it, anticlockwise round the ring from the north end of the west side.

====== =================== ============================================================================
Side   Order               Pads
====== =================== ============================================================================
west   north to south      ``rx_data[0]`` to ``[3]``, IOVDD, ``rx_data[4]`` to ``[7]``, VDD, VSS,
                           ``rx_data[8]`` to ``[11]``, IOVSS, ``rx_data[12]``, ``rx_data[13]``,
                           ``rx_valid``, ``rx_clk``
south  west to east        ``rx_data[14]`` to ``[17]``, IOVDD, ``rx_data[18]`` to ``[21]``, VDD, VSS,
                           ``rx_data[22]``, ``rx_data[23]``, ``rx_almost_full``, ``spi_sclk``, IOVSS,
                           ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``spare``
east   south to north      ``tx_data[0]`` to ``[3]``, IOVDD, ``tx_data[4]`` to ``[7]``, VDD, VSS,
                           ``tx_data[8]`` to ``[11]``, IOVSS, ``tx_data[12]``, ``tx_data[13]``,
                           ``tx_ready``, ``tx_clk``
north  east to west        ``tx_data[14]`` to ``[17]``, IOVDD, ``tx_data[18]`` to ``[21]``, VDD, VSS,
                           ``tx_data[22]``, ``tx_data[23]``, ``tx_valid``, ``irq``, IOVSS, ``scan_en``,
                           ``test_mode``, ``rst_n``, ``core_clk``
====== =================== ============================================================================

Every output pad is ``sg13g2_IOPadOut16mA`` and is timed into 10 pF. Every input pad is ``sg13g2_IOPadIn``
and is timed as driven by an ``sg13g2_buf_8``.

The released pad list is ``doc/pad_list.txt``. For every pad it gives the side, the place, the cell, the
signal, the direction and the centre of the bond pad, in um from the lower left corner of the die. Its
header names the run and the sha256 of the layout's DEF. The bond pad centres lie 105.0 um inside the die
edge, and along each side they lie between 368.0 and 2040.0 um at the pad pitch.

``make pad-list`` prints the pad list of a layout and checks it. ``make pad-list-release`` does the same on
the final layout and copies the list into ``doc/pad_list.txt`` only when every check passes. The checks
require the following:

- 20 pads a side, and one pad for every signal port.
- Port directions and pad cells as the interface document gives them.
- A bond pad straight out from every pad, on the pad's net.
- The order of the table above, with the core supply pair at the middle of each side.

``make pad-list-fault`` exchanges ``rx_data[4]`` and ``rx_data[5]`` in a copy of the final layout and shows
the check failing on the bus order and on the moved bond pads.

Board timing
------------

Every budget counts from the clock's edge at its own pad.

============== ===================================================================================
Interface      Budget at the pads
============== ===================================================================================
receive        ``rx_data`` and ``rx_valid``: 4.5 ns maximum and 1.0 ns minimum input delay
               against ``rx_clk``
transmit       ``tx_data`` and ``tx_valid``: 13 ns maximum output delay and a 2 ns hold at the
               multiplexer against ``tx_clk``; ``tx_ready``: 13 ns maximum, 0 ns minimum
SPI            10 MHz, mode 0; inputs 40 ns after the falling edge at most, ``spi_miso``
               launched on the falling edge with 40 ns left for the host before the next rising
               edge
status         ``rx_almost_full`` and ``irq`` are asynchronous, so synchronize them
============== ===================================================================================

The transmit port is the tight one. After a ``tx_clk`` edge at its pad, a new word must be at the
``tx_data`` pads, driving 10 pF, within 20 - 13 - 0.6 = 6.4 ns at the slow corner (0.6 ns is the clock's
setup uncertainty). It must also not leave before 2 + 0.05 = 2.05 ns at the fast corner, to hold the
multiplexer's input. The path runs through the ``tx_clk`` input pad, the transmit clock mux, the clock
branch, the output register, one buffer and the output pad. The output pad alone takes about 4.5 ns at the
slow corner and 1.4 ns at the fast one, and the clock's delay at the slow corner is 2.4 to 2.7 times its
delay at the fast one. Every picosecond of clock delay that helps hold therefore costs about 2.6 ps of
setup, and the clock must reach the output registers inside a window of about 0.17 ns.

To keep the clock inside that window, the 25 output registers (``tx_data`` and ``tx_valid``) are fixed
beside their pads, each drives its pad through a fixed buffer and nothing else, and they take the clock
from a fixed branch of their own. The flow levels the branch's two edges and delays it to 1.30 ns after the
``tx_clk`` pad at the slow corner on the global routes, near the middle of the window, and levels it again
in the ECO stage on the sign-off's extraction. The specification describes this layout under Floorplan and
Clock trees. The margins of the layout of release 1.2, R20, from the flow's timing with 5% OCV on the
sign-off's extraction (run W14), worst over the 25 outputs:

==================== ================================ ================================
Corner               Setup margin (ns)                Hold margin (ns)
==================== ================================ ================================
slow, 1.08 V, 125 C  +0.036 (``tx_data[21]``)         +3.422 (``tx_data[0]``)
fast, 1.32 V, -40 C  +3.682 (``tx_data[12]``)         +0.054 (``tx_data[6]``)
==================== ================================ ================================

The setup margin binds at the slow corner and the hold margin at the fast one, so the window is 36 ps wide on
the setup side and 54 ps on the hold side. Release 1.1 (R12, run W6) had 44 and 43 ps and release 1.0 (R8,
run W4) 40 and 43 ps, so the setup side is 4 ps under the 40 ps that both held. The east edge's outputs
keep 0.069 to 0.100 ns of setup; the north edge's last leaf (``tx_data[21]`` to ``[23]`` and ``tx_valid``)
reaches its registers 35 ps after the east edge's first at the slow corner, and those registers' outputs take
19 ps longer to their pad buffers than ``tx_data[0]``'s, so they bind. Before commit 8638f23 the branch
was levelled only at 0.07 ns apart on the global routes: W12's layout R16 kept 41 ps of setup and 35 ps of
hold, and W13's layout R19 15 ps and 39 ps (runs/w13-w14-release-1-2.rst).

A board that adds skew between ``tx_clk`` and the data at the multiplexer takes it out of these margins.

Clock skew inside the chip is the spread of the clock arrivals over every flop and SRAM clock pin of one
clock, each pin timed at the edge of the clock's source on which it samples, in each mode and at each corner.
Insertion is the latest such arrival after the clock pad's input. The specification gives the definition
and the 0.6 ns and 3.5 ns limits under Clock trees, and ``make clock-report`` with
``scripts/check_clocks.py`` measures them. The sign-off's ``clock_skew_ns`` counts the scan lockup latches
and leaves out the SRAM pins, so do not read it against these limits.

Power
-----

Plan the core supply for the traffic figures. The sign-off command's power and IR groups measured them in
R20, the layout of run W14, with the testbench's workload on the final netlist and the sign-off's
extracted parasitics. Release 1.1 (run W6 on R12) is given beside them.

============================ ============ ============ ============== ============ ============
Part (mW)                    Traffic      Idle         Traffic, fast  Traffic 1.1  Idle 1.1
============================ ============ ============ ============== ============ ============
clock network                13.33        4.76         16.36          15.50        15.53
registers                    25.61        2.84         30.95          39.03        37.32
combinational logic          9.07         0.28         11.05          9.18         0.59
SRAMs                        14.91        0.00         19.15          14.92        0.00
pads                         30.64        0.02         36.75          30.68        0.02
total                        93.56        7.90         114.26         109.31       53.46
core supply current (mA)     52.4         6.6          58.7           65.5         44.5
============================ ============ ============ ============== ============ ============

The columns use these windows of the workload run, which lasts 450.7 us:

- Traffic runs from 231.625 to 424.227 us (192.6 us). It starts with the first received word and ends with
  the last record out of the transmit port. In that time 18,948 words arrive at the full receive rate, at
  exactly half survival, and 870 records leave with ``tx_ready`` held high. The testbench prints the window
  as the figures ``traffic_start_ns`` and ``traffic_end_ns``, and the sign-off configuration takes its power
  window from them, so ``power_mw`` and ``ir_drop_pct`` of a whole sign-off run are the traffic figures.
  The first 231.6 us, the reset and the SPI loading, carry no traffic and are left out.
- Idle runs from 427.677 to 447.676 us (20.0 us), marked by the figures ``idle_start_ns`` and
  ``idle_end_ns``. All four clocks run, ``spi_sclk`` toggling with ``spi_cs_n`` high, and nothing is sent or
  received. ``make power-idle`` measures it.
- Traffic, fast repeats the traffic window at the fast corner (1.32 V, -40 C for the cells, 3.6 V for the
  pads), by ``make power-fast``. The SRAMs take the kit's fast model, which is given at -55 C.

Every column but the last is at the typical corner (1.2 V, 25 C for the core and 3.3 V for the pads). The
clocks run at their full rates, every output drives 10 pF, and the activity comes from a simulation without
cell delays, so glitches are not counted. The pad power is drawn mostly from the I/O supply by the output
drivers. The core supply current is the solver's total for VDD, that is the power without the pads divided
by the core voltage. At idle the clocks alone draw half of the traffic power, since the registers' clock pins
account for most of it.

Release 1.2 gates the clocks of the registers that hold their value (specification, Clock gating). By unit,
at the typical corner (``make power-breakdown``, which sums the sign-off's per-instance power; a cell of the
clock network counts to a unit when every register below it belongs to that unit):

============================ =========== =========== =========== =========== =========== ===========
Unit (mW)                    Traffic 1.1 Traffic 1.2 Change      Idle 1.1    Idle 1.2    Change
============================ =========== =========== =========== =========== =========== ===========
lanes: requantizer           6.76        7.32        +0.56       4.87        0.18        -4.69
lanes: distortion            5.15        6.25        +1.10       3.53        0.04        -3.49
lanes: price                 7.91        9.03        +1.12       5.05        0.19        -4.86
lanes: survivors             8.07        8.39        +0.32       5.01        0.05        -4.96
lanes: macroblock and banks  9.84        7.52        -2.32       4.22        0.41        -3.81
selector                     7.52        1.39        -6.13       8.10        0.42        -7.68
packer: queue                4.86        2.18        -2.68       4.66        0.57        -4.09
packer: run                  2.93        1.81        -1.12       3.20        0.75        -2.45
packer: trackers             2.43        0.71        -1.72       2.65        0.62        -2.03
receive: port                1.36        1.40        +0.04       0.95        0.65        -0.30
receive: dequantizer         1.56        1.90        +0.34       1.08        0.06        -1.02
receive: weight matrices     0.42        0.50        +0.08       0.38        0.46        +0.08
broadcast                    1.10        1.22        +0.11       0.94        0.59        -0.35
transmit                     1.25        1.02        -0.23       1.00        0.44        -0.56
control, SPI and resets      0.82        0.30        -0.52       0.85        0.30        -0.55
FIFOs                        9.80        9.87        +0.07       0.07        0.07        +0.00
core, other                  0.29        0.31        +0.02       0.29        0.31        +0.02
clock trees, shared          6.57        1.80        -4.77       6.58        1.74        -4.84
pads                         30.68       30.64       -0.04       0.02        0.02        +0.00
total                        109.31      93.56       -15.75      53.46       7.90        -45.56
============================ =========== =========== =========== =========== =========== ===========

Under traffic the selector, the packer and the shared part of the trees give up 16.4 mW, and the lanes'
coefficient stages and the dequantizer draw 3.4 mW more, since their gates are open in 86 to 98% of traffic
cycles and each adds a gate, a buffer and a branch in front of its registers. At idle every gated group is
quiet, and what remains is the free-running part: the synchronizers, FIFO pointers, transmit output
registers, the gates' own clock pins and the trees above them. The specification derived 90.55 mW under
traffic and 14.20 mW at idle before layout (Power, Expected power with clock gating). Traffic came within
3.0 mW of it. Idle came 6.3 mW under it, a finding over 5 mW: the derivation kept the shared part of the
trees at its release 1.1 figure of 6.58 mW, which fell to 1.74 mW once the gates took most of its sinks.
Run R13 had drawn 103.38 mW under traffic, 12.8 mW over the derivation, because the tree builder had made every
buffer below the gates an ``sg13g2_buf_16``; the branches are built of ``sg13g2_buf_4`` since.

Release 1.0 gave 75.83 mW at the typical corner as the mean over its whole workload run (run W4, layout R8),
which held 231.6 us without traffic. Run Q1 measured R8 by the windows above: 111.44 mW under traffic,
57.22 mW idle (without the SPI clock) and 136.17 mW under traffic at the fast corner.

IR drop
~~~~~~~

The static drop stays under a quarter of the 3% limit on each rail. The four core supply pads of each rail
are the only sources, and they are ideal. Release 1.2 (R20, run W14):

====== ===================== ===================== ===================== ===============================================
Rail   Traffic, typical      Idle, typical         Traffic, fast         Worst place, traffic at the fast corner
====== ===================== ===================== ===================== ===============================================
VDD    0.62%, 7.48 mV        0.11%, 1.27 mV        0.64%, 8.38 mV        ``_070540_`` at (1159.9, 604.5) um
VSS    0.60%, 7.14 mV        0.09%, 1.07 mV        0.60%, 7.95 mV        ``_082914_`` at (1162.0, 691.6) um
====== ===================== ===================== ===================== ===============================================

Release 1.1 (run W6 on R12) dropped 0.71% and 0.60% under traffic and 0.50% and 0.46% at idle.

The pads' own current is left out. IOVDD and IOVSS are not analysed, since they feed no logic cell or SRAM.

Current density
~~~~~~~~~~~~~~~

``make current-density`` holds every segment and via of the VDD and VSS grid to the DC limit of the
technology LEF (mA per um of width for a metal, mA per cut for a via). It reads the current of each
segment from the IR run of a sign-off run and its width or cut count from the final layout. On R20 all
760,607 segments and vias of both rails passed at the traffic power at both corners. The worst use on each
layer, over both rails, with the place of the worst at the typical corner:

================= ================= ================== ================== ======================================
Layer             Limit             Traffic, typical   Traffic, fast      Worst place (um), rail
================= ================= ================== ================== ======================================
Metal1            1 mA/um           33.1%              37.1%              (416.4, 1209.6), VDD
Via1              0.4 mA per cut    19.7%              22.1%              (337.1, 1209.6), VDD
Metal2            2 mA/um           1.0%               1.1%               (334.6, 1209.6), VDD
Via2 to Via4      0.4 mA per cut    29.4%              33.4%              (477.2, 647.9), VDD
Metal3 to Metal5  2 mA/um           7.7%               8.6%               (309.0, 1160.0), VDD
TopVia1           1.4 mA per cut    9.5%               10.8%              (477.9, 668.6), VDD
TopMetal1         15 mA/um          4.2%               4.7%               (2104.0, 1248.0), VSS
TopVia2           10 mA per cut     19.3%              21.6%              (2069.1, 1251.2), VSS
TopMetal2         16 mA/um          3.1%               3.5%               (399.4, 478.5), VDD
================= ================= ================== ================== ======================================

Release 1.1 (run W6) reached 42.3% at the typical corner and 47.3% at the fast corner, on Metal1.

The kit states no current limit for its supply pad cells, so the metal of each supply pad and its bond pad
is held to the LEF rule as well. The east and west pads carry about three times the current of the north and
south pads:

=========== ==================== ==================== =====================================
Pad         Traffic, typical     Traffic, fast        Worst use in the pad's metal (fast)
=========== ==================== ==================== =====================================
VDD east    19.5 mA              21.8 mA              4.8%
VDD west    19.8 mA              22.3 mA              4.8%
VDD north   5.5 mA               6.1 mA               1.2%
VDD south   7.4 mA               8.3 mA               1.7%
VSS east    20.0 mA              22.4 mA              8.3%
VSS west    20.9 mA              23.4 mA              5.8%
VSS north   4.8 mA               5.3 mA               1.1%
VSS south   6.4 mA               7.2 mA               1.4%
=========== ==================== ==================== =====================================

The check rests on these rules:

- A segment takes the width of the widest supply shape that holds both of its ends, measured across its
  direction, as the IR solver does. Where it crosses several abutting shapes, such as the pad ring's bus, it
  takes the narrowest section along its length.
- The solver takes a via that is wider than its node pitch one cut at a time, and the check counts a single
  cut for each of its segments. The via figures are therefore upper bounds.
- The solver joins all pin shapes of a cell through one ideal node, so some rail current appears to flow
  through the thin Metal1 inside standard-cell pins. On R20, 33,031 such segments on VDD and 36,206 on VSS
  are listed and not judged. The worst reaches 67.5% of the Metal1 limit at the fast corner (0.125 mA in
  0.185 um, on VSS). Every segment that lies on rails, straps, rings, via landings, pads or SRAM pins is judged.
- The pad's own internal metal between its bond side and its core side is not in the IR network, so it is
  not checked.

The check fails on a line of the IR files that it can't read, on a layer without a limit, on a segment that
lies on no supply shape, and when the currents into the supply pads differ by more than 1% from the solver's
total. ``make current-density-fault`` plants TopVia2 currents ten times over and a segment away from every
supply shape in a copy of the IR files, and shows the check failing on both (run W6: 23 over, 1 unmatched).

Measuring
~~~~~~~~~

============================== ===============================================================================
Command                        What it does
============================== ===============================================================================
``make power-traffic``         traffic power and IR drop at the typical corner, as the sign-off gives them
``make power-idle``            the same for the idle window
``make power-fast``            the traffic window at the fast corner
``make current-density``       the current density check on a sign-off run (``DENSITY_RUN``, by default the
                               whole sign-off's folder)
``make current-density-fast``  ``make power-fast``, then the check on its IR files
============================== ===============================================================================

The first three run ``scripts/power_measure.py``. It copies the sign-off configuration into ``build/power``
with only the window or the corner of ``[power]`` changed, runs the sign-off's power and IR groups on it, and
prints their figures with the window and corner used. Give ``POWER_TRAFFIC`` or ``POWER_IDLE`` as
``FROM:TO`` in ns to measure a window of your own. These targets read the final layout and never build it.

Bring-up
--------

1. Hold ``test_mode`` and ``scan_en`` low, and start all four clocks.
2. Pull ``rst_n`` low, with ``spi_cs_n`` high or ``spi_sclk`` still, and then release it.
3. Read ID (0x4D). It gives 0x5103, that is 0x5100 plus the three lanes.
4. Write the weight matrices, the lanes' offsets and multipliers, and IRQ_ENABLE.
5. Wait for ``rx_almost_full`` to fall, and send macroblocks. Stop within 48 words after it rises.

The multiplexer reads the transmit stream as records of 25 + 19 M bits. At each record start it takes five
bits, and five zero bits mean stuffing up to the next word boundary. Three all-zero words mean that the
chip restarted its output after a soft reset, and the next record starts at the following word.

Test
----

With ``test_mode`` high, every flop runs on ``core_clk`` through the test clock muxes, the clock gates are
open (those of the weight matrices while ``scan_en`` is high), the reset synchronizers are bypassed, and the
soft resets are off. Hold ``rst_n`` high and ``rx_clk``, ``tx_clk`` and
``spi_sclk`` low, and shift at 25 MHz with ``scan_en`` high. The 24 chains run from ``rx_data[k]`` to
``tx_data[k]``. Each chain ends in the transmit output register of its bit, which drives its pad through
the pad buffer alone, so no mux lies in the output path.

=============================== ===============================================================
Item                            Value
=============================== ===============================================================
chains                          24, ``rx_data[k]`` to ``tx_data[k]``
flops                           8,620, with 359 or 360 in each chain
lockup latches                  2 or 3 in each chain, where the chain changes clock tree
shift clock                     ``core_clk``, 40 ns, 1.2 ns setup uncertainty
inputs and outputs              10 ns maximum and 0 ns minimum against ``core_clk`` at its pad
one load                        360 shift cycles, 14.4 us
slack in run W14 (flow timing)  setup +0.893 ns (slow), hold +0.068 ns (fast)
=============================== ===============================================================

``scan_en`` is a timed input of the shift mode, so capture cycles at 25 MHz are timed as well. The
project delivers no test patterns. ``make scan-shift`` shifts ones and then a pseudo-random sequence through
every chain of the netlist and checks what comes out. It runs on the stitched netlist in ``make test`` and
on the final netlist in ``make signoff``. Two faulty copies of the netlist show it failing:

- ``make scan-shift-fault`` cuts chain 5 ahead of its last flop.
- ``make scan-shift-gate-fault`` ties low the scan enable of the clock gate of weight word 19, so that
  the gate no longer opens in shift. No testbench run on the RTL shows this fault.

Hand-off views
--------------

``make handoff`` builds the views of the final layout in the hand-off folder (``build/flow/handoff`` by
default). Every view that holds timing or parasitics comes from the sign-off extraction of that layout,
one file a corner, so the views give the same figures as the sign-off.

============================= ================================================ =====================================
View                          How it is made                                   How it is checked
============================= ================================================ =====================================
``trq_chip.gds``              the GDS that the sign-off judges: the routed     sign-off DRC and LVS,
                              layout merged with the kit's cell drawings,      ``make antenna-check``, read-back
                              seal ring, active, poly and metal fill
``trq_chip.v``                final netlist without physical-only cells        read-back, scan shift and the
                                                                               four-state reset check
``trq_chip.lvs.v``            final netlist with every cell and the supplies   read-back
``trq_chip.func.sdc``,        the project's constraints with every clock       read-back
``trq_chip.shift.sdc``        propagated through the routed trees, as the
                              sign-off times them
``trq_chip.lef``              abstract of the final layout, every port on its  read-back
                              bond pad and every used layer blocked
``trq_chip_slow.lib``,        timing model of the functional mode at each      read-back
``_typ.lib``, ``_fast.lib``   corner, from the final layout and that corner's
                              parasitics
``trq_chip_slow.spef``,       the sign-off's extraction of the final layout    read-back
``_typ.spef``, ``_fast.spef``
``handoff.txt``               list of the views with corner, sha256 and        read-back
                              content, the layout folder and the commit
============================= ================================================ =====================================

The commit in ``handoff.txt`` is marked ``-dirty`` when the working tree differs from it.

``make handoff-readback`` reads every view back against a sign-off run of the same layout. In
``make signoff`` that is the whole sign-off run, and on its own the target runs the sign-off's extraction and
timing alone. The read-back fails on any of these:

- The sign-off run did not judge the final DEF (compared by sha256), or a view differs from its checksum
  in ``handoff.txt``.
- For each mode and corner, the static timer reads the netlist, that mode's SDC and that corner's SPEF, one
  fresh session each with nothing set beforehand. Its worst setup and hold slack must lie within 5 ps of the
  sign-off's.
- A timing model does not give the cell ``trq_chip`` with a pin for each signal port of the layout.
- The abstract or the GDS, read in KLayout, does not have the single top cell ``trq_chip``, the die's box
  and a pin for every port.
- The LVS netlist does not hold exactly as many cells as the layout.

``make handoff-readback-fault`` shows the read-back failing when the fast corner's SPEF is read at the slow
corner, and ``make handoff-readback-sdc-fault`` when the SDC files leave the clocks ideal. On the layout of release 1.1 (R12, run W6) every view passed the read-back: the twelve checksums
matched the manifest, the static timer gave the sign-off's worst setup and hold in both modes at all three
corners to 0.1 ps, each timing model held 64 signal pins, the abstract and the GDS gave the top cell, the
die's box and 68 pins, and the LVS netlist held all 175,565 cells of the layout. The planted fault failed
with a setup difference of 0.082 ns at the slow corner.

The sign-off's antenna group can't judge the nets into the output pads, because the kit's pad and bond
pad views carry no antenna gate area, as its own note says. ``make antenna-check`` stands in for it on the
final GDS. It runs the kit's antenna deck, made stricter at run time so that a diffusion joined only by a higher metal earns no
credit, and fails on any marker. ``make antenna-check-fault`` shows it failing on a gate under a 50 um
Metal2 plate.

The timing models are written from the functional constraints without the derates, the exceptions that end
on a clock or a port, and the board's driving cell. Those exceptions bound only the clock crossings and the
status outputs, so no arc at the ports changes. Each model is written with its corner's libraries alone,
and takes IOVDD and the temperature of its header from the pad library.

Functional ECO
--------------

The chip is an ECO on the layout of release 1.2. Release 1.3 changed the lanes' block end and pair count,
so that the chip recovers at the next header from the breaches of the receive rules that the interface
document names (Receive port). Release 1.4 changes the flushes' start, so that a core-path reset that
starts in the cycle in which a receive-path or transmit-path reset's flush releases begins once that flush
has ended (interface, Registers). For chip integration the chip stays the same part:

- The pads, their order and places, the bond pads, the die, the outline and the clock tree's cells and
  places are those of release 1.2, and the sign-off's frozen check holds them. The pad list and the abstract
  do not change.
- No register is added or removed, so the scan chains, their order and the test procedure stay as they are.
- For input that keeps the receive rules, no lane register's next state changes: the block end differs only
  at a last-in-macroblock word without its last-in-block flag, and the pair count only for a block number
  above 5 or given twice. The soft-reset sequencer differs only in the cycle in which a flush releases: a
  reset started then waits until the flush has ended.
- The new cells lie in the three lanes' regions and among the soft-reset sequencer's registers, with their
  wires, and only there are the fill cells and the metal fill drawn anew. Every hand-off view is built again
  from the ECO'd layout. No cell between a register and a pad changes. The routes that the ECO moved shift
  the slack of the status outputs, the SPI pins and ``scan_en`` by at most 17 ps, and that of the receive
  data ports by at most 1 ps (run W18).
- The ECO's new wires couple to the clock branches of the lanes' totals gates, so the core clock's skew at
  the slow corner is 0.466 ns, against 0.454 ns in release 1.2 (run W18). It stays inside the 0.6 ns of the
  specification.
