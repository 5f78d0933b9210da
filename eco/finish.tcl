# Final views of the ECO

source flow/settings.tcl
source eco/settings.tcl
set_thread_count 8
set final_dir $eco_build/final
file mkdir $final_dir

puts "eco finish: reading $eco_build/repair"
read_kit_corners
read_db $eco_build/repair/trq_chip.odb
set block [ord::get_db_block]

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
puts "eco finish: wrote the netlist without [join [dict keys $physical_only] {, }]"

# Write the netlist for LVS, with every cell and the supply connections
write_verilog -include_pwr_gnd $final_dir/trq_chip.lvs.v
puts "eco finish: wrote $final_dir"
