# Transmit data flow of a placed trq_chip

source flow/settings.tcl
set def_file $::env(METRICS_DEF)

puts "transmit: reading $def_file"
read_kit
read_def $def_file
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the half-perimeter wire length of every net with a pin on a transmit register, on the output FIFO's read
# port, or on a buffer chain driven from them
set tx_cells {}
foreach pin [all_registers -clock tx_clk -edge_triggered -clock_pins] {
    dict set tx_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set registers [dict size $tx_cells]
proc on_transmit_side {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::tx_cells [$inst getName]]} { return 1 }
    expr {[regexp {u_outfifo_ram\W+u_macro$} [$inst getName]] && [string match B_* [[$iterm getMTerm] getName]]}
}
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [on_transmit_side $iterm]} { set driven 1 }
        }
        if {!$driven} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $tx_cells [$inst getName]]} continue
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                dict set tx_cells [$inst getName] 1
                set changed 1
            }
        }
    }
}
set length 0.0
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {[on_transmit_side $iterm]} { set touched 1; break }
    }
    if {!$touched} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    set length [expr {$length + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    incr count
}
puts [format "transmit: %d registers and %d buffers, %d nets, %.0f um of half-perimeter wire" $registers \
    [expr {[dict size $tx_cells] - $registers}] $count $length]

# Report the worst core-to-transmit and transmit-to-core crossing against its 8 ns bound
foreach {from to} {core_clk tx_clk tx_clk core_clk} {
    set command "report_checks -from \[get_clocks $from\] -to \[get_clocks $to\] -path_delay max -digits 3"
    with_output_to_variable text $command
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
        ![regexp {(-?[\d.]+) +data arrival time} $text -> arrival] || ![regexp {(-?[\d.]+) +slack} $text -> slack]} {
        error "transmit: no path from $from to $to"
    }
    puts [format "transmit: %s to %s worst %s to %s, arrival %.3f ns, slack %.3f ns" $from $to $start $end $arrival $slack]
}

# Report the output FIFO's place
foreach inst [$block getInsts] {
    if {[regexp {u_outfifo_ram\W+u_macro$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts [format "transmit: output FIFO SRAM at %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
