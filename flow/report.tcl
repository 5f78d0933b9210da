# Timing of the placed trq_chip in one mode

source flow/settings.tcl
source flow/timing_report.tcl
set_thread_count 8
set mode $::env(MODE)

puts "report: reading the placement for $mode"
read_kit
read_db $build_dir/place/trq_chip.odb
read_sdc constraints/trq_chip.$mode.sdc
set_wire_values
estimate_parasitics -placement

set summary [open $build_dir/place/timing_$mode.txt w]
report_clock_slack $mode max $summary
report_clock_slack $mode min $summary
close $summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/place/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build_dir/place/${mode}_hold.rpt
puts "report: wrote $build_dir/place/timing_$mode.txt"
