Papakura-TRQ specification
==========================

Papakura-TRQ requantizes MPEG-2 macroblocks for a broadcast transrater. For each macroblock it tries LANES
coarser quantizer scales in parallel trellis lanes, keeps the scale with the least rate-weighted cost, and
sends the requantized run-level pairs as one bit stream. It is built flat in IHP SG13G2 with an 80-pad ring,
a 115 MHz core clock and 2 + 2 x LANES SRAM macros. LANES is set at 3, which gives eight SRAMs, and the RTL
takes 3 to 5. The ports, words, registers and resets as seen from outside are in the interface document;
this page gives the inside.

Data flow
---------

1. The receive unit registers ``rx_data`` and ``rx_valid`` at the pads, parses headers, and dequantizes each
   coefficient with the loaded weight matrix (see Dequantization). It writes one 32-bit entry per word
   into the input FIFO.
2. The input FIFO (512 x 32, ``rx_clk`` write, ``core_clk`` read) is an asynchronous FIFO. The broadcast
   unit reads it, registers the read data beside the macro, and sends one entry per core cycle to every lane.
3. Each lane latches its candidate scale at the header, prices every coefficient and updates its four
   survivors (see Trellis lane), and writes one word per coefficient into its bank of the current bank set,
   behind the macroblocks already in it.
4. When a macroblock ends, the selector takes the lane with the least macroblock cost and traces that
   lane's decisions back through the bank set.
5. The packer forms the record and writes it into the output FIFO (512 x 32, ``core_clk`` write, ``tx_clk``
   read) at its final bit position.
6. The transmit unit sends the words on ``tx_data``.

Units
-----

=================== ============ ==================================================================
Unit                Clock        Contents
=================== ============ ==================================================================
``trq_rx``          rx_clk       pad capture registers, header parse, input FIFO write side,
                                 ``rx_almost_full``, overflow and drop-to-header rules
``trq_dequant``     rx_clk       dequantizer: weight and scale products, saturation
``trq_matrix``      rx_clk       intra and non-intra weights, 2 x 64 x 8 bits, written from SPI
``trq_bcast``       core_clk     input FIFO read side, read capture beside the macro, bank-set claim,
                                 broadcast to the lanes
``trq_lane``        core_clk     requantizer (``trq_requant``), distortion, VLC lengths
                                 (``trq_vlc_length``), branch costs, survivor loop, decision words,
                                 its two banks
``trq_select``      core_clk     winner choice, macroblock descriptors, reservation requests, the
                                 two-slot trace
``trq_pack``        core_clk     requantizer, runs, pair and header placement, write queue, output
                                 FIFO write side, published and Gray pointers, stuffing
``trq_tx``          tx_clk       output FIFO read side, output registers, restart marker
``trq_spi``         spi_sclk     SPI frame, held write, read shift register
``trq_regs``        core_clk     registers, SPI handshakes, soft-reset sequencer, status, ``irq``
``trq_reset``       all          reset synchronizers and their test-mode bypass
``trq_core``                     all of the above and the SRAMs
``trq_chip``                     the pad ring and ``trq_core``
=================== ============ ==================================================================

Kit cells that the RTL instantiates sit behind wrappers: ``trq_sram_2p512x32``, ``trq_sram_1p512x16``,
``trq_clock_gate``, ``trq_clock_mux``, ``trq_reset_mux``, ``trq_sync``, ``trq_pad_in`` and ``trq_pad_out``.

Input FIFO entry
----------------

====== ==================================== =================================================
Bits   Coefficient entry (bit 31 = 0)       Header entry (bit 31 = 1)
====== ==================================== =================================================
31     0                                    1
30:28  block number                         0
27     last in block                        ``intra``
26     last in macroblock                   ``q_scale_type``
25:20  position                             bits 25:21 ``quantiser_scale_code`` (0 taken as 1)
19     sign (1 negative)                    0
18:8   magnitude ``D`` (11 bits)            0
7:0    weight ``W``                         0
====== ==================================== =================================================

Dequantization
--------------

The receive unit follows ISO/IEC 13818-2, section 7.4, without mismatch control, since the dequantized value
only prices distortion. With ``m = min(|QF|, 2047)``, ``s = 1`` for a nonzero level and 0 otherwise,
``W`` the weight of the word's position in the intra or non-intra matrix, and ``qs`` the quantizer scale of
the header (table 7-6; ``2 x code`` when linear):

- intra DC (intra and position 0): ``D = m``, the original level, not dequantized;
- intra AC: ``D = min(floor(2 m W qs / 32), 2047)``;
- non-intra: ``D = min(floor((2 m + s) W qs / 32), 2047)``.

The sign is kept separately. The weight goes into the entry with the magnitude.

Trellis lane
------------

Lane ``j`` latches at each header its new scale code ``c' = min(c + offset_j, 31)``, its scale ``qs'`` (table
7-6 of ``c'`` with the header's ``q_scale_type``), ``lambda_j``, and ``intra``. These travel with the bank
set to the selector and the packer.

Levels. For a coefficient with magnitude ``D`` and weight ``W``, the step is ``S = W qs'``. The low level is

- non-intra: ``q = floor((32 D + 31) / S)``, ``L_lo = 0`` if ``q = 0``, else ``floor((q - 1) / 2)``;
- intra AC: ``L_lo = floor((16 D + 15) / S)``;
- with ``S = 0`` (a zero weight), ``L_lo = 2046``;

then ``L_lo = min(L_lo, 2046)`` and ``L_hi = L_lo + 1``. Reconstruction is ``R(0) = 0``, and for ``L >= 1``
``R(L) = min(floor((2 L + 1) S / 32), 2047)`` (non-intra) or ``min(floor(L S / 16), 2047)`` (intra AC).
Distortion is ``d(L) = floor((D - R(L))^2 / 16)``, which fits 18 bits.

Rate. ``len(r, L)`` is the length in bits, sign included, of the VLC of run ``r`` and level ``L`` from
ISO/IEC 13818-2 table B.14 for non-intra and table B.15 for intra macroblocks, or 24 (escape) for a pair
that the table lacks. The end of block costs ``e = 2`` (B.14) or 4 (B.15). The table's 2-bit code for the
first coefficient of a non-intra block is not used: every pair is priced as any other. The lengths:

==== ============================================================= =============================================================
run  B.14 lengths for level 1, 2, ...                              B.15 lengths for level 1, 2, ...
==== ============================================================= =============================================================
0    3 5 6 8 9 9 11 13 13 13 13 14 14 14 14 15 (x16) 16 (x9)       3 4 5 6 6 7 7 8 8 9 9 9 9 9 9 15 (x16) 16 (x9)
1    4 7 9 11 13 14 14 16 16 16 16 16 16 16 17 17 17 17            4 6 8 9 9 14 14 16 16 16 16 16 16 16 17 17 17 17
2    5 8 11 13 14                                                  6 8 9 11 14
3    6 9 13 14                                                     6 9 13 14
4    6 11 13                                                       7 9 13
5    7 11 14                                                       7 10 14
6    7 13 17                                                       8 13 17
7    7 13                                                          8 13
8    8 13                                                          8 13
9    8 14                                                          8 14
10   9 14                                                          8 14
11   9 17                                                          9 17
12   9 17                                                          9 17
13   9 17                                                          9 17
14   11 17                                                         10 17
15   11 17                                                         10 17
16   11 17                                                         11 17
17   13                                                            13
18   13                                                            13
19   13                                                            13
20   13                                                            13
21   13                                                            13
22   14                                                            14
23   14                                                            14
24   14                                                            14
25   14                                                            14
26   14                                                            14
27   17                                                            17
28   17                                                            17
29   17                                                            17
30   17                                                            17
31   17                                                            17
==== ============================================================= =============================================================

Run 0 has 40 levels: levels 16 to 31 are 15 bits in B.14 and 15 in B.15, levels 32 to 40 are 16 bits in
both. Runs above 31 and levels beyond a row are escapes.

Survivors. Inputs are numbered within the macroblock from 0. Within a block, after input ``i``, survivor 0
is the best path whose last coded coefficient is input ``i``, survivors 1 and 2 those whose last coded
coefficient is ``i - 1`` and ``i - 2``, and survivor 3 the best path whose last coded coefficient is three or
more inputs back, or which has coded none yet. Each survivor has a valid flag, a 20-bit cost that
saturates at 0xFFFFF, a pair count and a bit count. Survivor 3 also keeps the position ``p3`` and the input
number ``a3`` of its last coded coefficient, or a flag that it has none. Comparisons take a valid survivor
before an invalid one, then the lower cost, then the lower survivor number, except where stated.

At a block's first input, only survivor 3 is valid, with cost, pairs and bits 0 and no coefficient coded.
For input ``i`` at position ``pos``:

- Intra DC (intra and ``pos = 0``): survivor 0 becomes valid with cost 0, 1 pair and 0 bits, and the others
  invalid. The decision records skip 63 and level choice 0.
- Coding. The run from survivor ``k`` is ``r_k = pos - last_k - 1``, where ``last_0``, ``last_1`` and
  ``last_2`` are the positions of inputs ``i - 1``, ``i - 2`` and ``i - 3``, and ``last_3`` is ``p3``, or -1
  if survivor 3 has coded none. With ``c(L) = d(L) + lambda len(r_k, L)``, the branch from ``k`` takes
  ``L_hi`` if ``L_lo = 0`` or ``c(L_hi) < c(L_lo)``, else ``L_lo``. The new survivor 0 is the best valid
  survivor ``k`` by the saturated sum of its cost and its branch cost; it adds one pair and ``len(r_k, L)``
  bits. The decision records the level choice (1 for ``L_hi``) and the skip: ``k`` for ``k < 3``,
  ``i - 1 - a3`` for ``k = 3``, or 63 if survivor 3 has coded none.
- Dropping, allowed only where ``L_lo = 0``, costs ``d(0)``. The new survivors 1 and 2 are the old survivors
  0 and 1 plus ``d(0)``. The new survivor 3 is the better of the old survivors 2 and 3 (old survivor 2 on a
  tie) plus ``d(0)``. If old survivor 2 is taken, ``p3`` and ``a3`` become the position and number of input
  ``i - 3``. Where ``L_lo > 0``, the new survivors 1 to 3 are invalid.

A block ends at its last input, which carries the last-in-block flag, or the last-in-macroblock flag
alone where the host breaks that rule. There each valid survivor ends the block: survivor 3 with none coded at its own cost
and no pairs (the block is not coded), every other at its cost plus ``lambda e`` (saturated) with ``e``
added to its bits. The best end (lowest survivor number on a tie) gives the block's cost, pairs and bits,
and its last coded input: ``i``, ``i - 1``, ``i - 2`` or ``a3`` for survivors 0 to 3. The lanes report it
as a bank address, the macroblock's first address in its set plus that input number.

The macroblock cost is the sum of its blocks' costs (23 bits), the bit count the sum of their bits
(saturated at 16383), and the coded-block pattern has a bit for each block with pairs. Each block number
from 0 to 5 keeps the pair count and last coded address of its latest block, and the macroblock's pair
count is the sum of those six pair counts, which is what the trace reads. Only a breach of the input rules
brings a block number above 5, which adds no pairs, or a block number twice, whose later block replaces
the earlier one's pairs.

Decision word. Each lane writes one 16-bit word per input into its bank of the current set, at the
macroblock's first address in the set plus the input's number (see Selector and trace). Bits 6:0 hold its
own decision (bit 6 the level choice, bits 5:0 the skip), and bits 15:7 hold nine bits of the input's 26-bit
coefficient record ``{W[7:0], D[10:0], sign, position[5:0]}``. Lane ``j`` stores record bits ``9j + 8`` to
``9j``; bits beyond 25 are 0. With three lanes the stripes hold 27 bits, so every LANES from 3 to 5 holds the
whole record.

The survivor loop is one cycle: the 20-bit add of each survivor's cost and branch cost, two levels of
compare-select and the survivor mux. Everything else (levels, distortions, runs, VLC lengths, branch
costs and level choices for all four survivors, and survivor 3's two possible next runs) is computed in
the stages ahead of it.

Selector and trace
------------------

A bank set holds several macroblocks, where the first plan gave each bank one macroblock. With one
macroblock a set, the lanes waited for a set at almost every header of a short macroblock, and the workload
ran at 84% of the receive rate (run B1). The lanes write a macroblock's inputs at consecutive addresses of
their current set, from the address where the last complete macroblock in the set ended. The broadcast unit
keeps that address in a 10-bit register, in which 512 means that the set is full. At a header the broadcast
unit moves the lanes to the other set, at address 0, when that set is free. Otherwise the lanes stay in
their set while a whole macroblock of 384 inputs still fits, that is while the new one starts at address
128 or below, and else the header waits. A set is free once the lanes are in the other set and every
macroblock in it is traced. While a record waits for room in the output FIFO, a header goes only to a free
set, so that a full output FIFO holds the receive port back once both sets are held.

A header that abandons a macroblock starts at that macroblock's first address and takes over its count. It
is therefore never held, not even while a record waits for room. Only a breach of the input rules can make a
macroblock longer than 384 inputs. The broadcast unit drops its words beyond address 511, which keeps the
macroblocks before it in the set intact. The last word is among those dropped, so the macroblock stays open
until the next header abandons it.

When a macroblock's last input leaves the lanes, every lane presents its totals together, with each block's
last coded address in the bank. The selector queues the winner (least macroblock cost, lowest lane on a
tie) with its scale code, scale, intra flag, bit count, pair count, each block's pair count and last coded
address, and its set. These descriptors pass in arrival order through a queue of five into the two contexts
of the trace engine.

The selector keeps two counts for each set: the macroblocks in the lanes, from the header until the lanes
present their totals, and those whose descriptors it holds in the queue or a context, until their traces
end. A set is free when both of its counts are 0 and the lanes are in the other set. The broadcast
unit holds a header while the four counts add up to seven, so the queue never overflows.

The trace engine has two slots, which issue bank reads on alternate cycles. A slot traces one coded block:
it reads the block's last coded address, reads every lane's bank of the set at that address, and moves to
``address - 1 - skip`` using the winner's skip, until it has read the block's pair count of words. Both
slots take the blocks of the oldest context in order, and take the newer context's blocks only when the
oldest has none left to take, because the lanes may be waiting for the oldest macroblock's set. A slot may
read a set in any cycle in which the lanes do not write it, which the lanes announce a cycle ahead, so a
macroblock can be traced while the lanes still fill its set. A slot whose turn falls in a cycle in which the
lanes write its set issues nothing and tries again at its next turn, two cycles later.

A macroblock may be traced only once its record is reserved in the output FIFO. Records are reserved in
arrival order, and one is reserved only when the FIFO has room for every word up to the end of its record,
counting all earlier records that are not yet sent. A record that can't fit waits, with its descriptor,
until the transmit side frees room. Every reserved record can therefore be completed, and the trace never
deadlocks.

Packer
------

The packer requantizes each traced word with the winner's scale (the same levels as the lanes), forms the
pair's run from the position of the next word that the same slot reads (the previous coefficient of the
block; -1 at the block's first pair), and writes the 19-bit pair at its final bit position with the output
SRAM's bit masks. The record header goes out with the record's first pair in stream order, which is the
last pair that the trace reads in the first coded block. The packer keeps the header from the reservation
and writes the two as one 44-bit field from the record start, which touches two or three words. The header
of a record without pairs, and stuffing, are written alone. Output entries hold one stream word in bits
23:0, and bits 31:24 are not written.

A slot reads a block's pairs from the last to the first, so each pair ends where the slot's previous pair
began. The packer therefore keeps the lowest word of each pair for the slot's next pair, and writes the
pair's other words, the top one merged with what the slot kept of it. The lowest word is written at once
when the pair starts at a word boundary or is the first of its block. Every word inside a block's run of
pairs is written once, whole, and only the words at the two ends of the run are partial. A queue of twelve
fields ahead of the SRAM port stalls the trace slots when it fills. The write stage takes one field a
cycle, or one cycle for each SRAM write where a field needs more than one.

The packer keeps the published write pointer in binary. It advances it, in record order, to the last word
that is complete once every field of a record and of all earlier records is written. Each reservation,
record or stuffing, takes one of six trackers (3-bit tags) from its grant until it is published, and the
packer grants no reservation while all six are in use. The Gray pointer that crosses to ``tx_clk`` moves
towards the published pointer by one entry per core cycle, so that exactly one of its bits changes at each
step.

The selector asks for stuffing once its four counts have been 0 for 16 core cycles in a row, that is when
no macroblock has been between its header and the end of its trace for that long. The packer writes the
stuffing only if the stream ends inside a word. A macroblock that the host has begun counts from its
header, so stuffing waits while the host pauses inside a macroblock.

Clocks
------

=============== ================ ======================== ====================================
Clock           Source           Period                   Setup uncertainty (hold 50 ps)
=============== ================ ======================== ====================================
``core_clk``    pad              8.6957 ns; 40 ns shift   0.261 ns; 1.2 ns in shift
``rx_clk``      pad, forwarded   10 ns                    0.30 ns
``tx_clk``      pad              20 ns                    0.60 ns
``spi_sclk``    pad              100 ns                   3.0 ns
=============== ================ ======================== ====================================

Test clock muxes (``trq_clock_mux``) at the roots of the receive, transmit and SPI trees select
``core_clk`` while ``test_mode`` is 1. Every crossing between clocks passes a two-flop synchronizer
(``trq_sync``), a Gray pointer through such synchronizers, or data held stable under a synchronized
handshake. The SPI read data is held by the core until the SPI side has loaded it.

Resets
------

``trq_reset`` holds one synchronizer each for the core, receive and transmit domains. The receive domain is
released two ``rx_clk`` edges after the core domain, so that the port takes no word while the core is in
reset, and the transmit domain is released on its own. In test mode each domain reset follows ``rst_n``. The SPI frame logic is reset asynchronously by
``rst_n`` or by ``spi_cs_n`` high, and the held SPI write by ``rst_n`` alone. A synchronizer on
``spi_sclk``, which only runs during frames, would not release before the first frame, and from a random
power-up state it might never see its reset edge.

The soft resets are run by ``trq_regs`` in the core domain, with FIFO flushes that never clear a Gray pointer
asynchronously. To flush a FIFO, the core raises a flush request. The far side (receive or transmit), on
seeing it through its synchronizer, holds its unit in reset, clears its pointers synchronously, and returns
an acknowledge. Meanwhile the core side treats the FIFO as empty (read side) or full (write side) and
clears its own pointers. Four core cycles after the acknowledge arrives, when the synchronized far pointer
is settled at zero, the core drops the request, and the flush ends when the acknowledge falls. A flush
takes a new reset while it is idle or holds, and none from the cycle in which it drops the request to its
end, so that a reset started then waits and begins once the flush has ended. A core-path
soft reset flushes both FIFOs and holds the core datapath in a synchronous reset meanwhile. ``trq_regs``
and the core half of every SPI handshake are reset by ``rst_n`` alone, so a core-path reset never replays
the write that started it.

A receive-path reset flushes the input FIFO. In its first cycle the broadcast unit abandons the open
macroblock, sets ``mb_abort`` and has the selector stop counting it, because the macroblock's last word can
no longer arrive. A header that waits in the broadcast unit for a set or a descriptor is dropped with the
words behind it. The lanes finish the inputs that they already hold.

A transmit-path reset flushes the output FIFO. In its first cycle the selector discards the descriptors in
its queue and its trace contexts, with the reads in flight, and subtracts them from its counts. The packer
drops its reservations and fields while the reset lasts. The counts of macroblocks still in the lanes are
kept. The broadcast unit and the lanes go on, and the queue takes their descriptors during the reset, so a
set that holds the tail of such a macroblock stays held until it is traced after the reset. A core-path
reset clears every count with the rest of the datapath.

Coupling noise on reset, select and gate test nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset net rests high in mission mode, and the select nets of the test clock muxes and the reset muxes rest
low. An edge on a neighbouring wire couples a glitch onto such a net. Where the glitch crosses the threshold
of a ``RESET_B`` pin for long enough, the register is reset and no retry brings its state back. At a clock
mux select pin it passes a core clock edge into the receive, transmit or SPI tree. The test input of a clock
gate rests low in mission mode, and a glitch that is still high when the clock rises sets the gate's latch,
so one clock edge reaches registers that must hold (a lane's scale register reloaded in the middle of a
macroblock, for example) and a wrong record goes out with no error. The nets in question are every net in
front of a set or reset pin, back to the registers and pads that drive them, and the ``test_mode`` nets to
the seven mux select pins and to the clock gates' test pins, through the buffers of the ``test_mode`` tree
(1,634 nets on R12, the layout of release 1.1, in run W6; 1,658 on R8).

``make noise-threshold`` simulates these pins at the three corners (``mos_ss`` at 1.08 V and 125 C, ``mos_tt``
at 1.2 V and 25 C, ``mos_ff`` at 1.32 V and -40 C). The netlist uses the scan flops ``sg13g2_sdfrbpq_1`` and
``_2``, which also make the reset synchronizers, the lockup latches ``sg13g2_dllrq_1``, whose ``RESET_B`` is
tied high, and ``sg13g2_mux2_1`` and ``_2`` for the muxes. The nets also drive the inputs of the reset
tree's and the ``test_mode`` tree's buffers (``sg13g2_buf_1``, ``_2``, ``_8`` and ``_16``) and the reset
muxes' selected data input ``A0``, and a buffer that switches passes a glitch on at full swing, so these
inputs are simulated too, with the test pin ``SCE`` of the clock gate ``sg13g2_slgcp_1``. Each pin rests in
both states that matter (clock low and high for the flops, the latch open and closed, the mux output low and
high, a data input high and low) and takes a triangular glitch of a given width at half height, or a level
held for 5 ns. The gate rests with its enable and its clock low, and its clock rises at the glitch's peak, or
in the middle of a held level, since its latch closes on that edge; it has flipped when its output then
rises above half the supply. The height is bisected to 1/128 of the supply. A flop or latch has flipped when its output ends below
half the supply, and a mux when its output crosses half the supply. The least height that flips the pin, in
either state and at any corner, is given here as a share of the supply. None means that no height up to the
full supply flips it.

======================== ========= ========= ========= ========= ==========
Pin                      50 ps     100 ps    200 ps    400 ps    held
======================== ========= ========= ========= ========= ==========
sg13g2_sdfrbpq_1 RESET_B none      0.977     0.797     0.688     0.516
sg13g2_sdfrbpq_2 RESET_B none      0.977     0.797     0.688     0.516
sg13g2_dllrq_1 RESET_B   none      0.844     0.703     0.625     0.500
sg13g2_mux2_1 S          none      0.812     0.680     0.617     0.500
sg13g2_mux2_2 S          none      0.852     0.688     0.617     0.500
sg13g2_mux2_2 A0         none      0.883     0.734     0.648     0.500
sg13g2_buf_1 A           0.883     0.742     0.648     0.594     0.500
sg13g2_buf_2 A           0.930     0.773     0.672     0.609     0.500
sg13g2_buf_8 A           0.898     0.758     0.672     0.609     0.500
sg13g2_buf_16 A          0.883     0.750     0.664     0.609     0.500
sg13g2_slgcp_1 SCE       none      none      none      0.789     0.508
======================== ========= ========= ========= ========= ==========

The fast corner gives the least height at every width, and the held level differs by no more than one step
of the bisection between the corners. The run fails when any threshold lies under the limit below with its
margin.

The layout tool's estimate gives a glitch's height but not its width, so the limit starts from the held
level. A glitch on these nets must stay under 0.35 of the supply at every corner. The margin of 0.15 of the
supply covers the static IR drop that each rail may lose (3% on each, so 0.06 between the pin's supply and
its ground), the mismatch of the pin's input transistors, which the runs leave out (about 50 mV, 0.05 of the
slow corner's supply), and 0.04 for the error of the estimate. Where a glitch's width is known, the table
applies to it with the same margin.

The sign-off does not judge coupling noise, so the layout keeps these nets quiet by rule. Before global
routing every such net gets twice the spacing of its layer, the reset muxes return to ``sg13g2_mux2_2`` with
``sg13g2_buf_8`` behind them, and every buffer that drives such a net over 100 um of pins becomes at least
an ``sg13g2_buf_8``. These cells are dont-touch. ``make noise-nets`` lists the nets of the final layout with
their routes, their couplings in the sign-off's extraction and the layout tool's estimates, and fails on a
net that misses the limit. A net meets it when the layout tool's estimate does not name it and one of two
bounds on its glitch lies under 0.35 of the supply. The first is its coupling in that extraction as a share
of its whole capacitance, which holds whatever its driver does. The second holds for a driven net: the charge
that an edge injects through the couplings, drained by the driver, gives at most R Cc / t of the supply. R
is the driver's output resistance, the steepest slope of its delay over the load in the slow corner's
Liberty. Cc is the net's whole coupling, and t the fastest output edge of any cell in the fast corner's
Liberty (6.2 ps). A short net on a strong driver needs the second bound. In run R10 the 2.2 um net
``net10446`` from an ``sg13g2_buf_1`` has 0.27 of its 0.57 fF coupled, 0.46 of its capacitance, while the
buffer's 4.36 kOhm holds it to 0.19 of the supply. The layout tool names a net only from about 0.6 of the
supply, so its estimate alone cannot show the limit met. On R12 (run W6) the layout tool names none of the
1,634 nets at global routing or on the final layout, 157 of them run beside a switching net on the next
track for 92 um in all, and the largest coupled share of any net is 0.067 (``scan_lockup_42_high``), so the
first bound meets the limit for every net. On R8 it was 0.62.

Release 1.2 adds the nets to the gates' test pins (2,016 nets in R18). On R16 (run W12) the layout tool named
``test_mode_1280_net`` at 0.64 of the supply at global routing and 0.69 on the final layout: the ``test_mode``
tree grouped its pins within 300 um and fed each group from the last repeater of its chain, one step short
of the group, so one ``sg13g2_buf_8`` drove 10 test pins over 1,059 um of wire. The tree now groups pins
within 150 um and ends each chain with a repeater at the group's centre (307 buffers). On R18, the same
placement, the layout tool names no net, and every net meets the limit by its coupled share or, for short
nets on a strong driver, by the driver's bound (the largest share, 0.61 on a 0.24 fF net, is held to 0.013
of the supply).

The decks include the kit's SPICE view of the cells, because the simulator cannot take the transistor
cards of the kit's CDL onto its subcircuit models. The script checks that the two views hold the same
transistors before it simulates.

Memories
--------

============================== =============================== ==========================================
Instance                       Macro                           Use
============================== =============================== ==========================================
``u_infifo_ram``               RM_IHPSG13_2P_512x32_c2_bm_bist input FIFO, A write rx_clk, B read core_clk
``u_outfifo_ram``              RM_IHPSG13_2P_512x32_c2_bm_bist output FIFO, A write core_clk, B read tx_clk
``gen_lane[j].u_lane.u_bankb`` RM_IHPSG13_1P_512x16_c2_bm_bist decisions of lane j, bank set b
============================== =============================== ==========================================

The wrappers (``trq_sram_2p512x32``, ``trq_sram_1p512x16``) tie ``*_DLY`` high and the BIST inputs low. Only the
output FIFO's wrapper passes bit masks; the others tie them high. Every read data output is registered in a
flop beside its macro, with no logic in between, because the read takes 6.25 to 6.56 ns of the 8.70 ns core
period at the slow corner.

Pipeline and timing budget
--------------------------

The survivor loop sets the core clock. At the slow corner (1.08 V, 125 C) the budget of the 8.696 ns period
is 0.26 ns of setup uncertainty, 5% derate on every cell and net, and about 0.6 ns of flop clock-to-output
and setup, which leaves about 7.4 ns of logic. The loop's planned 20-bit add, two compare-selects and the
survivor mux take about 6 ns of it. Every other core path is cut by registers so that it is shorter than
the loop.

=================== ============================================================= ===========
Unit                Stages                                                        Clock
=================== ============================================================= ===========
receive             pad register, header parse and weight lookup, multiply        rx_clk
                    (2 stages), saturate and FIFO write
broadcast           FIFO read, register beside the macro, two broadcast           core_clk
                    register stages towards the lanes
lane                step and requantizer divider (pipelined restoring division),
                    reconstruction multiply, distortion squares, runs and VLC
                    lengths, branch costs, survivor loop, bank write              core_clk
selector            descriptor queue, two-slot trace, bank read, register         core_clk
                    beside the macro
packer              requantizer, pair assembly, bit position, write queue,        core_clk
                    SRAM write
transmit            FIFO read, register beside the macro, output register         tx_clk
=================== ============================================================= ===========

The SRAMs' clock-to-output is 6.25 to 6.56 ns at the slow corner, so each read data bus goes straight into
a flop beside its macro. The macros' clock pins are balanced about 0.2 ns ahead of the flops that meet
them, which gives that read path time and eases hold at the SRAM inputs (address hold 0.85 ns, data hold up
to 1.03 ns at the slow corner).

The transmit port leaves 20 - 13 = 7 ns for the clock from the ``tx_clk`` pad to the output registers, their
clock-to-output and the output pad into 10 pF (about 4.3 ns at the slow corner for ``sg13g2_IOPadOut16mA``).
The output registers therefore sit beside their pads on a short branch of the transmit tree, with 0.3 to
0.9 ns of tree delay after the pad: at least 0.3 ns for hold against the multiplexer's 2 ns at the fast
corner. ``tx_ready`` has 13 ns of input delay, which leaves about 6 ns for the pad and the hold mux ahead of
the output registers. The receive capture registers sit beside their pads too, and their data inputs get
about 0.6 ns of delay for hold against the 1.0 ns minimum input delay.

Throughput
----------

The receive port takes one word per ``rx_clk`` cycle, 100 M words/s. The lanes take one word per core cycle,
115 M words/s, with no bubble at macroblock boundaries, so the input FIFO drains faster than it fills. The
trace reads one word per core cycle over its two slots, one for each coded coefficient, and a block costs
no read for the inputs that it drops. The transmit port sends 24 bits every 20 ns, which is 12 bits for each
received word.

The output SRAM takes one write per core cycle. A record of M pairs in B coded blocks takes about
(25 + 19 M) / 24 + B writes, one for each word of the record and one more for the partial word at the end
of each block's run. That is 0.83 writes per pair for the dense macroblocks below, where masked writes of
every word that a pair touches would take 1.76. The write stage needs at most M + B + 1 cycles for the
record, so the write port keeps pace with the trace's one read per cycle.

A macroblock of N coefficients of which M are coded needs 25 + 19 M bits out against 12 (N + 1) bits of time
in. At exactly half survival (M = N / 2) that is 25 + 9.5 N against 12 N + 12, which holds for every N of
6 or more. Smaller macroblocks at exactly half need up to 8 bits more than they bring (N = 2 and M = 1 give
44 bits against 36). The output FIFO holds 512 words of 24 bits, so it absorbs about 1,500 such
macroblocks in a row. Above half survival the output port limits the rate, and the chip raises
``rx_almost_full``.

A macroblock holds its descriptor from its header until its trace ends. For a two-coefficient macroblock
that is about 21 core cycles, 15 of them in the lanes, so the seven descriptors let the lanes start a
macroblock every 3 core cycles, against the 3.45 that a two-coefficient macroblock takes at the full receive
rate. Its record takes two or three SRAM writes and its trace one read. A stream of two-coefficient
macroblocks therefore runs at the full receive rate, until the output FIFO fills as above.

One-coefficient macroblocks take 2.3 core cycles each at the full receive rate. At most half survive only
where the coefficient is dropped, so each record is a bare 25-bit header. At the full receive rate that is 25
bits out against 24 bits of time in, so the transmit port alone would hold such a stream to 96%. At the
measured pace below a macroblock brings 31 bits of time, and the transmit port keeps up.
A stream of them was derived to run at about 80% of the receive rate. Run B5 measures 76% (figure
``pattern_short_rx_throughput_pct``, 1,500 macroblocks once the input FIFO has filled), one macroblock every
3.0 core cycles. The selector reserves one record every three core cycles, not every two. In the cycle of a
grant its candidate is still the oldest waiting context, which is the one just granted, so its next request
goes out a cycle later. A descriptor then comes free every three cycles, and the header behind the seventh
waits for it. The input FIFO absorbs 957 such macroblocks at the full rate before ``rx_almost_full`` first
holds the host. The workload's sparse section sends six blocks of one coefficient each, and the workload
runs at 100% of the receive rate.

The lanes can finish a short macroblock while the trace of a long one is still running. They leave the
long one's set at the first header that finds the other set free, and fill the other set while both slots
finish the long one, so alternating dense and sparse macroblocks do not stall the lanes.

A dense macroblock that follows a medium one can wait for a set. Take 384 inputs (six blocks of 64) and
then 130 (64 + 64 + 2), alternating at exactly half survival. The 130 inputs take the free set at addresses
0 to 129, so the next dense header can't stay behind them and waits for the dense macroblock's set. That set
frees when the dense macroblock's 192 reads end, about 210 core cycles after its last input (about 13 in
the lanes, 4 to reserve its record, and the reads). A pair then takes about 598 core cycles against the 593 of
its 516 words at the full receive rate, so a long run of such pairs reaches about 99% of the receive rate.
The testbench measures 98% over 60 such pairs of random content (run ``+case=alternating``, figure
``pattern_rx_throughput_pct``), about 605 core cycles a pair.

While both slots trace a dense macroblock, the macroblocks behind it wait with their descriptors. A burst
of short macroblocks after a dense one therefore holds the lanes once the seven descriptors are taken. A
sequence of 384 inputs at half survival and sixty two-coefficient macroblocks was derived to run at 86% of
the receive rate. Run B5 measures 84% over 20 such sequences once the input FIFO has filled (figure
``pattern_burst_rx_throughput_pct``), 767 core cycles a sequence against the 650 of its 565 words at the full
receive rate. The lanes wait 201 cycles a sequence for a descriptor. Of these, 190 fall while the dense
macroblock holds its descriptor, which its 192 reads keep for about 200 cycles after its grant, as derived.
The other 11 follow it, because the short macroblocks queued behind it are reserved at one every three
cycles. The input FIFO absorbs 4.5 sequences (2,558 words) at the full rate.

Scan
----

Every flop is a scan flop. The 24 chains enter on ``rx_data[k]`` and end in the transmit output register of
``tx_data[k]``, so no mux sits between that register and its pad. The chains are stitched by placement and
balanced. Lockup latches join chain sections clocked by different trees. In the ``shift`` mode
``test_mode`` is 1, the test clock muxes put every flop on ``core_clk``, the clock gates are open (the
weight matrices' gates while ``scan_en`` is 1), the reset synchronizers are bypassed, ``rst_n`` is held at 1,
and ``scan_en`` is a timed input. Shift runs at 25 MHz, with every signal
port timed against ``core_clk`` at 10 ns in and 10 ns out.

Size
----

The first plan counted about 5,500 cells a lane and 7,000 for the rest, which gave 29,000 cells at four
lanes, and LANES was to be set to come nearest that count. The first synthesis gave 60,704 cells at four
lanes and 49,297 at three, so LANES is 3. A lane takes about 10,900 cells (eight multiplier-times-length
products, the reconstruction product, two distortion squares and the requantizer's divider), and the
selector and packer about 10,300. The planned size is therefore corrected to about 55,000 cells. At RTL
freeze the netlist holds 55,164 cells and 8,612 registers, and the synthesis of releases 1.0 and 1.1 (runs W4
and W6) 55,228 cells with the same registers. The clock gating of release 1.2 brings the synthesis to
55,594 cells and 8,620 registers (run W12), 128 of the cells new clock gates. The sign-off's cell ceiling
is 110,000, twice the corrected size.

Floorplan
---------

The core is sized from the area measured at RTL freeze, at the specification's 53% utilization. Every flop
is counted at the size of its scan twin, because scan is inserted after the floorplan.

========================================================== ==================
Item                                                       Area (um2)
========================================================== ==================
Standard cells after synthesis (55,164)                    853,203
Standard cells after scan                                  978,208
Two FIFO SRAMs, RM_IHPSG13_2P_512x32, 685.49 x 219.77 um   301,300
Six lane banks, RM_IHPSG13_1P_512x16, 236.8 x 191.34 um    271,856
Cells after scan and SRAMs                                 1,551,364
Core at 53%                                                2,927,102
========================================================== ==================

A square of 2,927,102 um2 has a side of 1710.9 um. Rounded up to whole sites (0.48 um) and rows (3.78 um),
the core is 1711.2 x 1712.3 um (2.930 mm2), so the netlist fills 52.9% of it and the placed design, with its
buffers and repairs, 54.4%. This outline is frozen. Release 1.2 keeps it, and its clock gates bring the
standard cells to 858,232 um2 after synthesis (55,594 cells) and 983,617 um2 after scan, which fill 53.1%
of the core with the SRAMs.

Each side of the pad ring holds 20 pads of 80 um between two corner cells of 180 um. The kit's 70 um bond
pads sit outside the pads, and the seal ring takes another 70 um, so the pad cells' inner edge lies 320 um
inside the die edge. The pads alone would give a die of 2 x 320 + 20 x 80 = 2240 um. The core needs
1712.3 um plus 30 um on each side for the core ring, so the die is 1712.3 + 2 x (30 + 320) = 2412.3 um,
rounded up to 2413.0 um (5,822,569 um2). The core therefore sets the die, and the pads are spread at 88 um
with 8 um fillers between them. The core ring itself needs 16.5 um of the 30 um (see Power).

The SRAM pins all lie on the bottom edge, and the macros are never turned by 90 degrees. Data flows from
south-west to north-east in four macro rows. A band of 100 um is kept free of macros along every core edge
for the pad registers. The rows are placed by ``flow/macros.tcl`` from the core outline:

- The input FIFO sits at the west end of the south row, flipped (pins up), above the receive pads.
- The output FIFO sits at the east end of the north row (pins down), next to the transmit unit at the
  north-east corner. Its top and east edges keep the 100 um band.
- Bank 0 of every lane is flipped (pins up) and bank 1 is upright (pins down), so the two bank rows face
  each other across the lane band, and each lane's logic lies between its own two banks.
- The height left between the FIFO rows, less the two bank rows, is shared 30%, 40% and 30% between the
  lower channel, the lane band and the upper channel.
- The lanes' columns start at the west band and are spread so that the channels between them and the east
  strip are equally wide.

The macros as placed, at the lower left corner in die coordinates:

===================== ============ ==========================
SRAM                  Orientation  Lower left corner (um)
===================== ============ ==========================
input FIFO            MX           451.2, 453.6
lane 0 bank 0         MX           451.2, 880.7
lane 1 bank 0         MX           954.7, 880.7
lane 2 bank 0         MX           1457.8, 880.7
lane 0 bank 1         R0           451.2, 1349.5
lane 1 bank 1         R0           954.7, 1349.5
lane 2 bank 1         R0           1457.8, 1349.5
output FIFO           R0           1276.3, 1742.6
===================== ============ ==========================

The core spans x 350.9 to 2062.1 um and y 351.5 to 2063.9 um. From south to north this leaves 207.4 um
between the input FIFO and the lower banks, a lane band of 277.4 um, 201.8 um between the upper banks and
the output FIFO, and 101.5 um above it. The channels between the bank columns are 266.4 um wide, and
367.5 um lie between the last column and the core's east edge. The script keeps channels of at least
70 um and a 20 um halo round every SRAM, and the floorplan check requires 60 um.

Up to run R6 the output FIFO sat at the west end of the north row. At the east end the transmit side takes
17% less wire after detailed placement (46,246 um against 55,564 um in run P5), and the crossings between
the core and transmit domains keep over 5.8 ns of their 8 ns bound at either end.

The broadcast runs north from the input FIFO through the channels between the lower banks, and the
selector and packer collect the banks' read data through the channels between the upper banks. Metal1 to
Metal4 are blocked over the SRAMs, and Metal5 runs only east and west, so pad signals reach the core round
the macros' ends. Global placement puts the receive capture registers beside their pads.

Transmit output registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock must reach the transmit output registers inside a narrow window (see Board timing in the
integration notes). Their registers, pad buffers and clock branch are therefore placed by rule and fixed,
so that no change elsewhere in the layout moves them:

- Before global placement, the 25 output registers (``tx_data`` and ``tx_valid``) are found by query from
  their pads and placed 15 um inside the core edge on their pads' axes. The transmit clock mux is placed
  the same way beside the ``tx_clk`` pad. The nets into the pads are dont-touch during global placement,
  so that the timing-driven placer can't buffer them before the scan stitch.
- After the scan stitch, each register drives its pad through an ``sg13g2_buf_8`` fixed 2 um inside the
  core edge on the same axis. The pad's input and pin shapes (about 60 fF) would otherwise slow the
  register's edge to 0.39 ns at the slow corner, which the pad turns into 0.2 ns more delay.
- Where a register has other loads (``tx_valid`` drives logic inside the chip), they move behind an
  ``sg13g2_buf_2`` of their own, placed at the register, so that every pad path sees the same load.
- The registers, the pad buffers and the nets between them are dont-touch, so that repair, hold repair and
  the ECO leave them alone.

The depths count from the core edge to the cell's outer edge. The floorplan check requires every register,
pad buffer and the mux fixed at its depth on its pad's axis, to within half a site or row.

Clock trees
-----------

``flow/clock_tree.tcl`` builds the trees in this order:

1. The SRAM clock pins, the inverter that clocks ``u_core.u_spi.miso`` and the far sinks are taken off the
   trees. A far sink lies further from the median point of its tree than three times the median distance,
   and more than 500 um. These are the capture registers of ``rx_data[0]`` to ``rx_data[2]``, beside their
   pads up to 1.7 mm north of the band along the south edge that holds the rest of the receive tree. With
   them on the tree, the builder's first branch point moved from the mux to the middle of the die between R7
   and R8, and the receive tree came out 0.34 ns deeper for the same wire and buffers.
2. The gated branches. Each clock gate is first moved to the middle of its registers, and the legalizer
   settles it at the end of the stage. Each gate then drives one ``sg13g2_buf_4`` beside it, since the
   kit's gate has drive strength 1, and the tree builder grows a branch from that buffer to the gate's
   registers, so that the trees above see the branch's delay and balance the gated registers with the
   rest. The branches are built from ``sg13g2_buf_4`` alone, and their cells are dont-touch while the trees
   above them are built: otherwise the tree builder makes them ``sg13g2_buf_16`` when it balances the tree
   above (1,519 of them drew 17.7 mW under traffic in run R13, 2,709 drew 27.4 mW in run W10). Where it
   leaves more than 8 pins on a branch's buffer, which it did on 58 small branches in run W12, the pins are
   split among new buffers of 8 by place. A transmit gate's registers hang on a two-level tree of
   ``sg13g2_buf_8``, 8 to a leaf (step 4).
3. The core tree from the core clock pad, then the receive and the SPI trees from their test clock muxes,
   each in a call of its own. The tree builder clusters 8 sinks a buffer from ``sg13g2_buf_4``, ``_8`` and
   ``_16``, with an ``sg13g2_buf_16`` at the root. Built in one call, each tree's clustering also followed
   the other trees' sinks: taking three registers off the receive tree changed the core tree's leaves from
   879 to 1,098.
4. The transmit tree, by hand. The 25 output registers hang on a branch of their own, built from their
   fixed places and fixed itself. An ``sg13g2_buf_8`` 40 um inside the core edge drives every four
   registers along an edge, which gives four leaves on the east edge and three on the north edge. An
   ``sg13g2_buf_16`` 70 um inside each edge, at the middle of its leaves, drives them. The root, another
   ``sg13g2_buf_16``, takes the point nearest the mux that is equally far by wire from both edge buffers,
   which lies on the east buffer's axis. The rest of the transmit tree groups
   its registers round the output FIFO by place, in three levels, where the tree builder's balanced tree
   took seven levels and 1.8 ns. That tree knows nothing of the five transmit gates below it, so each gate
   drives its 24 registers through a two-level tree of ``sg13g2_buf_8`` and hangs on the output of the
   tree's root buffer, the earliest point that leaves the mux's load alone. With the tree builder's branch
   under them and a tap of the hand-built tree, the gated registers arrived 0.45 ns after the rest (run
   R13). On the mux output they met the rest, but their wires slowed the mux, which also feeds the output
   registers' branch, and the transmit outputs missed setup by 0.011 ns (run R14). On the root buffer's
   output the gates sit at 0.83 ns and their registers at 1.27 to 1.30 ns, about 0.18 ns after the rest
   (clock tree stage of run W12).
5. The inverter of miso, an ``sg13g2_inv_8`` fixed beside the SPI mux and driven from its output. The clock
   input pads pass a falling edge about 0.56 ns later than a rising one at the slow corner, so on a leaf of
   the tree miso sampled 0.49 ns after the other SPI flops. The inverter keeps its size because the setup
   repair had shrunk it to ``sg13g2_inv_1``, which gave miso's clock pin a 161 ps edge (run R10).
6. The far sinks, each hung on its built tree like an SRAM pin, level with the mean arrival of the tree's
   flops.
7. The shift clock. A buffer beside the core clock pad drives the test inputs of the three muxes. The
   receive mux is fed first, because its tree is the deepest below a mux. Delay cells then hold the core
   tree back until the mean arrival of its flops is no more than 0.2 ns before that of the receive tree's flops.
   The transmit and SPI muxes are fed so that the middle of each tree's first and last register, each
   timed at the edge on which it samples, meets the mean arrival of the core tree's flops. Fed by the mean
   of its rising-edge flops, the SPI tree left miso 0.27 ns after the core tree.
8. The SRAM clock pins. Each pin is driven so that it arrives 0.2 ns ahead of the mean arrival of the flops
   that meet it. This gives the SRAM read path time and cuts hold buffering at the SRAM inputs. The lead was
   0.3 ns up to R8, where after routing the pins lay 0.21 to 0.41 ns ahead of their flops and set the
   receive and shift skews. The core's setup slack of 1.2 ns covers the 0.1 ns that the read paths lose.
   The output FIFO's read clock is never tapped from the output registers' branch, and the rest of the
   transmit tree, three levels deep, has no tap early enough for the lead, so that pin arrives with its
   flops.

``scan_en`` is rebuilt as a buffer tree in the same step (8,613 pins through 1,233 ``sg13g2_buf_8`` in R6
and R8),
because placement had left it as strings of up to 25 buffers. ``test_mode`` reaches its loads, the
select pins of the receive, SPI and transmit clock muxes and of the four domain reset muxes, one gate of
the reset logic and the test pins of the 128 clock gates of release 1.2 (136 pins), through a root
``sg13g2_buf_16`` beside its pad and, for each group of loads, a chain of ``sg13g2_buf_8`` no more than
300 um apart (106 cells in R14, 34 cells for the eight loads of release 1.1). Placement buffers the net to
the gates' test pins, so those buffers are taken out first, as for ``scan_en``. With ``sg13g2_buf_4`` repeaters, as up to R8, the layout
tool still named ``test_mode_1261_net`` at 0.63 of the supply once the spacing rule of the reset and select
nets was in (run N1). The cells and their nets are dont-touch. Left to
the timing repair, which resizes every cell at once for area, the root became an ``sg13g2_buf_1`` and the mux
select pins saw a 3.4 ns edge at the slow corner, over their 2.5 ns limit (run W3). Hold is then repaired in both modes with a
30 ps margin, and with 100 ps more at the SRAM clock pins, whose inputs need up to 1.03 ns of hold. Hold
repair adds nothing between the transmit output registers and their pads, because those nets are
dont-touch, so the transmit outputs' hold rests on the branch's delay.

The output registers' branch is timed again on the global routes, where its trunks read up to 0.1 ns later
than on the placement. First the two edges are levelled, once. Where the mean arrivals of the east and north
registers differ by 0.03 ns or more, a cell is added ahead of the earlier edge's buffer: a delay cell for a
gap over 0.07 ns, an ``sg13g2_buf_16`` below. For this the north edge is read 0.08 ns late, because its wires
over the output FIFO gain that much more delay once extracted. The cell is then sized among the sizes listed
below, each timed on its own routes, and the size that brings the edges nearest stays; a cell adds about 0.1
ns at the slow corner whatever its size, so the edges may stay up to 0.05 ns apart. Up to release 1.2's
commit 9da5f86 the edges were levelled only at 0.07 ns apart, which left the two edges of W13's layout 0.045
ns apart on the routes. Then, while the mean arrival of all 25 registers, read the same way, lies more than
0.02 ns before 1.30 ns after the ``tx_clk`` pad at the slow corner, one cell is put ahead of the root. That
cell is sized among ``sg13g2_buf_16``, ``sg13g2_buf_8``, ``sg13g2_buf_4``, ``sg13g2_buf_2``, ``sg13g2_buf_1``
and ``sg13g2_dlygate4sd1_1``: each is timed on the routes of the first, and the one whose mean arrival lies
nearest the target stays, fixed beside the root and routed again. The target of 1.30 ns puts the outputs
near the middle of their window. Every added cell is fixed in the row of the buffer that it feeds, clear of
the buffer by the width of the largest size and clear of the SRAM halos.

The ECO stage levels the branch again on the sign-off's extraction of the routed layout, where the port
slacks agree with the sign-off's to a few picoseconds. Each step resizes one buffer of the branch, from the
cells ahead of its root to its leaves, among ``sg13g2_buf_4``, ``_8`` and ``_16``: the one that most raises
the worse of setup (slow corner) and hold (fast corner) at the worst transmit output, then at the next
worst, and so on, in up to 12 steps. No step is taken that leaves any other endpoint's setup or hold, in
either mode, under the ECO margin of 0.03 ns or under its figure before the step. Each output's data path
is then trimmed as before. In W13's layout (commit 9da5f86) the east edge's outputs kept 0.015 ns of setup
and the north edge's 0.039 ns of hold; from the same clock tree, the two steps of commit 8638f23 gave 0.036
ns of setup and 0.054 ns of hold (run R20).

Skew and insertion are measured as the requirements count them, over every flop and every SRAM clock pin of
one clock together, in each mode and at each corner. Each pin is timed at the edge of the clock's source on
which it samples. That is the rising edge for every pin but the SPI output flop ``u_core.u_spi.miso``, which
samples on the falling edge through an inverter. An arrival lies midway between the early and the late
arrival, as the sign-off takes it, and counts from its own edge at the chip's clock pin. The 5% derates are
symmetric, so this is the arrival without them; they act on every pair of launching and capturing registers
in the setup and hold checks, which pass at every corner. Skew is the latest arrival less the
earliest, and insertion is the latest arrival less that edge's arrival at the clock pad's input. The 0.6 ns
and 3.5 ns limits judge these figures at every corner. The sampling edge is used because a pin acts on that
edge alone, and the two edges do not travel alike. The clock input pad passes a falling edge about 0.56 ns
later than a rising one at the slow corner, so a rising-edge figure hides that much of miso's offset from
the other SPI flops. The lockup latches of the scan chains are neither flops nor SRAM pins and are left out. The
clock report lists them, and the shift mode's setup and hold checks time them. Note that the sign-off's
``clock_skew_ns`` counts flops and latches without the SRAM pins, so it is another figure (0.805 ns against
0.973 ns on R8, both in shift mode at the slow corner, run K1; 0.775 ns on R12 from the receive clock in
``func`` at the slow corner, where the lockup latch ``scan_lockup_54`` opens 0.775 ns after the capture
register ``u_core.u_rx.data_captured[0]``, against that clock's 0.346 ns, run W6).

Results of run R16, the layout of release 1.2, from the project's clock report in run W12, skew / insertion
in ns at the sampling edge, with R12 (release 1.1, run W6) beside the slow corner. The flops behind clock
gates count with the rest.

=================== ========= ========== ============== ============== ============== ==============
Clock               Flops     SRAM pins  R12, slow      R16, slow      R16, typical   R16, fast
=================== ========= ========== ============== ============== ============== ==============
core_clk            6,969     8          0.291 / 2.526  0.413 / 2.723  0.253 / 1.726  0.174 / 1.168
rx_clk              1,366     1          0.346 / 1.637  0.336 / 1.866  0.207 / 1.162  0.139 / 0.768
tx_clk              211       1          0.136 / 1.143  0.243 / 1.140  0.154 / 0.724  0.103 / 0.484
spi_sclk            74        0          0.163 / 1.101  0.007 / 1.126  0.011 / 0.725  0.042 / 0.495
core_clk, shift     8,620     10         0.386 / 2.535  0.416 / 2.727  0.253 / 1.726  0.181 / 1.168
=================== ========= ========== ============== ============== ============== ==============

Every skew of R16 lies under 0.45 ns at every corner. The gates add a level to the core tree, whose
insertion grows by 0.2 ns, and its skew grows from 0.291 to 0.413 ns at the slow corner. The transmit
skew grows from 0.136 to 0.243 ns, because the gated transmit registers hang on the transmit tree's root
buffer and arrive about 0.18 ns after the rest. Hold buffers take 755 cells and 10,121 um2, 0.92% of the
standard-cell area.

In R12, the layout of release 1.1, the input FIFO's write clock sets the receive skew and
the shift skew: it arrives 0.284 ns ahead of the 55 flops that meet it at the slow corner, where 0.2 ns was
aimed at on the placement. The other SRAM clock pins of the core tree arrive 0.163 to 0.265 ns ahead of the
flops that meet them (273 to 275 flops for each lane SRAM, whose arrivals spread over 0.05 ns), and the
output FIFO's read clock 0.025 ns after its 50 flops. With the 5% derates on the whole clock path and no
credit for the shared part, the shift skew at the slow corner would read 0.633 ns; the clock report gives
this estimate beside each judged figure, and it is not judged. Hold buffers take 660 cells and 8,205 um2,
0.75% of the standard-cell area. The clock report gives the 25 transmit output registers a line of their
own, and the clock check holds their skew under 0.6 ns. In R12 they receive the clock between 1.220 and
1.275 ns at the slow corner (skew 0.055 ns) and between 0.509 and 0.537 ns at the fast corner (skew 0.027 ns),
counted from the clock's ideal edge ahead of the board's driver, whose own delay is left out of the insertion
figures.

Clock gating
------------

Registers that hold their value most of the time run on gated clocks. Every gate is a ``trq_clock_gate``,
the kit's latch-based ``sg13g2_slgcp_1``, and no clock is ever ANDed or ORed in logic. A group is the
registers that load under one enable, at least 8 flops; a smaller group keeps its enable mux on the
free-running clock. Each enable covers every cycle in which a register of its group can change (loads,
synchronous clears, flushes and the soft-reset clears), comes from the gate's own clock domain, and is a
register or one level of logic after registers. The loads inside the gated ``always_ff`` blocks stay as they
were, so an enable that is wider than the loads costs power and nothing else. Four enables need a register
of their own: ``read_delay`` in each lane (one per bank, the read of the cycle before, which opens the gate
of the bank's output register) and ``after_clear`` and ``port_enable`` in the packer's field queue.

The 64 gates of the weight matrices take their test input from ``scan_en`` or reset, as before. Every other
gate takes ``test_mode``, so in test mode every gate is open, shift clocks every flop, and the gated flops
stay in their scan chains.

Kept on the free-running clock in every domain, because a gate that waits for a synchronized event can
never see it:

* every synchronizer, and the register that decodes or edge-detects its output (``write_seen`` and
  ``overflow_seen`` in ``trq_regs``, ``read_pointer`` behind each pointer synchronizer)
* every FIFO pointer, binary or Gray, with the packer's tracker ring and the field queue's indices
* the reset synchronizers, the soft-reset sequencer in ``trq_regs`` and both ``trq_flush`` units, and the
  handshake registers that cross domains (``read_acknowledge``, ``flush_acknowledge``, ``overflow_toggle``)
* the SRAM clock pins
* the 25 transmit output registers and their branch, so that the transmit window does not move

``spi_sclk`` has no gate (74 flops at 10 MHz).

The groups were chosen from the load duty of each register in the workload's traffic window (231,625 to
424,227 ns) and idle window (427,677 to 447,676 ns). ``make duty`` runs the workload on the RTL with a trace
and counts, for every register of ``trq_core``, the share of its clock's edges at which it changes, and for
every gate the share at which it opens. Under traffic the lanes take a word in about 86% of core cycles, so
their coefficient stages stay open most of the time, and the saving there is at idle. The selector's and the
packer's queues are gated one entry at a time, since an entry is written once and then holds until it is
read. Run G2 (commit 26f898e) gives, flop-weighted over each unit:

============================ ====== ====== ===== ================ ================ ==========================
Unit                         Flops  Gated  Gates Changes, traffic Clocked, traffic Clocked, idle
============================ ====== ====== ===== ================ ================ ==========================
lanes: requantizer              864    852    12 0.678            0.858            0.014
lanes: distortion               645    645     9 0.623            0.976            0
lanes: price                    873    873    12 0.555            0.937            0
lanes: survivors                862    862    12 0.660            0.874            0
lanes: macroblock and banks     662    646    18 0.165            0.254            0.024
selector                      1,280  1,243    13 0.026            0.099            0.029
packer: queue                   728    706    15 0.163            0.232            0.080
packer: run                     376    313     6 0.352            0.466            0.168
packer: trackers                430    351    14 0.063            0.205            0.184
receive: dequantizer            201    201     4 0.749            0.984            0
receive: weight matrices      1,027  1,024    64 0                0.003            0.003
receive: port                   151     67     2 0.753            0.943            0.556
transmit                        209    120     5 0.442            0.618            0.426
broadcast                       160     64     2 0.724            0.944            0.600
control, SPI and resets         205     89     3 0.003            0.569            0.566
total                         8,673  8,056   191 0.338            0.508            0.075
============================ ====== ====== ===== ================ ================ ==========================

"Changes" is the share of edges at which a register's value changes, the least that any enable could give.
"Clocked" is the share of edges that reach a flop, through its gate where it has one. The lanes' coefficient
stages carry their slot's valid bits inside the stage register, so a stage opens for a slot coming in and
once more to empty itself, 97.6% of traffic cycles where the word rate is 86%. The RTL counts 8,673 flops;
synthesis removes the constant ones and leaves 8,620.

In the layout each gate is placed at the middle of its registers and drives them through one
``sg13g2_buf_4`` beside it and the tree that the tree builder grows from that buffer, since the gate has
drive strength 1 (Clock trees). The enable check of a gate loses the delay of the tree below it. In R16
the worst keeps 3.445 ns of setup at the slow corner (the selector's queue entry 1) and 0.253 ns of hold
at the fast corner. The clock report lists every gate with its fanout, the arrival of its
clock and the worst setup and hold slack of its enable check at each corner, and the clock check fails on a
gate that is missing, unread or misses its check.

Power
-----

Signals route on Metal1 to Metal5. The core ring and the mesh use TopMetal1 (vertical) and TopMetal2
(horizontal), and the standard-cell rails are on Metal1. Each side's VDD and VSS pads, at the two middle
places of the side, feed the ring.

=============================== =================================================================
Part                            Size
=============================== =================================================================
core ring, VDD and VSS          5 um wide, 2 um apart, 4.5 um from the core, 16.5 um in all
mesh straps                     2.2 um wide, 75.6 um pitch (20 rows), offset 13.6 um, both top metals
cell rails                      Metal1, 0.44 um, on every row
SRAM straps                     Metal5, 2.0 um wide, 20 um pitch, across each SRAM's Metal4 supply
                                pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), joined up to TopMetal1
=============================== =================================================================

The static IR drop must stay within 3% of the supply on each rail, 36 mV at the typical corner's 1.2 V,
with the supply pads as the grid's only sources. The chip is flat, so the whole limit belongs to this grid.
Run W6 measured R12 at the typical corner over the workload's traffic window, 109.31 mW with the pads:

======= ============== ==============================================================================
Rail    Drop           Worst place
======= ============== ==============================================================================
VDD     0.71%, 8.6 mV  register ``u_core.gen_lane[1].u_lane.u_requant.high_tag[7]`` at (718.6, 1012.6) um
VSS     0.60%, 7.2 mV  ``_056915_`` at (1219.9, 1379.4) um
======= ============== ==============================================================================

Of the 109.31 mW the pads draw 30.68 mW, so the core draws 65.5 mA, 25 mA through each east and west VDD pad
and 8 mA through each north and south one. The pads' own current is left out of this analysis. At the fast
corner the traffic draws 133.54 mW and the drop is 0.73% on VDD and 0.61% on VSS. The drop stays under a
quarter of the limit. The integration notes (Power) give the idle figures and the current density of the
grid, which ``make current-density`` holds to the technology LEF's limits.

Power by unit and part
~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` sums the sign-off's per-instance power of the traffic and idle runs by unit and by
part. A cell is in the clock network when it lies between a clock pad and the clock pins (buffers, inverters,
delay cells, muxes and gates), and counts to a unit when every register below it belongs to that unit. A
register counts to the unit that its name gives. A logic cell, whose name synthesis has dropped, counts to
the unit of the first named register that its output reaches. The parts add up to the sign-off's own
figures in both windows. For release 1.1 (run Q2 on R12, the layout of W6, at the typical corner), in mW:

============================ ======= ======= ======= ======= ======= ======= ======= ======= =======
\                            Traffic                                         Idle
---------------------------- ----------------------------------------------- -----------------------
Unit                         Clock   Regs    Logic   SRAMs   Pads    Total   Clock   Regs    Total
============================ ======= ======= ======= ======= ======= ======= ======= ======= =======
lanes: requantizer              0.62    5.15    0.99       0       0    6.76    0.62    4.25    4.87
lanes: distortion               0.33    3.94    0.88       0       0    5.15    0.33    3.21    3.53
lanes: price                    0.71    5.25    1.95       0       0    7.91    0.71    4.34    5.05
lanes: survivors                0.84    4.86    2.38       0       0    8.07    0.84    4.17    5.01
lanes: macroblock and banks     0.94    3.03    0.55    5.32       0    9.84    0.95    3.26    4.22
selector                        1.66    5.54    0.32       0       0    7.52    1.66    6.38    8.10
packer: queue                   1.03    3.22    0.60       0       0    4.86    1.03    3.63    4.66
packer: run                     0.29    2.21    0.43       0       0    2.93    0.29    2.41    3.20
packer: trackers                0.51    1.87    0.05       0       0    2.43    0.51    2.14    2.65
receive: port                   0.35    0.69    0.32       0       0    1.36    0.35    0.61    0.95
receive: dequantizer            0.22    1.08    0.26       0       0    1.56    0.22    0.85    1.08
receive: weight matrices        0.37    0.03    0.02       0       0    0.42    0.37    0.01    0.38
broadcast                       0.15    0.90    0.06       0       0    1.10    0.15    0.80    0.94
transmit                        0.43    0.60    0.21       0       0    1.25    0.43    0.56    1.00
control, SPI and resets         0.12    0.68    0.01       0       0    0.82    0.14    0.70    0.85
FIFOs                           0.07       0    0.14    9.60       0    9.80    0.07       0    0.07
core, other                     0.29       0       0       0       0    0.29    0.29       0    0.29
clock trees, shared             6.57       0       0       0       0    6.57    6.58       0    6.58
pads                               0       0       0       0   30.68   30.68       0       0    0.02
total                          15.50   39.03    9.18   14.92   30.68  109.31   15.53   37.32   53.46
============================ ======= ======= ======= ======= ======= ======= ======= ======= =======

At idle the logic draws 0.59 mW (0.51 mW of it in the packer's requantizer, whose pipeline followed the
selector's outputs every cycle), the SRAMs 0.002 mW and the pads 0.02 mW. "Clock trees, shared" is the part
of the trees above cells that serve more than one unit.

The power group takes every net's activity from the simulation, the gated clocks included. The weight
matrices show it: their 1,024 flops sit behind 64 gates that no write opens in either window, and each
draws 0.001 uW at idle, against 4.89 uW for each of the 7,460 ``sg13g2_sdfrbpq_1`` on a free-running clock
(run Q2). A free-running flop's idle power is its clock pin's, since its data does not move.

Expected power with clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_estimate.py`` derives the gated design's power from the per-instance power of R12 and the
duty of run G2, before any layout of the gated design. Each gated flop keeps its release 1.1 power, less its
clock power while its gate is closed. That clock power is the flop's own idle power from Q2 plus its share of
the leaf buffers, 0.955 uW a flop (8.22 mW of clock network that serves the units' registers alone, over
8,612 flops). Each of the 128 new gates adds its own clock power (1.50 uW, as the matrices' gates draw) and
a leaf share on the free-running tree, and its buffer draws about 2 uW while the gate is open. Data and logic
power are taken as in release 1.1, which overstates them where registers that used to reload stale data now
hold.

======= ============= ============================ ============= ==========
Window  Release 1.1   Clock power of gated flops   New gates     Expected
======= ============= ============================ ============= ==========
traffic 109.31 mW     -19.19 mW (6,715 flops)      +0.43 mW      90.55 mW
idle    53.46 mW      -39.58 mW                    +0.32 mW      14.20 mW
======= ============= ============================ ============= ==========

Both lie under the targets of 100 mW under traffic and 20 mW at idle. The shared part of the trees is taken
as unchanged, although it loses the leaf clusters that the gates replace.

The layout of release 1.2 (R15, run W11) draws 93.18 mW under traffic and 8.07 mW at idle (integration
notes, Power). Traffic lies 2.6 mW over the derivation. Idle lies 6.1 mW under it, more than 5 mW, because
the shared part of the trees fell from 6.58 to 1.98 mW once the gates took most of its sinks.

Functional ECO
--------------

The ECO changes the lanes' block end and pair count (Trellis lane) and the flushes' start (Resets) on the
signed-off layout of release 1.2 (R20), as a block owner changes a frozen layout. With it the chip behaves as
specified again from the header after a last-in-macroblock word without its last-in-block flag, a block number
above 5 or a block number given twice (interface, Receive port), and a core-path reset that starts in the
cycle in which a receive-path or transmit-path reset's flush releases begins once that flush has ended
(interface, Registers). Release 1.3 made the lanes' change, and release 1.4 adds the flushes'.

``rtl/`` and ``constraints/`` stay as released in 1.2, and ``make`` rebuilds R20's final layout byte for
byte. The mend is a patch (``eco/rtl.patch``) that ``make eco-src`` applies to a copy of the RTL under
``build/eco/src``, together with the testbench patch (``eco/tb.patch``). The ECO's scripts and settings live
in ``eco/`` alone, since the base flow reads ``flow/settings.tcl``, ``flow/queries.tcl``,
``flow/scan_cells.tcl`` and ``tools/synth.tcl``, and a change there would make every stage of R20 stale.
``make signoff`` compares the rebuilt final DEF's sha256 with R20's (5003e3890b4134f7) before the ECO starts.

======================= ==========================================================================================
Step                    What it does
======================= ==========================================================================================
Patched copy            the copy is synthesized by the release's synthesis script (``make eco-synth``), as the
                        equivalence reference and the source of the new logic
Logic change            ``eco/logic_change.py`` simulates R20's final netlist and the patched synthesis on the same
                        random words at every register, port and macro output, held in the functional mode,
                        and finds the register inputs whose next state differs. It copies their fan-in cones from
                        the patched netlist down to the nets whose words R20 already holds, puts the new loads of
                        a frozen net that would exceed the fanout of 8 behind buffers, or on a copy of the net's
                        driver where the net already drives 8, sweeps the gates that lose their last load, and
                        checks the written change on fresh words at every endpoint
Placement               ``eco/logic.tcl`` applies the change by query, with new cells named ``eco_*``, starts each
                        new cell at the centre of the cells that it connects to, and legalizes the new cells alone
                        with every other cell locked. The fill cells come out for the legalizer, and every one
                        that no new cell overlaps goes back at its place and name
Routing                 ``eco/route.tcl`` takes the wires off the nets whose pins changed and routes them again,
                        globally and in detail, over the wires of every other net. The detailed router still
                        gives short jogs to some neighbouring nets next to the new pins
Repair                  ``eco/repair.tcl`` times the register pins behind the new logic on the sign-off's
                        extraction, and may only size ``eco_*`` cells and add hold cells on those pins' nets
Finish                  final database, DEF and netlists (``eco/finish.tcl``), then the release's GDS and fill
                        steps on the whole ECO'd layout. ``eco/fill.py`` keeps R20's fill outside windows round
                        every cell and wire that changed, 5 um wide, and the new fill inside them, 2 um from their
                        edges, and fails if any fill touches drawn metal
======================= ==========================================================================================

The ECO level has its own sign-off configuration, ``signoff/trq_chip_eco.toml``. It judges the patched copy's
RTL and testbench, compares the ECO's netlist with the patched synthesis, and holds R20's ports, pins, pin
order, outline, clock tree and placement frozen, with each cell that the logic change removes named as an
exception. Every figure of release 1.2 is judged against R20's own, since the clock tree and placement do not
move. The ECO level's own checks are the base level's, run with ``LEVEL=eco``.
