# Timing and clock reports of a layout stage

# Arrival of the clock's rising edge at a pin in one scene, midway between early and late, or empty
proc sink_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set head "($clock ^) "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] "\n"] 0]
    foreach {edge times} $line {
        if {[scan $times %f:%f early late] == 2} { return [expr {($early + $late) / 2.0}] }
    }
    return ""
}

proc scene_names {} {
    lmap scene [sta::scenes] { $scene name }
}

# Arrival of a clock at its pad's input and output in one scene
proc clock_pad_arrivals {clock scene} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set pad_input [lindex [lmap pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        expr {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
    }] 0]
    set pad [get_cells -of_objects $pad_input]
    list [sink_arrival $pad_input $clock $scene] [sink_arrival [get_pins -of_objects $pad -filter "direction == output"] $clock $scene]
}

# Print skew and insertion of each clock over its flops and SRAM clock pins, in every scene.
# Insertion counts from the clock pin of the chip, leaving out the board's driver into the bond pad;
# "after the pad" leaves out the pad cell too.
proc report_clock_arrivals {file} {
    foreach scene [scene_names] {
        set_scene $scene
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            lassign [clock_pad_arrivals $clock $scene] port_time pad_time
            set flops {}
            set macros {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                set time [sink_arrival $pin $clock $scene]
                if {$time eq ""} continue
                if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
                    lappend macros [list [get_full_name $pin] $time]
                } else {
                    lappend flops $time
                }
            }
            if {![llength $flops]} continue
            set all [concat $flops [lmap item $macros { lindex $item 1 }]]
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            set last [tcl::mathfunc::max {*}$all]
            set line [format "%-10s %-8s flops %5d %6.3f .. %6.3f mean %6.3f  SRAM pins %2d  skew %6.3f  insertion %6.3f, after the pad %6.3f" \
                $scene $clock [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean \
                [llength $macros] [expr {$last - [tcl::mathfunc::min {*}$all]}] [expr {$last - $port_time}] [expr {$last - $pad_time}]]
            puts "clocks: $line"
            puts $file $line
            foreach item [lsort -index 0 $macros] {
                lassign $item name time
                set line [format "%-10s %-8s   %-50s %6.3f  %+6.3f from the flops' mean" $scene $clock $name $time [expr {$time - $mean}]]
                puts "clocks: $line"
                puts $file $line
            }
        }
    }
    set_mode func
}

# Each SRAM clock pin against the flops that meet its port: those that launch into its inputs and those
# that capture its read data, on the same clock, with their first and last arrival and the pin's offset
# from their mean. The flops are found once, from the netlist, and timed in every scene.
proc report_macro_meetings {file} {
    set meeting {}
    foreach scene [scene_names] {
        set_scene $scene
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                set inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
                set time [sink_arrival $pin $clock $scene]
                if {$time eq ""} continue
                set name [string map {\\ {}} [get_full_name $pin]]
                if {![dict exists $meeting $name]} {
                    dict set meeting $name [meeting_clock_pins $inst [string index [get_name $pin] 0]]
                }
                set times {}
                foreach flop [dict get $meeting $name] {
                    set flop_time [sink_arrival $flop $clock $scene]
                    if {$flop_time ne ""} { lappend times $flop_time }
                }
                if {![llength $times]} {
                    set line [format "%-10s %-8s   %-50s meeting flops %4d" $scene $clock $name 0]
                } else {
                    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                    set line [format "%-10s %-8s   %-50s meeting flops %4d %6.3f .. %6.3f mean %6.3f  pin %+6.3f from their mean" \
                        $scene $clock $name [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                        $mean [expr {$time - $mean}]]
                }
                puts "clocks: $line"
                puts $file $line
            }
        }
    }
    set_mode func
}

# Transmit output registers: the flop behind each transmit data pad and tx_valid's, through the buffers that
# timing repair may have put in front of the pad
proc transmit_flops {} {
    set block [ord::get_db_block]
    set ports [list tx_valid]
    for {set k 0} {$k < 24} {incr k} { lappend ports "tx_data\[$k\]" }
    set flops {}
    foreach port $ports {
        set pad_iterm ""
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { set pad_iterm [$inst findITerm c2p] }
        }
        if {$pad_iterm eq ""} { error "stage report: $port has no pad" }
        set net [$pad_iterm getNet]
        set flop ""
        while {$flop eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "stage report: [$net getName] before $port has no driver" }
            if {[$driver findITerm CLK] ne "NULL"} {
                set flop $driver
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            } else {
                error "stage report: $port is driven through [$driver getName], which is no buffer"
            }
        }
        lappend flops [list $port [$flop getName]]
    }
    return $flops
}

# Print the clock arrival range, skew and mean insertion of the transmit output registers, in every scene
proc report_transmit_arrivals {file} {
    set pins [lmap item [transmit_flops] { get_pins "[lindex $item 1]/CLK" }]
    foreach scene [scene_names] {
        set_scene $scene
        set found ""
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            set times [lmap pin $pins { sink_arrival $pin $clock $scene }]
            if {"" ni $times} {
                set found $clock
                break
            }
        }
        if {$found eq ""} { error "stage report: no clock reaches every transmit output register in $scene" }
        set port_time [lindex [clock_pad_arrivals $found $scene] 0]
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-10s %-8s tx output registers %2d %6.3f .. %6.3f  skew %6.3f  mean insertion %6.3f" \
            $scene $found [llength $times] $first $last [expr {$last - $first}] [expr {$mean - $port_time}]]
        puts "clocks: $line"
        puts $file $line
    }
    set_mode func
}

# Print the worst setup and hold slack of the paths from each input and to each output, in every scene
proc report_port_slacks {file} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
    foreach scene [scene_names] {
        set_scene $scene
        set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
        foreach item [lsort -index 0 $ports] {
            lassign $item name direction
            if {$name in $clock_ports} continue
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set slacks {}
            foreach kind {max min} {
                set paths [find_timing_paths -scenes $scene -path_delay $kind $side [get_ports $name]]
                if {[llength $paths]} {
                    lappend slacks [format %8.3f [get_property [lindex $paths 0] slack]]
                } else {
                    lappend slacks [format %8s none]
                }
            }
            set line [format "%-10s %-16s %-6s setup %s  hold %s" $scene $name $direction {*}$slacks]
            puts $file $line
        }
    }
    set_mode func
}

# Print WNS, TNS and failing ends by capture clock, for setup and hold, in every scene
proc report_scene_slack {file} {
    foreach scene [scene_names] {
        foreach kind {max min} {
            set rows {}
            foreach path [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set clock [get_property $path endpoint_clock]
                set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
                lassign [expr {[dict exists $rows $name] ? [dict get $rows $name] : {1e30 0.0 0}}] worst total failing
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
                dict set rows $name [list $worst $total $failing]
            }
            dict for {name row} $rows {
                lassign $row worst total failing
                set line [format "%-10s %-5s %-10s WNS %8.3f ns  TNS %10.3f ns  %5d failing" $scene \
                    [expr {$kind eq "max" ? "setup" : "hold"}] $name $worst $total $failing]
                puts "timing: $line"
                puts $file $line
            }
        }
    }
}

# Write the slack and clock summaries and the worst paths of a stage
proc write_stage_reports {folder} {
    set summary [open $folder/timing.txt w]
    report_scene_slack $summary
    close $summary
    set summary [open $folder/clocks.txt w]
    report_clock_arrivals $summary
    close $summary
    foreach scene [scene_names] {
        report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded > $folder/${scene}_setup.rpt
        report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded > $folder/${scene}_hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.rpt
}

# Repair hold in both modes, with more margin at the SRAM clock pins, and list the buffers it adds
# The kit's SRAM views give hold times of up to 1.03 ns at their inputs.
proc repair_hold {folder} {
    set block [ord::get_db_block]
    set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin}] $macro_pins
    }
    set known [dict create]
    foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
    repair_timing -hold -hold_margin $::hold_margin
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 0.05 $macro_pins
    }
    set_mode func
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend added [$inst getName]
        }
    }
    set channel [open $folder/hold_cells.txt w]
    puts $channel [join $added "\n"]
    close $channel
    puts "hold: [llength $added] buffers added"
}

# Print the hold buffers of the given stages that the design still holds, against the standard cell area
proc report_hold_share {folders file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set count 0
    set area 0.0
    foreach folder $folders {
        set channel [open $folder/hold_cells.txt]
        foreach name [split [string trim [read $channel]] "\n"] {
            set inst [$block findInst $name]
            if {$name eq "" || $inst eq "NULL"} continue
            set master [$inst getMaster]
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        close $channel
    }
    set line [format "hold buffers %d, %.0f um2 of %.0f um2 standard cells, %.2f%%" $count $area $cell_area [expr {100.0 * $area / $cell_area}]]
    puts "hold: $line"
    puts $file $line
}
