# Pad ring of trq_chip

# Supply pins of the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows, set in from the die edge by the bond pads and the seal ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Place one side, listed in the row's own direction
proc place_side {row names} {
    place_pads -row $row [lmap name $names { pad_cell $name }]
}

# West, from the south-west corner northwards
place_side IO_WEST {
    u_pad_rx_clk u_pad_rx_valid u_pad_rx_data_13 u_pad_rx_data_12
    u_pad_iovss_w
    u_pad_rx_data_11 u_pad_rx_data_10 u_pad_rx_data_9 u_pad_rx_data_8
    u_pad_vss_w u_pad_vdd_w
    u_pad_rx_data_7 u_pad_rx_data_6 u_pad_rx_data_5 u_pad_rx_data_4
    u_pad_iovdd_w
    u_pad_rx_data_3 u_pad_rx_data_2 u_pad_rx_data_1 u_pad_rx_data_0
}

# South, from the south-west corner eastwards
place_side IO_SOUTH {
    u_pad_rx_data_14 u_pad_rx_data_15 u_pad_rx_data_16 u_pad_rx_data_17
    u_pad_iovdd_s
    u_pad_rx_data_18 u_pad_rx_data_19 u_pad_rx_data_20 u_pad_rx_data_21
    u_pad_vdd_s u_pad_vss_s
    u_pad_rx_data_22 u_pad_rx_data_23 u_pad_rx_almost_full u_pad_spi_sclk
    u_pad_iovss_s
    u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_spare
}

# East, from the south-east corner northwards
place_side IO_EAST {
    u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3
    u_pad_iovdd_e
    u_pad_tx_data_4 u_pad_tx_data_5 u_pad_tx_data_6 u_pad_tx_data_7
    u_pad_vdd_e u_pad_vss_e
    u_pad_tx_data_8 u_pad_tx_data_9 u_pad_tx_data_10 u_pad_tx_data_11
    u_pad_iovss_e
    u_pad_tx_data_12 u_pad_tx_data_13 u_pad_tx_ready u_pad_tx_clk
}

# North, from the north-west corner eastwards
place_side IO_NORTH {
    u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en
    u_pad_iovss_n
    u_pad_irq u_pad_tx_valid u_pad_tx_data_23 u_pad_tx_data_22
    u_pad_vss_n u_pad_vdd_n
    u_pad_tx_data_21 u_pad_tx_data_20 u_pad_tx_data_19 u_pad_tx_data_18
    u_pad_iovdd_n
    u_pad_tx_data_17 u_pad_tx_data_16 u_pad_tx_data_15 u_pad_tx_data_14
}

# Corners, fillers and the abutted pad rails
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside each pad
set pad_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_pitch - $bondpad_size) / 2.0}] [expr {-$bondpad_size}]] $pad_cells
remove_io_rows
global_connect
puts "floorplan: placed [llength $pad_cells] pads"
