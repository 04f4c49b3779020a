#==============================================================================
# check_floorplan.tcl  Placed or routed design held to floorplan targets
#==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set misses 0
set missed {}

proc figure {name value target ok} {
  global misses missed
  if {$ok} {
    set verdict ok
  } else {
    set verdict MISS
    incr misses
    lappend missed $name
  }
  puts [format "%-32s %-14s %-24s %s" $name $value $target $verdict]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# A database with signal wires has been routed.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "database [file tail $::env(DATABASE)], [expr {$routed ? "routed" : "not routed"}]"

# Flow settings, as make prints them
set settings {}
set file [open $::env(SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file

#==============================================================================
# Outline and utilization
#==============================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
figure aspect_ratio [format %.3f $aspect] "1.6 +- 0.02" [expr {abs($aspect - 1.6) <= 0.02}]

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
                  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margin_low  [tcl::mathfunc::min {*}$margins]
set margin_high [tcl::mathfunc::max {*}$margins]
figure die_margin_um [format "%.2f-%.2f" $margin_low $margin_high] "0.5 to 5 each side" \
  [expr {$margin_low >= 0.5 && $margin_high <= 5.0}]

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [expr {100 * [dict get $settings CORE_TARGET_UTILIZATION]}]
if {$routed} {
  # Repair and the clock tree add cells after placement, so the starting
  # utilization is only reported here.
  puts [format "%-32s %-14s %-24s %s" utilization_pct [format %.1f $utilization] "$target at placement" "not judged"]
} else {
  figure utilization_pct [format %.1f $utilization] "$target, -3 to +4" \
    [expr {$utilization >= $target - 3 && $utilization <= $target + 4}]
}

#==============================================================================
# Macros and keep-outs
#==============================================================================

figure macros [llength $macros] 6 [expr {[llength $macros] == 6}]

set orient_ok 1
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    set orient_ok 0
    puts "  [$inst getName] is [$inst getOrient]"
  }
}
figure macro_orientation [expr {$orient_ok ? "N/FN" : "other"}] "N or FN" $orient_ok

# Each keep-out is cut from the rows and covered by a hard blockage. Once
# the cells are legalized, none may have its centre inside one.
set legalized [expr {![regexp {/(1_|2_|3_[123]_)[^/]*$} $::env(DATABASE)]}]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set rows_inside 0
set uncovered   0
set intruders   0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set them [$row getBBox]
    if {[$them xMin] < $x1 && [$them xMax] > $x0 && [$them yMin] < $y1 && [$them yMax] > $y0} {
      incr rows_inside
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set them [$blockage getBBox]
    if {![$blockage isSoft] && [$them xMin] <= $x0 && [$them xMax] >= $x1 && [$them yMin] <= $y0 && [$them yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
    puts "  [$inst getName] has no blockage over its keep-out"
  }
  if {!$legalized} {
    continue
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set them [$other getBBox]
    set x [expr {([$them xMin] + [$them xMax]) / 2}]
    set y [expr {([$them yMin] + [$them yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
      if {$intruders <= 3} {
        puts "  [$other getName] inside the keep-out of [$inst getName]"
      }
    }
  }
}
set halo [format "%.2f x %.2f" [um $halo_x] [um $halo_y]]
figure keepout_um $halo "1.0 or more" [expr {[um $halo_x] >= 1.0 && [um $halo_y] >= 1.0}]
figure keepout_rows $rows_inside 0 [expr {$rows_inside == 0}]
figure keepout_blockages "[expr {[llength $macros] - $uncovered}] of [llength $macros]" "all" [expr {$uncovered == 0}]
if {$legalized} {
  figure keepout_cells $intruders 0 [expr {$intruders == 0}]
}

#==============================================================================
# Pins
#==============================================================================

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set lane_height [expr {[$core dy] / 32.0}]

# Bus lanes: each bit on its edge, inside its lane's slice, in bit order
foreach {bus width side} {eq_data 8 west fec_data 12 east} {
  set wrong 0
  set previous -1
  for {set bit 0} {$bit < 32 * $width} {incr bit} {
    set bterm [$block findBTerm "$bus\[$bit\]"]
    set y [pin_y $bterm]
    set lane [expr {$bit / $width}]
    set low  [expr {[$core yMin] + $lane * $lane_height}]
    set high [expr {$low + $lane_height}]
    if {[pin_side $bterm] ne $side || $y < $low || $y > $high || $y <= $previous} {
      incr wrong
      if {$wrong <= 3} {
        puts "  $bus\[$bit\] on the [pin_side $bterm] at [format %.3f [um $y]] um"
      }
    }
    set previous $y
  }
  figure "${bus}_lane_order" "$wrong wrong" "$side, lane 0 south" [expr {$wrong == 0}]
}

# Valid pins at the middle of their edge, within one lane
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach {name side} {eq_valid west fec_valid east} {
  set bterm [$block findBTerm $name]
  set offset [um [expr {[pin_y $bterm] - $middle}]]
  figure "${name}_side" "[pin_side $bterm] [format %+.2f $offset]" "$side middle" \
    [expr {[pin_side $bterm] eq $side && abs($offset) <= [um $lane_height]}]
}

# North pins, the clock at the centre
set north_names {clk ring_clk rst_n ring_rst_n ring_si ring_shift ring_capture ring_update ring_so test_mode scan_en}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend north_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set astray {}
foreach name $north_names {
  if {[pin_side [$block findBTerm $name]] ne "north"} {
    lappend astray $name
  }
}
figure north_pins "[llength $astray] astray" "all [llength $north_names] north" [expr {![llength $astray]}]

set box [[$block findBTerm clk] getBBox]
set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
figure clk_offset_um [format %+.2f $offset] "north centre +- 2" [expr {abs($offset) <= 2.0}]

#==============================================================================
# Layers
#==============================================================================

set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
figure routing_layers "$min_layer-$max_layer" "M2-M7" [expr {$min_layer eq "M2" && $max_layer eq "M7"}]

set top_signal 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set top_signal [expr {max($top_signal, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
figure signal_pin_top_layer M$top_signal "M7 or lower" [expr {$top_signal <= 7}]

foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set pin_layers {}
  set bterms {}
  if {$net ne "NULL"} {
    set bterms [$net getBTerms]
  }
  foreach bterm $bterms {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  figure "${net_name}_straps" [join [lsort [dict keys $layers]] ,] "M8 and M9 present" \
    [expr {[dict exists $layers M8] && [dict exists $layers M9]}]
  figure "${net_name}_pin_layers" [join [lsort [dict keys $pin_layers]] ,] "M9 only" \
    [expr {[dict keys $pin_layers] eq {M9}}]
}

# Routed signal wires, vias counted by their upper layer
if {$routed} {
  set decoder  [odb::dbWireDecoder]
  set top_wire 0
  set high     {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set levels {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
        } elseif {[set layer [$decoder getLayer]] ne "NULL"} {
          lappend levels [$layer getRoutingLevel]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend levels [[$via getTopLayer] getRoutingLevel]
        } else {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    if {[llength $levels]} {
      set net_top [tcl::mathfunc::max {*}$levels]
      set top_wire [expr {max($top_wire, $net_top)}]
      if {$net_top > 7} {
        lappend high "[$net getName] M$net_top"
      }
    }
  }
  figure signal_wire_top_layer M$top_wire "M7 or lower" [expr {$top_wire <= 7}]
  foreach line [lrange $high 0 4] {
    puts "  $line"
  }
}

#==============================================================================
# Scan chains
#==============================================================================

# Hold repair and port buffers can sit in a chain, so each step is followed
# through buffers and inverters from one QN to the next SI or scan output.
proc chain_step {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] && [dict size $seen] < 256} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Clock pins are followed back through gates, buffers and inverters to a port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chained   {}
set lengths   {}
set broken    0
set misplaced 0
for {set chain 0} {$chain < 17} {incr chain} {
  set domain [expr {$chain < 16 ? "clk" : "ring_clk"}]
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set done   0
  while {$net ne "NULL" && $length < 5000} {
    set found [chain_step $net]
    if {[llength $found] != 1} {
      puts "  chain $chain has [llength $found] successors after $length flops"
      break
    }
    lassign [lindex $found 0] kind next
    if {$kind eq "port"} {
      set done [expr {$next eq "scan_out\[$chain\]"}]
      if {!$done} {
        puts "  chain $chain ends at $next"
      }
      break
    }
    if {[dict exists $chained [$next getName]]} {
      puts "  chain $chain meets [$next getName] a second time"
      break
    }
    dict set chained [$next getName] $chain
    incr length
    set root [clock_root [[$next findITerm CLK] getNet]]
    if {$root ne $domain} {
      incr misplaced
      if {$misplaced <= 3} {
        puts "  [$next getName] in chain $chain is clocked from '$root'"
      }
    }
    set net [[$next findITerm QN] getNet]
  }
  if {!$done} {
    incr broken
    puts "  chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
set main_lengths [lrange $lengths 0 15]
set shortest [tcl::mathfunc::min {*}$main_lengths]
set longest  [tcl::mathfunc::max {*}$main_lengths]
figure scan_chains "[expr {17 - $broken}] whole" 17 [expr {$broken == 0}]
figure chain_lengths "$shortest-$longest" "main chains within 10%" [expr {$longest <= 1.1 * $shortest}]
figure ring_chain_length [lindex $lengths 16] "1 or more" [expr {[lindex $lengths 16] > 0}]
figure chain_domains "$misplaced astray" "0-15 clk, 16 ring_clk" [expr {$misplaced == 0}]

set synchronisers 0
set unchained 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set synchroniser [expr {[string match *_sync.stage_* $name] || [string match *_reset.stage_* $name]}]
  if {$synchroniser && [dict exists $chained $name]} {
    incr synchronisers
    puts "  synchroniser $name is in chain [dict get $chained $name]"
  } elseif {!$synchroniser && ![dict exists $chained $name]} {
    incr unchained
    if {$unchained <= 3} {
      puts "  $name is in no chain"
    }
  }
}
figure synchronisers_in_chains $synchronisers 0 [expr {$synchronisers == 0}]
figure flops_outside_chains $unchained 0 [expr {$unchained == 0}]

set summary "$misses misses"
if {$misses} {
  append summary " ([join $missed {, }])"
}
puts "check_floorplan: $summary"
exit [expr {$misses > 0}]
