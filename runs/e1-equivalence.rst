E1: equivalence proof on the current RTL
========================================

The landing checks prove the stitched, globally placed netlist equal to the RTL. The proof passed on the
RTL of commit a0974eb, one macroblock a bank set. On commit 6c0d14f, after the bank-set, packer and
receive-reset changes, it ended undecided after 315 s::

    Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
    diagnosis: points that differ, with registers paired by name or behaviour (322): ...
    diagnosis: registers without partner (none found): golden u_core.u_rx.u_dequant.scaled_low ... and 78 more
    Verdict: INCONCLUSIVE (exit 2)

The registers left without a partner lie in the receive unit's dequantizer and header parse, which the
change did not touch, and the first suspects lie in the selector's trace contexts. No trace showed a port
differ, so a real fault is neither shown nor ruled out. The testbench's twelve runs and the sign-off
structure and crossings checks pass on the same RTL. The cause is not found yet. The landing checks still
run the proof and print it as failed, and the miss stands in the pending list.
