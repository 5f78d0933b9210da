# Hand-off views of trq_chip

source flow/settings.tcl
set_thread_count 4
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $handoff_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

if {$view eq "abstract"} {
    puts "handoff: reading the final layout for its abstract"
    read_db $build_dir/final/trq_chip.odb

    # Write the abstract with every used layer blocked and the bond pads as pins
    write_abstract_lef -bloat_occupied_layers $handoff_dir/trq_chip.lef
    set block [ord::get_db_block]
    puts "handoff: wrote $handoff_dir/trq_chip.lef with [llength [$block getBTerms]] ports"
} else {
    # Load this corner's libraries alone, because with several loaded a view can take the slow corner's delays
    set corner $view
    set libs [set ::${corner}_libs]
    puts "handoff: reading the final layout at the $corner corner"
    foreach lib $libs { read_liberty $lib }
    read_db $build_dir/final/trq_chip.odb
    set_mode func
    define_scene func_$corner -mode func -liberty $libs

    # Read the constraints behind the built tree, which propagates the clocks, or the model leaves out the insertion
    set ::clock_tree_built 1
    read_sdc -mode func $::env(HANDOFF_SDC)

    # Read this corner's sign-off extraction after the constraints, so that the board loads reach the port nets
    read_spef -corner func_$corner $::env(HANDOFF_SPEF)

    # Write the timing model of the functional mode
    set model $handoff_dir/trq_chip_$corner.lib
    write_timing_model -scene func_$corner -library_name trq_chip_$corner -cell_name trq_chip $model

    # Take the pad supply and the temperature of the model's header from the pad library
    # The model gives IOVDD the core supply and takes its temperature from an SRAM library (-55 C at fast).
    set channel [open [lsearch -inline $libs *sg13g2_io_*]]
    set pad_text [read $channel]
    close $channel
    regexp {voltage_map\s*\(\s*iovdd\s*,\s*([-0-9.]+)\s*\)} $pad_text -> pad_voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $pad_text -> temperature
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {[regsub {voltage_map\("IOVDD", [-0-9.]+\)} $text "voltage_map(\"IOVDD\", $pad_voltage)" text] != 1 ||
        [regsub {nom_temperature : [-0-9.]+;} $text "nom_temperature : $temperature;" text] != 1} {
        error "handoff: $model has no single IOVDD voltage map or nominal temperature"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
    puts "handoff: wrote $model, IOVDD at $pad_voltage V, $temperature C"
}
