#==============================================================================
# stitch_scan.tcl  Scan chains stitched by location
#==============================================================================

set block [ord::get_db_block]

# Synchroniser flops stay out of the chains, because a chain that ends on a
# first stage would add a path into it that the crossings check rejects.
set synchroniser_patterns {*_sync.stage_* u_main_reset.stage_* u_ring_reset.stage_*}

proc clock_root {net} {
  # Follows a clock net back through clock gates and buffers to its port.
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

#==============================================================================
# Flops by domain
#==============================================================================

set main_flops {}
set ring_flops {}
set excluded   {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set synchroniser 0
  foreach pattern $synchroniser_patterns {
    if {[string match $pattern $name]} {
      set synchroniser 1
    }
  }
  if {$synchroniser} {
    lappend excluded $name
    continue
  }
  lassign [centre $inst] x y
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk      { lappend main_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default  { utl::error FLW 9401 "stitch_scan: $name has no clock from clk or ring_clk" }
  }
}

#==============================================================================
# Chain order
#==============================================================================

# Chains 0 to 15 each take one of sixteen strips of equal flop count, west to
# east. A chain runs south down the west half of its strip and back north up
# the east half, so that both ends lie near the north edge.
set chains {}
set main_flops [lsort -integer -index 1 $main_flops]
set count [llength $main_flops]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last  [expr {($chain + 1) * $count / 16 - 1}]
  set strip [lrange $main_flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up    [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  lappend chains [concat $down $up]
}

# Chain 16 holds the ring domain, in nearest-neighbour order from its pin.
set pin  [[$block findBTerm {scan_in[16]}] getBBox]
set here [list [$pin xMin] [$pin yMin]]
set ordered {}
while {[llength $ring_flops]} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $ring_flops {
    set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $ring_flops $best]
  lappend ordered $entry
  set here [lrange $entry 1 2]
  set ring_flops [lreplace $ring_flops $best $best]
}
lappend chains $ordered

#==============================================================================
# Stitching
#==============================================================================

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 17} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 9402 "stitch_scan: chain $chain is empty"
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $flops {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output low, and the last flop takes it over
  # through a port buffer placed at the pin, as every other output has.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $output connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin_box [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 5 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED

  set head [lindex $flops 0 0]
  set tail [lindex $flops end 0]
  puts $report "chain $chain [llength $flops] [$head getName] [$tail getName]"
  utl::info FLW 9403 "stitch_scan: chain $chain holds [llength $flops] flops"
}
foreach name [lsort $excluded] {
  puts $report "excluded $name"
}
close $report
utl::info FLW 9404 "stitch_scan: [llength $excluded] synchroniser flops left out of the chains"
