# Clock arrivals of the final trq_chip at one corner

source flow/settings.tcl
source flow/stage_report.tcl
source flow/clock_cells.tcl
set_thread_count 4
set corner $::env(CORNER)
set libs [set ::${corner}_libs]

# Load one corner alone, since a session with several mixes their clock latencies
puts "clock report: reading the final layout at the $corner corner"
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $build_dir/final/trq_chip.odb
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}
set_mode func
set ::clock_tree_built 1
read_modes

# Read this corner's sign-off extraction into both modes, after the constraints
set spef $::env(FINAL_PARASITICS)/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
}

# Write both source edges' arrival at every sink in both modes, then the transmit output registers, each
# SRAM clock pin against the flops that meet it, and each clock gate
set summary [open $build_dir/final/clocks_$corner.txt w]
set unread [report_sink_edges $summary]
report_transmit_arrivals $summary
report_macro_meetings $summary
lappend unread {*}[report_clock_gates $summary]
close $summary
puts "clock report: wrote $build_dir/final/clocks_$corner.txt"

# Fail on a sink without an arrival, after the report has named it
if {[llength $unread]} {
    error "clock report: no arrival or enable check at [llength $unread] sinks or gates: [join $unread {, }]"
}
