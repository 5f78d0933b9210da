Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each fault below was shown with a worked case, and the plan was then changed.
A second set of cases (R2-1 to R2-6) was found later by reading the plan and the requirements, with
nothing run. The change that lets a bank set hold several macroblocks was reviewed in the same way by a
reviewer with no part in it, who worked cases through the specification alone (R3-1 to R3-5). The last column names the testbench run (``+case=NAME``) or flow run that covers each fault.

========= ========== ================================================ ================================================ ==========================================
ID        Severity   Failing case                                     Fix                                              Covered by
========= ========== ================================================ ================================================ ==========================================
DR-01     serious    Macroblock A (N = 200, M = 100) then B (N = 2).  Bank sets are taken by availability and hold     ``alternating``, ``workload``: throughput
                     Banks alternating by parity make the lanes wait  several macroblocks each; the packer writes      figure at 100% (run B2)
                     for A's trace, and the stream runs at 76% of the every record at its reserved place.
                     receive rate.
DR-02     serious    A block keeps positions 2, 5 and 9. The trace    Survivors carry pair and bit counts, so every    every run: the checker compares every
                     meets them as 9, 5, 2, behind a header that is   length is known when the lanes finish. The       record bit with the model
                     known only at the end.                           packer writes each field at its final bit
                                                                      position with the SRAM bit masks.
DR-03     serious    N = 64, M = 32 with a two-word header fills the  One continuous bit stream with a 25-bit header   ``workload`` (exactly half survival,
                     output FIFO and accepts 95.6% of the rate.       and 19-bit pairs. N below 6 leaves at most 8     including N < 6 bursts)
                                                                      bits a macroblock, which the FIFO absorbs.
DR-04     serious    Level-1 coefficients best dropped: with no       Survivor 3 is absorbing and takes the cheaper of ``basic``: a non-intra block dropped whole
                     absorbing survivor every path codes one input in old survivors 2 and 3 on a drop, priced a cycle  clears its pattern bit; placed timing of
                     four, so a block can never be emptied.           early.                                           the survivor loop
DR-05     moderate   One trace step every two cycles makes six sparse Two trace slots issue a read every cycle.        ``flow``: sparse macroblocks at the full
                     blocks take 24 cycles against 13 words.                                                           receive rate
DR-06     serious    The SPI reset synchronizer eats the first two    The frame logic is reset by ``rst_n`` and by     ``spi`` and ``resets``: a write in the
                     edges of the first frame after reset.            ``spi_cs_n`` high, released when it falls.       first frame after ``rst_n``, read back
DR-07     serious    A core-path soft reset clears ``trq_regs`` and   ``trq_regs`` and the core halves of the          ``resets``: core-path reset in traffic,
                     the core half of the SPI handshake, so the write handshakes are reset by ``rst_n`` alone; soft    then an SPI access right after it ends
                     that caused it repeats forever.                  resets are self-clearing with status bits.
DR-08     serious    A receive-path reset clears the Gray pointer     Soft resets flush the FIFO by a handshake and    ``resets``: each path's reset alone in
                     asynchronously, and the core sends a stale word  clear pointers synchronously; only ``rst_n``     traffic; no word sent that was not
                     as a phantom macroblock.                         clears them asynchronously.                      received
DR-09     serious    Lanes and packer use different scales when the   Lanes latch scale, offset and multiplier at the  ``spi``: scale change between macroblocks
                     code or an offset changes between them.          header, and they travel with the bank set.       and an offset write while macroblocks wait
DR-10     moderate   Soft-reset bits are scan flops, so shifting can  In test mode every domain reset follows          scan shift simulation through every chain,
                     reset a domain in mid-chain.                     ``rst_n`` and soft resets are gated off.         ``make scan-shift``
DR-11     moderate   The die is 2.24 mm, not 2.0, and a 1.57 mm core  Core at a true 53% of the measured area, die     floorplan check script in CI
                     leaves too little room for the core ring.        from the pad ring.
R2-1      serious    The output write pointer jumps by a whole        The published pointer stays binary in the core   ``workload``, ``flow`` (Gray step
                     record, so several Gray bits change at once.     domain; the Gray pointer steps one entry a cycle assertion in the packer)
                                                                      towards it.
R2-2      serious    Tracing the newer macroblock first can need more Records are reserved in order, each only when it ``flow``: long ``tx_ready`` low with dense
                     than the FIFO holds and deadlock.                fits with all earlier ones; a trace starts only  macroblocks in both sets
                                                                      once its record is reserved.
R2-3      serious    A registered ``tx_ready`` sends a word that the  A transfer is an edge with ``tx_valid`` and      every run: the checker takes words only on
                     multiplexer never took.                          ``tx_ready`` high; ``tx_ready`` acts on the      such edges; ``tx_ready`` random in
                                                                      output registers directly.                       ``flow``
R2-4      serious    Stuffing does not fit when fewer than five bits  Stuffing is five zero bits, continued into the   ``basic`` and ``workload``: idle gaps
                     of a word are free.                              next word if needed, then zeros to the end of    after records ending at every offset
                                                                      the word holding the fifth bit.
R2-5      serious    The trace reads every dropped coefficient, so    The decision word holds the skip to the          ``flow``: single-block macroblocks with
                     long dropped runs limit the rate to about 80%.   predecessor's last coded input, so the trace     long dropped runs
                                                                      reads coded inputs only.
R2-6      serious    After a soft reset in mid-record the multiplexer Input is dropped up to the next header; the      ``resets``: core and transmit resets in
                     can't find the next record.                      output restarts on a word boundary after three   traffic, checker requires the marker
                                                                      all-zero words.
R3-1      serious    A (384 inputs, 192 coded) then B (130 inputs, 65 The packer merges a block's adjacent pairs into  ``alternating``: the pattern's own receive
                     coded) repeated: B leaves the set past the       whole-word writes (0.83 writes a pair), and both rate (figure
                     128-address rule, the next header waits for A's  slots trace the oldest macroblock first. The     ``pattern_rx_throughput_pct``)
                     trace, which needs 1.75 masked writes a pair:    pattern then runs at 98%, which the input FIFO
                     83% of the receive rate.                         absorbs for about 40 pairs in a row.
R3-2      serious    A transmit-path reset clears the set counts of   The reset discards only the queued descriptors   ``resets``: transmit reset with a kept
                     macroblocks still in the lanes, so a set that    and contexts and subtracts them from the counts; macroblock's tail in the set just left
                     holds a kept macroblock looks free and is        macroblocks in the lanes keep theirs.
                     overwritten.
R3-3      serious    The skip ``i - 1 - a3`` mixes an input number    ``a3`` is an input number; the lanes report bank every run with several macroblocks in a
                     with a bank address once a macroblock does not   addresses as the macroblock's first address plus set (``small``, ``workload``)
                     start at address 0.                              the input number.
R3-4      moderate   A receive-path reset with an idle host leaves a  The receive-path reset abandons the open         ``resets``: receive reset with an open
                     macroblock open, so stuffing never comes and the macroblock and sets ``mb_abort``.                macroblock and an idle host
                     last word of a traced record is held back.
R3-5      moderate   The plan departed from "one macroblock apiece"   The departure and its reason (short macroblocks  this table
                     for each bank without saying so.                 stalled the lanes, run B1) are stated in the
                                                                      specification.
========= ========== ================================================ ================================================ ==========================================

The reviewer also listed statements that two engineers could build differently: the bound on open records,
the width of the next-address register, a slot whose bank the lanes write in its cycle, an oversized
macroblock, an abandoning header while a record waits for room, a header held during a receive reset, and
the stuffing condition. The specification now settles each of them.

One alternative to DR-01 was weighed and not taken: two-port 512x16 banks would let writes and traces
overlap, but raise the SRAM area from 0.66 to 1.01 mm2 and the die from 2.24 to about 2.44 mm.
