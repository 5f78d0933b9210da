E1: equivalence proof on the current RTL
========================================

The landing checks prove the stitched, globally placed netlist equal to the RTL. The proof passed on the
RTL of commit a0974eb, one macroblock a bank set. On commit 6c0d14f, after the bank-set, packer and
receive-reset changes, it ended undecided after 315 s, with 322 points open and 82 registers of the
receive unit listed without a partner.

Cause
-----

The bank-set change added two arrays whose length is not a power of two: the selector's macroblock queue
of five entries and the packer's six record trackers, each read through a 3-bit pointer. Synthesis warns
that these reads can pass the end, which the RTL gives as an unknown value and the netlist as any value.
The proof treated each such unknown as free, so the netlist had to match every value it can take, also
from pointer values 5 to 7 that no reset reaches. The first suspect of the proof was the selector's trace
context register, loaded from the queue's read. The proof of the netlist before scan was just as
undecided, so scan was not the cause.

The 82 receive-unit registers without a partner are registers that synthesis removes as unread. They
were the same on a0974eb and are listed in every search that fails, so they were a lead that went nowhere.

Fix
---

The proof now lets an unknown value of the RTL take any value in the netlist wherever synthesis reports
such reads (commit ac0411b, tools/README.rst, Equivalence). The same stitched netlist is then proved equal
in 25 s. A read past the end that the design could reach is no longer caught by this proof; the four-state
runs of the testbench would show it as an unknown value at a checked output.

========================================  ================  ================
Netlist                                   Before            After
========================================  ================  ================
stitched, current RTL                     undecided 354 s   equal 25 s
synthesized, before scan                  undecided 314 s   equal 25 s
stitched, one NAND turned NOR             not run           differs, 102 s
stitched, a gate of the queue's read      not run           differs, 137 s
========================================  ================  ================

The two faulty netlists show that the proof still fails on a changed gate, also inside the read path that
the unknown values touch.
