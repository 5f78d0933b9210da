# Timing ECO of the routed trq_chip

source flow/settings.tcl
source flow/queries.tcl
source flow/stage_report.tcl
source flow/clock_cells.tcl
set_thread_count 8
file mkdir $build_dir/eco

puts "eco: reading the routed design"
read_kit_corners
read_db $build_dir/detail_route/trq_chip.odb
define_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the routes with the sign-off extraction of this layout, a file for each corner, as the final timing does
# The router's own extraction prices every metal of the stacked pad and bond pad pins apart, about 1.6 pF on
# each port net, where the pad cells' views already hold the pad's own metal. With these files the port slacks
# lie within 0.05 ns of the sign-off's, which times with the platform's older standard cell views.
set ::clock_tree_built 1
read_modes
set parasitics $::env(ECO_PARASITICS)
foreach {scene corner} {func_slow slow_1p08V_125C func_fast fast_1p32V_m40C shift_slow slow_1p08V_125C shift_fast fast_1p32V_m40C} {
    read_spef -corner $scene $parasitics/$corner.spef
}

# Worst setup slack at the slow corner and hold slack at the fast corner of the paths into one output
proc port_slacks {port} {
    set result {}
    foreach {scene kind} {func_slow max func_fast min} {
        set paths [find_timing_paths -scenes $scene -path_delay $kind -to [get_ports $port]]
        lappend result [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
    }
    return $result
}

# Cells of an output's data path, from its pad back to the register that launches it
proc data_path {port} {
    regsub {\[(\d+)\]$} $port {_\1} name
    set pad [[ord::get_db_block] findInst [pad_cell u_pad_$name]]
    set net [[$pad findITerm c2p] getNet]
    set cells {}
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq ""} { error "eco: [$net getName] has no driver" }
        set inst [$driver getInst]
        lappend cells $inst
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(inv|buf)_\d+$} $master]} { return $cells }
        set net [[$inst findITerm A] getNet]
    }
}

# Sizes of the same function that a cell may take
proc sizes {master} {
    if {[regexp {^(sg13g2_(inv|buf))_\d+$} $master -> stem]} {
        return [lmap size {1 2 4 8 16} { expr {"${stem}_$size"} }]
    }
    if {[regexp {^(sg13g2_sdfrbpq?)_\d+$} $master -> stem]} {
        return [list ${stem}_1 ${stem}_2]
    }
    return {}
}

# Trim each output's data path so that setup at the slow corner and hold at the fast one both keep a margin
# The transmit outputs leave a window of about 0.15 ns at the slow corner between the 13 ns setup budget and the
# multiplexer's 2 ns hold, which the slower pad edge at the slow corner makes narrow. Resizing the cells between
# the output register and its pad moves a path inside that window, where the tree and the repairs leave it a few
# picoseconds short on one side.
remove_fillers
global_route -start_incremental
set margin $eco_port_margin
set changed {}
foreach port [lsort [lmap term [$block getBTerms] { expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]} }]] {
    lassign [port_slacks $port] setup hold
    if {min($setup, $hold) >= $margin} continue
    puts [format "eco: %-12s setup %+.3f ns, hold %+.3f ns" $port $setup $hold]
    for {set step 0} {$step < 4 && min($setup, $hold) < $margin} {incr step} {
        set best {}
        set best_score [expr {min($setup, $hold)}]
        foreach inst [data_path $port] {
            if {[$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            foreach size [sizes $master] {
                if {$size eq $master} continue
                replace_cell [$inst getName] $size
                lassign [port_slacks $port] trial_setup trial_hold
                set score [expr {min($trial_setup, $trial_hold)}]
                if {$score > $best_score + 0.001} {
                    set best [list $inst $size $trial_setup $trial_hold]
                    set best_score $score
                }
                replace_cell [$inst getName] $master
            }
        }
        if {![llength $best]} break
        lassign $best inst size setup hold
        puts [format "eco: %-12s %s from %s to %s: setup %+.3f ns, hold %+.3f ns" $port [$inst getName] \
            [[$inst getMaster] getName] $size $setup $hold]
        replace_cell [$inst getName] $size
        dict set changed [$inst getName] $size
    }
}
puts "eco: [dict size $changed] cells resized"

# Legalize the resized cells alone, then fill the rows again
set moved {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
check_placement -verbose
filler_placement $fill_cells
global_connect

# Route the nets of the resized cells again
set nets {}
dict for {name size} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: routing [dict size $nets] nets again"
set report $build_dir/eco/violations.rpt
detailed_route -output_drc $report -verbose 1
set channel [open $report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations violations left"
check_antennas -report_file $build_dir/eco/antennas.rpt
if {[open_supply_pins "eco"] > 0} {
    error "eco: supply pins are on no net"
}

# Report the outputs after the ECO, with the resized cells' nets at their parasitics before the ECO
set summary [open $build_dir/eco/ports.txt w]
foreach port [lsort [lmap term [$block getBTerms] { expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]} }]] {
    lassign [port_slacks $port] setup hold
    puts $summary [format "%-16s setup %+.3f ns  hold %+.3f ns" $port $setup $hold]
}
close $summary
dict for {name size} $changed { puts "eco: resized $name to $size" }

write_db $build_dir/eco/trq_chip.odb
write_def $build_dir/eco/trq_chip.def
puts "eco: wrote $build_dir/eco"
