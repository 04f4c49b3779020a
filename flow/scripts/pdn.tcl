#==============================================================================
# pdn.tcl  Power grid from the rails to the M9 supply pins
#==============================================================================

#==============================================================================
# Supplies
#==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#==============================================================================
# Core grid
#==============================================================================

# M1 to M7 also carry signals, so their straps stay narrow and sparse. M8 and
# M9 carry power only, and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
# M8 and M9 carry the block's whole current from the bumps. Each rail has
# a strap every 5.4 um, VDD first. A strap of 1 um or wider needs 1.0 um to
# its neighbours (M8.S.8 and M9.S.8), so the straps are 1.6 um wide with
# 1.1 um gaps on both sides. The offset places the first strap's centre, so
# every strap keeps the centre that the 2 um straps of release 1.0 had.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 6.2 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 6.2 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays set the V6 and V8 cuts closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#==============================================================================
# Register files
#==============================================================================

# The register files bring VDD and VSS as M4 bars across their width. Short
# M5 straps over each one join the bars to the M6 straps of the core grid.
define_pdn_grid -name register_files -macro -voltage_domains CORE \
  -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5

add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
