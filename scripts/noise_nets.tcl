# Reset, select and clock gate test nets of trq_chip

source flow/settings.tcl
source flow/quiet_nets.tcl
set def_file $::env(NOISE_DEF)
set out_file $::env(NOISE_NETS)

puts "noise nets: reading $def_file"
read_kit
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the nets ahead of the set, reset, test mux select and clock gate test pins
set roles [quiet_net_roles]
proc is_select {iterm} {
    expr {[[$iterm getMTerm] getName] eq "S" && [regexp {_clock_mux\W+u_cell$|u_reset\W+u_\w+_mux\W+u_cell$} [[$iterm getInst] getName]]}
}
proc is_reset {iterm} {
    expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}
}
proc is_test {iterm} {
    expr {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"}
}
set async_pins 0
set select_pins 0
set test_pins 0
dict for {name role} $roles {
    foreach iterm [[$block findNet $name] getITerms] {
        incr async_pins [is_reset $iterm]
        incr select_pins [is_select $iterm]
        incr test_pins [is_test $iterm]
    }
}
set gates [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_slgcp_1]]
puts "noise nets: $async_pins set and reset pins, $select_pins mux select pins, $test_pins of $gates clock gate test pins"
if {$select_pins != 7} {
    error "noise nets: expected the select pins of three clock muxes and four reset muxes"
}
if {$test_pins != $gates} {
    error "noise nets: expected the test pins of all $gates clock gates"
}

# Sum each net's drawn wire by layer, in um
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [[$shape cget -layer] getName]
            set run [expr {abs([$box getDX] - [$box getDY]) / double($::dbu)}]
            dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $run : $run}]
        }
    }
    return $lengths
}

# Write a line a net
set channel [open $out_file w]
puts $channel [join {net role reset_pins select_pins loads driver master length_um layers} "\t"]
set routed 0
dict for {name role} $roles {
    set net [$block findNet $name]
    set reset_pins 0
    set select_count 0
    set loads 0
    set driver "-"
    set master "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set master [[[$iterm getInst] getMaster] getName]
            continue
        }
        incr loads
        incr reset_pins [is_reset $iterm]
        incr select_count [is_select $iterm]
    }
    if {$driver eq "-"} {
        foreach bterm [$net getBTerms] { set driver [$bterm getName]; set master port }
    }
    set lengths [layer_lengths $net]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$total > 0} { incr routed }
    set layers [join [lmap layer [lsort [dict keys $lengths]] { format "%s:%.1f" $layer [dict get $lengths $layer] }] ","]
    puts $channel [join [list $name [join [lsort $role] +] $reset_pins $select_count $loads $driver $master \
        [format %.1f $total] [expr {$layers eq "" ? "-" : $layers}]] "\t"]
}
close $channel

# Report the count by role
set counts [dict create]
dict for {name role} $roles { dict incr counts [join [lsort $role] +] }
puts "noise nets: [dict size $roles] nets ($counts), $routed with drawn wire, written to $out_file"
