# Routing of the ECO's nets

source flow/settings.tcl
source flow/queries.tcl
source eco/settings.tcl
set_thread_count 8
set stage [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "logic"}]
set out $eco_build/route
file mkdir $out

puts "eco route: reading $eco_build/$stage"
read_kit_corners
read_db $eco_build/$stage/trq_chip.odb
define_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes

# Take the wires off the nets whose pins changed, and route them again over the others
set channel [open $eco_build/$stage/touched_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
global_route -start_incremental
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
}
global_route -end_incremental
puts "eco route: $count nets taken up and routed again"

# Detailed routing, which keeps every wire that it finds whole
set report $out/violations.rpt
detailed_route -output_drc $report -verbose 1
set channel [open $report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco route: $violations violations left"

# Check antennas and wiring
check_antennas -report_file $out/antennas.rpt
if {[open_supply_pins "eco route"] > 0} {
    error "eco route: supply pins are on no net"
}
file copy -force $eco_build/$stage/touched_nets.txt $out/touched_nets.txt

write_db $out/trq_chip.odb
write_def $out/trq_chip.def
puts "eco route: wrote $out"
