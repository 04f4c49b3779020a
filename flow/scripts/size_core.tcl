#==============================================================================
# size_core.tcl  Core and die outline from the synthesized area
#==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area
# Each plain flop is counted at the size of the scan flop that replaces it
# after the floorplan, so that the target utilization holds for the scan
# netlist.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core rectangle
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set utilization $::env(CORE_TARGET_UTILIZATION)
set aspect      $::env(CORE_TARGET_ASPECT)
set margin      $::env(CORE_TARGET_MARGIN)

# The outline is frozen with the RTL (specification, section 13): with
# CORE_OUTLINE set to a width and height, the core takes that size and the
# target utilization is only reported against it.
if {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""} {
  lassign $::env(CORE_OUTLINE) core_width core_height
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
      abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "size_core: CORE_OUTLINE $::env(CORE_OUTLINE) is off the row or site grid"
  }
  puts "size_core: frozen outline $core_width x $core_height um"
} else {
  set core_area   [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set core_width  [expr {round($core_height * $aspect / $site_width) * $site_width}]
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

puts [format "size_core: cells %.1f um2 (%d flops at scan size), macros %.1f um2" \
  $cell_area $flop_count $macro_area]
puts [format "size_core: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
