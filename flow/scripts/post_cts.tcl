#==============================================================================
# post_cts.tcl  Port budgets against the built tree, then repair
#==============================================================================

source $::env(FLOW_SCRIPTS)/macro_clocks.tcl

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
