Integration notes
=================

Papakura-TRQ is a complete chip in an 80-pad ring. This page is for you if you put it on a board between
the host FPGA and the multiplexer FPGA, or take its views into a larger flow. The ports, words and
registers are in the interface document.

Package and pads
----------------

Each side has 20 pads: 16 signal pads, one core supply pair (VDD, VSS) at the two middle places, and one
I/O supply pair (IOVDD at place 5, IOVSS at place 16). The receive bus runs from the north end of the west
side round the south-west corner, with ``rx_valid`` and ``rx_clk`` at the corner. The transmit bus runs from
the south end of the east side round the north-east corner, with ``tx_ready`` and ``tx_clk`` at the corner.
SPI and ``spare`` sit at the east end of the south side; ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``
and ``irq`` at the west end of the north side. ``make pad-list`` prints the pad list of a layout (pad,
side, order, cell and signal) and checks it against this order.

Every output pad is ``sg13g2_IOPadOut16mA`` and is timed into 10 pF. Every input is timed as driven by an
``sg13g2_buf_8``.

Board timing
------------

============== ===================================================================================
Interface      Budget at the pads
============== ===================================================================================
receive        ``rx_data`` and ``rx_valid``: 4.5 ns maximum and 1.0 ns minimum input delay, against
               ``rx_clk`` at its pad
transmit       ``tx_data`` and ``tx_valid``: 13 ns maximum output delay and a 2 ns hold at the
               multiplexer, against ``tx_clk`` at its pad; ``tx_ready``: 13 ns maximum, 0 ns minimum
SPI            10 MHz, mode 0; inputs 40 ns after the falling edge at most, ``spi_miso`` launched on
               the falling edge
status         ``rx_almost_full`` and ``irq`` are asynchronous: synchronize them
============== ===================================================================================

Bring-up
--------

1. Hold ``test_mode`` and ``scan_en`` low, and start all four clocks.
2. Pull ``rst_n`` low, with ``spi_cs_n`` low or ``spi_sclk`` still, then release it.
3. Read ID (0x4D): it gives 0x5100 plus the number of lanes.
4. Write the weight matrices, the lanes' offsets and multipliers, and IRQ_ENABLE.
5. Send macroblocks once ``rx_almost_full`` is low. Stop within 48 words after it rises.

The multiplexer reads the transmit stream as records of 25 + 19 M bits. At each record start it takes five
bits, and five zero bits mean stuffing up to the next word boundary. Three all-zero words mean that the
chip restarted its output after a soft reset, and the next record starts at the following word.

Test
----

With ``test_mode`` high every flop is on ``core_clk`` through the test clock muxes, the reset synchronizers
are bypassed, and the soft resets are off. Hold ``rst_n`` high and shift at 25 MHz with ``scan_en`` high.
The 24 scan chains enter on ``rx_data[k]`` and leave on ``tx_data[k]``, with lockup latches where a chain
changes clock tree. ``make scan-shift`` flushes every chain of the stitched netlist.
