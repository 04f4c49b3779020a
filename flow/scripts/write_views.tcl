#==============================================================================
# write_views.tcl  Hand-off LEF, Liberty and SPEF of one corner
#==============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every timing view takes the slow clock-to-output.
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [dict get {slow SS fast FF} $corner]

foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${suffix}_nldm_2*.lib*] {
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The port driver would be counted into every arc of the timing model, so
# the inputs are left ideal here.
set_drive 0 [all_inputs]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/outwash_cpr_$corner.spef
read_spef $views/outwash_cpr_$corner.spef

# Timing model and abstract
write_timing_model -library_name outwash_cpr_$corner $views/outwash_cpr_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/outwash_cpr.lef
}
