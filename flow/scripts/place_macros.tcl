#==============================================================================
# place_macros.tcl  Register files placed beside the logic they serve
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Centre band
set centre_west [expr {$core_left + 0.20 * $core_width}]
set centre_east [expr {$core_left + 0.50 * $core_width}]
set centre_mid  [expr {($centre_west + $centre_east) / 2}]
set group_height [expr {$core_height / 4}]
set gap 2.0

# Macros by wrapper name
set placement {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name   [$inst getName]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {[regexp {u_sym_ram(\d)} $name -> group]} {
    # Symbol RAM g holds lanes 8g to 8g+7 and stands level with them. A RAM is
    # taller than its lane group, so even groups take the west column with pins
    # facing the input band, and odd groups the east column with pins facing
    # the derotator.
    set y [expr {$core_bottom + ($group + 0.5) * $group_height - $height / 2}]
    if {$group % 2 == 0} {
      set x $centre_west
      set orient R0
    } else {
      set x [expr {$centre_east - $width}]
      set orient MY
    }
  } elseif {[string match *u_sum_ram* $name]} {
    # The sum RAM serves the window logic, which the tree feeds from the west.
    set x [expr {$centre_mid - $gap - $width}]
    set y [expr {$core_bottom + ($core_height - $height) / 2}]
    set orient R0
  } elseif {[string match *u_est_ram* $name]} {
    # The estimate RAM is read by the derotator, to the east.
    set x [expr {$centre_mid + $gap}]
    set y [expr {$core_bottom + ($core_height - $height) / 2}]
    set orient MY
  } else {
    utl::error FLW 9301 "place_macros: no place planned for $name ([$master getName])"
  }

  # Keep a track pitch clear of the core edge, since place_macro may snap up.
  set y [expr {max($core_bottom + 0.048, min($y, $core_bottom + $core_height - $height - 0.048))}]
  dict set placement $name [list $x $y $orient]
}

if {[dict size $placement] != 6} {
  utl::error FLW 9302 "place_macros: found [dict size $placement] register files, expected 6"
}

# Place and fix
# place_macro snaps each macro to the track grid, so its M4 pins land on
# tracks whichever way it faces.
dict for {name spot} $placement {
  lassign $spot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM

  # The keep-out is a hard blockage as wide as the row cut that tapcell makes,
  # so that global placement leaves it empty as well.
  set box [$inst getBBox]
  set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
  utl::info FLW 9303 [format "place_macros: %s at (%.3f, %.3f) %s" $name $x $y $orient]
}
