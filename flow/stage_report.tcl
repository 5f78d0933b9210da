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

# Input and output pin of a clock's pad cell
proc clock_pad_pins {clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set pad_input [lindex [lmap pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        expr {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
    }] 0]
    set pad [get_cells -of_objects $pad_input]
    list $pad_input [get_pins -of_objects $pad -filter "direction == output"]
}

# Arrival of a clock at its pad's input and output in one scene
proc clock_pad_arrivals {clock scene} {
    lassign [clock_pad_pins $clock] pad_input pad_output
    list [sink_arrival $pad_input $clock $scene] [sink_arrival $pad_output $clock $scene]
}

# Arrival of the rising and of the falling edge of a clock's source at a pin in one scene, each midway between
# early and late and counted from that edge at the source; an edge that can't be read is empty
proc edge_arrivals {pin clock scene} {
    set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set found {rise {} fall {}}
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)$} [string trim $line] -> name mark at_rise at_fall]} continue
        if {$name ne $clock} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set start [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]

        # Take the sense that reaches the pin, which an inverted branch turns over
        set times {}
        foreach range [list $at_rise $at_fall] {
            if {[scan $range %f:%f early late] == 2} { lappend times [expr {($early + $late) / 2.0 - $start}] }
        }
        if {[llength $times] > 1} {
            error "stage report: the $edge edge of $clock reaches [get_full_name $pin] both upright and inverted in $scene"
        }
        dict set found $edge [lindex $times 0]
    }
    list [dict get $found rise] [dict get $found fall]
}

# Clock pins that a clock reaches in the current scene, each as {pin name kind edge}: the kind is flop, latch
# or SRAM, and the edge is the source edge that the pin samples on, or for a latch the one that opens it.
# all_registers ignores case analysis, so it also lists pins that the mode's clock muxes keep the clock from;
# those are left out and counted.
proc clock_sinks {clock} {
    set latches {}
    foreach pin [all_registers -level_sensitive -clock $clock -clock_pins] { dict set latches [get_full_name $pin] 1 }
    set edges {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] { dict lappend edges [get_full_name $pin] $edge }
    }
    set sinks {}
    set unreached 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
            incr unreached
            continue
        }
        set name [get_full_name $pin]
        if {![dict exists $edges $name] || [llength [dict get $edges $name]] != 1} {
            error "stage report: $name samples on no single edge of $clock"
        }
        if {[dict exists $latches $name]} {
            set kind latch
        } elseif {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
            set kind SRAM
        } else {
            set kind flop
        }
        lappend sinks [list $pin [string map {\\ {}} $name] $kind [dict get $edges $name]]
    }
    list $sinks $unreached
}

# First and last of {name time} pairs, and the spread between them
proc arrival_range {items} {
    set sorted [lsort -real -index 1 $items]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    list $first $last [expr {[lindex $last 1] - [lindex $first 1]}]
}

# Write every sink of each clock in every scene with the arrival of both source edges, after a line for the
# clock's pad, and return the sinks that lack an arrival, which are written as "none".
# The skew printed at the active edge counts flops and SRAM pins, as the clock check does.
proc report_sink_edges {file} {
    set unread {}
    foreach scene [scene_names] {
        set_scene $scene
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            lassign [clock_sinks $clock] sinks unreached
            lassign [clock_pad_pins $clock] pad_input pad_output
            set pad_times [concat [edge_arrivals $pad_input $clock $scene] [edge_arrivals $pad_output $clock $scene]]
            if {"" in $pad_times} { error "stage report: $clock does not reach its own pad in $scene" }
            puts $file [format "%-10s %-8s pad %s %.6f %.6f %s %.6f %.6f sinks %d unreached %d" $scene $clock \
                [get_full_name $pad_input] {*}[lrange $pad_times 0 1] [get_full_name $pad_output] {*}[lrange $pad_times 2 3] \
                [llength $sinks] $unreached]

            # Write each sink, keeping the flops' and SRAM pins' arrivals for the log
            set counted {rise {} fall {} active {}}
            foreach sink [lsort -index 1 $sinks] {
                lassign $sink pin name kind edge
                lassign [edge_arrivals $pin $clock $scene] rise fall
                if {$rise eq "" || $fall eq ""} { lappend unread "$name in $scene" }
                puts $file [format "%-10s %-8s %-5s %-4s %s %s %s" $scene $clock $kind $edge $name \
                    {*}[lmap time [list $rise $fall] { if {$time eq ""} { string cat none } else { format %.6f $time } }]]
                if {$kind eq "latch" || $rise eq "" || $fall eq ""} continue
                dict lappend counted rise [list $name $rise]
                dict lappend counted fall [list $name $fall]
                dict lappend counted active [list $name [expr {$edge eq "rise" ? $rise : $fall}]]
            }
            if {![llength [dict get $counted active]]} continue
            set skews [lmap edge {rise fall active} { lindex [arrival_range [dict get $counted $edge]] 2 }]
            lassign [arrival_range [dict get $counted active]] first last
            puts [format "clocks: %-10s %-8s %5d sinks, skew %.3f rising, %.3f falling, %.3f active, from %s to %s" \
                $scene $clock [llength $sinks] {*}$skews [lindex $first 0] [lindex $last 0]]
        }
    }
    set_mode func
    return $unread
}

# Print skew and insertion of each clock over its flops and SRAM clock pins, each at the source edge that it
# samples on, in every scene. Insertion counts from the clock pin of the chip, leaving out the board's driver
# into the bond pad; "after the pad" leaves out the pad cell too.
proc report_clock_arrivals {file} {
    foreach scene [scene_names] {
        set_scene $scene
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            lassign [clock_pad_pins $clock] pad_input pad_output
            set port_times [edge_arrivals $pad_input $clock $scene]
            set pad_times [edge_arrivals $pad_output $clock $scene]
            set flops {}
            set macros {}
            set insertion {}
            set after_pad {}
            foreach sink [lindex [clock_sinks $clock] 0] {
                lassign $sink pin name kind edge
                if {$kind eq "latch"} continue
                set index [expr {$edge eq "rise" ? 0 : 1}]
                set time [lindex [edge_arrivals $pin $clock $scene] $index]
                if {$time eq ""} { error "stage report: no arrival of $clock at $name in $scene" }
                lappend insertion [expr {$time - [lindex $port_times $index]}]
                lappend after_pad [expr {$time - [lindex $pad_times $index]}]
                if {$kind eq "SRAM"} {
                    lappend macros [list $name $time]
                } else {
                    lappend flops $time
                }
            }
            if {![llength $flops]} continue
            set all [concat $flops [lmap item $macros { lindex $item 1 }]]
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            set line [format "%-10s %-8s flops %5d %6.3f .. %6.3f mean %6.3f  SRAM pins %2d  skew %6.3f  insertion %6.3f, after the pad %6.3f" \
                $scene $clock [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean \
                [llength $macros] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
                [tcl::mathfunc::max {*}$insertion] [tcl::mathfunc::max {*}$after_pad]]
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
# from their mean, each at the edge that it samples on. The flops are found once, from the netlist, and
# timed in every scene.
proc report_macro_meetings {file} {
    set meeting {}
    foreach scene [scene_names] {
        set_scene $scene
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            set sinks [lindex [clock_sinks $clock] 0]
            set edges {}
            foreach sink $sinks { dict set edges [lindex $sink 1] [lindex $sink 3] }
            foreach sink $sinks {
                lassign $sink pin name kind edge
                if {$kind ne "SRAM"} continue
                set index [expr {$edge eq "rise" ? 0 : 1}]
                set time [lindex [edge_arrivals $pin $clock $scene] $index]
                if {$time eq ""} { error "stage report: no arrival of $clock at $name in $scene" }
                if {![dict exists $meeting $name]} {
                    set inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
                    dict set meeting $name [meeting_clock_pins $inst [string index [get_name $pin] 0]]
                }

                # Time each meeting flop at its own edge; one that the pin's clock does not reach fails the report
                set times {}
                foreach flop [dict get $meeting $name] {
                    set flop_name [string map {\\ {}} [get_full_name $flop]]
                    if {![dict exists $edges $flop_name]} { error "stage report: $flop_name meets $name but $clock does not reach it in $scene" }
                    set flop_time [lindex [edge_arrivals $flop $clock $scene] [expr {[dict get $edges $flop_name] eq "rise" ? 0 : 1}]]
                    if {$flop_time eq ""} { error "stage report: no arrival of $clock at $flop_name in $scene" }
                    lappend times $flop_time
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

# Worst slack of the checks at a pin in one scene, setup or hold, or empty where no path ends there
proc pin_check_slack {pin kind scene} {
    set paths [find_timing_paths -to $pin -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -scenes $scene \
        -group_path_count 1]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

# Every clock gate with the registers below it, the arrival of its clock at the gate and the worst setup and
# hold slack of its enable check, in every scene
proc report_clock_gates {file} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
    }
    set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates]

    # Count the registers below each gate, through the buffers of its branch
    set fanouts {}
    foreach inst $gates {
        dict set fanouts [$inst getName] [llength [branch_sinks [[$inst findITerm GCLK] getNet]]]
    }

    set unread {}
    foreach scene [scene_names] {
        set_scene $scene
        foreach inst $gates {
            set name [$inst getName]
            set clock_pin [timer_pin [$inst findITerm CLK]]
            set enable_pin [timer_pin [$inst findITerm GATE]]
            set clocks [lmap reaching [get_property $clock_pin clocks] { get_name $reaching }]
            if {[llength $clocks] != 1} {
                lappend unread "$name in $scene"
                set line [format "%-10s %-8s gate %s fanout %d arrival none setup none hold none" $scene - [string map {\\ {}} $name] \
                    [dict get $fanouts $name]]
            } else {
                set clock [lindex $clocks 0]
                set arrival [lindex [edge_arrivals $clock_pin $clock $scene] 0]
                set setup [pin_check_slack $enable_pin setup $scene]
                set hold [pin_check_slack $enable_pin hold $scene]
                foreach value [list $arrival $setup $hold] {
                    if {$value eq ""} { lappend unread "$name in $scene" }
                }
                set line [format "%-10s %-8s gate %s fanout %d arrival %s setup %s hold %s" $scene $clock [string map {\\ {}} $name] \
                    [dict get $fanouts $name] {*}[lmap value [list $arrival $setup $hold] {
                        if {$value eq ""} { string cat none } else { format %.6f $value } }]]
            }
            puts $file $line
        }
        puts [format "clocks: %-10s %d clock gates listed" $scene [llength $gates]]
    }
    set_mode func
    return $unread
}
