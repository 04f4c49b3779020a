#==============================================================================
# signal_on_m8.tcl  Deliberate test bug: a signal wire on M8
#==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# The wire of the eq_valid net is replaced by one segment on M8.
set net  [[$block findBTerm eq_valid] getNet]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set box [[$block findBTerm eq_valid] getBBox]
set x   [expr {[$box xMax] + 2000}]
set y   [expr {([$box yMin] + [$box yMax]) / 2}]

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 4000}] $y
$encoder end
puts "signal_on_m8: [$net getName] routed on M8"

write_db $::env(DATABASE)
