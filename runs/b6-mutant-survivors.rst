B6: tests for the survivors of run W14
======================================

Run W14 signed off release 1.2 (commit 8638f23) with four survivors in its mutant draw: 5, 15, 29 and 106.
Each changes a clock gate's enable or an SRAM write, and none changes a port in any of the twelve bench runs.
B6 adds checks that are bound into the RTL, a check of the gates' duty against the specification, and a case
with a core path reset while the lanes work. ``make mutant-tests`` runs them on the RTL, and
``make mutant-tests-fault`` plants each mutant from its patch (``tests/mutants/mutant_N.patch``) in a copy
of the RTL and requires the failure named below. The RTL, the testbench, its cases and the mutant draw are
unchanged.

Checks
------

The testbench ``trq_mutant_tb`` holds the chip testbench and binds these checks into the RTL:

===================== ================================ ==================================================
Check                 Bound into                       Fails when
===================== ================================ ==================================================
lane slot             every ``trq_lane_survivors``     the write or block stage holds another slot than
                                                       the stage ahead sent a cycle before, where a clear
                                                       sends none
SRAM write            every ``trq_sram_2p512x32``      a write has an empty mask
gate duty             every ``trq_clock_gate``         a unit's clocked share in the workload's traffic or
                                                       idle window is more than 0.005 from the table of
                                                       the specification (Clock gating), or its flop or
                                                       gated flop count differs
core path reset       the ``busy_reset`` case          the clear finds no slot in some lane
===================== ================================ ==================================================

The slot check follows the specification (Clock gating), in which a lane stage opens for a slot coming in
and once more to empty itself, and the interface document (Resets), in which a core path reset clears the
lanes. The write check follows the specification (Packer), in which the packer writes only the words that a
field touches. The duty check counts each gate's open edges from the bench's own traffic and idle marks and
weights them by the flops that Yosys finds behind each gate. The table's figures were summed by register
name, which gives a vector that several gates load the duty of one of them. Counted by flop, the packer's
queue reads 0.084 at idle against the table's 0.080, hence the tolerance of 0.005.

Results
-------

================ ====================================== ============================= =================================
Mutant           Change, read against the RTL           Killed by                     Planted (the first failure)
================ ====================================== ============================= =================================
5                lane 2: ``write_item.header`` inverted lane slot check, workload     write stage holds a header where
                 in the write gate's enable                                           the stage ahead sent no slot,
                                                                                      at 243,998.0 ns
15               lane 1: a clear sets                   lane slot check,              the same, in lane 1, at
                 ``write_item.header`` instead of       ``busy_reset``                39,589.8 ns
                 clearing it
29               ``ram_write`` also in a cycle that     SRAM write check, workload    write of address 32 with an
                 keeps its field (``!no_write`` at 1)                                 empty mask, at 234,154.1 ns
106              ``sync_clear`` inverted in the         gate duty, workload           broadcast clocked in 0.800 of
                 broadcast entry's enable                                             idle edges, specified 0.600
================ ====================================== ============================= =================================

On the RTL all thirteen runs pass, the clear of ``busy_reset`` finds slots in all three lanes, and every unit
lies within 0.005 of the table::

    mutant tests: case=busy_reset,seed=1       BENCH PASS
    mutant tests: core path reset: ok   the clear found slots in all 3 lanes
    gate duty: lanes: survivors                 862/  862   862/  862 0.874/0.874 0.000/0.000
    gate duty: packer: queue                    728/  728   706/  706 0.232/0.232 0.084/0.080
    gate duty: broadcast                        160/  160    64/   64 0.944/0.944 0.600/0.600
    gate duty: ok   8673 flops, every unit within 0.005 of the specification
    mutant tests: 0 of 13 runs failed, gate duty ok (54 s)

The planted copies run the workload and ``busy_reset`` only::

    mutant 5: the tests failed on the header that lane 2's write stage keeps, as they must
    mutant 15: the tests failed on the header that a clear leaves in lane 1's write stage, as they must
    mutant 29: the tests failed on the output SRAM write with an empty mask, as they must
    gate duty: FAIL broadcast: clocked in 0.800 of idle edges, specified 0.600
    mutant 106: the tests failed on the broadcast gate that stays open at idle, as they must
    core path reset: failed on the workload, which has none, as it must

Both targets took 3 min 12 s and 3 min 29 s together in two runs (54 and 56 s on the RTL, 32 to 39 s for
each planted copy, most of it the build), with four threads on a shared machine.

Mutant 5
--------

In lane 2 the write gate opens whenever the write stage holds no header, and closes on a header that no
slot follows. That header then stays in the write stage until the next slot arrives, and the block stage
takes it again in every cycle. Each time it reloads the macroblock's parameters and clears its totals, which
are already clear, so no port differs. The slot check fails on the first such header. With the slot check
made to report and go on (a copy outside the repository), the workload passes and the duty check fails on it
as well, because the gate is open throughout the idle window::

    gate duty: FAIL lanes: survivors: clocked in 0.039 of idle edges, specified 0.000

Mutant 15
---------

In lane 1 a clear loads the write stage with a header, wherever the stage's gate is open, that is where a
slot is in the stage or enters it. The multiplier register then loads from the payload of the slot ahead,
which for a coefficient is its record, and in the cycle after the clear the block stage passes the header
on, so the macroblock's parameters and totals reload from that payload. The next header sets them again before any block ends, so no port differs.

The bench's only core path reset (``resets``, with records waiting and words in the input FIFO) comes while
the lanes are idle: the slot checks count no slot cleared in any lane, so the gate never opens in that
clear. ``busy_reset`` (``tests/mutants/gen_busy_reset_case.py``, built from the functions of the case
generator) sends 1,200 one-coefficient macroblocks, more than the input FIFO absorbs, then resets the core
path while the lanes work through the backlog, and reads SCRATCH and sends eight macroblocks after it. On
the RTL it passes with 1,094 of its 1,208 records checked, the others lost to the reset as the interface
document allows. The reset starts at 36,393.7 ns, and on the mutant the slot check fails at 39,589.8 ns.

Mutant 29
---------

This is the change that B4 met as mutant 31 of an earlier draw. With ``top_index`` 0 the field mask has no
bit outside the kept word, so the mutant writes the next word with an empty mask and changes no stored bit.
B4 proved that outside the project's checks and left the mutant standing. The write still takes an SRAM
cycle that the packer never asks for, and the SRAM write check fails on it. In a first trial with all twelve
bench runs, eleven failed on it. The short case, whose records are bare headers, passed.

Mutant 106
----------

With the clear inverted, the broadcast entry register loads in every cycle outside a clear, and a clear
that finds no fetched or held entry no longer sets it to 0. The lanes read the entry only with
``out_valid``, so no port differs. The gate of its 32 flops opens in every idle cycle, and the broadcast
unit reads 0.971 of traffic edges (specified 0.944) and 0.800 of idle edges (specified 0.600).

Not checked
-----------

The checks reach inside the design and ``busy_reset`` is written into the build folder at run time, so
neither is part of the sign-off's bench, and its mutant group still counts the four as survivors. The case
belongs with the other cases in ``tests/cases`` once they are open again. The table of the specification
(Clock gating) gives the packer's queue 15 gates and the design 191, where the RTL has 16 and 192. The duty
check holds the flop counts exactly but not the gate counts. The checks ran in Verilator only, on the RTL,
and neither the four-state simulator nor a netlist was run.
