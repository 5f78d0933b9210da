include = "signoff/trq_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/trq_chip.v"
def = "build/flow/final/trq_chip.def"
gds = "build/flow/final/trq_chip.gds"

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
