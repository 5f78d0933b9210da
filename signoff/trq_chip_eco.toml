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
    "_062730_", "_062641_", "_054095_", "_054093_", "_054091_", "_054087_", "_061622_", "_054072_", "_054071_", "_061621_",
    "_061559_", "_054074_", "_054085_", "_054083_", "_054081_", "_054077_", "_071316_", "_062783_", "_061557_", "_061556_",
    "_077791_", "_061584_", "_054070_", "_078056_", "_077761_", "_062690_", "_061625_", "_054623_", "_061555_", "_054075_",
    "_077789_", "_077788_", "_061583_", "_061626_", "_054624_", "_061623_", "_054069_", "_054067_", "_053492_", "_075926_",
    "_068319_", "_068320_", "_075925_", "_068318_", "_058785_", "_068776_", "_075924_", "_068775_", "_058784_", "_058783_",
    "_058699_", "_058698_", "_075923_", "_075922_", "_058782_", "_075921_", "_075920_", "_058781_", "_058780_", "_058779_",
    "_058778_", "_058696_", "_058695_", "_068778_", "_068777_", "_058694_", "_058691_", "_058693_", "_075919_", "_075918_",
    "_058690_", "_058689_", "_058688_", "rebuffer2807", "_058687_", "_075917_", "_068774_", "_068773_", "rebuffer13484", "_058686_",
    "_058685_", "_058684_", "_075916_", "_058683_", "_058682_", "rebuffer3643", "_075915_", "fanout10073", "_060946_", "_053497_",
    "_076571_", "_076570_", "_076569_", "_076589_", "_076572_", "_069458_", "_069457_", "_069456_", "_069455_", "_069454_",
    "_069453_", "_060439_", "_060438_", "_069452_", "_069451_", "_069450_", "_069449_", "_069448_", "_069447_", "_069446_",
    "_069445_", "_060436_", "_060435_", "_069444_", "_069443_", "_069442_", "_069441_", "_069440_", "_069439_", "_069438_",
    "_058707_", "_060433_", "_060432_", "_058789_", "_058706_", "_058705_", "rebuffer3605", "_058704_", "_058703_", "_058702_",
    "_058788_", "_058701_", "_058787_", "_058673_", "_060947_", "_061142_", "_075503_", "_075502_", "_058734_", "_075501_",
    "_068283_", "_068284_", "_058733_", "_075500_", "_068282_", "_058732_", "_058729_", "_058731_", "_058730_", "_075499_",
    "_068917_", "_075466_", "_075498_", "_075497_", "_058727_", "_058726_", "_058722_", "_058725_", "_058724_", "_075496_",
    "_075495_", "_058723_", "_058721_", "_058717_", "_058720_", "_075494_", "_075493_", "_058718_", "_058716_", "_058713_",
    "_058715_", "_058714_", "_076179_", "_075896_", "_068876_", "_058712_", "_058711_", "_058710_", "_077728_", "_058709_",
    "_058708_", "_077727_", "_069430_", "_061044_", "_060945_",
]
# End of the removed cells
reason = "the functional ECO changes the lanes' block end and pair count logic and the flushes' start logic of the soft resets alone, so the ports, the pad ring, the outline, the clock tree and every placed cell of release 1.2 stay, and only the cells of the changed cones leave"

