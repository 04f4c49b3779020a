#==============================================================================
# write_views.tcl  Hand-off LEF, Liberty and SPEF of one corner
#==============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every timing view takes the slow clock-to-output.
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [dict get {slow SS fast FF} $corner]

# The kit ships a second SIMPLE_RVT_FF library (250407) beside 211120.
# Sign-off reads only the older one, and so do the views.
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${suffix}_nldm_2*.lib*]
foreach library [lsearch -all -inline -not -glob $libraries *_250407.*] {
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# write_timing_model counts an input's driving cell into every arc of the
# model, the clock port's too. With the constraints' driver on clk, the clock
# reached a flop 37.7 ps later at SS (314.9 ps against 277.2 ps, run full3),
# so every clock-to-output arc was that much long, and a top would read hold
# on the macro's outputs that much better than flat timing. A later set_drive
# 0 does not remove a driving cell, so the views are written from a copy of
# the constraints without it, and the inputs are ideal.
set view_sdc [file join $views outwash_cpr_$corner.no_driver.sdc]
set source_file [open $::env(FLOW_SDC) r]
set target_file [open $view_sdc w]
set dropped 0
foreach line [split [read $source_file] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $target_file $line
}
close $source_file
close $target_file
if {$dropped == 0} {
  file delete $view_sdc
  error "write_views: no set_driving_cell found in $::env(FLOW_SDC); the constraints changed, check this script"
}

set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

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
