# Global placement of trq_chip

source flow/settings.tcl
source flow/queries.tcl
set_thread_count 8
file mkdir $build_dir/global_place

puts "global place: reading the scan netlist"
read_kit
read_db $build_dir/scan_insert/trq_chip.odb
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Stop on any endpoint that the constraints leave untimed
set setup_report $build_dir/global_place/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
    set channel [open $setup_report]
    puts [read $channel]
    close $channel
    error "global place: the constraints leave endpoints untimed"
}

# Keep the pad cells and the clock muxes at the tree roots as they are
set_dont_touch [get_cells -quiet {*u_pad_* *clock_mux*}]

# Fix the transmit output registers and the transmit clock mux beside their pads
# Their window at the pads is about 0.2 ns wide, so no other change of the placement may
# move them.
set block [ord::get_db_block]
set port_nets {}
foreach item [transmit_registers] {
    lassign $item flop pad
    place_beside_pad $flop $pad $port_register_depth
    lappend port_nets [[$pad findITerm c2p] getNet]
}
set tx_mux [lindex [find_macro sg13g2_mux2_2 {u_tx_clock_mux\W+u_cell$}] 0]
place_beside_pad $tx_mux [$block findInst [pad_cell u_pad_tx_clk]] $port_register_depth
puts "global place: fixed [llength [transmit_registers]] transmit output registers and the transmit clock mux"

# Keep the timing-driven placement from buffering the nets into the transmit pads
# The scan stitch still joins the output registers, so the nets are free again afterwards.
puts "global place: placing"
foreach net $port_nets { $net setDoNotTouch 1 }
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
foreach net $port_nets { $net setDoNotTouch 0 }
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Check that every new cell is on the supplies
global_connect
if {[open_supply_pins "global place"] > 0} {
    error "global place: supply pins are on no net"
}

write_db $build_dir/global_place/trq_chip.odb
write_def $build_dir/global_place/trq_chip.def
puts "global place: wrote $build_dir/global_place"
