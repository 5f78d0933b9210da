# Hand-off views in the static timer, one mode and corner

source flow/settings.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set spef $::env(READBACK_SPEF)

# Read the corner's cell views as the sign-off does, with the platform's standard cells
# The kit's newer standard cell views give pin capacitance ranges, which move this layout's slack by up to 0.03 ns.
foreach lib [set ::${corner}_libs] {
    read_liberty [regsub {^.*/sg13g2_stdcell/lib/} $lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/]
}

# Read the netlist, the constraints as delivered, then the parasitics
puts "readback: $mode $corner, reading $views/trq_chip.v with $spef"
read_verilog $views/trq_chip.v
link_design trq_chip
read_sdc $views/trq_chip.$mode.sdc
read_spef $spef
report_parasitic_annotation

# Print the worst slack for the comparison with the sign-off
puts [format "readback: worst %s %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]

# Read the timing model of the corner and count its pins
if {$mode eq "func"} {
    read_liberty $views/trq_chip_$corner.lib
    set cell [get_lib_cells trq_chip_$corner/trq_chip]
    set bits [lmap pin [get_lib_pins -of_objects $cell] { expr {[$pin is_bus] ? [continue] : $pin} }]
    puts [format "readback: model %s cell %s pins %d" $corner [get_name $cell] [llength $bits]]
}
