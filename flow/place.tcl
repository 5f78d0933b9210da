# Detailed placement of trq_chip

source flow/settings.tcl
source flow/queries.tcl
source flow/timing_report.tcl
set_thread_count 8
file mkdir $build_dir/place

puts "place: reading the stitched design"
read_kit
read_db $build_dir/scan_stitch/trq_chip.odb
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Keep the pad cells and the clock muxes at the tree roots as they are
set_dont_touch [get_cells -quiet {*u_pad_* *clock_mux*}]

# Repair slew, load and fanout, the scan enable's tree among them, then setup
estimate_parasitics -placement
puts "place: repairing the design rules"
repair_design
detailed_placement
estimate_parasitics -placement
puts "place: repairing setup"
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
set summary [open $build_dir/place/timing_func.txt w]
report_clock_slack func max $summary
report_clock_slack func min $summary
close $summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/place/func_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place/func_limits.rpt

# Check that every new cell is on the supplies
global_connect
if {[open_supply_pins "place"] > 0} {
    error "place: supply pins are on no net"
}

write_db $build_dir/place/trq_chip.odb
write_def $build_dir/place/trq_chip.def
puts "place: wrote $build_dir/place"
