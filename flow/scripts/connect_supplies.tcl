#==============================================================================
# connect_supplies.tcl  Supply pins of new cells joined to the grid
#==============================================================================

# Port buffers, repair buffers and resized cells arrive without supply
# connections, so the rules that pdn.tcl stored are applied again.
global_connect
