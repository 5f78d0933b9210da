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

# Resize cells on the routes from here on; the rows are filled again after legalizing
remove_fillers
global_route -start_incremental
set margin $eco_port_margin
set changed {}

# Worst setup slack at the slow corner and hold slack at the fast corner over every endpoint but the ports,
# both modes
proc inner_slacks {} {
    set result {}
    foreach {scene kind} {func_slow max shift_slow max func_fast min shift_fast min} {
        set worst 1e30
        foreach path [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 40 -endpoint_path_count 1] {
            if {[llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} continue
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend result $worst
    }
    return $result
}

# Worse of setup (slow) and hold (fast) of each output of the transmit output registers, worst first
proc window_scores {ports} {
    lsort -real [lmap port $ports { tcl::mathfunc::min {*}[port_slacks $port] }]
}

# Whether one list of output scores beats another: at the first output, worst first, where they differ by
# more than a picosecond, its score is the higher
proc window_better {trial current} {
    foreach a $trial b $current {
        if {abs($a - $b) > 0.001} { return [expr {$a > $b}] }
    }
    return 0
}

# Resize one buffer of the transmit branch, which is held dont-touch otherwise
proc resize_branch_cell {inst master} {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $master
    $inst setDoNotTouch 1
}

# Take, one step at a time, the size of a branch buffer that best raises the output scores, while the other
# endpoints keep their floors. Returns the scores and the changes made, each as instance, old and new master.
proc level_branch {cells ports floors} {
    set scores [window_scores $ports]
    set applied {}
    for {set step 0} {$step < $::eco_branch_steps} {incr step} {
        set best {}
        set best_scores $scores
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            foreach size $::eco_branch_sizes {
                if {$size eq $master} continue
                resize_branch_cell $inst $size
                set trial [window_scores $ports]
                if {[window_better $trial $best_scores]} {
                    set fits 1
                    foreach slack [inner_slacks] floor $floors { if {$slack < $floor} { set fits 0 } }
                    if {$fits} {
                        set best [list $inst $master $size]
                        set best_scores $trial
                    }
                }
                resize_branch_cell $inst $master
            }
        }
        if {![llength $best]} break
        lassign $best inst master size
        puts [format "eco: transmit window %+.3f ns (next %+.3f ns) with %s from %s to %s" [lindex $best_scores 0] \
            [lindex $best_scores 1] [$inst getName] $master $size]
        resize_branch_cell $inst $size
        lappend applied $best
        set scores $best_scores
    }
    list $scores $applied
}

# Level the transmit output registers' branch on the sign-off extraction
# On the global routes the branch is levelled between its edges and brought to its target in steps of a whole
# cell, about 0.1 ns at the slow corner. Once extracted, the east edge's outputs kept 0.015 ns of setup at the pads where
# the north edge's kept 0.04 ns of hold (W13's layout). Here each step resizes the one buffer of the branch,
# from its root to its leaves, that best raises the worse of setup (slow corner) and hold (fast corner) of the
# worst transmit output, then of the next, and so on; none is taken that leaves the other endpoints' setup or
# hold under the margin, or lower than it was.
set branch_cells [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^tx_port_(delay|root|east|north|leaf)_\d+$} [$inst getName]] ? $inst : [continue]}
}]]
set window_ports [lsort [lmap term [$block getBTerms] {
    expr {[$term getIoType] eq "OUTPUT" && [regexp {^tx_(data\[\d+\]|valid)$} [$term getName]] ? [$term getName] : [continue]}
}]]
set inner [inner_slacks]
set floors [lmap slack $inner { expr {min($slack, $margin)} }]
puts [format "eco: other endpoints: setup %+.3f ns (func) %+.3f ns (shift) at the slow corner, hold %+.3f ns (func) %+.3f ns (shift) at the fast corner" {*}$inner]
puts [format "eco: transmit window %+.3f ns over %d outputs, %d branch buffers" [lindex [window_scores $window_ports] 0] \
    [llength $window_ports] [llength $branch_cells]]
lassign [level_branch $branch_cells $window_ports $floors] scores branch_changes
foreach change $branch_changes {
    lassign $change inst master size
    dict set changed [$inst getName] $size
}
puts [format "eco: transmit window %+.3f ns after %d branch buffers resized" [lindex [window_scores $window_ports] 0] \
    [llength $branch_changes]]

# Trim each output's data path so that setup at the slow corner and hold at the fast one both keep a margin
# The transmit outputs leave a window of about 0.15 ns at the slow corner between the 13 ns setup budget and the
# multiplexer's 2 ns hold, which the slower pad edge at the slow corner makes narrow. Resizing the cells between
# the output register and its pad moves a path inside that window, where the tree and the repairs leave it a few
# picoseconds short on one side.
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

# Hold cells that drive a register's data pin, from the pin back along single-input buffers and delay cells
# The walk stops at a cell that drives anything else, since shrinking it would cut hold at pins not timed here.
proc hold_chain {pin} {
    regexp {^(.*)/([^/]+)$} [string map {\\ {}} [get_full_name $pin]] -> inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set net [[$inst findITerm $pin_name] getNet]
    set cells {}
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return $cells }
        set cell [$driver getInst]
        if {![string match hold* [$cell getName]]} { return $cells }
        if {![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$cell getMaster] getName]]} { return $cells }
        lappend cells $cell
        set net [[$cell findITerm A] getNet]
    }
}

# Hold cells within some levels of logic ahead of a pin, found by walking back through every input and
# stopping at registers, latches, pads and SRAMs
proc hold_cells_ahead {pin depth} {
    regexp {^(.*)/([^/]+)$} [string map {\\ {}} [get_full_name $pin]] -> inst_name pin_name
    set nets [list [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]]
    set seen [dict create]
    set cells {}
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set driver [driver_pin $net]
            if {$driver eq ""} continue
            set cell [$driver getInst]
            if {[dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            set master [$cell getMaster]
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} continue
            if {[string match hold* [$cell getName]]} { lappend cells $cell }
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set nets $next
    }
    return $cells
}

# Worst hold slack of the whole design at the fast corner, both modes
proc worst_hold {} {
    set worst 1e30
    foreach scene {func_fast shift_fast} {
        set paths [find_timing_paths -scenes $scene -path_delay min -group_path_count 1]
        if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
    }
    return $worst
}

# Trim the hold cells ahead of each register whose setup at the slow corner lies under the margin
# Hold repair pads the short paths into a register, and the same cells then sit on its long paths. Into the
# transmit registers from tx_ready, whose board hold is 0 ns against a clock branch delayed to centre the
# outputs, the cells reach 2 ns at the slow corner, and a placement change elsewhere left 50 ps too little
# setup. Each step takes the one smaller cell that best raises the worse of the register's setup (slow
# corner) and hold (fast corner), and none is taken that leaves hold under the margin. The cells are those of
# the chain at the data pin and, since in W11 the hold cells into tx_data[20] sat ahead of the logic in
# front of it and none at the pin, those within eight levels of logic; a cell that drives other pins is
# taken only while the whole design's hold stays at the margin.
set hold_sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set endpoints {}
foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $margin] {
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] $pin
    }
}
foreach name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    if {[llength [get_ports -quiet $name]]} continue
    lassign [pin_slacks $pin] setup hold
    puts [format "eco: %-40s setup %+.3f ns, hold %+.3f ns, %d hold cells at the pin, %d ahead" $name $setup $hold \
        [llength [hold_chain $pin]] [llength [hold_cells_ahead $pin 8]]]
    for {set step 0} {$step < 6 && $setup < $margin} {incr step} {
        set best {}
        set best_score -1e30
        set chain [hold_chain $pin]
        set candidates [concat $chain [lmap inst [hold_cells_ahead $pin 8] { expr {$inst in $chain ? [continue] : $inst} }]]
        foreach inst $candidates {
            if {[$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            set index [lsearch $hold_sizes $master]
            if {$index < 0 || $index == [llength $hold_sizes] - 1} continue
            set size [lindex $hold_sizes $index+1]
            replace_cell [$inst getName] $size
            lassign [pin_slacks $pin] trial_setup trial_hold
            set score [expr {min($trial_setup, $trial_hold)}]
            if {$trial_hold >= $margin && $trial_setup > $setup + 0.001 && $score > $best_score
                    && ($inst in $chain || [worst_hold] >= $margin)} {
                set best [list $inst $size $trial_setup $trial_hold]
                set best_score $score
            }
            replace_cell [$inst getName] $master
        }
        if {![llength $best]} break
        lassign $best inst size setup hold
        puts [format "eco: %-40s %s from %s to %s: setup %+.3f ns, hold %+.3f ns" $name [$inst getName] \
            [[$inst getMaster] getName] $size $setup $hold]
        replace_cell [$inst getName] $size
        dict set changed [$inst getName] $size
    }
}
puts "eco: [dict size $changed] cells resized"

# Legalize the resized cells alone, then fill the rows again
# A resized buffer of the transmit branch, fixed at its place, may move to legalize, and is fixed again after
set moved {}
set fixed {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    } elseif {[dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
foreach inst $fixed { $inst setPlacementStatus FIRM }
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
foreach name [lsort [dict keys $endpoints]] {
    if {[llength [get_ports -quiet $name]]} continue
    lassign [pin_slacks [dict get $endpoints $name]] setup hold
    puts $summary [format "%-40s setup %+.3f ns  hold %+.3f ns" $name $setup $hold]
}
close $summary
dict for {name size} $changed { puts "eco: resized $name to $size" }

write_db $build_dir/eco/trq_chip.odb
write_def $build_dir/eco/trq_chip.def
puts "eco: wrote $build_dir/eco"
