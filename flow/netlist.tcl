# Netlist of the stitched layout

source flow/settings.tcl

puts "netlist: reading the stitched layout"
read_kit
read_db $build_dir/scan_stitch/trq_chip.odb
set block [ord::get_db_block]

# Find the pad spacers, corners and bond pads, which hold no logic
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {PAD_SPACER COVER COVER_BUMP}} {
        dict set physical_only [$master getName] 1
    }
}
puts "netlist: leaving out [join [dict keys $physical_only] {, }]"

# Write the logic alone, without supply pins
write_verilog -remove_cells [dict keys $physical_only] $build_dir/scan_stitch/trq_chip.v
puts "netlist: wrote $build_dir/scan_stitch/trq_chip.v"
