R6 and W2: the frozen RTL routed, and its whole sign-off
========================================================

R6 ran the whole flow on commit ff8b00e, the frozen RTL, with the flow of commit 64d8e17: synthesis through
detailed placement in about three minutes, then the clock trees, global and detailed routing, the timing
ECO, the final views and the GDS, in 18 minutes on eight threads. W2 then ran every check of the sign-off
command on it, in both modes and at the slow, typical and fast corners, with ``--record``.

Layout
------

========================= =====================================================================
Figure                    R6
========================= =====================================================================
Cells                     55,164 after synthesis, 8,612 registers
Core, die                 1711.2 x 1712.3 um at 53% of the measured area, die 2413.0 um square
Utilization               54.4% after detailed placement
Standard-cell area        1,077,534 um2 after the trees and repairs
Hold buffers              727 cells, 9,371 um2, 0.87% of standard-cell area
Global route              no overflow, tightest place 89% of what detailed routing can fill
Detailed route            0 router violations, 0 antenna violations, 4 antenna diodes
Timing ECO                no output under its 30 ps margin, so no cell changed
========================= =====================================================================

Clock report
------------

The project's clock report (``scripts/check_clocks.py`` on the final layout, one corner a session) passes.
Skew counts flops and SRAM clock pins together, insertion runs from the clock pin of the chip.

=============== =============== =============== ===============
Clock, mode     Slow            Typical         Fast
=============== =============== =============== ===============
core_clk, func  0.411 / 2.394   0.257 / 1.535   0.174 / 1.032
rx_clk          0.393 / 1.637   0.257 / 1.058   0.176 / 0.720
tx_clk          0.178 / 1.059   0.127 / 0.709   0.093 / 0.500
spi_sclk        0.049 / 0.834   0.024 / 0.525   0.013 / 0.347
core_clk, shift 0.507 / 2.489   0.315 / 1.592   0.225 / 1.083
=============== =============== =============== ===============

Figures are skew / insertion in ns. The SRAM clock pins of the core tree arrive 0.23 to 0.36 ns ahead of the
flops that meet them at the slow corner, against the planned 0.3 ns.

Sign-off
--------

Worst slack from the slack group, setup / hold in ns:

============ =============== =============== ===============
Mode         Slow            Typical         Fast
============ =============== =============== ===============
func         +0.055 / +0.302 +2.409 / +0.168 +3.396 / +0.061
shift        +0.603 / +0.302 +3.725 / +0.168 +5.350 / +0.095
============ =============== =============== ===============

The worst setup is the transmit output tx_data[22] at the slow corner and the worst hold the transmit output
tx_data[12] at the fast corner, both inside the transmit window that R4 and R5 missed.

W2 took 93 minutes, 92 of them in the DRC decks and 35 in LVS alongside them. Verdict: SIGNOFF OPEN, 28
groups passed and the drc group is open on the pending list::

    OPEN  drc          3 of 9 items passed, 5541 s
    SIGNOFF OPEN trq_chip (not signed off): 28 passed; open: drc
    figures: ... power_mw=72.56 period_ns=8.6957 setup_slack_ns=0.054548 hold_slack_ns=0.060631 ...

================ ======== ==============================================================================
Group            Result   Figure or note
================ ======== ==============================================================================
rtl              pass     final netlist against the RTL; 632 points of the lane multipliers rest on random
                          cycles
equiv, gatesim   pass     final netlist against the synthesized one; 24 netlist runs
sdc, slack       pass     ports against their clock pins; setup +0.055 ns, hold +0.061 ns
routing          pass     no signal above Metal5
power, ir        pass     72.6 mW on the workload at the typical corner; VDD 0.55%, VSS 0.49%
lvs              pass     23 items, the kit's cells, pads and SRAMs as black boxes
mutants          pass     survivors 22, 31 and 107, see below
drc              open     M2.j (1), M2Fil.h (9), M3Fil.h (8), M4Fil.h (7), M5Fil.h (9), GFil.b (4)
record           written  16 figures in runs/signoff.csv
================ ======== ==============================================================================

GatPoly density, which W1 failed, passes with the poly pieces, and the Activ and poly fill no longer come
too close to the seal ring. The metal rules fail as in W1: the kit's metal fill places fixed squares on a
grid, which rarely fit between the routes. Four of the new poly pieces are narrower than the 0.7 um minimum
(GFil.b), at (1496.04, 860.00) and (1274.04, 340.82) um among others; the piece cutter drops narrow slivers
but leaves these. Both stay on the pending list.

The mutation run drew a new survivor after the packer's RTL changes moved its lines. Mutant 31 holds
``!no_write`` at 1 in the packer's SRAM write enable, so a field that lies wholly in the kept low word is
also written at once. That word is written again, in full, when the next field of the slot merges into
it, and the transmit side cannot read it before, because the published write pointer passes only complete
words. The mutant therefore changes no output. Mutants 22 (a weight word's clock gate test pin) and 107 (the
selector's choice of the newer macroblock) are two of run B3's survivors, explained there.

Own antenna check
-----------------

The sign-off's antenna group cannot see the nets into the output pads and the bond pads, which have no antenna
data. A stricter copy of the kit's antenna deck, which takes no credit for a driver that only a higher metal joins
and counts diodes alone, ran on R6's GDS in 48 minutes and reported no marker. The copy is made at run time from the
kit's deck and is not kept in the repository.

Metal fill pieces after W2
--------------------------

Commit 36f4646 adds a last fill step that cuts metal pieces between the routes wherever a 100 um tile of
Metal2 to Metal5 lies under 40%. On R6's GDS it added 89,579 to 68,565 pieces a layer, and the kit's density
deck (``run_drc.py --density_only``, 14 minutes) then reported no violation. The fill step's own
measurement:

========= =========== ================== ====================
Layer     Chip        Windows, lowest    Windows, highest
========= =========== ================== ====================
Metal2    43.24%      36.27%             45.96%
Metal3    52.52%      38.55%             57.77%
Metal4    53.19%      38.98%             58.03%
Metal5    51.64%      34.78%             58.04%
========= =========== ================== ====================

The limits are 35 to 60% over the chip and 25 to 75% in each 800 um window. The whole sign-off, with its
other DRC rules, LVS and the extraction of the added metal, has not been run on this GDS.

Those pieces had stepped outlines, which broke the deck's extra rules on the fill layers (GFil.b, M2Fil.a1 to
M5Fil.a1, M3Fil.b to M5Fil.b). Commit b46c064 cuts them as plain rectangles on the kit's grid. On R2's layout
rebuilt with it, the kit's main deck reports no fill or density marker and the extra rules on the fill layers
report none. Neither the extra rules on the whole chip nor the sign-off on R6 have been run with it.
