Papakura-TRQ interface
======================

Papakura-TRQ sits between a host FPGA, which parses incoming MPEG-2 programs, and a multiplexer FPGA.
The host sends macroblock headers and nonzero coefficients on the receive port. The chip sends one
continuous bit stream of requantized records on the transmit port. The host loads weight matrices,
Lagrange multipliers and candidate offsets over SPI. This page gives everything that you can see at the
pins, with the outcome wherever two requests meet on one resource.

Ports
-----

Every input pad is an ``sg13g2_IOPadIn``, and every output pad an ``sg13g2_IOPadOut16mA``.

================== ===== ========== ==========================================================
Port               Dir   Clock      Function
================== ===== ========== ==========================================================
``core_clk``       in    (clock)    core clock, 115 MHz; 25 MHz in scan shift
``rst_n``          in    async      chip reset, active low
``test_mode``      in    static     1 selects scan test; 0 in functional use
``scan_en``        in    core_clk   scan shift enable; 0 in functional use
``irq``            out   async      interrupt, active high, level
``rx_clk``         in    (clock)    receive clock, 100 MHz, forwarded by the host with its data
``rx_valid``       in    rx_clk     ``rx_data`` holds a word
``rx_data[23:0]``  in    rx_clk     receive word; scan inputs in test mode
``rx_almost_full`` out   async      the host must stop sending (see below)
``tx_clk``         in    (clock)    transmit clock, 50 MHz, the multiplexer's board clock
``tx_ready``       in    tx_clk     the multiplexer takes the word on this edge
``tx_data[23:0]``  out   tx_clk     transmit word; scan outputs in test mode
``tx_valid``       out   tx_clk     ``tx_data`` holds a word
``spi_sclk``       in    (clock)    SPI clock, 10 MHz at most, mode 0
``spi_cs_n``       in    spi_sclk   SPI chip select, active low
``spi_mosi``       in    spi_sclk   SPI data in
``spi_miso``       out   spi_sclk   SPI data out
``spare``          in    none       not read
================== ===== ========== ==========================================================

The four clocks are mutually asynchronous. ``rx_clk`` and ``tx_clk`` run continuously from before ``rst_n``
rises, also while their port is idle and during soft resets. Each clock may run slower than its rated
frequency. An SPI write needs the clock of its register (``rx_clk`` for the weight matrices, ``core_clk``
for the others) running at least as fast as ``spi_sclk``, and a read needs ``core_clk`` so. Otherwise a
write can be lost and a read returns 0. Hold ``test_mode`` and ``scan_en`` at 0 in functional use.

Receive port
------------

A word is taken at each rising edge of ``rx_clk`` with ``rx_valid`` high. A macroblock is one header word
followed by its coefficient words. Blocks follow in increasing block number, and the coefficients of a
block follow in increasing zigzag position. Only nonzero coefficients are sent, and a block without one
is not sent at all. A macroblock that has no coefficient word at all is not sent to the chip.

Header word:

====== ============================================================================
Bits   Field
====== ============================================================================
23     1 (header)
22     ``intra``: 1 for an intra macroblock
21     ``q_scale_type`` (0 linear, 1 non-linear, ISO/IEC 13818-2 table 7-6)
20:16  ``quantiser_scale_code``; a code of 0 is taken as 1
15:0   reserved, send 0; ignored
====== ============================================================================

Coefficient word:

====== ============================================================================
Bits   Field
====== ============================================================================
23     0 (coefficient)
22:20  block number, 0 to 5
19     last coefficient of its block
18     last coefficient of the macroblock (sent together with bit 19)
17:12  zigzag position, 0 to 63
11:0   original level ``QF``, two's complement, nonzero; -2048 is taken as -2047
====== ============================================================================

An intra block must begin with its DC coefficient at position 0. Its level passes through the chip
unchanged (-2048 is sent as -2047) and is not priced. The host must keep to these rules. A coefficient
word while no macroblock is open is dropped. The output for other breaches (a level of 0, a block number
above 5, blocks or positions out of order, a last-in-macroblock flag without a last-in-block flag, an
intra block without its DC word) is not specified until the next header.

``rx_almost_full`` is high while fewer than 64 entries of the input FIFO are free, counting only words
already written. Words in the chip's receive pipeline (at most 6) and the host's reaction are covered by the
margin: after ``rx_almost_full`` rises at its pad, the host may send at most 48 more words. It is
asynchronous, so the host synchronizes it. It is also high while ``rst_n`` is low and during a
receive-path or core-path soft reset. After ``rst_n`` rises it stays high until the core domain and then
the receive domain have left reset, two ``core_clk`` edges and then two ``rx_clk`` edges later. The port
takes words from the first ``rx_clk`` edge after ``rx_almost_full`` falls.

Outcomes at the receive port:

- A word that arrives while the input FIFO is full is dropped and sets ``STATUS.rx_overflow``. The receive
  unit then drops every word up to the next header word that finds room, which it keeps.
- A word that arrives while ``rx_almost_full`` is held high for a reset is dropped and sets no status.
- After the receive path or the core path leaves a soft reset, the receive unit drops every word up to the
  next header word.
- A header word that reaches the lanes while a macroblock is still open (its last-in-macroblock word has
  not arrived) abandons that macroblock. No record is sent for it, ``STATUS.mb_abort`` is set, and the new
  macroblock takes its place.
- A header word directly after a header word abandons the first macroblock in the same way.

Transmit port
-------------

A transfer is a rising edge of ``tx_clk`` at which ``tx_valid`` and ``tx_ready`` are both high. ``tx_ready``
acts on the output registers directly, with no register in between, so a word shown with ``tx_ready`` low is
held until an edge with ``tx_ready`` high. The multiplexer may hold ``tx_ready`` low for any time. After a
transfer, the next word is shown on the same edge if it is ready, so the port sends one word per cycle
while ``tx_ready`` stays high. The one exception is a soft reset of the core path or the transmit path,
which withdraws a word that is shown (``tx_valid`` falls without a transfer).

The words carry one continuous bit stream, most significant bit first: bit 23 of a word precedes bit 22,
and bit 0 precedes bit 23 of the next word. The stream is a sequence of records, one for each macroblock in
the order received. A record is not aligned to a word.

Record header (25 bits, first bit first):

====== ============================================================================
Bits   Field
====== ============================================================================
24:20  new ``quantiser_scale_code``, 1 to 31
19:14  coded-block pattern; bit 19 is block 0 and bit 14 is block 5
13:0   bit count: the VLC bits of the chosen coefficients and end-of-block codes,
       intra DC excluded, saturated at 16383
====== ============================================================================

The header is followed by one 19-bit pair for each coded coefficient, blocks in increasing order and
coefficients in increasing position within each block:

====== ============================================================================
Bits   Field
====== ============================================================================
18     last pair of its block
17:12  run of zero coefficients before this one in zigzag order
11:0   new level, two's complement, nonzero (intra DC: the original level)
====== ============================================================================

The record has 25 + 19 M bits for M coded coefficients. A record with a coded-block pattern of 0 has no
pairs.

Stuffing. The chip counts each macroblock from its header until its record is traced. When it has
counted none for 16 core cycles and the stream ends inside a word, it completes the word with stuffing:
five zero bits (a scale code of 0, which no record has), continuing into the next word if fewer than five
bits are left, and then zeros to the end of the word that holds the fifth bit. The next record starts at
the following word. To read the stream, take five bits at each record start: if they are zero, skip to
the next word boundary after them. A macroblock counts from its header, so while the host pauses inside a
macroblock, the last word of the previous record waits for that macroblock's record.

Restart marker. After a soft reset of the core path or the transmit path, the chip sends three all-zero
words before anything else. Records and stuffing can't produce three zero words in a row, so the
multiplexer finds the next record at the word after the marker. Records that were not completely in the
output FIFO when the reset began are lost. No marker follows ``rst_n``.

SPI
---

The SPI port is a mode 0 slave (clock idle low, data taken on the rising edge and changed on the falling
edge), most significant bit first. A frame is 32 bits within one low period of ``spi_cs_n``:

====== ============================================================================
Bits   Field
====== ============================================================================
31     1 write, 0 read
30:24  register address
23:16  turnaround, ignored
15:0   write data, or read data on ``spi_miso``
====== ============================================================================

A write takes effect after the 32nd rising edge of ``spi_sclk``. A frame cut short by ``spi_cs_n`` rising is
dropped. Bits after the 32nd are ignored. ``spi_miso`` is 0 outside the data phase of a read (bits 15:0; bit
0 stays on ``spi_miso`` until the next falling edge of ``spi_sclk`` or until ``spi_cs_n`` rises), and the
read data is taken when the address is complete, so a read sees every write of earlier frames. Keep
``spi_cs_n`` high for at least 200 ns between frames. The frame logic is reset while ``spi_cs_n`` is high,
so the first frame after ``rst_n`` is taken whole.

Registers
---------

Addresses that are not listed read as 0 and ignore writes. The weight matrices are write-only and read as 0.
Bits that no field names read as 0. RECORDS and ID ignore writes.

=========== =========== ======= ===========================================================
Address     Name        Reset   Fields
=========== =========== ======= ===========================================================
0x00-0x1F   INTRA_W     16      every weight is 16 after reset; weights of positions 2n (bits 7:0) and 2n+1 (bits 15:8)
0x20-0x3F   NONINTRA_W  16      the same for the non-intra matrix, n = address - 0x20
0x40+j      LANE_j      see     bits 4:0 ``offset`` (reset j), bits 15:8 ``lambda`` (reset 16), for
                                lane j below LANES; other addresses up to 0x47 read 0
0x48        CONTROL     0       write 1 to bit 0 (receive path), bit 1 (core path) or bit 2
                                (transmit path) to start that soft reset; reads 0
0x49        STATUS      0       bits 2:0 the soft resets still running (as in CONTROL);
                                bit 4 ``rx_overflow``, bit 5 ``mb_abort``, sticky, write 1 to clear
0x4A        IRQ_ENABLE  0       bit 4 and bit 5 enable ``irq`` for the STATUS bits of the same place
0x4B        RECORDS     0       number of records completed in the output FIFO since ``rst_n``,
                                modulo 65536, stuffing not counted; soft resets leave it
0x4C        SCRATCH     0       16 bits that the host may use
0x4D        ID          0x5103  0x5100 + LANES, with LANES = 3
=========== =========== ======= ===========================================================

Positions are zigzag positions as the receive words give them. A weight of 0 gives a dequantized
magnitude of 0 and a requantized low level of 2046 (see the specification, Dequantization and Trellis lane).

``irq`` is high while any STATUS bit 4 or 5 is set together with its IRQ_ENABLE bit.

Contention and timing of settings:

- A LANE_j write takes effect at the next header that reaches the lanes after the write. A header that
  reaches the lanes in the same core cycle takes the old value. Every macroblock is priced and packed with
  the offsets and multipliers that the lanes latched at its header.
- A weight write takes effect at the next word that the receive unit dequantizes after the write reaches
  the receive domain, at most 16 ``rx_clk`` cycles after the frame ends. A write during traffic can change
  the matrix in the middle of a macroblock. The host should write the matrices while no macroblock is in
  flight if it wants one matrix for a whole macroblock. Soft resets leave the matrices as they are, and a
  weight write during a receive-path reset takes effect as usual.
- A write to CONTROL while a soft reset of the same path is running, its ending included, is ignored. One
  write may start several paths. A core-path reset flushes both FIFOs, so a receive-path or transmit-path
  reset that is started while a core-path reset holds that FIFO joins it, and the reverse is true as well. A
  reset that is started while another path's reset of the same FIFO is already ending begins once that one
  has ended. No started reset is lost, and each STATUS bit stays set until its own path is out of reset. The
  receive and transmit paths have separate FIFOs, so their resets run independently.
- STATUS bits that are set by hardware in the same cycle as a write of 1 clears them stay set.
- ``irq`` follows STATUS and IRQ_ENABLE one core cycle later.
- A read takes its data from the register a few core cycles after the eighth rising edge of its frame, so
  it sees every write of earlier frames as long as the 200 ns between frames are kept. A read returns 0 if
  the core has not answered by the sixteenth edge, for example while ``core_clk`` is stopped.

Order inside the chip
---------------------

The chip's FIFOs and bank sets are shared inside, and their order rules decide what you see at the ports:

- Input and output FIFO. Each side sees the other side's Gray pointer through a two-flop synchronizer,
  which can only make its full or empty flag late. An entry is therefore never overwritten before it has
  been read, and never read before it has been written. The packer publishes its write pointer only over
  complete words, so the transmit side never reads a word that is still being packed.
- Bank sets. The lanes write a bank set while the trace reads the macroblocks in it. In a cycle in which
  the lanes write a set, a trace read of that set waits for a later cycle. A header that finds no set with
  room waits in the core, and the input FIFO fills behind it, so ``rx_almost_full`` can rise although the
  host keeps to the receive rate. No word is lost.
- Macroblocks in flight. At most seven macroblocks are between their header and the end of their trace,
  and an eighth header waits in the same way.
- Records. Macroblocks can be traced in another order than they arrived, but every record is reserved,
  written and published in arrival order. The stream therefore holds the records in the order of their
  headers.
- Output FIFO full. A record is reserved only when the output FIFO has room for it and for every earlier
  record. While one waits, headers go only to a free bank set, so that the receive port is held back once
  both sets are held.

Resets
------

``rst_n`` resets every domain. The core, receive and transmit domains' resets assert asynchronously and are
released by their own two-flop synchronizers. The SPI logic has no synchronizer, because ``spi_sclk`` idles
around a reset: the frame logic is reset by ``rst_n`` and while ``spi_cs_n`` is high, and the register that
holds a finished write by ``rst_n`` alone. Hold ``spi_cs_n`` high or ``spi_sclk`` still while ``rst_n``
rises. After ``rst_n`` rises, the receive port takes words as given under Receive port, and the SPI port
takes every frame whose first rising edge of ``spi_sclk`` follows the rise of ``rst_n``. The transmit domain
leaves reset two ``tx_clk`` edges after ``rst_n`` rises, with ``tx_valid`` low.

The soft resets act on one path each and leave the registers as they are:

============= ============================================================================================
Soft reset    What it does to data in flight
============= ============================================================================================
receive path  Clears the receive pipeline and the input FIFO. Words already in the FIFO are lost, and so
              is a header that the core holds back. A macroblock that the lanes have begun and not
              ended is abandoned when the reset begins (``mb_abort``), so stuffing follows the last
              record.
              ``rx_almost_full`` is high until the reset ends. Records already traced are sent.
core path     Clears the lanes, the banks' contents, the selector, the packer and both FIFOs. Every
              macroblock not yet completely in the output FIFO is lost, and so are the words still in
              the output FIFO. ``rx_almost_full`` is high and ``tx_valid`` is low until the reset ends,
              and the output restarts with the restart marker. ``mb_abort`` is not set.
transmit path Clears the transmit unit and the output FIFO. A record not yet sent is lost if its
              macroblock had left the lanes when the reset began. Macroblocks still in the lanes or in
              the input FIFO are kept, and their records follow the restart marker. ``tx_valid`` is low until the reset
              ends, and the output restarts with the restart marker.
============= ============================================================================================

While ``test_mode`` is 1 the soft resets are ignored, and every domain reset follows ``rst_n`` directly.
