# Design queries for trq_chip

# Find a pad cell by the name of its instance in trq_chip, also where a wrapper holds it
proc pad_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return $name }
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set wrapped [expr {[string match $name.* $inst_name] || [string match $name/* $inst_name]}]
        if {$wrapped && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst_name
        }
    }
    error "queries: no pad cell for $name"
}

# Find the SRAMs by master and by the wrapper that holds them
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Count supply pins on no net, naming the first few
proc open_supply_pins {stage} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
            incr count
            if {$count <= 10} { puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
        }
    }
    return $count
}
