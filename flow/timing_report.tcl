# Timing summary by clock

# Print and write WNS, TNS and failing ends of each capture clock, for max (setup) or min (hold)
proc report_clock_slack {mode kind file} {
    set rows {}
    foreach clock [all_clocks] { dict set rows [get_name $clock] [list 1e30 0.0 0] }
    dict set rows unclocked [list 1e30 0.0 0]
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        lassign [dict get $rows $name] worst total failing
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set rows $name [list $worst $total $failing]
    }
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    dict for {name row} $rows {
        lassign $row worst total failing
        if {$worst > 1e29} continue
        set line [format "%-6s %-5s %-10s WNS %8.3f ns  TNS %10.3f ns  %5d failing" $mode $check $name $worst $total $failing]
        puts "timing: $line"
        puts $file $line
    }
}
