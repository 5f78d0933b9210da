B4: tests for the mutant survivors
==================================

The mutant check on the frozen RTL left three survivors of its draw: 22, 31 and 107. B4, on the testbench
of commit 984610a, adds a directed case that kills 107, proves that 31 changes no bit that any port can
see, and shows why no testbench run can kill 22 while every run must also pass on the scan-inserted
netlist. The RTL and the mutant draw are
unchanged. The mutant check gives, with ``-j 4`` in 378 s::

    PASS  mutants      2 of 2 items passed, 378 s
    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 22 (all): rtl/trq_clock_gate.sv:10: ... stuck at 0 at pin SCE of
          u_core.u_rx.u_matrix.gen_word[19].u_clock_gate.u_cell
    note: survivor 31 (all): rtl/trq_pack_queue.sv:305: '!no_write' stuck at 1, ... ram_write

========== ======================================= ================================== =========================
Mutant     Change                                  Before                             After
========== ======================================= ================================== =========================
107        ``active_next[1]`` stuck at 1 in the    survived                           caught by
           selector                                                                   ``+case=alternating``
31         ``ram_write`` also set where the pair   survived                           survives, proved to change
           needs no write (``!no_write`` at 1)                                        no SRAM bit
22         test pin of weight word 19's clock      survived                           survives, caught on the
           gate stuck at 0                                                            netlist by the scan shift
                                                                                      check
all        30 drawn                                28 caught, 2 equivalent            28 caught, 2 equivalent
control    20 drawn                                19 caught                          20 caught
========== ======================================= ================================== =========================

Mutant 107: the selector's oldest macroblock
--------------------------------------------

With ``active_next[1]`` stuck at 1 the selector's ``oldest`` pointer never returns to context 0, so the
trace always prefers context 1. Records are still reserved in order, so the output is unchanged and only its
timing moves. None of the runs had a rate bound, and the workload and the alternating pattern load their
dense macroblocks into context 1, where the preference happens to be right.

The alternating run now ends with twenty rounds of sparse, 96, 384, 128 and sparse inputs at exactly half
survival, and the window close of the testbench takes a lowest accepted percentage. The bench requires 100%
over these rounds. With the mutant, a newer macroblock in context 1 sits in the set that the lanes write,
so the trace can't read it, while the older macroblock in context 0 holds the set that the next header needs::

    bench verilator  case=alternating,seed=1  BENCH PASS FIGURE pattern_rx_throughput_pct 98
                     FIGURE mixed_rx_throughput_pct 100 FIGURE cycles 112919
    mutant 107:      BENCH FAIL mixed_rx_throughput_pct is 95, below its minimum of 100

In trials of the same pattern over 60 rounds after 30 more, from three generator seeds, the RTL held 100% in
every run and the mutant reached 92% to 96%. The workload's window now also requires 100%,
which is its locked goal.

Mutant 31: a write with an empty mask
-------------------------------------

``no_write`` is set only for a pair that lies inside the word that the packer keeps for the slot's next
pair (``top_index`` 0). The mutant then writes the word after it, and that word's mask is zero, because
with ``top_index`` 0 the field mask has no bit outside the first word. ``ram_write`` feeds nothing inside
the packer, and port A of the output SRAM only writes. The kit's model applies the mask bit by bit, so the
write changes no stored bit and no run can differ at a port.

A k-induction proof (SymbiYosys, ``smtbmc``, depth 6, 1 s) on ``trq_pack_queue`` from reset shows that
whenever ``current_valid`` and ``no_write`` hold, ``write_mask`` is 0 and ``current_index`` is 0. It ran on a
copy of the module with the assertion added, in the build folder, and is not one of the project's checks. The same
proof with ``keep_low`` in place of ``no_write`` fails in its base case, as it must. A cover run reaches a
cycle where the mutant writes and the RTL does not, at step 4. A proof of the two whole modules side by
side with ``abc pdr`` did not finish in 15 minutes and was stopped.

What is not checked: the target word is the oldest unsent word only when the output FIFO is exactly full.
The macro's behaviour for a write cycle with an empty mask, at the address that the read port reads in the
same cycle, is not in the kit's model.

Mutant 22: the test pin of a weight word's clock gate
-----------------------------------------------------

The pin is ``scan_en | ~rst_n`` of the receive domain. It lets the word clocks run in shift, and it runs
them in reset, so that a simulator that acts on reset edges alone still loads 16 into every weight. The
mutant stops word 19 (intra weights of positions 38 and 39) in both cases.

A testbench run can't raise ``scan_en``. Every run also passes on the final netlist, where all 8,612 flops,
the weight flops among them, are scan flops whose SCE follows ``scan_en``. A shift there moves every chain,
so the weights would hold chain data while the RTL loads the held SPI word.

The reset path was tried as a test mode start with ``rst_n`` low from time zero and ``core_clk`` running,
so that no reset net falls. On the mutant in the sign-off's own RTL, the run failed
from a start of zeros and passed from the all-ones start that the mutant check uses. From all ones the
domain reset net starts at 1 and falls at time zero, so the asynchronous reset loads word 19 anyway::

    mutant 22, held reset, +verilator+rand+reset+0   BENCH FAIL record mismatch in segment 0 record 0
    mutant 22, held reset, +verilator+rand+reset+1   BENCH PASS

That start was not kept. The bench has its twelve runs, so it would have replaced the test mode run's own
start, in which only the asynchronous resets clear the flops and which catches mutant 91 of this draw. The netlist form of the
fault is caught. With the SCE pin of ``u_core.u_rx.u_matrix.gen_word[19].u_clock_gate.u_cell`` tied to 0 in
the stitched netlist, the scan shift check fails in 10 s, and ``make scan-shift-gate-fault`` now shows this
in ``make test`` and ``make signoff``::

    scan shift: chain 13 FAIL, 1149 wrong bits, the first at cycle 364 (x for 1)
    ERROR: tests/scan/scan_shift_tb.sv:175: scan shift: FAIL, 6 of 24 chains

Bench runs
----------

All twelve runs pass in Verilator, in 30 s with the build (``make bench``). One after another they take
13.5 s, of which the alternating run takes 3.3 s. The two changed runs also pass in the four-state simulator
(alternating 12.1 s, workload 9.9 s), with the same figures. The other ten runs were not repeated there, and
gatesim was not run.
