# Scan flop swap of trq_chip

source flow/settings.tcl
source flow/queries.tcl
source flow/scan_cells.tcl
set_thread_count 8
file mkdir $build_dir/scan_insert

puts "scan insert: reading the power grid"
read_kit
read_db $build_dir/power_grid/trq_chip.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Take the scan enable from the core side of its pad
set scan_pad [$block findInst [pad_cell u_pad_scan_en]]
set scan_pin [$scan_pad findITerm p2c]
set scan_enable [$scan_pin getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    $scan_pin connect $scan_enable
}

# Swap every flop for its scan twin under the same name, and tie its enable
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped

    # Park the scan input on the flop's own output until the chains are stitched by location
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_out"]
    }
    [$flop findITerm SCD] connect [$output getNet]
}
puts "scan insert: swapped $swapped flops, scan enable on net [$scan_enable getName]"

# Check that every new cell is on the supplies
global_connect
if {[open_supply_pins "scan insert"] > 0} {
    error "scan insert: supply pins are on no net"
}

write_db $build_dir/scan_insert/trq_chip.odb
write_def $build_dir/scan_insert/trq_chip.def
puts "scan insert: wrote $build_dir/scan_insert"
