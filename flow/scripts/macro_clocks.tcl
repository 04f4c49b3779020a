#==============================================================================
# macro_clocks.tcl  Register file clock pins hung on the register tree
#==============================================================================

# Each clock pin joins the nearest net of the ungated tree that feeds clock
# gates, so the register files are clocked a gate delay and a leaf subtree
# ahead of the flops. That early edge covers the register files' 50 ps of
# hold at their inputs and gives their read paths the same time back.
set block [ord::get_db_block]

proc ::behind_gate {inst} {
  while {1} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
}

proc ::drives_gates {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {![::drives_gates $net] || [::behind_gate $inst]} {
    continue
  }
  lappend leaves [list $net {*}[$inst getLocation]]
}

if {![llength $leaves]} {
  utl::error FLW 9311 "macro_clocks: no ungated tree net feeds a clock gate"
}

foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 9312 "macro_clocks: $inst_name/$pin_name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}
