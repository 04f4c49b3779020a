#==============================================================================
# wire_rc.tcl  Wire and layer parasitics for estimates
#==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set_wire_rc -clock -layer M5

# M8 and M9 have no resistance in the platform, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
