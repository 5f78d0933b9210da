# SRAM placement of trq_chip

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set input_fifo [find_macro $fifo_master {u_infifo_ram\W+u_macro$}]
set output_fifo [find_macro $fifo_master {u_outfifo_ram\W+u_macro$}]
if {[llength $input_fifo] != 1 || [llength $output_fifo] != 1} {
    error "macros: expected one input and one output FIFO SRAM"
}
set banks [find_macro $bank_master {gen_lane\W+\d+\W+u_lane\W+u_bank[01]\W+u_macro$}]
set lanes [expr {[llength $banks] / 2}]
if {$lanes < 3 || [llength $banks] != 2 * $lanes} {
    error "macros: found [llength $banks] lane banks"
}

set fifo_width [expr {[[$input_fifo getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[$input_fifo getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Snap a macro corner to the placement sites and rows, away from the core edge
proc snap_x {x} { expr {$::core_x0 + $::site_width * ceil(($x - $::core_x0) / $::site_width - 1e-6)} }
proc snap_y {y {toward up}} {
    set rows [expr {($y - $::core_y0) / $::row_height}]
    set rows [expr {$toward eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    expr {$::core_y0 + $::row_height * $rows}
}

# Set the four macro rows between the bands kept for the pad registers
set input_y [snap_y [expr {$core_y0 + $io_band}]]
set output_y [snap_y [expr {$core_y1 - $io_band - $fifo_height}] down]
set free_height [expr {$output_y - $input_y - $fifo_height - 2.0 * $bank_height}]
set lower_gap [expr {$free_height * (1.0 - $lane_share) / 2.0}]
set lane_gap [expr {$free_height * $lane_share}]
set lower_y [snap_y [expr {$input_y + $fifo_height + $lower_gap}]]
set upper_y [snap_y [expr {$lower_y + $bank_height + $lane_gap}]]
set west_x [snap_x [expr {$core_x0 + $io_band}]]
set east_x [expr {$core_x0 + $site_width * floor(($core_x1 - $io_band - $fifo_width - $core_x0) / $site_width + 1e-6)}]

# Spread the lanes so that the east strip is one channel wide
set span [expr {$core_x1 - $io_band - $west_x}]
set channel [expr {$site_width * floor(max($macro_channel, ($span - $lanes * $bank_width) / $lanes) / $site_width)}]
set lanes_east [expr {$west_x + $lanes * $bank_width + ($lanes - 1) * $channel}]
puts [format "floorplan: %d lanes, banks at y %.1f and %.1f, lane band %.1f um, FIFO gaps %.1f um, channels %.1f um" \
    $lanes $lower_y $upper_y [expr {$upper_y - $lower_y - $bank_height}] $lower_gap $channel]
if {$lower_gap < $macro_channel || $lanes_east > $core_x1 - $io_band} {
    error "macros: the core is too small for $lanes lanes of banks"
}

# Place the input FIFO SRAM at the south-west by the receive pads and the output FIFO SRAM at the north-east by
# the transmit pads, each with its pins toward the lanes
place_macro -macro_name [$input_fifo getName] -location [list $west_x $input_y] -orientation MX -exact
place_macro -macro_name [$output_fifo getName] -location [list $east_x $output_y] -orientation R0 -exact

# Place each lane's banks one above the other, pins facing the lane between them
foreach bank $banks {
    regexp {gen_lane\W+(\d+)\W+u_lane\W+u_bank([01])} [$bank getName] -> lane set
    set x [snap_x [expr {$west_x + $lane * ($bank_width + $channel)}]]
    if {$set == 0} {
        place_macro -macro_name [$bank getName] -location [list $x $lower_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$bank getName] -location [list $x $upper_y] -orientation R0 -exact
    }
}

# Keep cells out of a halo round every SRAM
set macros [concat $input_fifo $output_fifo $banks]
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Check that every SRAM lies in the core, upright or mirrored, and apart from the others
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$macro getName] leaves the core"
    }
    if {[$macro getOrient] ni {R0 MX}} {
        error "macros: [$macro getName] is turned to [$macro getOrient]"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set near [$other getBBox]
        set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax]) / double($dbu)}]
        set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax]) / double($dbu)}]
        if {max($gap_x, $gap_y) < $macro_channel - 0.5} {
            error "macros: [$macro getName] lies [format %.1f [expr {max($gap_x, $gap_y)}]] um from [$other getName]"
        }
    }
    puts [format "floorplan: %-45s %-3s at %8.1f %8.1f" [$macro getName] [$macro getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
