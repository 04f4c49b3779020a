#==============================================================================
# power_ratios.tcl  Idle and half-load power against full load
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# TT judges the ratios, as the sign-off power figure is taken there. FF
# gives the same three figures for the chip's supply and thermal budget.
# The kit's second SIMPLE_RVT_FF library (250407) is left out, as sign-off
# leaves it out.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
if {$corner ni {TT FF}} {
  error "power_ratios: unknown corner $corner"
}
source $platform/liberty_suppressions.tcl
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]
foreach library [lsearch -all -inline -not -glob $libraries *_250407.*] {
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(DATABASE)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(FLOW_SDC)

# An empty SPEF is for a database before routing, and every figure is then
# marked as estimated from placement.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
  set note ""
} else {
  set ::env(PLATFORM_DIR) $platform
  source flow/scripts/wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED FROM PLACEMENT, not a sign-off figure"
  set note " (parasitics estimated)"
}
puts "power: corner $corner, parasitics $parasitics"

#==============================================================================
# Power of each run
#==============================================================================

# design_power gives internal, switching, leakage and total for the design,
# then for sequential, combinational, clock, macro and pad cells.
proc group_power {values group {kind total}} {
  set index [lsearch {total sequential combinational clock macro pad} $group]
  set column [lsearch {internal switching leakage total} $kind]
  return [expr {[lindex $values [expr {4 * $index + $column}]] * 1e3}]
}

# Clock network pins take their activity from the clock definitions, so the
# ring_clk edges that Verilator leaves out of its dump (it warns of a period
# of about 5 us) do not change the figures.
set scope cpr_activity/bench/dut
set cells_mw {}
set misses 0
puts [format "power: %-11s %10s %10s %10s %10s %10s %10s %10s %10s" run cells_mw dynamic_mw leakage_mw \
        clock_mw seq_mw comb_mw liberty_ram_mw dumped_pins]
foreach {run vcd} [list full $::env(FULL_VCD) half $::env(HALF_VCD) idle $::env(IDLE_VCD)] {
  read_vcd -scope $scope $vcd

  # A dump that misses its scope leaves the pins at default activity.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set counts [dict create vcd 0 unannotated 0]
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      dict set counts $origin $count
    }
  }
  set pins [expr {[dict get $counts vcd] + [dict get $counts unannotated]}]
  set dumped [expr {$pins ? 100.0 * [dict get $counts vcd] / $pins : 0.0}]

  set values [sta::design_power [sta::cmd_scene]]
  set macro [group_power $values macro]
  set cells [expr {[group_power $values total] - $macro - [group_power $values pad]}]
  set leakage [expr {[group_power $values total leakage] - [group_power $values macro leakage] \
                       - [group_power $values pad leakage]}]
  dict set cells_mw $run $cells
  puts [format "power: %-11s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %9.1f%%" $run $cells \
          [expr {$cells - $leakage}] $leakage [group_power $values clock] [group_power $values sequential] \
          [group_power $values combinational] $macro $dumped]
  if {$dumped < 95.0} {
    puts "power: POWER MISS, the $run dump gives the activity of only [format %.1f $dumped]% of the pins"
    incr misses
  }
}

#==============================================================================
# Ratios
#==============================================================================

# The ratios are judged at TT and only printed at FF.
puts [format "power: %-11s %10s %10s  %s" ratio measured limit verdict]
foreach {run limit} {idle 0.15 half 0.65} {
  set ratio [expr {[dict get $cells_mw $run] / [dict get $cells_mw full]}]
  if {$corner ne "TT"} {
    set verdict "not judged at $corner"
  } elseif {$ratio <= $limit} {
    set verdict ok
  } else {
    set verdict "POWER MISS"
    incr misses
  }
  puts [format "power: %-11s %10.3f %10.2f  %s" $run/full $ratio $limit $verdict]
}

# The register files' Liberty is the kit's placeholder, whose two clock pins
# draw about 6 mW a macro whenever the clock runs, idle or not. The
# liberty_ram_mw column is therefore no figure of the macros, and their share
# is the planning value at full load, apart from the cells. The planning
# values are typical, and at FF they are scaled with the square of the
# supply, 0.77 V against 0.7 V.
set ram_mw [expr {4 * 2.0 + 2 * 1.0}]
if {$corner eq "FF"} {
  set ram_mw [expr {$ram_mw * (0.77 / 0.7) ** 2}]
}
puts [format "power: register files %.1f mW at full load at %s, estimate from the planning values, not from Liberty" \
        $ram_mw $corner]
puts [format "power: instance at %s %.2f mW full, %.2f mW half, %.2f mW idle, register files at their estimate in each" \
        $corner [expr {[dict get $cells_mw full] + $ram_mw}] [expr {[dict get $cells_mw half] + $ram_mw}] \
        [expr {[dict get $cells_mw idle] + $ram_mw}]]

if {$misses == 0} {
  puts "POWER PASS$note"
} else {
  puts "POWER FAIL$note"
}
