# Global routing of trq_chip

source flow/settings.tcl
source flow/queries.tcl
source flow/stage_report.tcl
set_thread_count 8
file mkdir $build_dir/global_route

puts "global route: reading the clock tree"
read_kit_corners
read_db $build_dir/clock_tree/trq_chip.odb
define_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time on the placement, so that the router knows the clock nets and the critical ones
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# Cut the routing capacity by layer
# Metal2 keeps room for the cells' pin access and Metal3 for the ways out of the SRAM channels; the upper
# layers lose only what their straps and vias take.
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment

puts "global route: routing"
global_route -guide_file $build_dir/global_route/trq_chip.guide \
    -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

# Protect the gates on long nets with the kit's diode
puts "global route: repairing antennas"
set diodes [repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin]
puts "global route: [llength $diodes] antenna diodes"
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/global_route/antennas.rpt

# Time on the routes
estimate_parasitics -global_routing
read_modes

# Level the transmit output registers' branch on the routes, then delay it to its target
# The registers' window at the pads is about 0.2 ns wide, and the branch's trunks read up to 0.1 ns later on
# the routes than on the placement. The north edge's branch, which runs above the output FIFO, reads a
# further 0.08 ns later once extracted, so it is levelled that much early.
source flow/clock_cells.tcl
set new_cells [llength [$block getInsts]]
set branch [port_branch]
set port_pins [concat [dict get $branch pins_east] [dict get $branch pins_north]]
for {set step 1} {$step <= 6} {incr step} {
    set east [mean_arrival [dict get $branch pins_east] tx_clk]
    set north [expr {[mean_arrival [dict get $branch pins_north] tx_clk] + $port_north_offset}]
    set mean [expr {($east * [llength [dict get $branch pins_east]] + $north * [llength [dict get $branch pins_north]]) / [llength $port_pins]}]
    puts [format "global route: transmit output registers at %.3f ns, east edge %.3f ns, north edge %.3f ns with its offset" $mean $east $north]
    if {abs($east - $north) >= $port_level_limit} {
        set buffer [dict get $branch [expr {$east < $north ? "east" : "north"}]]
        set gap [expr {abs($east - $north)}]
    } elseif {$mean < $port_clock_target - $port_level_limit} {
        set buffer [dict get $branch root]
        set gap [expr {$port_clock_target - $mean}]
    } else {
        break
    }
    global_route -start_incremental
    $buffer setDoNotTouch 0
    set cell [delay_ahead $buffer $gap $step]
    foreach inst [list $buffer $cell] { $inst setDoNotTouch 1 }
    puts "global route: [[$cell getMaster] getName] ahead of [$buffer getName]"
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
global_connect

# Repair the hold misses that the routes bring
puts "global route: repairing hold"
global_route -start_incremental
repair_hold $build_dir/global_route
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_design_area
write_stage_reports $build_dir/global_route

# Check that every new cell is on the supplies
if {[open_supply_pins "global route"] > 0} {
    error "global route: supply pins are on no net"
}

write_db $build_dir/global_route/trq_chip.odb
write_def $build_dir/global_route/trq_chip.def
puts "global route: wrote $build_dir/global_route"
