#==============================================================================
# connect_fill.tcl  Supply pins of filler cells joined to the grid
#==============================================================================

# The flow places fillers after routing and writes the database before its
# last hook runs, so the fillers' supply pins are joined here and the
# routed database is written again.
read_db $::env(RESULTS_DIR)/5_route.odb
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
