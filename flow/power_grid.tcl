# Power grid of trq_chip

source flow/settings.tcl
source flow/queries.tcl
set_thread_count 8
file mkdir $build_dir/power_grid

puts "power grid: reading the floorplan"
read_kit
read_db $build_dir/floorplan/trq_chip.odb
set block [ord::get_db_block]

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring fed by the VDD and VSS pads of each side, mesh on the top metals, rails on Metal1
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps across each SRAM's Metal4 supply pins, joined up to TopMetal1
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells "$bank_master $fifo_master" \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

puts "power grid: building"
pdngen

# Check that every supply pin is on its net and every net is joined up
set open_pins [open_supply_pins "power grid"]
if {$open_pins > 0} {
    error "power grid: $open_pins supply pins are on no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/power_grid/$net.open.rpt
}
puts "power grid: every supply pin is connected"

write_db $build_dir/power_grid/trq_chip.odb
write_def $build_dir/power_grid/trq_chip.def
puts "power grid: wrote $build_dir/power_grid"
