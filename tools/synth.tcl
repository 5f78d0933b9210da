# Synthesis of trq_chip

# Arguments: output folder, stage folder for the equivalence checker (or "-"), then the RTL files
set out_dir [lindex $argv 0]
set stage_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner; the first Liberty file sets the units and the SRAMs come last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synthesis: reading the slow corner libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep the pad cells out of the logic, and the cells the kit reserves
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Keep every register under its own name and polarity for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Pads drive and receive the ports, so no port buffers
set_port_buffer -none

puts "synthesis: reading [llength $rtl_files] RTL files"
read_rtl -top trq_chip {*}$rtl_files
read_sdc constraints/trq_chip.func.sdc

# Keep every pad, also those of unread inputs such as scan_en before scan is stitched
set_dont_touch [get_cells u_pad_*]

puts "synthesis: mapping"
if {$stage_dir eq "-"} {
    synthesize
} else {
    synthesize -stages $stage_dir
}

report_results
report_cell_usage -flat

# Count standard cells apart from pads and macros
set cells 0
set buffers 0
set registers 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master]} continue
    if {[get_property $cell is_macro] || [string match RM_IHPSG13_* $master]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cells
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match sg13g2_*df* $master]} { incr registers }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}
puts [format "synthesis: %d standard cells, %d without buffers, %d registers" $cells [expr {$cells - $buffers}] $registers]
puts [format "synthesis: standard cell area %.0f um2, SRAM area %.0f um2" $cell_area $macro_area]
write_netlist -flat $out_dir/trq_chip.v
puts "synthesis: wrote $out_dir/trq_chip.v"
