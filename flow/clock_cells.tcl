# Clock tree cells placed by hand

set new_cells 0

# Timer pin of a database instance pin
proc timer_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driving instance pin of a net, or empty at a port
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Centre of an instance pin in microns, held inside the core
proc pin_point {iterm} {
    set box [$iterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# New cell centred on a point in microns, left for the legalizer
proc new_cell {master prefix point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[incr ::new_cells]]
    set cell [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {round($x * $::dbu - [$cell getWidth] / 2)}] [expr {round($y * $::dbu - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# New cell between a net and the pins that it drives through one new net
proc drive_pins {master prefix point source pins type} {
    set cell [new_cell $master $prefix $point]
    set net [odb::dbNet_create [ord::get_db_block] [$cell getName]_net]
    $net setSigType $type
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    [$cell findITerm X] connect $net
    [$cell findITerm A] connect $source
    return $cell
}

# Split points {x y pin} into groups of at most size, halving them along their longer side
proc split_points {points size} {
    set count [llength $points]
    if {$count <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {round($count * double($groups / 2) / $groups)}]
    concat [split_points [lrange $sorted 0 $first-1] $size] [split_points [lrange $sorted $first end] $size]
}

proc centre {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Take the buffers and inverters below a net out and hang their loads on the net itself, after checking that
# every load takes the net upright; returns the loads and the number of cells taken out
proc take_out_buffers {root what} {
    set loads {}
    set old_cells {}
    set old_nets {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master] && ![$inst isDoNotTouch]} {
                lappend old_cells $inst
                lappend old_nets [[$inst findITerm X] getNet]
                lappend nets [lindex $old_nets end] $inverted
            } elseif {[regexp {^sg13g2_inv_} $master] && ![$inst isDoNotTouch]} {
                lappend old_cells $inst
                lappend old_nets [[$inst findITerm Y] getNet]
                lappend nets [lindex $old_nets end] [expr {!$inverted}]
            } elseif {$inverted} {
                error "clock tree: [$inst getName] takes $what inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $old_cells { odb::dbInst_destroy $inst }
    foreach iterm $loads {
        if {[$iterm getNet] eq $root} continue
        set inst [$iterm getInst]
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $root
        $inst setDoNotTouch $touch
    }
    foreach net $old_nets { odb::dbNet_destroy $net }
    list $loads [llength $old_cells]
}

# Buffer tree from a net to the given pins: each level groups the pins below it by place, at most
# the fanout limit to a buffer, and one root buffer beside the driver takes the top level
proc build_buffer_tree {prefix source pins master type} {
    set points [lmap pin $pins { concat [pin_point $pin] [list $pin] }]
    set buffers {}
    while {[llength $points] > $::clock_fanout} {
        set next {}
        foreach group [split_points $points $::clock_fanout] {
            set point [centre $group]
            set buffer [drive_pins $master $prefix $point $source [lmap item $group { lindex $item 2 }] $type]
            lappend next [concat $point [list [$buffer findITerm A]]]
            lappend buffers $buffer
        }
        set points $next
    }
    set driver [driver_pin $source]
    set point [expr {$driver eq "" ? [centre $points] : [pin_point $driver]}]
    lappend buffers [drive_pins $master $prefix $point $source [lmap item $points { lindex $item 2 }] $type]
    return $buffers
}

# Static net from a driver to pins spread over the die, with no long wire and no weak driver
# The pins are grouped by place, each within group_reach um of its group's first pin. A root buffer beside
# the driver feeds every group through a chain of repeaters on the straight line towards the group's
# centre, no two of them more than step um apart, and the last one at the centre drives the group. The
# cells and their nets are dont-touch, so that repair neither shrinks them nor strings more cells along.
proc repeated_tree {prefix source root_point pins root_master master step group_reach} {
    set root [drive_pins $root_master $prefix $root_point $source {} SIGNAL]
    set root_net [[$root findITerm X] getNet]
    set cells [list $root]
    set groups {}
    foreach pin $pins {
        set point [pin_point $pin]
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set group [lindex $groups $i]
            if {[distance [lindex $group 0 0] $point] <= $group_reach} {
                lset groups $i [concat $group [list [list $point $pin]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list [list $point $pin]] }
    }
    foreach group $groups {
        set target [centre [lmap item $group { lindex $item 0 }]]
        set steps [expr {int(ceil([distance $root_point $target] / double($step)))}]
        set net $root_net
        for {set i 1} {$i <= $steps} {incr i} {
            set share [expr {double($i) / $steps}]
            set along [list [expr {[lindex $root_point 0] + $share * ([lindex $target 0] - [lindex $root_point 0])}] \
                [expr {[lindex $root_point 1] + $share * ([lindex $target 1] - [lindex $root_point 1])}]]
            set repeater [new_cell $master $prefix $along]
            set next [odb::dbNet_create [ord::get_db_block] [$repeater getName]_net]
            $next setSigType SIGNAL
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $next
            lappend cells $repeater
            set net $next
        }
        foreach item $group {
            set pin [lindex $item 1]
            $pin disconnect
            $pin connect $net
        }
    }
    foreach cell $cells {
        $cell setDoNotTouch 1
        [[$cell findITerm X] getNet] setDoNotTouch 1
    }
    return $cells
}

# Nets of a tree below a net, through its buffers
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend found {*}[tree_nets $out] }
    }
    return $found
}

# Pins that a net's tree reaches through its buffers
proc branch_sinks {net} {
    set sinks {}
    foreach branch [tree_nets $net] {
        foreach iterm [$branch getITerms] {
            if {![$iterm isOutputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Mean arrival at the slow corner over timer pins
proc mean_arrival {pins clock} {
    set times {}
    foreach pin $pins {
        set time [sink_arrival $pin $clock func_slow]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Midpoint between the first and the last register of a clock at the slow corner, each timed at the source
# edge that it samples on
proc active_midrange {clock} {
    set times {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            lassign [edge_arrivals $pin $clock func_slow] rise fall
            set time [expr {$edge eq "rise" ? $rise : $fall}]
            if {$time ne ""} { lappend times $time }
        }
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Clock pins of the flops that launch into one port of an SRAM or capture its read data
proc meeting_clock_pins {macro port} {
    set name [$macro getName]
    set reads [get_pins -quiet $name/${port}_DOUT*]
    set writes [get_pins -quiet -filter "direction == input" $name/${port}_*]
    set found {}
    foreach pin [get_fanout -from $reads -endpoints_only] {
        set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[llength $clock]} { dict set found [get_full_name $clock] $clock }
    }
    foreach pin [get_fanin -to $writes -startpoints_only] {
        if {[get_property $pin is_register_clock] && [get_name $pin] eq "CLK"} { dict set found [get_full_name $pin] $pin }
    }
    dict values $found
}

# Drive a sink from the tree net whose arrival suits the target best: a buffer beside that net's driver,
# repeaters every 400 um on a long way, and delay cells ahead of the buffer while the sink is still early.
# Nets driven by a pad or a mux are left out, since an added load would slow their whole tree, and so are
# nets that already drive the fanout limit (a leaf of the core tree took a ninth pin in R18).
proc drive_pin_at {pin clock nets target prefix} {
    set point [pin_point $pin]
    set chosen ""
    set chosen_estimate -1e9
    set earliest ""
    set earliest_estimate 1e9
    foreach net $nets {
        set driver [driver_pin $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [$net getITerms]] > $::clock_fanout} continue
        set start [sink_arrival [timer_pin $driver] $clock func_slow]
        if {$start eq ""} continue
        set estimate [expr {$start + 0.15 + 0.4e-3 * [distance [pin_point $driver] $point]}]
        if {$estimate <= $target && $estimate > $chosen_estimate} {
            set chosen $net
            set chosen_estimate $estimate
        }
        if {$estimate < $earliest_estimate} {
            set earliest $net
            set earliest_estimate $estimate
        }
    }
    if {$chosen eq ""} { set chosen $earliest }

    # Buffer at the tap, then repeaters towards the sink
    set from [pin_point [driver_pin $chosen]]
    set steps [expr {int(ceil([distance $from $point] / 400.0))}]
    set source $chosen
    for {set step 0} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set along [list [expr {[lindex $from 0] + $share * ([lindex $point 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $share * ([lindex $point 1] - [lindex $from 1])}]]
        set repeater [new_cell [expr {$step ? "sg13g2_buf_8" : "sg13g2_buf_4"}] $prefix $along]
        set net [odb::dbNet_create [ord::get_db_block] [$repeater getName]_net]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $source
        [$repeater findITerm X] connect $net
        if {$step == 0} { set first $repeater }
        set source $net
    }
    if {!$steps} {
        set first [drive_pins sg13g2_buf_4 $prefix $from $chosen [list $pin] CLOCK]
    } else {
        $pin disconnect
        $pin connect $source
    }

    # Add delay ahead of the first buffer while the sink is early
    set timer [timer_pin $pin]
    while 1 {
        estimate_parasitics -placement
        set arrival [sink_arrival $timer $clock func_slow]
        set gap [expr {$target - $arrival}]
        if {$gap < 0.08} break
        set master [expr {$gap > 0.65 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
        drive_pins $master $prefix $from [[$first findITerm A] getNet] [list [$first findITerm A]] CLOCK
    }
    return $arrival
}

# New buffer between a net and the given pins, centred on a point in microns and fixed there
proc fixed_buffer {master prefix point source pins} {
    set cell [drive_pins $master $prefix $point $source $pins CLOCK]
    set master [$cell getMaster]
    lassign $point x y
    place_fixed $cell [expr {$x - [$master getWidth] / 2.0 / $::dbu}] [expr {$y - [$master getHeight] / 2.0 / $::dbu}]
    return $cell
}

# Branch of the transmit output registers: a leaf buffer for every few registers along each edge, a buffer
# for each edge in the middle of its leaves, and a root buffer as far from the two edge buffers by wire, at
# the place nearest the mux. Sets ::port_pins to each edge's register clock pins.
proc build_port_branch {source pins} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x1 [expr {[$core xMax] / double($::dbu)}]
    set y1 [expr {[$core yMax] / double($::dbu)}]
    set sides {}
    foreach pin $pins {
        lassign [pin_point $pin] x y
        if {$x1 - $x < $y1 - $y} {
            dict lappend sides east [list $y $pin]
        } else {
            dict lappend sides north [list $x $pin]
        }
    }
    if {[lsort [dict keys $sides]] ne {east north}} { error "clock tree: transmit output registers on [dict keys $sides], not east and north" }
    set buffers {}
    set heads {}
    set ::port_pins {}
    dict for {side items} $sides {
        set items [lsort -real -index 0 $items]
        dict set ::port_pins $side [lmap item $items { lindex $item 1 }]
        set leaves {}
        for {set first 0} {$first < [llength $items]} {incr first $::port_leaf_size} {
            set group [lrange $items $first [expr {$first + $::port_leaf_size - 1}]]
            set along [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
            set point [expr {$side eq "east" ? [list [expr {$x1 - $::port_leaf_depth}] $along] : [list $along [expr {$y1 - $::port_leaf_depth}]]}]
            set leaf [fixed_buffer $::port_leaf_buffer tx_port_leaf $point $source [lmap item $group { lindex $item 1 }]]
            lappend leaves [list $along [$leaf findITerm A]]
            lappend buffers $leaf
        }
        set along [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2.0}]
        set point [expr {$side eq "east" ? [list [expr {$x1 - $::port_side_depth}] $along] : [list $along [expr {$y1 - $::port_side_depth}]]}]
        set head [fixed_buffer $::port_trunk_buffer tx_port_$side $point $source [lmap leaf $leaves { lindex $leaf 1 }]]
        dict set heads $side $point
        lappend buffers $head
    }

    # Root on the points as far from both edge buffers, where the one nearest the mux lies on the east buffer's
    # axis or the north buffer's
    lassign [dict get $heads east] east_x east_y
    lassign [dict get $heads north] north_x north_y
    lassign [pin_point [driver_pin $source]] mux_x mux_y
    set root_x [expr {min($east_x, $mux_x)}]
    set root_y [expr {(2.0 * $root_x - $north_x - $east_x + $north_y + $east_y) / 2.0}]
    set root_y [expr {min(max($root_y, $east_y), $north_y)}]
    set loads [lmap buffer $buffers { expr {[[$buffer findITerm A] getNet] eq $source ? [$buffer findITerm A] : [continue]} }]
    lappend buffers [fixed_buffer $::port_trunk_buffer tx_port_root [list $root_x $root_y] $source $loads]
    return $buffers
}

# Delay cell ahead of a fixed buffer, fixed a little further along the same row, by the width of its largest
# size and more, on the side away from the macros' keep-outs
proc delay_ahead {buffer gap step} {
    set master [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.25 ? "sg13g2_dlygate4sd1_1" : \
        ($gap > 0.15 ? "sg13g2_buf_2" : ($gap > $::port_small_gap ? "sg13g2_buf_4" : "sg13g2_buf_16")))}]
    set input [$buffer findITerm A]
    lassign [pin_point $input] x y
    set block [ord::get_db_block]
    set width [tcl::mathfunc::max {*}[lmap name [concat $master $::port_delay_sizes] {
        expr {[[[ord::get_db] findMaster $name] getWidth] / double($::dbu)}
    }]]
    foreach direction {-1 1} {
        set point [list [expr {$x + $direction * (12.0 * $step + $width)}] $y]
        set free 1
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set px [expr {round([lindex $point 0] * $::dbu)}]
            set py [expr {round($y * $::dbu)}]
            set margin [expr {round(10.0 * $::dbu)}]
            if {$px > [$box xMin] - $margin && $px < [$box xMax] + $margin && $py > [$box yMin] - $margin && $py < [$box yMax] + $margin} {
                set free 0
            }
        }
        if {$free} break
    }
    fixed_buffer $master tx_port_delay $point [$input getNet] [list $input]
}

# Transmit output registers' branch as built: its root, each edge's buffer and the registers on each edge
proc port_branch {} {
    set block [ord::get_db_block]
    set branch {}
    foreach inst [$block getInsts] {
        if {[regexp {^tx_port_(root|east|north)_\d+$} [$inst getName] -> part]} { dict set branch $part $inst }
    }
    foreach item [transmit_registers] {
        set flop [lindex $item 0]
        set pad_box [[lindex $item 1] getBBox]
        set side [expr {[$pad_box xMin] >= [[$block getCoreArea] xMax] ? "pins_east" : "pins_north"}]
        dict lappend branch $side [timer_pin [$flop findITerm CLK]]
    }
    return $branch
}

