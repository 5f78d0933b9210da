# laypnr's noise estimate of every net ahead of a set or reset pin

source flow/settings.tcl
source flow/queries.tcl
set_thread_count 2
set stage $::env(NOISE_STAGE)
set out_file $::env(NOISE_ESTIMATES)
set log_file $out_file.log

puts "noise estimates: reading $build_dir/$stage/trq_chip.odb"
read_kit_corners
read_db $build_dir/$stage/trq_chip.odb
define_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1

# Time on the global routes, or on the placement before them, or on an extraction of the drawn wires
# With -keep_capacitive_coupling the estimate takes the extraction's couplings too.
if {[info exists ::env(NOISE_PARASITICS)] && $::env(NOISE_PARASITICS) ne ""} {
    read_modes
    foreach {scene corner} {func_slow slow_1p08V_125C func_fast fast_1p32V_m40C shift_slow slow_1p08V_125C shift_fast fast_1p32V_m40C} {
        read_spef -corner $scene -keep_capacitive_coupling $::env(NOISE_PARASITICS)/$corner.spef
    }
    set basis "extraction in $::env(NOISE_PARASITICS)"
} elseif {$stage in {place clock_tree}} {
    estimate_parasitics -placement
    read_modes
    set basis "placement"
} else {
    estimate_parasitics -global_routing
    read_modes
    set basis "global routes"
}

# Take the estimate from the setup repair's report, which changes nothing under -note_only
# RSZ-9971 names only the worst net. Each round cuts that net off its driver, in this session alone,
# so that the next round names the next one. The count must fall each time; it falls by more where the cut
# net fed another flagged one, which is then no longer judged.
proc worst_net {} {
    log_begin $::log_file
    repair_timing -setup -note_only
    log_end
    set channel [open $::log_file]
    set text [read $channel]
    close $channel
    if {[regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
            $text -> count net share]} {
        return [list $count [string map {\\ {}} $net] $share]
    }
    if {[string first "repair_timing" $text] < 0 || [string first RSZ-9971 $text] >= 0} {
        error "noise estimates: no reading of the repair's report in $::log_file"
    }
    return [list 0 "" ""]
}

set channel [open $out_file w]
puts $channel [join {round flagged net estimate driver master} "\t"]
set round 0
set last ""
while {1} {
    lassign [worst_net] count name share
    if {$count == 0} break
    if {$last ne "" && $count >= $last} {
        error "noise estimates: $count nets flagged after round $round, as many as before it"
    }
    if {$last ne "" && $count < $last - 1} {
        puts "noise estimates: [expr {$last - 1 - $count}] more nets left the list with the last one"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "noise estimates: no net $name" }
    set driver "-"
    set master "-"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set driver [$inst getName]
        set master [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
    }
    if {$driver eq "-"} { error "noise estimates: $name has no driver to cut" }
    incr round
    puts "noise estimates: round $round, $count flagged, $name at $share of the supply, driven by $master"
    puts $channel [join [list $round $count $name $share $driver $master] "\t"]
    set last $count
}
close $channel
file delete $log_file
puts "noise estimates: $round nets flagged on the $basis of $stage, written to $out_file"
