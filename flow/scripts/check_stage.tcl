#==============================================================================
# check_stage.tcl  Stage database against constraints, macros and supplies
#==============================================================================

set stage    $::env(STAGE)
set database [dict get {
  synth        1_synth
  floorplan    2_floorplan
  global_place 3_3_place_gp
  place        3_place
  cts          4_cts
  route        5_route
  final        6_final
} $stage]
set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

#==============================================================================
# Views and database
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(RESULTS_DIR)/$database.odb

#==============================================================================
# Constraints
#==============================================================================

# Names that match nothing are reported by the reader and caught in the log.
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# The flow writes its own copy of the constraints at each stage. An exception
# that has lost its end points there covers every path from a clock.
set flow_sdc [dict get {
  synth        1_synth
  floorplan    2_floorplan
  global_place 2_floorplan
  place        3_place
  cts          4_cts
  route        5_route
  final        6_final
} $stage].sdc
set file [open $::env(RESULTS_DIR)/$flow_sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)} $line] &&
      [string match {*-from \[get_clocks*} $line] &&
      ![regexp -- {-to |-through } $line]} {
    fail "$flow_sdc holds an exception on a whole clock: $line"
  }
}

if {$stage eq "synth"} {
  puts "CHECK DONE: $stage, $failures failures"
  exit [expr {$failures > 0}]
}

#==============================================================================
# Macros
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] register files in the design, expected 6"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name has orientation [$inst getOrient], not N or FN"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

#==============================================================================
# Supplies
#==============================================================================

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$loose > 5} {
  fail "[expr {$loose - 5}] more supply pins have no net"
}

# Before detailed placement the cells stand off the rows, so only the grid
# and the macros are held to it.
set grid_options {}
if {$stage in {floorplan global_place}} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "$net grid: $message"
  }
}

puts "CHECK DONE: $stage, $failures failures"
exit [expr {$failures > 0}]
