# Scan chains of trq_chip, stitched by location

source flow/settings.tcl
source flow/queries.tcl
source flow/scan_cells.tcl
set_thread_count 8
file mkdir $build_dir/scan_stitch

puts "scan stitch: reading the global placement"
read_kit
read_db $build_dir/global_place/trq_chip.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_twin]

# Driver of a net, as an instance pin, or empty at a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a net back through buffers and inverters to the instance that drives it
proc source_inst {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock tree of a flop: the pad or clock mux at its root, and whether the clock arrives inverted
proc clock_tree {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
    return [list [$net getName] $inverted]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Chain ends: the transmit output register of each bit, read by its pad with no logic between
set chain_ends {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set pad [$block findInst [pad_cell u_pad_tx_data_$k]]
    set flop [source_inst [[$pad findITerm c2p] getNet]]
    if {$flop eq "" || [[$flop getMaster] getName] ni $scan_masters} {
        error "scan stitch: tx_data\[$k\] is not driven by a scan flop"
    }
    lappend chain_ends $flop
}

# Sort the other flops by clock tree
set trees {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $chain_ends} continue
    dict lappend trees [clock_tree $inst] $inst
}
dict for {tree flops} $trees {
    puts [format "scan stitch: clock tree %-40s %s, %5d flops" [lindex $tree 0] \
        [expr {[lindex $tree 1] ? "inverted" : "upright"}] [llength $flops]]
}

# A synchronizer's first stage takes its data straight from a flop of another tree, or from a constant,
# and feeds one flop of its own tree and nothing else
proc first_stage {flop} {
    set readers {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend readers [$iterm getInst] }
    }
    if {[llength $readers] != 1 || [[[lindex $readers 0] getMaster] getName] ni $::scan_masters} { return 0 }
    set source [source_inst [[$flop findITerm D] getNet]]
    if {$source eq ""} { return 0 }
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} { return 1 }
    if {$master ni $::scan_masters} { return 0 }
    expr {[clock_tree $source] ne [clock_tree $flop]}
}

# A section can end on a flop that is no first stage
proc has_end {flops} {
    foreach flop $flops { if {![first_stage $flop]} { return 1 } }
    return 0
}

# Order the trees: inverted clocks first, then along the data flow from receive to transmit
proc tree_rank {tree} {
    lassign $tree root inverted
    if {$inverted} { return 0 }
    foreach {pattern rank} {*rx* 1 *spi* 2 *tx* 4} {
        if {[string match $pattern $root]} { return $rank }
    }
    return 3
}
set order [lsort -command {apply {{a b} {expr {[tree_rank $a] - [tree_rank $b]}}}} [dict keys $trees]]

# Angle of a flop round the core centre, counted so that chain 0 starts at the north-west
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
proc angle {inst} {
    lassign [location $inst] x y
    set a [expr {atan2($y - $::centre_y, $x - $::centre_x) * 180.0 / acos(-1)}]
    expr {fmod($a - 120.0 + 720.0, 360.0)}
}
proc radius {inst} {
    lassign [location $inst] x y
    expr {hypot($x - $::centre_x, $y - $::centre_y)}
}
proc by_angle {flops} { lsort -real -index 0 [lmap f $flops { list [angle $f] $f }] }

# Give the small trees to the shortest chains, in pieces of at least four flops
set total 0
dict for {tree flops} $trees { incr total [llength $flops] }
set largest [lindex [lsort -integer -decreasing -index 1 [lmap t [dict keys $trees] { list $t [llength [dict get $trees $t]] }]] 0 0]
set pieces [dict create]
for {set k 0} {$k < $scan_chains} {incr k} { set length($k) 0 }
foreach tree $order {
    if {$tree eq $largest} continue
    set flops [lmap pair [by_angle [dict get $trees $tree]] { lindex $pair 1 }]
    set count [expr {min($scan_chains, max(1, [llength $flops] / 4))}]

    # Join a piece of first synchronizer stages alone to its neighbour, since a lockup latch may not follow one
    set cuts {}
    for {set i 0} {$i < $count} {incr i} {
        set piece [lrange $flops [expr {$i * [llength $flops] / $count}] [expr {($i + 1) * [llength $flops] / $count - 1}]]
        if {[llength $cuts] && (![has_end $piece] || ![has_end [lindex $cuts end]])} {
            lset cuts end [concat [lindex $cuts end] $piece]
        } else {
            lappend cuts $piece
        }
    }

    set i 0
    foreach cut $cuts {
        set shortest 0
        for {set k 1} {$k < $scan_chains} {incr k} {
            if {$length($k) < $length($shortest)} { set shortest $k }
        }
        if {[llength $cuts] == $scan_chains} { set shortest $i }
        set held [expr {[dict exists $pieces $shortest $tree] ? [dict get $pieces $shortest $tree] : {}}]
        dict set pieces $shortest $tree [concat $held $cut]
        incr length($shortest) [llength $cut]
        incr i
    }
}

# Fill every chain to one level from the largest tree
set flops [lmap pair [by_angle [dict get $trees $largest]] { lindex $pair 1 }]
set level [expr {$total / $scan_chains + 1}]
while 1 {
    set need 0
    for {set k 0} {$k < $scan_chains} {incr k} { incr need [expr {max(0, $level - $length($k))}] }
    if {$need <= [llength $flops]} break
    incr level -1
}
set spare [expr {[llength $flops] - $need}]
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set size [expr {max(0, $level - $length($k))}]
    if {$spare > 0 && $length($k) + $size <= $level} {
        incr size
        incr spare -1
    }
    dict set pieces $k $largest [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
}

# Order each section by distance from the centre: inward first, outward last, out and back between
proc section_order {flops place} {
    set sorted [lmap pair [lsort -real -index 0 [lmap f $flops { list [radius $f] $f }]] { lindex $pair 1 }]
    switch $place {
        first { return [lreverse $sorted] }
        last { return $sorted }
        default {
            set out {}
            set back {}
            foreach {a b} $sorted {
                lappend out $a
                if {$b ne ""} { lappend back $b }
            }
            return [concat $out [lreverse $back]]
        }
    }
}

# Move a first stage away from the end of a section that a lockup latch closes
proc settle_end {flops} {
    set last [expr {[llength $flops] - 1}]
    if {$last < 1 || ![first_stage [lindex $flops $last]]} { return $flops }
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $flops $i]]} {
            set keep [lindex $flops $i]
            lset flops $i [lindex $flops $last]
            lset flops $last $keep
            return $flops
        }
    }
    error "scan stitch: a section holds only first synchronizer stages"
}

# Join one element to the next, through a lockup latch where the clock tree changes
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_master]
set latches 0
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create $::block "[$inst getName]_scan_out"] }
    $pin getNet
}
proc link {net flop} {
    set pin [$flop findITerm SCD]
    $pin disconnect
    $pin connect $net
}
proc lockup {from} {
    global block latches latch_master tie_master
    set name "scan_lockup_$latches"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    lassign [$from getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net $from]
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    incr latches
    return $out
}

# Stitch chain k from the core side of rx_data[k] to the output register of tx_data[k]
set chain_file [open $build_dir/scan_stitch/chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set elements {}
    set sections {}
    foreach tree $order {
        if {[dict exists $pieces $k $tree] && [llength [dict get $pieces $k $tree]]} { lappend sections $tree }
    }
    foreach tree $sections {
        set place [expr {$tree eq [lindex $sections 0] ? "first" : ($tree eq [lindex $sections end] ? "last" : "middle")}]
        set section [section_order [dict get $pieces $k $tree] $place]
        if {![lindex $tree 1]} { set section [settle_end $section] }
        foreach flop $section {
            lappend elements [list $flop $tree]
        }
    }
    lappend elements [list [lindex $chain_ends $k] [clock_tree [lindex $chain_ends $k]]]

    set net [[[$block findInst [pad_cell u_pad_rx_data_$k]] findITerm p2c] getNet]
    set previous ""
    set names {}
    foreach element $elements {
        lassign $element flop tree
        if {$previous ne ""} {
            lassign $previous last last_tree
            if {$last_tree ne $tree && ![lindex $last_tree 1]} {
                set net [lockup $last]
                lappend names "lockup:scan_lockup_[expr {$latches - 1}]"
            } else {
                set net [output_net $last]
            }
        }
        link $net $flop
        lappend names [$flop getName]
        set previous $element
    }
    puts $chain_file "chain $k rx_data\[$k\] tx_data\[$k\] [llength $elements] $names"
    puts [format "scan stitch: chain %2d, %4d flops, %d sections" $k [llength $elements] [llength $sections]]
}
close $chain_file
puts "scan stitch: [llength $chain_ends] chains, $total flops besides their ends, $latches lockup latches"

# Legalize, so that the lockup latches and their ties sit on rows
set_wire_values
detailed_placement

# Check that every new cell is on the supplies
global_connect
if {[open_supply_pins "scan stitch"] > 0} {
    error "scan stitch: supply pins are on no net"
}

write_db $build_dir/scan_stitch/trq_chip.odb
write_def $build_dir/scan_stitch/trq_chip.def
puts "scan stitch: wrote $build_dir/scan_stitch"
