# Layout stage under the strict run

# Judge only the checks that the stage asks for, then run it
check_run [expr {[info exists ::env(LAYOUT_CHECKS)] ? $::env(LAYOUT_CHECKS) : ""}]
source $::env(FLOW_STAGE)
