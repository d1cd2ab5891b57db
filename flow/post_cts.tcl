# register clock gates drive their registers directly, with edges sized for them
source $::env(NVC_VARIANT_TCL)
source $::env(NVC_CLOCK_LEAVES_TCL)
source $::env(NVC_REGISTER_PORT_CLOCK_TCL)
source $::env(NVC_CLOCK_EDGES_TCL)

# SRAM clock advance
source $::env(NVC_SRAM_CLOCK_TCL)

# scan chains in the order of the built tree
source $::env(NVC_SCAN_ORDER_TCL)

# edges again, for the leaves that took lockup latches
source $::env(NVC_CLOCK_EDGES_TCL)

# register port branch, against the final mean
register_port_tune

# constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC_FILE)
estimate_parasitics -placement

# repair
# The hold repair may take the library's delay cells, which give a hold path more delay for less power and area
# than a chain of buffers. The platform bars them with the other cells under one drive.
unset_dont_use [get_lib_cells $::env(NVC_HOLD_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
