#==============================================================================
# ir_sources.tcl  Bump feed points of the IR run from the layout
#==============================================================================

# DATABASE is read, and the [power.sources] table of CONFIG is written
# (MODE=write) or compared with the one the layout gives (MODE=check).

set config $::env(CONFIG)
set mode   $::env(MODE)
if {$mode ni {write check}} {
  error "ir_sources: MODE is write or check, not $mode"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

#==============================================================================
# Bump plan
#==============================================================================

# Flip-chip pads of 16 um, centres in um from the die's south-west corner.
# Each rail has two pads in each of four rows 28 um apart, and the rows are
# staggered by 43.2 um.
set pad_size 16.0
set bumps {
  VDD {{29.96 18} {116.36 18} {73.16 46} {159.56 46} {29.96 74} {116.36 74} {73.16 102} {159.56 102}}
  VSS {{70.46 18} {156.86 18} {27.26 46} {113.66 46} {70.46 74} {156.86 74} {27.26 102} {113.66 102}}
}

# Each strap under a pad is fed at four points 4 um apart along it.
set feed_offsets {-6 -2 2 6}

#==============================================================================
# M9 straps
#==============================================================================

# The M9 supply pins are the straps.
proc rail_straps {block net_name micron} {
  set straps {}
  foreach term [[$block findNet $net_name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        lappend straps [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}] \
                          [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
      }
    }
  }
  return [lsort -real -index 0 $straps]
}

set misses 0
set table {}
dict for {net_name centres} $bumps {
  set straps [rail_straps $block $net_name $micron]
  if {![llength $straps]} {
    error "ir_sources: no M9 pin on $net_name"
  }
  set rows {}
  foreach centre $centres {
    lassign $centre bump_x bump_y
    set fed 0
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      if {$x_min < $bump_x - $pad_size / 2 || $x_max > $bump_x + $pad_size / 2} {
        continue
      }
      incr fed
      foreach offset $feed_offsets {
        set y [expr {$bump_y + $offset}]
        if {$y < $y_min || $y > $y_max} {
          error "ir_sources: feed point $y um lies off the $net_name strap at [expr {($x_min + $x_max) / 2}] um"
        }
        lappend rows [format {["M9", %.2f, %.1f]} [expr {($x_min + $x_max) / 2}] $y]
      }
    }
    puts [format "ir_sources: %s pad at (%.2f, %.1f) covers %d straps" $net_name $bump_x $bump_y $fed]
    if {$fed < 2} {
      puts "ir_sources: MISS, the $net_name pad at ($bump_x, $bump_y) covers fewer than two straps"
      incr misses
    }
  }
  dict set table $net_name $rows
}

#==============================================================================
# Table
#==============================================================================

set lines [list "\[power.sources\]"]
dict for {net_name rows} $table {
  lappend lines "$net_name = \["
  for {set index 0} {$index < [llength $rows]} {incr index 4} {
    lappend lines "  [join [lrange $rows $index [expr {$index + 3}]] {, }],"
  }
  lappend lines "\]"
}
set generated [join $lines "\n"]

set begin_marker "# Begin of the table written by scripts/ir_sources.tcl (make ir-sources)"
set end_marker   "# End of the table written by scripts/ir_sources.tcl"
set file [open $config r]
set text [read $file]
close $file
set begin [string first $begin_marker $text]
set end   [string first $end_marker $text]
if {$begin < 0 || $end < $begin} {
  error "ir_sources: the markers of the generated table are missing from $config"
}
set body_start [expr {$begin + [string length $begin_marker] + 1}]
set committed [string trimright [string range $text $body_start [expr {$end - 1}]] "\n"]

if {$mode eq "write"} {
  set file [open $config w]
  puts -nonewline $file "[string range $text 0 [expr {$body_start - 1}]]$generated\n[string range $text $end end]"
  close $file
  puts "ir_sources: [llength [dict get $table VDD]] VDD and [llength [dict get $table VSS]] VSS points written to $config"
} elseif {$committed ne $generated} {
  set committed_lines [split $committed "\n"]
  set generated_lines [split $generated "\n"]
  foreach committed_line $committed_lines generated_line $generated_lines {
    if {$committed_line ne $generated_line} {
      puts "ir_sources: MISS, $config has '$committed_line' where the layout gives '$generated_line'"
      incr misses
    }
  }
}

puts "ir_sources: $misses misses"
