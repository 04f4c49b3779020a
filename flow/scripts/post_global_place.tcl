#==============================================================================
# post_global_place.tcl  Scan stitching and supplies after global placement
#==============================================================================

source $::env(FLOW_SCRIPTS)/stitch_scan.tcl
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
