# Floorplan of trq_chip

source flow/settings.tcl
source flow/queries.tcl
set_thread_count 8
file mkdir $build_dir/floorplan

# Read the netlist
puts "floorplan: reading $netlist"
read_kit
read_verilog $netlist
link_design trq_chip
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the cells, counting each flop at the size of its scan twin
source flow/scan_cells.tcl
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master isCore]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $scan_twin [$master getName]]} {
            set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
            set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: %d standard cells, %.0f um2, %.0f um2 after scan" $cell_count $cell_area $scan_area]
puts [format "floorplan: %d SRAM macros, %.0f um2" $macro_count $macro_area]

# Take the core of the frozen outline, and compare it with the core that the cells ask for at the target
# utilization
# The outline was frozen at the RTL freeze from that rule, and the clock gates of release 1.2 add cells
# without moving it, so the core fills a little more.
set core_need [expr {($scan_area + $macro_area) / $target_utilization}]
puts [format "floorplan: the cells ask for %.1f um square at %.0f%% utilization" [expr {sqrt($core_need)}] \
    [expr {100.0 * $target_utilization}]]
lassign $frozen_core core_width core_height
puts [format "floorplan: core %.1f x %.1f um (%.3f mm2) of the frozen outline, %.1f%% utilization" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]
if {max($core_width, $core_height) > $planned_core_side} {
    puts [format "floorplan: the planned %.2f mm core is too small for these cells at %.0f%% utilization" \
        [expr {$planned_core_side / 1000.0}] [expr {100.0 * $target_utilization}]]
}

# Size the die from the pad ring, or from the core where the core is larger
set pad_offset [expr {$bondpad_size + $seal_ring_space}]
set ring_die [expr {2.0 * ($pad_offset + $pad_depth) + $pads_per_side * $pad_pitch}]
set core_die [expr {max($core_width, $core_height) + 2.0 * ($pad_offset + $pad_depth + $ring_space)}]
set die_side [expr {ceil(max($ring_die, $core_die))}]
puts [format "floorplan: die %.1f um square (pad ring %.1f, core with ring %.1f)" $die_side $ring_die $core_die]

set core_x [expr {$site_width * round(($die_side - $core_width) / 2.0 / $site_width)}]
set core_y [expr {$row_height * round(($die_side - $core_height) / 2.0 / $row_height)}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pads.tcl
source flow/macros.tcl

# Save
write_db $build_dir/floorplan/trq_chip.odb
write_def $build_dir/floorplan/trq_chip.def
puts "floorplan: wrote $build_dir/floorplan"
