# Design queries for trq_chip

# Find a pad cell by the name of its instance in trq_chip, also where a wrapper holds it
proc pad_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return $name }
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set wrapped [expr {[string match $name.* $inst_name] || [string match $name/* $inst_name]}]
        if {$wrapped && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst_name
        }
    }
    error "queries: no pad cell for $name"
}

# Find the SRAMs by master and by the wrapper that holds them
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Count supply pins on no net, naming the first few
proc open_supply_pins {stage} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
            incr count
            if {$count <= 10} { puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
        }
    }
    return $count
}

# Transmit output registers: the flop that drives each transmit data pad and tx_valid's, straight or through
# the pad buffer, with its pad and the pad buffer if there is one
proc transmit_registers {} {
    set block [ord::get_db_block]
    set names [list u_pad_tx_valid]
    for {set k 0} {$k < 24} {incr k} { lappend names u_pad_tx_data_$k }
    set found {}
    foreach name $names {
        set pad [$block findInst [pad_cell $name]]
        set flop [net_driver [[$pad findITerm c2p] getNet]]
        set buffer ""
        if {$flop ne "" && [string match sg13g2_buf_* [[$flop getMaster] getName]]} {
            set buffer $flop
            set flop [net_driver [[$buffer findITerm A] getNet]]
        }
        if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} {
            error "queries: $name is not driven from a register"
        }
        lappend found [list $flop $pad $buffer]
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Place a cell at a fixed depth inside the core edge that faces a pad, on the pad's axis, and fix it there
# The depth counts from the core edge to the cell's outer edge; offset moves the cell along the edge.
proc place_beside_pad {inst pad depth {offset 0.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set pad_box [$pad getBBox]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu + $offset}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu + $offset}]
    if {[$pad_box xMin] >= [$core xMax]} {
        set x [expr {$x1 - $depth - $width}]
        set y [expr {$pad_y - $::row_height / 2.0}]
    } elseif {[$pad_box xMax] <= [$core xMin]} {
        set x [expr {$x0 + $depth}]
        set y [expr {$pad_y - $::row_height / 2.0}]
    } elseif {[$pad_box yMin] >= [$core yMax]} {
        set x [expr {$pad_x - $width / 2.0}]
        set y [expr {$y1 - $depth - $::row_height}]
    } else {
        set x [expr {$pad_x - $width / 2.0}]
        set y [expr {$y0 + $depth}]
    }
    place_fixed $inst $x $y
}

# Snap a cell's lower left corner to the sites and rows, orient it as its row, and fix it
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set row [expr {int(floor(($y - $y0) / $::row_height + 0.5))}]
    set x [expr {$x0 + $::site_width * floor(($x - $x0) / $::site_width + 0.5)}]
    set y [expr {$y0 + $::row_height * $row}]
    set orient ""
    foreach candidate [$block getRows] {
        if {[lindex [$candidate getOrigin] 1] == round($y * $dbu)} { set orient [$candidate getOrient] }
    }
    if {$orient eq ""} { error "queries: no row at y $y for [$inst getName]" }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
