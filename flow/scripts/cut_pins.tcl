#==============================================================================
# cut_pins.tcl  Nets whose route is cut on a gcell line inside a pin
#==============================================================================

# The flow's detailed route can store a pin's wire in two pieces that end on
# a gcell line inside the pin. A later route that keeps the wires then finds
# the pin from the worker on one side of the line while every access point
# lies on the other, and stops with DRT-1231 (run full4). Each such net is
# listed in cut_nets, to be routed again from the start.

set cut_nets {}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "cut_pins: the database has no gcell grid"
}
set grid_lines {}
foreach x [$grid getGridX] {
  dict set grid_lines x$x 1
}
foreach y [$grid getGridY] {
  dict set grid_lines y$y 1
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend boxes [list [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint_ext] x y extension
    if {$extension != 0 || !([dict exists $grid_lines x$x] || [dict exists $grid_lines y$y])} {
      continue
    }
    foreach box $boxes {
      lassign $box pin x1 y1 x2 y2
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        utl::info FLW 9521 "cut_pins: $pin of [$net getName] cut at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
        dict set cut_nets [$net getName] $net
      }
    }
  }
}
utl::info FLW 9522 "cut_pins: [dict size $cut_nets] nets"
