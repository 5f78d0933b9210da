W1: the whole sign-off on the routed layout of run R2
=====================================================

W1 ran every check of the sign-off command, in both modes and at the slow, typical and fast corners, on the
routed and filled layout of run R2 (commit ef9ddbd, the RTL of 6c0d14f), with the configuration of commit
7ff048d through a copy that named R2's netlist, DEF and GDS. It took 105 minutes, 70 of them in the DRC
decks. Verdict: SIGNOFF FAIL, 25 groups passed and five failed.

================ ======== ==============================================================================
Group            Result   Figure or failing item
================ ======== ==============================================================================
structure        pass     66 listed lockup latches
grid, macros     pass
placement        pass
antenna          pass     the bond pads and output pads have no antenna data, so their nets are not judged
crossings        pass     8 items
parasitics       pass
electrical       pass     19 items
slack            pass     setup +0.031 ns, hold +0.002 ns, worst over modes and corners
clocks           pass     16 items
equiv            pass     final netlist against the synthesized one, with scan_en at 0
gatesim          pass     24 items
power            pass     73.2 mW for the workload at the typical corner
ir               pass     VDD 0.55%, VSS 0.50% of the supply, fed at the supply pads
lvs              pass     23 items, the kit's cells, pads and SRAMs as black boxes
coverage         pass
mutants          pass     3 survivors, the same as in run B3
sdc              FAIL     port budgets read against the clock pin: rx_data minimum 2.689 ns (at most 1.0)
routing          FAIL     64 signal nets above Metal5: the ports on the bond pads' TopMetal2
rtl              FAIL     171 registers differ, 96 on each side without a partner, all in the packer
drc              FAIL     fill: GFil.g, M2.j, M2Fil.h to M5Fil.h (densities), AFil.c1 (1), GFil.d (2)
record           FAIL     no recorded figures yet
================ ======== ==============================================================================

Causes and fixes
----------------

The port budgets counted from the registers' mean clock arrival, so every port path left out its tree's
insertion. They now count from the clock's edge at its pin (commit 536b41d), and the constraints
propagate the clocks themselves once the tree is built (commit f41faf3), which the budget procedure had done
before. On run R3, the same placement routed again with these constraints, the sdc group passes and slack
stays met: the transmit outputs have 40 ps of setup at the slow corner and 60 ps of hold at the fast one.

The pad placer drew each signal port on the bond pad's top plate. The finishing stage now draws it on the
bond pad's Metal5 plate (commit 1beb147), and the routing group passes on run R3.

The comparison with the RTL pairs registers by name. It read the packer's two-entry kept words by flat bit
against synthesis's entry and bit, and it paired the bits of the queue's one-bit arrays with their entries
in the opposite order. With the kept words and the one-bit fields held as vectors (commits 1ea11b2 and
2f67ab2) the rtl group passes on a placed netlist of that RTL. The project's equivalence proof of the
stitched netlist passes on both RTLs.

The metal fill of the kit's script leaves Metal2 to Metal5 under 25% in some 800 um windows and Metal2
under 35% over the chip, and the poly fill leaves GatPoly under its 15% minimum. The project's own density
figure had read GatPoly as 15.9% and taken the limit as a maximum. The fill script was changed to add metal
pieces between the routes and to measure each layer as the deck does; see run R5.

What was not judged
-------------------

The decks treat the kit's SRAMs, pads and bond pads as black boxes, and 924 markers inside them, where a bond
pad meets its I/O cell, are not counted. The antenna group does not see the nets into the output pads and
bond pads, which have no antenna data.
