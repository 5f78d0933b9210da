# Logic change and placement of the ECO

source flow/settings.tcl
source eco/settings.tcl
source eco/fill_cells.tcl
set_thread_count 8
file mkdir $eco_build/logic

puts "eco logic: reading the frozen layout $frozen_odb"
read_kit_corners
read_db $frozen_odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Objects by the netlist's names, which the database holds with escaped brackets
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco logic: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

# Nets whose pins change, for the router
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc eco_net {name} {
    if {$name eq "<0>" || $name eq "<1>"} { error "eco logic: a constant input needs a tie cell" }
    set net [find_net $name]
    if {$net eq "NULL"} {
        if {![string match eco_net_* $name]} { error "eco logic: no net $name" }
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    touch $net
    return $net
}

# Steps of the generated change
set added {}
proc eco_add_cell {name master pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco logic: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco logic: $master has no pin $pin" }
        $iterm connect [eco_net $net]
    }
    lappend ::added $inst
}

proc eco_reconnect {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net]
}

set removed 0
proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
    incr ::removed
}

# Apply the change written from the patched synthesis
source $eco_change
puts "eco logic: added [llength $added] cells, removed $removed"

# Drop the nets that the removed cells leave without pins
set dropped 0
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
puts "eco logic: dropped $dropped nets without pins, [dict size $touched] nets to route"

# Start each new cell at the centre of the cells that it connects to
# New cells that meet only other new cells take their place from those, so the centres are found again
# a few times.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set places [dict create]
foreach inst $added { dict set places [$inst getName] {} }
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $places $name]} {
                    if {[dict get $places $name] eq ""} continue
                    lassign [dict get $places $name] x y
                } else {
                    lassign [pin_centre $other] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Take the fill cells out, keeping each one's place, so that the new cells find room
set fillers [take_out_fill_cells]
puts "eco logic: took out [llength $fillers] fill cells"

# Legalize the new cells alone, with every cell of the frozen layout held in place
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    if {$x eq ""} { error "eco logic: [$inst getName] connects to no placed cell" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
legalize_alone $added

# Report how far each new cell went from its start
set worst 0
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set worst [expr {max($worst, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco logic: new cells placed at most %.1f um from their start" [expr {$worst / 1000.0}]]

# Put back every fill cell that no new cell overlaps, then fill the gaps left beside the new cells
set left [put_back_fill_cells $fillers $added]
check_placement -verbose

# List the fill cells that gave way and the nets to route
set channel [open $eco_build/logic/fill_removed.txt w]
foreach name [lsort $left] { puts $channel $name }
close $channel
set channel [open $eco_build/logic/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

write_db $eco_build/logic/trq_chip.odb
puts "eco logic: wrote $eco_build/logic"
