# Global routing of trq_chip

source flow/settings.tcl
source flow/queries.tcl
source flow/stage_report.tcl
source flow/quiet_nets.tcl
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

# Set the rules of the reset and select nets before they are routed
quiet_nets
detailed_placement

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
proc port_arrivals {} {
    set east [mean_arrival [dict get $::branch pins_east] tx_clk]
    set north [expr {[mean_arrival [dict get $::branch pins_north] tx_clk] + $::port_north_offset}]
    set mean [expr {($east * [llength [dict get $::branch pins_east]] + $north * [llength [dict get $::branch pins_north]]) / [llength $::port_pins]}]
    list $mean $east $north
}
# Resize a cell of the branch and route its nets again
proc resize_on_routes {cell master} {
    global_route -start_incremental
    replace_cell [$cell getName] $master
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
set root_delay ""
set levelled 0
for {set step 1} {$step <= 6} {incr step} {
    lassign [port_arrivals] mean east north
    puts [format "global route: transmit output registers at %.3f ns, east edge %.3f ns, north edge %.3f ns with its offset" $mean $east $north]
    if {abs($east - $north) >= $port_level_limit && !$levelled} {
        set levelled 1
        set buffer [dict get $branch [expr {$east < $north ? "east" : "north"}]]
        set gap [expr {abs($east - $north)}]
    } elseif {$root_delay eq "" && $mean < $port_clock_target - $port_target_limit} {
        set buffer [dict get $branch root]
        set gap [expr {$port_clock_target - $mean}]
    } else {
        break
    }
    global_route -start_incremental
    $buffer setDoNotTouch 0
    set cell [delay_ahead $buffer $gap $step]
    foreach inst [list $buffer $cell] { $inst setDoNotTouch 1 }
    if {$buffer eq [dict get $branch root]} { set root_delay $cell }
    puts "global route: [[$cell getMaster] getName] ahead of [$buffer getName]"
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing

    # Size a levelling cell to the size that brings the edges nearest, each size timed on its own routes
    # A cell's smallest step, about 0.1 ns at the slow corner, is twice the gap that the edges may keep.
    if {$buffer ne [dict get $branch root]} {
        set best [[$cell getMaster] getName]
        set best_gap 1e9
        $cell setDoNotTouch 0
        foreach master $port_delay_sizes {
            resize_on_routes $cell $master
            lassign [port_arrivals] trial_mean trial_east trial_north
            puts [format "global route: %-22s ahead of %s, east edge %.3f ns, north edge %.3f ns" $master [$buffer getName] \
                $trial_east $trial_north]
            if {abs($trial_east - $trial_north) < $best_gap} {
                set best $master
                set best_gap [expr {abs($trial_east - $trial_north)}]
            }
        }
        resize_on_routes $cell $best
        $cell setDoNotTouch 1
        puts "global route: $best ahead of [$buffer getName]"
    }
}

# Size the delay cell ahead of the root to the target
# The smallest step of the loop moves the branch by about 0.12 ns, half the window, so the cell takes the
# size whose arrival on the routes lies nearest the target. Each size is timed on the routes of the first.
if {$root_delay ne ""} {
    set root [dict get $branch root]
    $root_delay setDoNotTouch 0
    set best ""
    set best_error 1e9
    foreach master $port_delay_sizes {
        replace_cell [$root_delay getName] $master
        set mean [lindex [port_arrivals] 0]
        puts [format "global route: %-22s ahead of the root, transmit output registers at %.3f ns" $master $mean]
        if {abs($mean - $port_clock_target) < $best_error} {
            set best $master
            set best_error [expr {abs($mean - $port_clock_target)}]
        }
    }
    replace_cell [$root_delay getName] $best
    $root_delay setDoNotTouch 1

    # Put the resized cell beside the root again, on the side it took, and route it again
    global_route -start_incremental
    set root_box [$root getBBox]
    set width [expr {[[$root_delay getMaster] getWidth] / double($dbu)}]
    lassign [$root_delay getLocation] x y
    if {$x < [$root_box xMin]} {
        set x [expr {[$root_box xMin] / double($dbu) - 2.0 * $site_width - $width}]
    } else {
        set x [expr {[$root_box xMax] / double($dbu) + 2.0 * $site_width}]
    }
    place_fixed $root_delay $x [expr {$y / double($dbu)}]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [port_arrivals] mean east north
    puts [format "global route: %s ahead of the root, transmit output registers at %.3f ns, east edge %.3f ns, north edge %.3f ns" \
        $best $mean $east $north]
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
