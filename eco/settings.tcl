# Settings of the functional ECO

# Folders
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco/flow"}]
set frozen_odb [expr {[info exists ::env(ECO_FROZEN)] ? $::env(ECO_FROZEN) : "build/flow/final/trq_chip.odb"}]
set eco_change $eco_build/change/change.tcl

# Placement: how far legalization may move a new cell from the centre of its neighbours, in um
set eco_max_displacement {150 30}

# Repair: margins on the sign-off extraction, in ns, and the delay cell for hold
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_hold_cell sg13g2_dlygate4sd3_1
