# Clock tree of trq_chip

source flow/settings.tcl
source flow/queries.tcl
source flow/stage_report.tcl
source flow/clock_cells.tcl
set_thread_count 8
file mkdir $build_dir/clock_tree

puts "clock tree: reading the placement"
read_kit_corners
read_db $build_dir/place/trq_chip.odb
define_modes
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells_before [llength [$block getInsts]]

# Find the roots: the core clock pad and the test clock muxes of the other three trees
set core_root [[[$block findInst [pad_cell u_pad_core_clk]] findITerm p2c] getNet]
set mux_roots {}
foreach tree {rx tx spi} {
    set mux [lindex [find_macro sg13g2_mux2_2 "u_${tree}_clock_mux\\W+u_cell$"] 0]
    dict set mux_roots $tree [[$mux findITerm X] getNet]
    dict set mux_inputs $tree [$mux findITerm A1]
}

# Move each clock gate to the middle of its registers, ahead of the test_mode tree that reaches its test pin
# The legalizer settles the gates at the end of the stage.
set gates [find_macro sg13g2_slgcp_1 .]
foreach gate $gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    set middle [centre [lmap iterm $loads { pin_point $iterm }]]
    set master [$gate getMaster]
    $gate setLocation [expr {round([lindex $middle 0] * $dbu - [$master getWidth] / 2)}] \
        [expr {round([lindex $middle 1] * $dbu - [$master getHeight] / 2)}]
}
puts "clock tree: [llength $gates] clock gates moved to the middle of their registers"

# Lift the transmit output registers' dont-touch while their scan enable and clock pins move
set port_flops [lmap item [transmit_registers] { lindex $item 0 }]
foreach flop $port_flops { $flop setDoNotTouch 0 }

# Rebuild the scan enable tree
# Placement left scan_en as strings of up to 25 buffers and inverters. Take out all of them, after checking
# that every load takes scan_en upright.
set scan_root [[[$block findInst [pad_cell u_pad_scan_en]] findITerm p2c] getNet]
lassign [take_out_buffers $scan_root scan_en] scan_loads scan_removed
set scan_buffers [build_buffer_tree scan_enable $scan_root $scan_loads $scan_enable_buffer SIGNAL]
puts "clock tree: scan_en drives [llength $scan_loads] pins through [llength $scan_buffers] buffers, in place of $scan_removed"

# Drive test_mode through a repeated tree from a buffer beside its pad
# Repair leaves nets under case analysis alone, so the pad drove a long wire with a 1.8 ns edge. A single
# buffer does not serve either: the setup repair after the trees, which sizes all cells together for area,
# shrank it to sg13g2_buf_1 and strung sixteen more along the net, so that the clock muxes' select pins saw
# a 3.4 ns edge at the slow corner, over their 2.5 ns limit; kept at sg13g2_buf_16, its 2 mm wires to the
# clock muxes and the reset muxes were still open to switching neighbours. The tree's cells are dont-touch.
# Placement buffers the net to the clock gates' test pins; those buffers go first.
set test_root [[[$block findInst [pad_cell u_pad_test_mode]] findITerm p2c] getNet]
lassign [take_out_buffers $test_root test_mode] test_loads test_removed
set kept [lmap iterm $test_loads { expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]} }]
foreach inst $kept { $inst setDoNotTouch 0 }
set test_cells [repeated_tree test_mode $test_root [pin_point [driver_pin $test_root]] $test_loads \
    sg13g2_buf_16 $test_repeater $test_repeater_step $test_group_reach]
foreach inst $kept { $inst setDoNotTouch 1 }
puts "clock tree: test_mode drives [llength $test_loads] pins through [llength $test_cells] dont-touch buffers, in place of $test_removed"

# Take the SRAM clock pins and the test clock inputs off the trees for now
set macro_clocks {}
foreach macro [concat [find_macro $fifo_master .] [find_macro $bank_master .]] {
    foreach port {A B} {
        set iterm [$macro findITerm ${port}_CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $macro $port [$iterm getNet]]
        $iterm disconnect
    }
}
# Lift the muxes' dont-touch while their test inputs move, and set it again once they are fed
dict for {tree iterm} $mux_inputs {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
}

# Take the clock inverters of falling-edge flops off the mux trees
# The input pads pass a falling edge about 0.5 ns later than a rising one at the slow corner, so a flop that
# samples on the falling edge (the SPI's miso) arrived 0.49 ns after its domain's mean in R8. Its inverter is
# driven from the mux output instead, ahead of the tree.
set inverters {}
foreach tree {rx spi} {
    foreach iterm [[dict get $mux_roots $tree] getITerms] {
        if {[$iterm isOutputSignal] || ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} continue
        lappend inverters [list $iterm [dict get $mux_roots $tree]]
        $iterm disconnect
    }
}

# Take the far sinks off the trees for now
# Three receive capture registers sit beside their pads up to 1.7 mm north of the band along the south edge
# that holds the rest of the receive tree. The tree builder balanced all of them from its own first branch
# point, and that point moved from the mux to the middle of the die between R7 and R8 for the same sinks.
# A sink further from the median of its tree than the given multiple of the median distance, and than the
# floor, is hung on the built tree instead, like the SRAM clock pins. A clock gate stays on its tree, whose
# builder counts the branch below it: hung level with the flops, eight weight matrix gates put their
# registers 0.7 ns after the rest of the receive tree (W9, clock tree stage).
set tree_clocks [list [$core_root getName] core_clk [[dict get $mux_roots rx] getName] rx_clk [[dict get $mux_roots spi] getName] spi_sclk]
set far_sinks {}
foreach root [list $core_root [dict get $mux_roots rx] [dict get $mux_roots spi]] {
    set sinks [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    set xs [lsort -real [lmap iterm $sinks { lindex [pin_point $iterm] 0 }]]
    set ys [lsort -real [lmap iterm $sinks { lindex [pin_point $iterm] 1 }]]
    set middle [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
    set reaches [lsort -real [lmap iterm $sinks { distance [pin_point $iterm] $middle }]]
    set reach [expr {max($far_sink_ratio * [lindex $reaches [expr {[llength $reaches] / 2}]], $far_sink_floor)}]
    foreach iterm $sinks {
        if {[distance [pin_point $iterm] $middle] <= $reach} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
        lappend far_sinks [list $iterm $root [dict get $tree_clocks [$root getName]]]
        puts [format "clock tree: %s/%s is %.0f um from the middle of its tree, beyond %.0f um" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [distance [pin_point $iterm] $middle] $reach]
        $iterm disconnect
    }
}

# Give each clock gate one buffer beside it, and build the branches below the buffers first
# The kit's gate has drive strength 1, so it drives a single buffer and the tree builder spreads that
# buffer's net over the registers. A transmit gate's 24 registers hang on a two-level tree grouped by place,
# 8 to a leaf, since the hand-built transmit tree cannot make up a deeper branch (Clock trees).
set gated_nets {}
foreach gate [find_macro sg13g2_slgcp_1 .] {
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[[$gate findITerm CLK] getNet] eq [dict get $mux_roots tx]} {
        build_buffer_tree clock_gate_buffer $gated $loads $transmit_gate_buffer CLOCK
        continue
    }
    set buffer [drive_pins $gate_buffer clock_gate_buffer [pin_point [$gate findITerm GCLK]] $gated $loads CLOCK]
    lappend gated_nets [[[$buffer findITerm X] getNet] getName]
}
puts "clock tree: building [llength $gated_nets] gated branches"
set gate_tree_options [list -sink_clustering_size $clock_fanout -buf_list $gate_buffer -tree_buf $gate_buffer \
    -sink_clustering_buffer $gate_buffer -max_skew $clock_max_skew -apply_ndr none]
clock_tree_synthesis -clk_nets $gated_nets {*}$gate_tree_options

# Split the nets of the branches that the tree builder left over the fanout limit
# Given sg13g2_buf_4 alone, it left up to 19 registers on one buffer where a branch was small (W12's
# electrical group, against a limit of 8).
set split 0
foreach name $gated_nets {
    foreach net [tree_nets [$block findNet $name]] {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] <= $clock_fanout} continue
        foreach group [split_points [lmap pin $loads { concat [pin_point $pin] [list $pin] }] $clock_fanout] {
            drive_pins $gate_buffer clock_gate_buffer [centre $group] $net [lmap item $group { lindex $item 2 }] CLOCK
        }
        incr split
    }
}
puts "clock tree: $split branch nets split to at most $clock_fanout pins"

# Hold the branches' cells while the trees above them are built
# The tree builder resizes every cell below a gate when it balances the tree above: in W10 it made 2,709 of
# them sg13g2_buf_16, and the branches drew 27.4 mW under traffic against 10.3 mW for all the leaves of R12.
set gated_cells {}
foreach name $gated_nets {
    foreach net [tree_nets [$block findNet $name]] {
        set driver [driver_pin $net]
        if {$driver ne ""} { lappend gated_cells [$driver getInst] }
    }
}
foreach inst $gated_cells { $inst setDoNotTouch 1 }

# Build the core, receive and SPI trees, one at a time
# Built in one call, each tree's clustering also followed the others' sinks: taking three registers off the
# receive tree changed the core tree's leaves from 879 to 1,098.
set tree_options [list -sink_clustering_size $clock_fanout -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none]
foreach root [list $core_root [dict get $mux_roots rx] [dict get $mux_roots spi]] {
    puts "clock tree: building the tree of [$root getName]"
    clock_tree_synthesis -clk_nets [list [$root getName]] -root_buf $clock_root_buffer {*}$tree_options
}

foreach inst $gated_cells { $inst setDoNotTouch 0 }

# Build the transmit output registers' branch at fixed places
# Their window at the pads is about 0.2 ns wide, so the branch is laid out by rule from the
# fixed registers and the fixed mux, apart from the rest of the transmit tree, and no change elsewhere moves it.
set tx_root [dict get $mux_roots tx]
set port_clocks [lmap flop $port_flops { $flop findITerm CLK }]
set port_buffers [build_port_branch $tx_root $port_clocks]
puts "clock tree: the transmit output registers hang on [llength $port_buffers] fixed buffers"

# Build the rest of the transmit tree by hand
# Its registers lie round the output FIFO at the north-east. A tree that groups them by place reaches them in
# three levels, where the tree builder's balanced tree took seven and 1.8 ns.
set tx_loads {}
set tx_gates {}
foreach iterm [$tx_root getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $port_buffers} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tx_gates $iterm
    } else {
        lappend tx_loads $iterm
    }
}
set tx_buffers [build_buffer_tree tx_clock $tx_root $tx_loads sg13g2_buf_16 CLOCK]

# Time the trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "clock tree: tx_clk reaches [llength $tx_loads] registers through [llength $tx_buffers] buffers"

# Hang the transmit clock gates on the output of the transmit tree's root buffer
# The tree above groups its loads by place and knows nothing of the gates and the branches below them. Behind
# a tap of that tree and the tree builder's branch, the gated registers came 0.45 ns after the rest (skew
# 0.646 ns at the slow corner, R13). On the mux output, where they met the rest, the gates' wires slowed the
# mux by about 0.05 ns, and the transmit outputs, which hang on the same mux, missed their setup by 0.011 ns
# (R14). The root buffer's output is the earliest point that leaves the mux's load alone.
set tx_tree_root [[[lindex $tx_buffers end] findITerm X] getNet]
foreach iterm $tx_gates {
    $iterm disconnect
    $iterm connect $tx_tree_root
}
estimate_parasitics -placement
set tx_mean [mean_arrival [lmap iterm $tx_loads { timer_pin $iterm }] tx_clk]
foreach iterm $tx_gates {
    set gate [$iterm getInst]
    set below [mean_arrival [lmap pin [branch_sinks [[$gate findITerm GCLK] getNet]] { timer_pin $pin }] tx_clk]
    puts [format "clock tree: %-45s tx_clk at %.3f ns, its registers at %.3f ns, the rest at %.3f ns" \
        [$gate getName] [sink_arrival [timer_pin $iterm] tx_clk func_slow] $below $tx_mean]
}

foreach inst [concat $port_flops $port_buffers] { $inst setDoNotTouch 1 }
foreach pin $port_clocks {
    set timer [timer_pin $pin]
    puts [format "clock tree: %-40s tx_clk at %.3f ns" [get_full_name $timer] [sink_arrival $timer tx_clk func_slow]]
}

# Drive the falling-edge inverters from the mux outputs, beside the muxes
# The inverter drives the long wire to its flop, so it takes a strong size and keeps it: the setup repair had
# shrunk it to sg13g2_inv_1 for area, and miso's clock pin saw a 161 ps edge at the typical corner.
foreach item $inverters {
    lassign $item iterm root
    set inst [$iterm getInst]
    $inst swapMaster [[ord::get_db] findMaster $falling_inverter]
    $iterm connect $root
    $inst setDoNotTouch 1
    lassign [pin_point [driver_pin $root]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts "clock tree: [$inst getName] driven from [$root getName] beside its mux"
}

# Hang the far sinks on their trees, level with the mean of their flops
foreach item $far_sinks {
    lassign $item iterm root clock
    set flops [mean_arrival [all_registers -clock $clock -edge_triggered -clock_pins] $clock]
    set arrival [drive_pin_at $iterm $clock [tree_nets $root] $flops far_sink]
    puts [format "clock tree: %-45s %s at %.3f ns, its flops at %.3f ns" [[$iterm getInst] getName] $clock $arrival $flops]
}

# Start the test clock on its own buffer beside the core clock pad, ahead of the core tree
set core_loads [lmap iterm [$core_root getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
set core_tree_input [lindex $core_loads 0]
set pad_point [pin_point [driver_pin $core_root]]
set test_root [[[drive_pins sg13g2_buf_8 test_clock $pad_point $core_root {} CLOCK] findITerm X] getNet]
proc below_mux {tree} {
    set clock [dict get {rx rx_clk tx tx_clk spi spi_sclk} $tree]
    set mux [[dict get $::mux_inputs $tree] getInst]
    expr {[mean_arrival [all_registers -clock $clock -edge_triggered -clock_pins] $clock] \
        - [sink_arrival [timer_pin [$mux findITerm A0]] $clock func_slow]}
}

# Feed the receive mux as early as the way from the core clock pad allows
# Its tree is the deepest below a mux and lies farthest from the pad, so it sets the shift latency.
set below [below_mux rx]
set arrival [drive_pin_at [dict get $mux_inputs rx] core_clk [tree_nets $test_root] 0.0 test_clock]
set shift_latency [expr {$arrival + $below}]
puts [format "clock tree: rx mux fed at %.3f ns, its flops %.3f ns later, at %.3f ns in shift" $arrival $below $shift_latency]

# Delay the core tree to end level with the receive tree in shift
set core_flops [all_registers -clock core_clk -edge_triggered -clock_pins]
set delay_cells 0
while {[set core_latency [mean_arrival $core_flops core_clk]] < $shift_latency - 0.2} {
    set master [expr {$shift_latency - $core_latency > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set cell [drive_pins $master core_clock_delay $pad_point $core_root $core_loads CLOCK]
    set core_loads [list [$cell findITerm A]]
    incr delay_cells
    estimate_parasitics -placement
}
puts [format "clock tree: core flops at %.3f ns behind %d delay cells" $core_latency $delay_cells]

# Feed the transmit and SPI muxes so that their trees straddle the core tree in shift
# Each tree is centred by its first and last register at the edge that each samples on: miso's falling edge
# reaches it about 0.3 ns after the SPI's rising-edge flops even from the mux output, and centring by the mean
# left it 0.27 ns late against the core tree.
foreach tree {tx spi} {
    set clock [dict get {tx tx_clk spi spi_sclk} $tree]
    set mux [[dict get $mux_inputs $tree] getInst]
    set below [expr {[active_midrange $clock] - [sink_arrival [timer_pin [$mux findITerm A0]] $clock func_slow]}]
    set arrival [drive_pin_at [dict get $mux_inputs $tree] core_clk [tree_nets $test_root] [expr {$core_latency - $below}] test_clock]
    puts [format "clock tree: %s mux fed at %.3f ns, the middle of its registers %.3f ns later" $tree $arrival $below]
}
dict for {tree iterm} $mux_inputs { [$iterm getInst] setDoNotTouch 1 }

# Hang each SRAM clock pin on its tree, ahead of the flops that meet it
foreach item $macro_clocks {
    lassign $item macro port root
    set iterm [$macro findITerm ${port}_CLK]
    set clock [expr {$root eq $core_root ? "core_clk" : ($root eq [dict get $mux_roots rx] ? "rx_clk" : "tx_clk")}]
    if {$clock eq "core_clk"} { set root [$core_tree_input getNet] }
    set meeting [meeting_clock_pins $macro $port]
    set flops [mean_arrival $meeting $clock]
    set target [expr {$flops - $macro_clock_lead}]
    set taps [lsearch -all -inline -not -glob [lmap net [tree_nets $root] { $net getName }] tx_port_*]
    set arrival [drive_pin_at $iterm $clock [lmap name $taps { $block findNet $name }] $target macro_clock]
    puts [format "clock tree: %-45s %s  %3d flops meet it at %.3f ns, pin at %.3f ns" \
        [$macro getName] ${port}_CLK [llength $meeting] $flops $arrival]
}

# Legalize the new cells
detailed_placement
estimate_parasitics -placement
puts "clock tree: the trees added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_modes

# Repair setup, then hold
puts "clock tree: repairing setup"
repair_timing -setup
puts "clock tree: repairing hold"
repair_hold $build_dir/clock_tree
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
write_stage_reports $build_dir/clock_tree

# Check that every new cell is on the supplies
global_connect
if {[open_supply_pins "clock tree"] > 0} {
    error "clock tree: supply pins are on no net"
}

write_db $build_dir/clock_tree/trq_chip.odb
write_def $build_dir/clock_tree/trq_chip.def
puts "clock tree: wrote $build_dir/clock_tree"
