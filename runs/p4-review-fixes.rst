P4: placement after the review fixes
====================================

P4 took commit 8b5fc8c, which holds the whole-word packer writes, oldest-first tracing and the
receive-reset abandon of the second design review (rows R3-1 to R3-5), through detailed placement.

========================== ================ ================
Figure                     P3 (38e421b)     P4 (8b5fc8c)
========================== ================ ================
Standard cells             54,296           55,082
Registers                  8,488            8,612
Standard-cell area, synth  not recorded     850,712 um2
Core                       1702.1 um        1709.8 x 1712.3 um
Die                        2405 um          2413 um
Utilization after place    54.8%            54.8%
WNS core_clk, func         +0.909 ns        +0.915 ns
WNS rx, tx, SPI, func      +3.245, +1.105,  +3.391, +1.089,
                           +2.034 ns        +2.041 ns
WNS core_clk, shift        +3.653 ns        +3.134 ns
Hold WNS core_clk          -0.668 ns        -0.614 ns
========================== ================ ================

The packer's kept words add 124 registers. Setup meets every clock in both modes with ideal clocks and
estimated wires, and the hold misses remain at the SRAM inputs and the receive capture registers, for the
clock tree and hold repair. The testbench's twelve runs pass on this commit, the workload at 100% of the
receive rate. No clock tree, routing or fast-corner analysis was run.

The sign-off checks size, structure and crossings were run on this placed layout through a temporary copy
of the configuration that names its netlist and DEF. Size passed (55,146 synthesized cells). Structure
failed on the 66 lockup latches and crossings on 2,226 unlisted crossings::

    fail latch: 66 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    fail unlisted/func: 2226 crossings with no [[crossing]] entry: rst_n (asynchronous) to ...

With the latches allowed and five crossing entries (the SPI flops' reset, the domain resets, the
synchronizers, and data held under handshakes), both passed. The SPI flops' reset is scheme "other", which
the check takes on its reason alone: ``spi_sclk`` is stopped while ``rst_n`` changes.
