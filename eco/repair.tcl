# Timing repair of the ECO on the sign-off extraction

source flow/settings.tcl
source flow/queries.tcl
source flow/stage_report.tcl
source eco/settings.tcl
source eco/fill_cells.tcl
set_thread_count 8
set out $eco_build/repair
file mkdir $out

puts "eco repair: reading $eco_build/route"
read_kit_corners
read_db $eco_build/route/trq_chip.odb
define_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes
set parasitics $::env(ECO_PARASITICS)
foreach {scene corner} {func_slow slow_1p08V_125C func_fast fast_1p32V_m40C shift_slow slow_1p08V_125C shift_fast fast_1p32V_m40C} {
    read_spef -corner $scene $parasitics/$corner.spef
}

# Worst setup slack at the slow corner and hold slack at the fast corner of the paths into one pin, both modes
proc pin_slacks {pin} {
    set setup 1e30
    set hold 1e30
    foreach {scene kind} {func_slow max shift_slow max func_fast min shift_fast min} {
        set paths [find_timing_paths -scenes $scene -path_delay $kind -to $pin]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        if {$kind eq "max"} { set setup [expr {min($setup, $slack)}] } else { set hold [expr {min($hold, $slack)}] }
    }
    list $setup $hold
}

# Register pins that the new logic drives
set endpoints {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] || [string match eco_fill_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] findMTerm CLK] ne "NULL"} {
                lappend endpoints [get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name == [[$load getMTerm] getName]"]
            }
        }
    }
}
puts "eco repair: [llength $endpoints] register pins behind the new logic"
set worst_setup 1e30
set worst_hold 1e30
foreach pin $endpoints {
    lassign [pin_slacks $pin] setup hold
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
puts [format "eco repair: new logic before: setup %+.3f ns, hold %+.3f ns" $worst_setup $worst_hold]

# Report the worst path into the new logic's pins before the repair
set worst_path {}
foreach pin $endpoints {
    set paths [find_timing_paths -scenes func_slow -path_delay max -to $pin]
    if {[llength $paths] && ($worst_path eq "" || [get_property [lindex $paths 0] slack] < [get_property $worst_path slack])} {
        set worst_path [lindex $paths 0]
        set worst_pin $pin
    }
}
if {$worst_path ne ""} {
    report_checks -scenes func_slow -path_delay max -to $worst_pin -fields {fanout cap slew} -digits 3
}

# Pad each pin short of hold with delay cells on its own net
set changed {}
set count 0
foreach pin $endpoints {
    for {set step 0} {$step < 4} {incr step} {
        lassign [pin_slacks $pin] setup hold
        if {$hold >= $eco_hold_margin} break
        incr count
        set inst [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
        lappend changed [get_full_name $inst]
        puts [format "eco repair: %s hold %+.3f ns, %s added" [get_full_name $pin] $hold [get_full_name $inst]]
    }
}

# Upsize the new cells on each path short of setup, one cell a step, the one that raises its slack most
proc next_size {master} {
    if {[regexp {^(sg13g2_\w+?)_(\d+)$} $master -> stem size]} {
        foreach bigger {2 4 8} {
            if {$bigger > $size && [[ord::get_db] findMaster ${stem}_$bigger] ne "NULL"} { return ${stem}_$bigger }
        }
    }
    return ""
}

foreach pin $endpoints {
    for {set step 0} {$step < 6} {incr step} {
        lassign [pin_slacks $pin] setup hold
        if {$setup >= $eco_setup_margin} break
        set path [lindex [find_timing_paths -scenes func_slow -path_delay max -to $pin] 0]
        set best {}
        set best_slack $setup
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port]} continue
            set cell [get_property $point_pin instance]
            set name [get_full_name $cell]
            if {![string match eco_* $name]} continue
            set master [get_property [get_property $cell liberty_cell] name]
            set size [next_size $master]
            if {$size eq ""} continue
            replace_cell $name $size
            lassign [pin_slacks $pin] trial_setup trial_hold
            if {$trial_setup > $best_slack + 0.001 && $trial_hold >= $eco_hold_margin} {
                set best [list $name $size]
                set best_slack $trial_setup
            }
            replace_cell $name $master
        }
        if {![llength $best]} break
        lassign $best name size
        replace_cell $name $size
        lappend changed $name
        puts [format "eco repair: %s setup %+.3f ns, %s to %s" [get_full_name $pin] $best_slack $name $size]
    }
}

set worst_setup 1e30
set worst_hold 1e30
foreach pin $endpoints {
    lassign [pin_slacks $pin] setup hold
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
puts [format "eco repair: new logic after: setup %+.3f ns, hold %+.3f ns, %d cells changed" $worst_setup $worst_hold [llength $changed]]

# Legalize the changed cells and route their nets again, where the repair changed any
set nets [dict create]
if {[llength $changed]} {
    set fillers [take_out_fill_cells]
    global_route -start_incremental
    legalize_alone [lmap name $changed { $block findInst $name }]
    put_back_fill_cells $fillers [lmap name $changed { $block findInst $name }]
    check_placement -verbose
    foreach name $changed {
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
    set report $out/violations.rpt
    detailed_route -output_drc $report -verbose 1
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "eco repair: routed [dict size $nets] nets again, $violations violations left"
} else {
    puts "eco repair: nothing to repair"
    close [open $out/violations.rpt w]
}
check_antennas -report_file $out/antennas.rpt
set channel [open $out/repaired.txt w]
foreach name $changed { puts $channel $name }
close $channel

write_db $out/trq_chip.odb
write_def $out/trq_chip.def
puts "eco repair: wrote $out"
