#==============================================================================
# check_netlist.tcl  Final netlist held to the Vt and gating targets
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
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

#==============================================================================
# Vt mix
#==============================================================================

# Taps, fill and decaps are left out. The filler picks them from all three
# flavours to close gaps, so their number follows free area, not logic.
set flavours {L 0 R 0 SL 0}
set physical 0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL] + [llength $unknown]}]
puts [format "%-32s %d LVT, %d RVT, %d SLVT; %d physical cells left out" standard_cells \
        [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $physical]
figure cells_without_flavour [llength $unknown] 0 [expr {![llength $unknown]}]
foreach name [lrange [lsort -unique $unknown] 0 4] {
  puts "  $name"
}

set slvt_share [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 100.0}]
figure slvt_share_pct [format %.1f $slvt_share] "32 or less" [expr {$cells > 0 && $slvt_share <= 32.0}]

#==============================================================================
# Clock gating
#==============================================================================

# Each clock net is followed back through buffers and inverters to the gate
# or port that drives it. A gate whose enable is tied high gates nothing.
set sources {}

proc clock_source {net} {
  global sources
  set start $net
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $sources $net]} {
      set found [dict get $sources $net]
      break
    }
    lappend path $net
    if {[llength [$net getBTerms]]} {
      set found [list port [[lindex [$net getBTerms] 0] getName]]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set found [list undriven [$net getName]]
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [[$inst findITerm ENA] getNet]
      set tied 0
      if {$enable ne "NULL"} {
        foreach iterm [$enable getITerms] {
          if {[[[$iterm getInst] getMaster] getType] eq "CORE_TIEHIGH"} {
            set tied 1
          }
        }
      }
      set found [list [expr {$tied ? "tied_gate" : "gate"}] [$inst getName]]
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![regexp {^(BUF|INV|HB)} $master] || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      set found [list cell "[$inst getName] ($master)"]
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {![info exists found]} {
    set found [list deep [$start getName]]
  }
  foreach visited $path {
    dict set sources $visited $found
  }
  return $found
}

set flops 0
set gated 0
set kinds {}
set ungated {}
set strange {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    set source [list unclocked [$inst getName]]
  } else {
    set source [clock_source [$clock getNet]]
  }
  set kind [lindex $source 0]
  dict incr kinds $kind
  switch -- $kind {
    gate {
      incr gated
    }
    port - tied_gate {
      set group [regsub {\$_\w+$} [$inst getName] ""]
      set group [regsub -all {\\?\[\d+\\?\]} $group {[*]}]
      dict incr ungated "$group ([lindex $source 1])"
    }
    default {
      lappend strange "[$inst getName]: [lindex $source 0] [lindex $source 1]"
    }
  }
}

set summary {}
foreach kind [lsort [dict keys $kinds]] {
  lappend summary "[dict get $kinds $kind] $kind"
}
puts [format "%-32s %s" clock_sources [join $summary ", "]]
figure unresolved_clock_pins [llength $strange] 0 [expr {![llength $strange]}]
foreach line [lrange $strange 0 4] {
  puts "  $line"
}

set gated_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
figure gated_flops_pct [format %.1f $gated_share] "90 or more" [expr {$flops > 0 && $gated_share >= 90.0}]

# Largest ungated groups, to show where the rest sit
set groups {}
dict for {group count} $ungated {
  lappend groups [list $count $group]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $groups] 0 11] {
  puts [format "  %6d ungated  %s" {*}$entry]
}

set summary "$misses misses"
if {$misses} {
  append summary " ([join $missed {, }])"
}
puts "check_netlist: $summary"
exit [expr {$misses > 0}]
