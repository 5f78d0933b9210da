# Detailed routing of trq_chip

source flow/settings.tcl
source flow/queries.tcl
set_thread_count 8
file mkdir $build_dir/detail_route

puts "detail route: reading the global routes"
read_kit_corners
read_db $build_dir/global_route/trq_chip.odb
define_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time on the global routes, so that the router knows the critical nets
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_modes

# Fill the rows before routing
# Only plain fill cells: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
puts "detail route: routing"
set report $build_dir/detail_route/violations.rpt
detailed_route -output_drc $report -verbose 1
set channel [open $report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "detail route: $violations violations left"

# Check antennas and wiring
check_antennas -report_file $build_dir/detail_route/antennas.rpt
if {[open_supply_pins "detail route"] > 0} {
    error "detail route: supply pins are on no net"
}

write_db $build_dir/detail_route/trq_chip.odb
write_def $build_dir/detail_route/trq_chip.def
puts "detail route: wrote $build_dir/detail_route"
