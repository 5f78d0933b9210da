Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each fault below was shown with a worked case, and the plan was then changed.
A second set of cases (R2-1 to R2-6) was found later by reading the plan and the requirements, with
nothing run. The change that lets a bank set hold several macroblocks was reviewed in the same way, by working cases
through the specification alone (R3-1 to R3-5). The changes of release 1.1 to the clock trees, the skew
definition, the rules of the reset and select nets and the throughput figures were reviewed in the same way,
by working cases through the requirements and the specification alone (R4-1 to R4-8), the clock gating
of release 1.2 by working cases through the plan and the released design (RG-01 and RG-02), and the
first plan of a functional ECO, which changed the record reservation, by working its candidate rule cycle by
cycle through the selector and the packer and reading its method against the sign-off's frozen check (RE-01
to RE-03).

The last two columns name the testbench run (``+case=NAME``) or flow run that covers each fault, and its
state. A fault is marked pass where a run record shows the covering run passing on the frozen RTL (commit
ff8b00e). Runs W2, W4 and W6 are whole sign-offs of that RTL, W4 and W6 the closure runs of release 1.0
(layout R8) and release 1.1 (layout R12) from a clean checkout; in each the bench group passed all twelve
testbench runs on the RTL and the gate-level group passed them on both netlists. The rows name W2 and W4,
whose bench the earlier rows were written against; W6 ran the bench of release 1.1, in which the former
runs ``small`` and ``abandon`` are sections of ``sparse`` and ``overflow``, and passed every run. A fault
that no run covers yet would be marked open, and one whose miss stands in the pending list would be marked
listed. RG-01 and RG-02 are marked against the gated RTL of release 1.2, and both pass in run W14, the release run
of release 1.2. RE-02 and RE-03 hold for every ECO on the frozen layout and are marked against run W18, the
release run of release 1.4, whose ECO mends the lanes' breach recovery and the flushes' start: RE-03 passes,
and RE-02 is listed, since the core clock's skew rose from 0.454 to 0.466 ns while every other figure held. RE-01 belongs to the record-reservation
change, which is deferred with its test (``eco/reservation/``, run at commit 7ef26d2), and is marked deferred.
No other fault is open or listed. Two faults of release 1.1 (R4-2 and R4-6) are marked no change, with the
reason in their fix column.

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 30 30 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-01
     - serious
     - Macroblock A (N = 200, M = 100) then B (N = 2). Banks alternating by parity make the lanes wait for
       A's trace, and the stream runs at 76% of the receive rate.
     - Bank sets are taken by availability and hold several macroblocks each, and the packer writes every
       record at its reserved place.
     - ``workload`` (DR-01 section, whole run at 100% of the receive rate) and ``alternating``, runs B2, B3,
       W2 and W4
     - pass
   * - DR-02
     - serious
     - A block keeps positions 2, 5 and 9. The trace meets them as 9, 5, 2, behind a header that is known
       only at the end.
     - Survivors carry pair and bit counts, so every length is known when the lanes finish. The packer
       writes each field at its final bit position with the SRAM bit masks.
     - every testbench run, whose checker compares every record bit with the reference model, runs W2 and W4
     - pass
   * - DR-03
     - serious
     - N = 64, M = 32 with a two-word header fills the output FIFO and accepts 95.6% of the rate.
     - One continuous bit stream with a 25-bit header and 19-bit pairs. N below 6 leaves at most 8 bits a
       macroblock, which the output FIFO absorbs.
     - ``workload`` (bursts of N = 2 and N = 4 at exactly half survival, 100%) and the small-macroblock
       section of ``sparse`` (1,000 macroblocks of N = 2), runs W2 and W4 and, with that section, B5
     - pass
   * - DR-04
     - serious
     - Level-1 coefficients best dropped: with no absorbing survivor every path codes one input in four, so
       a block can never be emptied.
     - Survivor 3 is absorbing and takes the cheaper of old survivors 2 and 3 on a drop, priced a cycle
       early.
     - ``basic`` (twelve level-1 coefficients dropped, and a non-intra block dropped whole with its pattern
       bit cleared); the survivor loop meets timing in the sign-off's slack group, runs W2 and W4
     - pass
   * - DR-05
     - moderate
     - One trace step every two cycles makes six sparse blocks take 24 cycles against 13 words.
     - Two trace slots issue a read every cycle.
     - ``workload`` (300 macroblocks of one coefficient in each block, 100% in run B2) and ``sparse`` (one
       of two coefficients coded in each block), runs W2 and W4
     - pass
   * - DR-06
     - serious
     - The SPI reset synchronizer eats the first two edges of the first frame after reset.
     - The frame logic is reset by ``rst_n`` and by ``spi_cs_n`` high, and released when it falls.
     - ``spi`` (a write in the first frame after ``rst_n``, read back) and ``resets`` (the same after a
       reset in traffic), runs W2 and W4
     - pass
   * - DR-07
     - serious
     - A core-path soft reset clears ``trq_regs`` and the core half of the SPI handshake, so the write that
       caused it repeats forever.
     - ``trq_regs`` and the core halves of the handshakes are reset by ``rst_n`` alone, and soft resets are
       self-clearing with status bits.
     - ``resets`` (core-path reset with records waiting, then an SPI access right after it ends), runs W2 and W4
     - pass
   * - DR-08
     - serious
     - A receive-path reset clears the Gray pointer asynchronously, and the core sends a stale word as a
       phantom macroblock.
     - Soft resets flush the FIFO by a handshake and clear pointers synchronously. Only ``rst_n`` clears
       them asynchronously.
     - ``resets`` (receive-path reset with the input FIFO part full, no word sent that was not received),
       on the RTL and on both netlists from random SRAM contents, runs W2 and W4
     - pass
   * - DR-09
     - serious
     - Lanes and packer use different scales when the code or an offset changes between them.
     - Lanes latch scale, offset and multiplier at the header, and these travel with the bank set.
     - ``spi`` (codes 6 then 14, and offset writes while macroblocks wait for the output FIFO), runs W2 and W4
     - pass
   * - DR-10
     - moderate
     - Soft-reset bits are scan flops, so shifting can reset a domain in mid-chain.
     - In test mode every domain reset follows ``rst_n`` and soft resets are gated off.
     - scan shift simulation through all 24 chains of the final netlists of R6 and R8, with every soft-reset bit set;
       ``test_mode`` testbench run, runs W2 and W4
     - pass
   * - DR-11
     - moderate
     - The die is 2.24 mm, not 2.0, and a 1.57 mm core leaves too little room for the core ring (figures of
       the first plan).
     - Core at a true 53% of the measured area, die from the pad ring or the core, whichever is larger. The
       frozen outline is a core of 1711.2 x 1712.3 um in a die of 2413.0 um.
     - floorplan check on the placed layout (54.4%, square core, core ring, pad sides), runs R6 and R8 and
       every landing
     - pass
   * - R2-1
     - serious
     - The output write pointer jumps by a whole record, so several Gray bits change at once.
     - The published pointer stays binary in the core domain, and the Gray pointer steps one entry a cycle
       towards it.
     - the packer's assertion that the Gray pointer changes one bit at a time, checked in every testbench
       run, runs W2 and W4
     - pass
   * - R2-2
     - serious
     - Tracing the newer macroblock first can need more than the FIFO holds and deadlock.
     - Records are reserved in order, each only when it fits with all earlier ones, and a trace starts only
       once its record is reserved.
     - ``overflow`` and ``spi`` (``tx_ready`` low with dense macroblocks holding both sets) and
       ``backpressure``, runs W2 and W4
     - pass
   * - R2-3
     - serious
     - A registered ``tx_ready`` sends a word that the multiplexer never took.
     - A transfer is an edge with ``tx_valid`` and ``tx_ready`` high, and ``tx_ready`` acts on the output
       registers directly.
     - every testbench run, whose checker takes words only on such edges; ``tx_ready`` random in
       ``resets``, ``alternating`` and ``test_mode``, runs W2 and W4
     - pass
   * - R2-4
     - serious
     - Stuffing does not fit when fewer than five bits of a word are free.
     - Stuffing is five zero bits, continued into the next word if needed, then zeros to the end of the
       word that holds the fifth bit.
     - ``merging`` (80 stuffings), ``resets`` (17) and the other runs, runs W2 and W4. The runs do not count the
       word offsets at which stuffing starts, so it is not shown that every offset is reached
     - pass
   * - R2-5
     - serious
     - The trace reads every dropped coefficient, so long dropped runs limit the rate to about 80%.
     - The decision word holds the skip to the predecessor's last coded input, so the trace reads coded
       inputs only.
     - ``sparse`` (single-block macroblocks with long dropped runs), runs W2 and W4. No run measures their rate
     - pass
   * - R2-6
     - serious
     - After a soft reset in mid-record the multiplexer can't find the next record.
     - Input is dropped up to the next header, and the output restarts on a word boundary after three all-
       zero words.
     - ``resets`` (core-path and transmit-path resets in traffic, 8 restart markers, each required by the
       checker), runs W2 and W4
     - pass
   * - R3-1
     - serious
     - A (384 inputs, 192 coded) then B (130 inputs, 65 coded) repeated: B leaves the set past the
       128-address rule, the next header waits for A's trace, which needs 1.75 masked writes a pair, and
       the pattern runs at 83% of the receive rate.
     - The packer merges a block's adjacent pairs into whole-word writes (0.83 writes a pair), and both
       slots trace the oldest macroblock first. The pattern then runs at 98%, which the input FIFO absorbs
       for about 40 pairs in a row.
     - ``alternating`` (figure ``pattern_rx_throughput_pct`` 98 over 60 pairs), runs B3, W2 and W4
     - pass
   * - R3-2
     - serious
     - A transmit-path reset clears the set counts of macroblocks still in the lanes, so a set that holds a
       kept macroblock looks free and is overwritten.
     - The reset discards only the queued descriptors and contexts and subtracts them from the counts.
       Macroblocks in the lanes keep theirs.
     - ``resets`` (six transmit-path resets while the lanes work through a backlog of short macroblocks),
       runs W2 and W4
     - pass
   * - R3-3
     - serious
     - The skip ``i - 1 - a3`` mixes an input number with a bank address once a macroblock does not start
       at address 0.
     - ``a3`` is an input number, and the lanes report bank addresses as the macroblock's first address
       plus the input number.
     - every run with several macroblocks in a set (``sparse`` with its small-macroblock section,
       ``workload``), runs W2 and W4 and B5
     - pass
   * - R3-4
     - moderate
     - A receive-path reset with an idle host leaves a macroblock open, so stuffing never comes and the
       last word of a traced record is held back.
     - The receive-path reset abandons the open macroblock and sets ``mb_abort``.
     - ``resets`` (receive-path reset inside a macroblock, with the host idle after it), runs W2 and W4
     - pass
   * - R3-5
     - moderate
     - The plan departed from one macroblock apiece for each bank without saying so.
     - The departure and its reason (short macroblocks stalled the lanes, run B1) are stated in the
       specification.
     - specification, Selector and trace (text, no test)
     - pass

   * - R4-1
     - serious
     - R8, the layout the specification called released, gives 0.973 ns of shift skew at the sampling edges
       (run K1), over the 0.6 ns limit, while its table still showed 0.525 ns.
     - Release 1.1's layout is built by the new steps and measured by the sampling-edge definition, and the
       specification's table gives its figures.
     - the clock check on the release run's layout, run W6
     - pass
   * - R4-2
     - moderate
     - An arrival midway between early and late is the arrival without the 5% derate. With the late arrival of
       the last pin against the early arrival of the first, and no credit for the shared path, R8's shift skew
       would read about 0.68 ns.
     - None to the definition, which takes the arrival as the sign-off does and judges the tree. The derates
       act on each pair of registers in the setup and hold checks, which pass at every corner. The clock
       report gives the derated estimate beside the judged figure, and the README lists it.
     - the clock report of run W6 (estimate, not judged)
     - no change
   * - R4-3
     - serious
     - R8 has ``sg13g2_buf_4`` repeaters in the ``test_mode`` tree, and with the spacing rule the layout tool
       still names ``test_mode_1261_net`` at 0.63 of the supply (run N1), over the 0.35 limit.
     - ``sg13g2_buf_8`` repeaters (commit 4a7c2a8), and every reset and select net judged by ``make noise-nets``
       on the released layout.
     - ``make noise-nets``, run W6
     - pass
   * - R4-4
     - moderate
     - The nets also drive buffer inputs and the reset muxes' data inputs, which pass a glitch on at full
       swing, and only ``RESET_B`` and ``S`` pins were simulated.
     - ``sg13g2_buf_1``, ``_2``, ``_8`` and ``_16`` A and ``sg13g2_mux2_2`` A0 are simulated too, and the run
       fails on a threshold under the limit with its margin (commits e18ea50, 87c9daa).
     - ``make noise-threshold`` and ``make noise-threshold-fault``, run W6
     - pass
   * - R4-5
     - minor
     - A tie cell has no delay arc, so the driver's bound has no resistance to work with.
     - A net whose coupled share is over the limit and whose driver has no delay table fails.
     - ``make noise-nets-fault`` (a tie-driven net at a limit of 0)
     - pass
   * - R4-6
     - minor
     - The coupled share ignores the wire's resistance: the far end of a long resistive branch sees mostly its
       own capacitance.
     - None in this release. The release run's worst coupled share is small against the limit; the
       weakness is listed in the README.
     - listed in the README
     - no change
   * - R4-7
     - minor
     - One-coefficient macroblocks bring 24 bits of time at the full receive rate against a 25-bit record, so
       the statement that the transmit port keeps up holds only at the measured pace.
     - The specification gives the 96% that the transmit port alone allows, and why it keeps up at 76%.
     - specification, Throughput (text, no test)
     - pass
   * - R4-8
     - minor
     - The clock tree steps were numbered out of order, the pads' falling-edge offset was given as 0.5 and
       0.56 ns, the output FIFO's read clock did not get the 0.2 ns lead, and the shift step did not say what
       meets what.
     - The steps follow the stage's order, with one offset, the exception and the reference points stated.
     - specification, Clock trees (text, no test)
     - pass
   * - RG-01
     - serious
     - The plan kept only the 25 transmit output registers on the free-running clock and gated ``trq_regs``
       by its writes. At idle, with the output FIFO empty, the read side's gate is closed, so its
       write-pointer synchronizer never sees the packer's next record and the record is never sent; a
       transmit-path soft reset waits for ever for its flush acknowledge; and the first SPI write flips a
       toggle behind a gate that only the synchronized write opens, so no write lands.
     - Every synchronizer, the register that decodes or edge-detects it, every FIFO pointer, the reset
       synchronizers, the soft-reset sequencer and the SRAM clock pins stay on the free-running clock, and
       each gate's enable comes from its own domain (specification, Clock gating).
     - the locked testbench's workload, resets and spi runs on the gated RTL (bench group) and on the
       synthesized and final netlists (gatesim group) of runs W12 and W14; ``make idle-bench``, which wakes
       the chip after 25 us of idle with an SPI write, a soft reset of each path and the basic case's
       traffic, and ``make idle-bench-fault``, which plants the faulty cases and sees the run fail on each,
       in ``make test`` on commit d475486 and in the release run W14 (commit 8638f23)
     - pass
   * - RG-02
     - moderate
     - Every new gate's test input hangs on ``test_mode``, low in ``func``. A glitch that is still high when
       the clock rises sets the gate's latch and passes one edge to registers that must hold (a lane's scale
       register reloaded in mid-macroblock), and a wrong record goes out with no error. The noise check of
       release 1.1 covered only the set, reset and mux select pins, and had no threshold for the gate's test
       pin.
     - The ``test_mode`` nets to the gates' test pins get the spacing, drivers and dont-touch rules of the
       reset and select nets and join the coupling check, and the gate's test pin joins the simulated glitch
       thresholds (specification, Resets).
     - ``make noise-threshold`` with the gate's test pin (0.508 of the supply held at the fast corner); ``make
       noise-nets`` on R16 of run W12 names ``test_mode_1280_net`` and fails, and on R18 (commit d475486, the
       same placement) passes; in the release run W14 (commit 8638f23, layout R20) ``make noise-nets``
       judges 2,016 nets, all 192 gate test pins among them, names none and passes, and
       ``make noise-nets-fault`` fails as it must
     - pass

   * - RE-01
     - moderate
     - One-coefficient macroblocks back to back. Context A is loaded in cycle 0, waits in 1, is requested in
       2, granted in 3, traced in 4, and loaded again in 5. B, requested in A's grant cycle, is granted in 5,
       while A is loaded, so no candidate exists and the request drops. Grants fall at 3, 5, 8, 10, 13: two
       records in five cycles, not one in two, so goals derived from a two-cycle reservation would fail.
     - The specification states the bound of two records in five cycles and derives the pattern rates and
       the ECO's goals from every bound. The descriptors, not the contexts, bind the one-coefficient stream
       (at most 80%), and the dense macroblock's trace binds the burst pattern (84.8%) (specification,
       Throughput).
     - the deferred patched testbench's ``short`` run, whose spacing check requires seven records within 15
       core cycles and fails on the release RTL (``make eco-spacing-fault`` at commit 7ef26d2); in run V2
       burst ran at 84% and one-coefficient at 76%, under the derived 80%
     - deferred
   * - RE-02
     - moderate
     - The ECO freezes the clock tree and placement, yet the plan held it to release 1.1's bars (skew at most
       0.45 ns, a transmit window of 40 ps on each side), which R20 itself misses (0.454 ns, 36 ps of setup at
       ``tx_data[21]``), so the ECO could never pass.
     - The ECO level is judged against R20's measured figures, and the two open items of release 1.2 stay
       open as they are.
     - ``make eco-frozen-figures`` and its fault, the ECO level's clock report and transmit timing on its
       sign-off extraction (run W18): the transmit window, insertion and hold share hold, the core and shift
       skew at the slow corner is 0.466 ns (listed in ``tb/pending``)
     - listed
   * - RE-03
     - moderate
     - The base flow reads ``flow/settings.tcl``, ``flow/queries.tcl``, ``flow/scan_cells.tcl``,
       ``tools/synth.tcl`` and ``signoff/trq_chip.toml``, not only ``rtl/`` and ``constraints/``. An ECO
       setting or query added there makes every stage stale, and the byte-for-byte rebuild holds only by
       chance.
     - The ECO's scripts and settings stay in ``eco/``, and ``make signoff`` compares the rebuilt final DEF's
       sha256 with R20's before the ECO starts.
     - ``make release-hash`` and ``make release-hash-fault`` (one cell moved by 1 nm); in W18 (commit
       2f28b47, from a clean checkout) the rebuilt DEF was R20's and the fault failed as it must
     - pass

The review of that change also listed statements that two designs could settle differently: the bound on
open records, the width of the next-address register, a slot whose bank the lanes write in its cycle, an
oversized macroblock, an abandoning header while a record waits for room, a header held during a receive
reset, and the stuffing condition. The specification now settles each of them.

One alternative to DR-01 was weighed and not taken. Two-port 512x16 banks would let writes and traces
overlap. In the first plan, with four lanes, they raised the SRAM area from 0.66 to 1.01 mm2 and the die
from 2.24 to about 2.44 mm. At the frozen three lanes they would raise the SRAM area from 0.57 to
0.83 mm2, the core at 53% to about 1.85 mm and the die from 2413 to about 2550 um, against the
requirement's die-cost aim.
