#==============================================================================
# place_pins.tcl  Port placement by lane and edge
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {[$die xMax] / double($dbu)}]
set die_height  [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set lanes       32
set lane_height [expr {$core_height / $lanes}]

# West and east buses
# Lane n of each bus sits at the height of lane n of the datapath, lane 0 at
# the south, with its bits in order from the south edge of the slice.
proc place_lane_bus {bus width x} {
  upvar lanes lanes lane_height lane_height core_bottom core_bottom
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set y [expr {$core_bottom + ($lane + ($bit + 0.5) / $width) * $lane_height}]
      place_pin -pin_name "$bus\[[expr {$lane * $width + $bit}]\]" -layer M4 \
        -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    }
  }
}

set middle [expr {$core_bottom + $core_height / 2}]

place_lane_bus eq_data 8 0
place_pin -pin_name eq_valid -layer M4 -location [list 0 $middle] \
  -pin_size {0.192 0.024} -force_to_die_boundary

place_lane_bus fec_data 12 $die_width
place_pin -pin_name fec_valid -layer M4 -location [list $die_width $middle] \
  -pin_size {0.192 0.024} -force_to_die_boundary

# North edge
# Scan chain c covers one sixteenth of the width, so its two pins sit above
# its own strip. The clock enters at the centre, and the ring, resets and
# test controls gather beside it over the ring logic.
set north {}
for {set chain 0} {$chain < 16} {incr chain} {
  set strip [expr {($chain + 0.5) * $die_width / 16}]
  lappend north [list "scan_in\[$chain\]"  [expr {$strip - 1.0}]]
  lappend north [list "scan_out\[$chain\]" [expr {$strip + 1.0}]]
}

set centre [expr {$die_width / 2}]
set step   1.2
lappend north [list clk $centre]
set offset 1
foreach name {ring_clk ring_rst_n ring_si ring_shift ring_capture ring_update ring_so scan_in\[16\] scan_out\[16\]} {
  lappend north [list $name [expr {$centre - $offset * $step}]]
  incr offset
}
set offset 1
foreach name {rst_n test_mode scan_en} {
  lappend north [list $name [expr {$centre + $offset * $step}]]
  incr offset
}

# North pins keep at least half a micron apart, pushed east where needed.
set spacing 0.5
set last -1.0
foreach entry [lsort -real -index 1 $north] {
  lassign $entry name x
  if {$x < $last + $spacing} {
    set x [expr {$last + $spacing}]
  }
  set last $x
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

# Every port is placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 9101 "place_pins: ports left unplaced: [lrange $missing 0 9]"
}
