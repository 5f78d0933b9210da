# Reset and select nets kept quiet

# Nets ahead of every set and reset pin, every test mux select pin and every clock gate's test pin, each with
# its roles (reset, select, test)
# The walk goes back through the logic in front of a pin and stops at registers, latches, pads and SRAMs. From
# a gate's test pin it follows buffers and inverters alone, so that it takes the test_mode tree and not the
# scan enable tree behind the weight matrices' gates.
proc quiet_net_roles {} {
    set block [ord::get_db_block]
    set roles [dict create]
    set starts {}
    foreach inst [$block getInsts] {
        foreach name {RESET_B SET_B} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend starts [list $iterm reset] }
        }
        if {[regexp {_clock_mux\W+u_cell$|u_reset\W+u_\w+_mux\W+u_cell$} [$inst getName]]} {
            lappend starts [list [$inst findITerm S] select]
        }
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend starts [list [$inst findITerm SCE] test]
        }
    }
    foreach start $starts {
        lassign $start iterm role
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            set name [$net getName]
            if {[dict exists $roles $name] && $role in [dict get $roles $name]} continue
            dict lappend roles $name $role
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal] || [quiet_walk_stops [$pin getInst]]} continue
                if {$role eq "test" && ![regexp {^sg13g2_(buf|inv)_} [[[$pin getInst] getMaster] getName]]} continue
                foreach input [[$pin getInst] getITerms] {
                    if {[$input isInputSignal]} { lappend nets [$input getNet] }
                }
            }
        }
    }
    return $roles
}

proc quiet_walk_stops {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} { return 1 }
    foreach name {CLK GATE GATE_N} {
        if {[$master findMTerm $name] ne "NULL"} { return 1 }
    }
    return 0
}

# Half perimeter of the box round a net's pins, in um
proc pin_span {net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return 0.0 }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Size a buffer up to the quiet size and keep it there; returns 1 if it was resized
proc quiet_buffer {inst why} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= $::quiet_buffer_size} { return 0 }
    replace_cell [$inst getName] sg13g2_buf_$::quiet_buffer_size
    $inst setDoNotTouch 1
    puts "quiet nets: [$inst getName] $master to sg13g2_buf_$::quiet_buffer_size, $why"
    return 1
}

# Give the reset muxes and the long reset and select nets strong drivers, and every such net twice the spacing
# Repair sizes the reset tree and the reset muxes down for area, so a long reset wire can hang on an
# sg13g2_buf_1 or an sg13g2_mux2_1 that a neighbour's edge pulls through the pins' switching threshold. The
# resized drivers are dont-touch, so that hold repair keeps them. The test_mode tree's cells are the clock
# tree stage's own and keep their sizes.
proc quiet_nets {} {
    set block [ord::get_db_block]
    set roles [quiet_net_roles]
    set resized 0

    # Restore the reset muxes to the size that the RTL gives them, and size up the buffers that they drive
    # The layout tool still judged the core reset mux's 49 um output able to flip with sg13g2_buf_2 loads on it.
    foreach inst [$block getInsts] {
        if {![regexp {u_reset\W+u_\w+_mux\W+u_cell$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $::quiet_mux} {
            puts "quiet nets: [$inst getName] [[$inst getMaster] getName] to $::quiet_mux"
            $inst setDoNotTouch 0
            replace_cell [$inst getName] $::quiet_mux
            incr resized
        }
        $inst setDoNotTouch 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { incr resized [quiet_buffer [$iterm getInst] "behind [$inst getName]"] }
        }
    }

    # Make the rule
    create_ndr -name quiet -spacing $::quiet_spacing -width *1

    dict for {name role} $roles {
        set net [$block findNet $name]

        # Space the net from its neighbours
        assign_ndr -ndr quiet -net $name

        # Size up a weak buffer on a long net
        set span [pin_span $net]
        if {$span < $::quiet_reach} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr resized [quiet_buffer [$iterm getInst] [format "on %s, pins over %.0f um" $name $span]] }
        }
    }
    puts "quiet nets: [dict size $roles] reset, select and gate test nets get twice the spacing, $resized drivers resized"
}
