# Floorplan and scan check for trq_chip

source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set failures 0

proc fail {text} {
    incr ::failures
    puts "check: FAIL $text"
}
proc pass {text} { puts "check: ok   $text" }

puts "check: reading $def_file"
foreach lef [concat [list $tech_lef] $cell_lefs] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# Sort the instances
set macros {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
        lappend pads $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}
puts "check: [llength $cells] cells, [llength $macros] SRAMs, [llength $pads] pads"

# Utilization of the core, against the specification's 53% within 2 points
set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set text [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
if {abs($utilization - 53.0) > 2.0} { fail $text } else { pass $text }
if {abs($target_utilization - 0.53) > 1e-6} { fail "the flow aims at $target_utilization, not 0.53" }
if {abs([$core dx] - [$core dy]) > 4 * $row_height * $dbu} { fail "the core is not square" } else { pass "square core" }

# Macro orientation and rows
proc lane_of {inst} {
    if {[regexp {gen_lane\W+(\d+)\W+u_lane\W+u_bank([01])\W+u_macro$} [$inst getName] -> lane set]} { return [list $lane $set] }
    return {}
}
set bank_x {}
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {$orient ni {R0 MX}} {
        fail "$name is turned to $orient"
        continue
    }
    set wanted ""
    if {[regexp {u_infifo_ram\W+u_macro$} $name]} {
        set wanted MX
        if {[$box xMin] + [$box xMax] > [$core xMin] + [$core xMax] || [$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
            fail "$name is not at the south-west"
        }
    } elseif {[regexp {u_outfifo_ram\W+u_macro$} $name]} {
        set wanted R0
        if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] || [$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
            fail "$name is not at the north-east"
        }
    } elseif {[llength [set lane [lane_of $macro]]]} {
        set wanted [expr {[lindex $lane 1] == 0 ? "MX" : "R0"}]
        dict lappend bank_x [lindex $lane 0] [list [lindex $lane 1] [$box xMin] [$box yMin]]
    } else {
        fail "$name is an SRAM of no known role"
    }
    if {$wanted ne "" && $orient ne $wanted} { fail "$name is $orient, not $wanted" }
}
set lanes [dict size $bank_x]
set previous -1
set rows {}
for {set j 0} {$j < $lanes} {incr j} {
    if {![dict exists $bank_x $j] || [llength [dict get $bank_x $j]] != 2} {
        fail "lane $j lacks a bank"
        continue
    }
    lassign [lsort -index 0 [dict get $bank_x $j]] lower upper
    if {[lindex $lower 1] != [lindex $upper 1] || [lindex $upper 2] <= [lindex $lower 2]} {
        fail "lane $j's banks are not one above the other"
    }
    if {[lindex $lower 1] <= $previous} { fail "lane $j is not east of lane [expr {$j - 1}]" }
    set previous [lindex $lower 1]
    dict set rows lower [lindex $lower 2] 1
    dict set rows upper [lindex $upper 2] 1
}
if {$lanes && ([dict size [dict get $rows lower]] != 1 || [dict size [dict get $rows upper]] != 1)} {
    fail "the banks do not form one lower and one upper row"
}
pass "$lanes lanes of banks, [llength $macros] SRAMs checked for orientation"

# Keep-outs: channels between SRAMs, cells outside the halos, SRAMs clear of the pad registers' bands
set before $failures
set channel_floor 60.0
if {$macro_channel < $channel_floor} { fail "the flow's channel of $macro_channel um is under $channel_floor um" }
foreach macro $macros {
    set box [$macro getBBox]
    foreach other $macros {
        if {$other eq $macro} continue
        set near [$other getBBox]
        set gap [um [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]]
        if {$gap < $channel_floor} { fail [format "%s lies %.1f um from %s" [$macro getName] $gap [$other getName]] }
    }
    set edge [um [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], [$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]]
    if {$edge < $io_band - 1.0} { fail [format "%s lies %.1f um from the core edge" [$macro getName] $edge] }
}
set intruders 0
set halo [expr {round(($macro_halo - 1.0) * $dbu)}]
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
if {$failures == $before} { pass "channels of $channel_floor um or more, halos of $macro_halo um clear, pad bands of $io_band um" }

# Pads: each side in the specification's order, supplies at places 5, 10, 11 and 16
proc side_order {signals supplies} {
    set order {}
    set rest $signals
    for {set place 1} {$place <= 20} {incr place} {
        if {[dict exists $supplies $place]} {
            lappend order [dict get $supplies $place]
        } else {
            set rest [lassign $rest name]
            lappend order $name
        }
    }
    return $order
}
proc bus {name from to} {
    set bits {}
    for {set k $from} {$k <= $to} {incr k} { lappend bits ${name}_$k }
    return $bits
}
set expected [dict create \
    west [side_order [concat [bus rx_data 0 13] rx_valid rx_clk] {5 iovdd_w 10 vdd_w 11 vss_w 16 iovss_w}] \
    south [side_order [concat [bus rx_data 14 23] rx_almost_full spi_sclk spi_cs_n spi_mosi spi_miso spare] {5 iovdd_s 10 vdd_s 11 vss_s 16 iovss_s}] \
    east [side_order [concat [bus tx_data 0 13] tx_ready tx_clk] {5 iovdd_e 10 vdd_e 11 vss_e 16 iovss_e}] \
    north [side_order [concat [bus tx_data 14 23] tx_valid irq scan_en test_mode rst_n core_clk] {5 iovdd_n 10 vdd_n 11 vss_n 16 iovss_n}]]
set die [$block getDieArea]
set found [dict create west {} south {} east {} north {}]
foreach pad $pads {
    set box [$pad getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [list west [expr {$cx - [$die xMin]}] [expr {-$cy}]] \
        [list east [expr {[$die xMax] - $cx}] $cy] \
        [list south [expr {$cy - [$die yMin]}] $cx] \
        [list north [expr {[$die yMax] - $cy}] [expr {-$cx}]]]
    lassign [lindex [lsort -integer -index 1 $distances] 0] side distance along
    regsub {^u_pad_} [lindex [split [$pad getName] ./] 0] {} label
    dict lappend found $side [list $along $label]
}
foreach side {west south east north} {
    set order [lmap pair [lsort -integer -index 0 [dict get $found $side]] { lindex $pair 1 }]
    if {$order ne [dict get $expected $side]} {
        fail "$side pads run $order"
    } else {
        pass "$side pads in order, [llength $order] places"
    }
}

# Scan chains from each rx_data pad to the output register of its tx_data pad
proc pad_inst {label} {
    foreach inst $::pads {
        if {[lindex [split [$inst getName] ./] 0] eq "u_pad_$label"} { return $inst }
    }
    error "no pad u_pad_$label"
}
proc is_buffer {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc driver_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![is_buffer $driver]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} continue
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[scan_loads [$out getNet]] }
            }
        }
    }
    return $found
}
source flow/scan_cells.tcl
set scan_masters [dict values $scan_twin]
set in_chain [dict create]
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set end [driver_of [[[pad_inst tx_data_$k] findITerm c2p] getNet]]
    if {$end eq "" || [[$end getMaster] getName] ni $scan_masters} {
        fail "tx_data\[$k\] is not driven straight from a scan flop"
        continue
    }
    set net [[[pad_inst rx_data_$k] findITerm p2c] getNet]
    set length 0
    set latches 0
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            fail "chain $k splits or stops after $length flops ([llength $next] scan loads)"
            break
        }
        set inst [lindex $next 0]
        if {[[$inst getMaster] getName] eq $lockup_master} {
            incr latches
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[dict exists $in_chain [$inst getName]]} {
            fail "chain $k meets [$inst getName] a second time"
            break
        }
        dict set in_chain [$inst getName] $k
        incr length
        if {$inst eq $end} break
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    puts [format "check: chain %2d rx_data\[%d\] to tx_data\[%d\], %d flops, %d lockup latches" $k $k $k $length $latches]
}
set flops 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr flops
        if {![dict exists $in_chain [$inst getName]]} { fail "[$inst getName] is in no chain" }
    } elseif {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a flop without scan"
    }
}
if {[llength $lengths] == $scan_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 2} { fail "chain lengths differ by $spread" } else { pass "$scan_chains chains hold all $flops scan flops, lengths within $spread" }
}

# Transmit output registers and the transmit clock mux fixed at their depth beside their pads
proc beside_pad {inst pad depth_wanted} {
    set box [$inst getBBox]
    set pad_box [$pad getBBox]
    set core [$::block getCoreArea]
    if {[$pad_box xMin] >= [$core xMax]} {
        set depth [um [expr {[$core xMax] - [$box xMax]}]]
        set offset [um [expr {([$box yMin] + [$box yMax] - [$pad_box yMin] - [$pad_box yMax]) / 2}]]
        set slack [expr {$::row_height / 2.0}]
        set snap [expr {$::site_width / 2.0 + 0.01}]
    } elseif {[$pad_box yMin] >= [$core yMax]} {
        set depth [um [expr {[$core yMax] - [$box yMax]}]]
        set offset [um [expr {([$box xMin] + [$box xMax] - [$pad_box xMin] - [$pad_box xMax]) / 2}]]
        set slack [expr {$::site_width / 2.0 + 0.01}]
        set snap [expr {$::row_height / 2.0 + 0.01}]
    } else {
        return "on no transmit side"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { return "not fixed" }
    if {abs($depth - $depth_wanted) > $snap} { return [format "%.2f um deep" $depth] }
    if {abs($offset) > $slack} { return [format "%.2f um off its pad's axis" $offset] }
    return ""
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set before $failures
set port_labels [list tx_valid]
for {set k 0} {$k < 24} {incr k} { lappend port_labels tx_data_$k }
foreach label $port_labels {
    set pad [pad_inst $label]
    set flop [net_driver [[$pad findITerm c2p] getNet]]
    if {$flop ne "" && [string match sg13g2_buf_* [[$flop getMaster] getName]]} {
        set fault [beside_pad $flop $pad $port_buffer_depth]
        if {$fault ne ""} { fail "[$flop getName], the pad buffer of $label, is $fault" }
        set flop [net_driver [[$flop findITerm A] getNet]]
    }
    if {$flop eq "" || [$flop findITerm CLK] eq "NULL"} {
        fail "$label is not driven from a register"
        continue
    }
    set fault [beside_pad $flop $pad $port_register_depth]
    if {$fault ne ""} { fail "[$flop getName], the output register of $label, is $fault" }
}
set tx_mux ""
foreach inst $cells {
    if {[regexp {u_tx_clock_mux\W+u_cell$} [$inst getName]]} { set tx_mux $inst }
}
if {$tx_mux eq ""} {
    fail "no transmit clock mux"
} elseif {[set fault [beside_pad $tx_mux [pad_inst tx_clk] $port_register_depth]] ne ""} {
    fail "the transmit clock mux is $fault"
}
if {$failures == $before} {
    pass "[llength $port_labels] transmit output registers and the transmit clock mux fixed $port_register_depth um inside the core edge by their pads"
}

# Routing layers: signals on Metal1 to Metal5 in the flow, and no signal wire above Metal5 in the layout
set tech [ord::get_db_tech]
set top [[$tech findLayer Metal5] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $low] getRoutingLevel] < 1 || [[$tech findLayer $high] getRoutingLevel] > $top} {
        fail "the flow routes on $range"
    }
}
set channel [open $def_file]
set text [read $channel]
close $channel
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high_wires [regexp -all {\m(TopMetal1|TopMetal2)\M} $nets]
if {$high_wires} {
    fail "$high_wires signal wires lie above Metal5"
} else {
    pass "signals on $signal_layers, clocks on $clock_layers"
}

if {$failures} {
    puts "check: FAILED, $failures faults"
    exit 1
}
puts "check: PASSED"
