# Coupling noise on the reset and select nets

# The global route stage sets the rules of these nets before it routes them
$(FLOW_BUILD)/global_route/trq_chip.odb: flow/quiet_nets.tcl
