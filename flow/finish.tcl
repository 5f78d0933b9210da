# Final views and timing of trq_chip

source flow/settings.tcl
source flow/stage_report.tcl
set_thread_count 8
set final_dir $build_dir/final
file mkdir $final_dir
read_kit_corners

# Time the final layout with the sign-off extraction, once it has been made from the DEF below
if {[info exists ::env(FINAL_PARASITICS)]} {
    puts "finish: timing the final layout"
    read_db $final_dir/trq_chip.odb
    define_modes
    set ::clock_tree_built 1
    read_modes

    # Read the parasitics after the constraints, so that the board loads reach the port nets
    # The sign-off extraction holds no parasitics for the nets between a pad and its bond pad, which lie inside
    # those two cells. The pad's views hold its own metal, and the bond pad adds about 0.08 pF to the board's 10 pF.
    set parasitics $::env(FINAL_PARASITICS)
    foreach mode {func shift} {
        read_spef -corner ${mode}_slow $parasitics/slow_1p08V_125C.spef
        read_spef -corner ${mode}_fast $parasitics/fast_1p32V_m40C.spef
    }

    # Write the stage reports, the port slacks and the hold buffer share
    report_design_area
    write_stage_reports $final_dir
    set summary [open $final_dir/ports.txt w]
    report_port_slacks $summary
    close $summary
    set summary [open $final_dir/hold_cells.txt w]
    report_hold_share [lmap stage {clock_tree global_route} { file join $build_dir $stage }] $summary
    close $summary
    puts "finish: wrote the timing reports in $final_dir"
    return
}

puts "finish: reading the routed design"
read_db $build_dir/eco/trq_chip.odb
set block [ord::get_db_block]

# Draw each signal port on the bond pad's Metal5 plate
# The pad placer draws the ports on TopMetal2, the bond pad's top, which holds only the supplies. The bond pad
# stacks every metal from Metal2 up, so its Metal5 plate is the same pin below the power layers.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x_min y_min x_max y_max
            if {$layer ne "TopMetal2"} { error "finish: port [$bterm getName] has a shape on $layer" }
            odb::dbBox_create $bpin $port_layer $x_min $y_min $x_max $y_max
        }
        $bpin setPlacementStatus $status
        incr moved
    }
}
puts "finish: drew $moved signal port shapes on Metal5"

# Write the layout
write_db $final_dir/trq_chip.odb
write_def $final_dir/trq_chip.def

# Write the netlist without the cells that hold no logic
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {PAD_SPACER COVER COVER_BUMP CORE_SPACER}} {
        dict set physical_only [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical_only] $final_dir/trq_chip.v
puts "finish: wrote the netlist without [join [dict keys $physical_only] {, }]"

# Write the netlist for LVS, with every cell and the supply connections
write_verilog -include_pwr_gnd $final_dir/trq_chip.lvs.v
puts "finish: wrote $final_dir"
