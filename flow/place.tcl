# Detailed placement of trq_chip

source flow/settings.tcl
source flow/queries.tcl
source flow/timing_report.tcl
set_thread_count 8
file mkdir $build_dir/place

puts "place: reading the stitched design"
read_kit
read_db $build_dir/scan_stitch/trq_chip.odb
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Drive each transmit pad from a fixed buffer at the core edge, and keep the output registers and these
# buffers at their size
# The pad's input and its pin shapes load the net with about 60 fF, which a register drives with a slow edge
# that the pad turns into 0.2 ns more delay at the slow corner and a narrower window.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach item [transmit_registers] {
    lassign $item flop pad buffer
    if {$buffer eq ""} {
        set pad_pin [$pad findITerm c2p]
        $pad setDoNotTouch 0
        set buffer [odb::dbInst_create $block $buffer_master [$flop getName]_pad_buffer]
        set net [odb::dbNet_create $block [$flop getName]_pad]
        $pad_pin disconnect
        $pad_pin connect $net
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect [[$flop findITerm Q] getNet]
        place_beside_pad $buffer $pad $port_buffer_depth
    }

    # Move the register's other loads behind a buffer of their own, so that the pad path sees the same load
    # at every output
    set others [lmap iterm [[[$flop findITerm Q] getNet] getITerms] {
        expr {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer ? [continue] : $iterm}
    }]
    if {[llength $others]} {
        set inner [odb::dbInst_create $block [[ord::get_db] findMaster $port_inner_buffer] [$flop getName]_inner_buffer]
        set net [odb::dbNet_create $block [$flop getName]_inner]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $net
        }
        [$inner findITerm X] connect $net
        [$inner findITerm A] connect [[$flop findITerm Q] getNet]
        lassign [$flop getLocation] x y
        $inner setLocation $x $y
        $inner setPlacementStatus PLACED
    }
    foreach inst [list $flop $buffer] { $inst setDoNotTouch 1 }
    foreach net [list [[$flop findITerm Q] getNet] [[$pad findITerm c2p] getNet]] { $net setDoNotTouch 1 }
}

# Keep the pad cells and the clock muxes at the tree roots as they are
set_dont_touch [get_cells -quiet {*u_pad_* *clock_mux*}]

# Repair slew, load and fanout, the scan enable's tree among them, then setup
estimate_parasitics -placement
puts "place: repairing the design rules"
repair_design
detailed_placement
estimate_parasitics -placement
puts "place: repairing setup"
repair_timing -setup
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
set summary [open $build_dir/place/timing_func.txt w]
report_clock_slack func max $summary
report_clock_slack func min $summary
close $summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build_dir/place/func_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place/func_limits.rpt

# Check that every new cell is on the supplies
global_connect
if {[open_supply_pins "place"] > 0} {
    error "place: supply pins are on no net"
}

write_db $build_dir/place/trq_chip.odb
write_def $build_dir/place/trq_chip.def
puts "place: wrote $build_dir/place"
