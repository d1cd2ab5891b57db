# SRAM clock advance
source $::env(NVC_SRAM_CLOCK_TCL)

# constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(NVC_SDC_FILE)
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
