include = "signoff/trq_chip.limits.toml"
design = "build/eco/src/design.json"

# The ECO's layout folder, which the flow's FLOW_BUILD names, and the stage whose layout is judged
[vars]
flow = "build/eco/flow"
final = "final"

[files]
synth = "build/eco/synth/trq_chip.v"
def = "$flow/$final/trq_chip.def"
gds = "$flow/final/trq_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/trq_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trq_chip.shift.sdc"]

# The pad cells' own views join each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The kit's cells with the pad ring and its bond pads
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# The spare pad is read by nothing; its input is timed against the core clock so that no port stays open
[[timing.port]]
name = ["spare"]
modes = ["func"]
input_ns = [0.0, 4.0]

# The board's 10 pF is above the output pads' Liberty limit, though inside their tables
[[timing.macro_pin]]
name = ["u_pad_tx_data_*.u_cell/pad", "u_pad_tx_valid.u_cell/pad", "u_pad_rx_almost_full.u_cell/pad",
        "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "sg13g2_IOPadOut16mA limits its pad pin to about 2.6 pF, below the 10 pF board load that its delay tables cover"

# Scan is swapped in and stitched during layout
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into 24 chains after global placement"

# Lockup latches join scan chain sections that run on different clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain section for half a cycle where the chain changes clock tree"

# The SPI flops see rst_n without a synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "spi_cs_n is high or spi_sclk still while rst_n rises, as the interface requires, so the frame logic is released by spi_cs_n falling or with no clock edge near"

# Chip reset into the domain reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset.u_core_sync.q"]
modes = ["func"]
reason = "rst_n asserts every domain reset at once and each domain releases it through its own two-flop synchronizer; the receive domain also waits for the core's release through its synchronizer"

# Gray pointers, flush handshakes and the SPI toggles and requests
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bcast.read_pointer_gray", "u_core.u_pack.write_pointer_gray", "u_core.u_rx.write_pointer_gray", "u_core.u_tx.read_pointer_gray", "u_core.u_regs.u_in_flush.flush", "u_core.u_regs.u_out_flush.flush", "u_core.u_rx.flush_acknowledge", "u_core.u_tx.flush_acknowledge", "u_core.u_rx.overflow_toggle", "u_core.u_spi.write_toggle", "u_core.u_spi.read_request", "u_core.u_regs.read_acknowledge"]
reason = "FIFO pointers are Gray-coded and move one step a cycle; flush requests and acknowledges are levels; the overflow and write events are toggles; the read request and acknowledge are levels of a four-phase handshake"

# Data held stable under those handshakes
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_address", "u_core.u_spi.write_data", "u_core.u_spi.command_address", "u_core.u_regs.read_data"]
reason = "the SPI write is held from the frame's last edge until the next frame ends, and is taken once its toggle has passed a synchronizer; the read address is held while the synchronized request is up, and the read data while the synchronized acknowledge is up"

# Power and IR drop of sustained traffic alone, which sets the supply design, without the reset and SPI loading
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Release 1.2's final layout as make rebuilds it
[frozen]
start = "build/flow/final/trq_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Removed cells, written by eco/frozen_except.py from the logic change's listing
except = [
    "_075866_", "rebuffer4788", "_075864_", "_075863_", "_075865_", "_075862_", "_083955_", "_080141_", "_083954_", "_080140_",
    "_080132_", "_080131_", "_080211_", "_048790_", "_080210_", "_080209_", "_080208_", "_080130_", "_080129_", "_080128_",
    "_080127_", "_080207_", "_048788_", "_080206_", "_080126_", "_080125_", "_080109_", "_080107_", "_080108_", "_080106_",
    "_080104_", "_080105_", "_080103_", "_080101_", "_080102_", "_080100_", "_080098_", "_080099_", "_080097_", "_080083_",
    "_080082_", "_080096_", "_080094_", "_080095_", "_080093_", "_080091_", "_080092_", "_080090_", "_080088_", "rebuffer4770",
    "_080089_", "_080087_", "_080085_", "remap12843", "_080124_", "_080123_", "_080084_", "_080122_", "_080120_", "_080121_",
    "_080119_", "_080117_", "_080118_", "_080116_", "_080110_", "_080115_", "_080114_", "_080113_", "rebuffer4808", "remap11774",
    "rebuffer8499", "remap11814", "_080112_", "_080111_", "_075854_", "_075853_", "_075851_", "fanout10206", "rebuffer8478", "_075846_",
    "_051565_", "_075845_", "_081963_", "_081962_", "_081961_", "_081960_", "_081959_", "_081958_", "_081957_", "_081956_",
    "_081955_", "_081954_", "_081953_", "_081952_", "_082083_", "_048771_", "_081971_", "_076189_", "_076188_", "_076187_",
    "_051571_", "_076186_", "_076185_", "_076184_", "_076183_", "_076182_", "_076181_", "_076180_", "_081951_", "_081950_",
    "_080214_", "_080213_", "_080817_", "_080816_", "_080634_", "_080633_", "_080632_", "_080203_", "_080078_", "_080077_",
    "_080079_", "rebuffer4789", "_080076_", "rebuffer4765", "rebuffer4802", "_075850_", "_075849_", "_075848_", "_051566_", "_075847_",
    "_081967_", "_081966_", "rebuffer7786", "rebuffer4767", "_081965_", "rebuffer4792", "_081964_", "rebuffer4806", "_075805_", "_081949_",
    "rebuffer4791", "rebuffer4790", "_075816_", "_075814_", "_081948_", "rebuffer4805", "rebuffer4804", "rebuffer4803", "_075826_", "_075807_",
    "rebuffer4769", "_075803_", "_075795_", "_049133_", "_075792_", "_075791_", "_075794_", "_049134_", "_049132_", "_075793_",
    "_075790_", "_075789_", "_075788_", "_075787_", "_068746_", "_068528_", "rebuffer13205", "_058510_",
]
# End of the removed cells
reason = "the functional ECO of the record reservation changes the selector's candidate logic alone, so the ports, the pad ring, the outline, the clock tree and every placed cell of release 1.2 stay, and only the cells of the changed cone leave"

# Throughput of the two short-macroblock patterns at the specification's derived rates (Throughput)
[[goal]]
figure = "bench_pattern_burst_rx_throughput_pct"
min = 84

[[goal]]
figure = "bench_pattern_short_rx_throughput_pct"
min = 80
