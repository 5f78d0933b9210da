# Fill cells round the ECO's cells

# Take every fill cell out, returning each one's name, master, place, orientation and source
proc take_out_fill_cells {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} {
            lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getSourceType]]
            odb::dbInst_destroy $inst
        }
    }
    return $fillers
}

# Put back every fill cell that none of the given cells overlaps, at its place and with its name, fill the
# gaps left beside those cells, and return the names of the fill cells left out
proc put_back_fill_cells {fillers insts} {
    set block [ord::get_db_block]
    set boxes [lmap inst $insts { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set left {}
    foreach filler $fillers {
        lassign $filler name master x y orient source
        set cell [[ord::get_db] findMaster $master]
        set x_max [expr {$x + [$cell getWidth]}]
        set y_max [expr {$y + [$cell getHeight]}]
        set overlaps 0
        foreach box $boxes {
            lassign $box box_x box_y box_x_max box_y_max
            if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
                set overlaps 1
                break
            }
        }
        if {$overlaps} {
            lappend left $name
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setSourceType $source
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "eco: put back [expr {[llength $fillers] - [llength $left]}] fill cells, left out [llength $left]"
    filler_placement -prefix eco_fill_ $::fill_cells
    global_connect
    return $left
}

# Legalize the given cells alone, with every other placed cell locked where it stands
proc legalize_alone {insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::eco_max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
