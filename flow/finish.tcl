# Final views and timing of trq_chip

source flow/settings.tcl
source flow/stage_report.tcl
set_thread_count 8
file mkdir $build_dir/final

puts "finish: reading the routed design"
read_kit_corners
read_db $build_dir/eco/trq_chip.odb
define_modes
set_wire_values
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

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/final/trq_chip.odb
write_def $build_dir/final/trq_chip.def

# Write the netlist without the cells that hold no logic
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {PAD_SPACER COVER COVER_BUMP CORE_SPACER}} {
        dict set physical_only [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical_only] $build_dir/final/trq_chip.v
puts "finish: wrote the netlist without [join [dict keys $physical_only] {, }]"

# Extract the routed wires and time both modes at both corners
puts "finish: extracting"
extract_parasitics -ext_model_file $extraction_rules -for_timing
write_spef $build_dir/final/trq_chip.spef
set ::clock_tree_built 1
read_modes
report_design_area
write_stage_reports $build_dir/final
set summary [open $build_dir/final/hold_cells.txt w]
report_hold_share [lmap stage {clock_tree global_route} { file join $build_dir $stage }] $summary
close $summary
puts "finish: wrote $build_dir/final"
