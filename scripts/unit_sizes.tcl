#==============================================================================
# unit_sizes.tcl  Standard cells and area of each design unit
#==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#==============================================================================
# Units by instance name
#==============================================================================

# Generate indexes are taken out of a name before it is matched, so that
# g_rotate_lane\[5\].u_phase.phase\[3\] is matched as g_rotate_lane.u_phase.phase.
# Rows are tried in order and the first pattern that matches takes the cell.
set units {
  clock_gates   "Clock gates"                   control    {*u_icg}
  clock_tree    "Clock tree"                    flow       {clkbuf_* clkload* delaybuf_* eco_skew_* eco_useful_*}
  hold          "Hold buffers"                  flow       {hold*}
  repair        "Repair and port buffers"       flow       {place* rebuffer* split* wire* load_slew* clone*
                                                            input* output* scan_out_buffer_*}
  input         "Input registers"               estimator  {in_data* in_valid*}
  sector        "Sector decoders"               estimator  {g_estimate_lane.u_sector.*}
  vector        "Vectors"                       estimator  {g_estimate_lane.u_vector.*}
  tree          "Tree"                          estimator  {u_tree.*}
  memories      "Delay line and RAM wrappers"   control    {u_delay_line.* u_est_ram.* u_window.u_sum_ram.*}
  window        "Window"                        estimator  {u_window.*}
  cordic        "CORDIC"                        estimator  {u_cordic.*}
  unwrap        "Unwrap"                        estimator  {u_unwrap.*}
  loop_nco      "Loop and NCO"                  loop       {u_loop.* u_nco.*}
  ramps         "Ramps"                         loop       {u_ramp.*}
  phase         "Derotator phase"               derotator  {g_rotate_lane.u_phase.* g_broadcast.* previous_used*}
  sincos        "Sine and cosine"               derotator  {g_rotate_lane.u_sincos.*}
  rotation      "Rotation"                      derotator  {g_rotate_lane.u_rotate.*}
  ring          "Ring and crossings"            control    {u_ring.* u_main_reset.* u_ring_reset.*}
  remainder     "Valid pipeline and glue"       remainder  {valid_pipe* g_valid.* cycle* age* port_odd*}
}

# Parts group the rows for the subtotals. The vectors and the tree share
# one part, because the vector table of a lane has no register of its own
# and is counted with the tree registers that it feeds.
set parts {
  estimator  "Input and phase estimator"
  loop       "Loop, NCO and ramps"
  derotator  "Derotator"
  control    "Ring, RAM control, clock gates"
  flow       "Clock tree and repair buffers"
  remainder  "Valid pipeline and glue"
}

set keys {}
foreach {key title part patterns} $units {
  lappend keys $key
  dict set titles $key $title
  dict set part_of $key $part
  dict set cells $key 0
  dict set registers $key 0
  dict set unnamed $key 0
  dict set area $key 0.0
}

proc unit_of {name} {
  global units
  regsub -all {\\?\[[0-9]+\\?\]} $name {} bare
  foreach {key title part patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $bare]} {
        return $key
      }
    }
  }
  return ""
}

#==============================================================================
# Standard cells
#==============================================================================

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells 0
set physical_area  0.0
set macro_cells    0
set macro_area     0.0
set unmatched      {}
set open_cells     {}

# Combinational cells from synthesis have bare numbers for names
# (_012345_). They are left for the load pass below.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_cells
    set macro_area [expr {$macro_area + $size}]
    dict set fixed $inst [unit_of $name]
    continue
  }
  if {[$master getType] in $physical_types} {
    incr physical_cells
    set physical_area [expr {$physical_area + $size}]
    continue
  }
  set cell_size($inst) $size
  set register($inst)  [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
  if {[regexp {^_[0-9]+_$} $name]} {
    lappend open_cells $inst
    continue
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    lappend unmatched $name
    continue
  }
  dict set fixed $inst $unit
  if {$unit in {hold repair}} {
    lappend open_cells $inst
  }
}

#==============================================================================
# Unnamed cells by their loads
#==============================================================================

# An unnamed cell is counted with the unit of the cells that it drives,
# and a cell that drives several units with the one that holds most of its
# load pins (ties go to the earlier row). Hold and repair buffers keep
# their own rows but pass their loads' unit back to their drivers, so that
# a buffer does not hide the logic behind it. A load on a port counts for
# the remainder. Scan inputs are no loads here, because the chains are
# stitched by location and would pull logic into a neighbouring unit.
foreach inst $open_cells {
  set loads($inst)   {}
  set waiting($inst) 0
}
foreach inst $open_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} {
        continue
      }
      set load_inst [$load getInst]
      if {[info exists loads($load_inst)]} {
        lappend loads($inst) cell $load_inst
        lappend drivers($load_inst) $inst
        incr waiting($inst)
      } elseif {[dict exists $fixed $load_inst]} {
        lappend loads($inst) unit [dict get $fixed $load_inst]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads($inst) unit remainder
    }
  }
}

set ready {}
foreach inst $open_cells {
  if {$waiting($inst) == 0} {
    lappend ready $inst
  }
}

set resolved 0
set unloaded {}
set scan_only {hold 0 repair 0}
while {[llength $ready]} {
  set next {}
  foreach inst $ready {
    set votes {}
    foreach {kind value} $loads($inst) {
      if {$kind eq "cell"} {
        if {$load_unit($value) ne ""} {
          dict incr votes $load_unit($value)
        }
      } else {
        dict incr votes $value
      }
    }
    set best ""
    foreach key $keys {
      if {[dict exists $votes $key] && ($best eq "" || [dict get $votes $key] > [dict get $votes $best])} {
        set best $key
      }
    }
    if {$best eq "" && [dict exists $fixed $inst]} {
      dict incr scan_only [dict get $fixed $inst]
    } elseif {$best eq ""} {
      lappend unloaded [$inst getName]
    }
    set load_unit($inst) $best
    incr resolved
    if {[info exists drivers($inst)]} {
      foreach driver $drivers($inst) {
        if {[incr waiting($driver) -1] == 0} {
          lappend next $driver
        }
      }
    }
  }
  set ready $next
}

# A loop of unnamed cells would never become ready.
set looped [expr {[llength $open_cells] - $resolved}]

# A buffer that feeds only scan inputs passes no unit back, and an unnamed
# cell that drives no logic at all is counted in the remainder.
foreach inst $open_cells {
  if {![dict exists $fixed $inst] && [info exists load_unit($inst)]} {
    set unit [expr {$load_unit($inst) eq "" ? "remainder" : $load_unit($inst)}]
    dict set fixed $inst $unit
    dict incr unnamed $unit
  }
}

#==============================================================================
# Table
#==============================================================================

foreach inst [array names cell_size] {
  if {![dict exists $fixed $inst]} {
    continue
  }
  set unit [dict get $fixed $inst]
  dict incr cells $unit
  dict incr registers $unit $register($inst)
  dict set area $unit [expr {[dict get $area $unit] + $cell_size($inst)}]
}

set total_cells 0
set total_area  0.0
foreach key $keys {
  incr total_cells [dict get $cells $key]
  set total_area [expr {$total_area + [dict get $area $key]}]
}

proc row {title cells area args} {
  puts [string trimright [format "%-32s %8d %10.1f %9s %9s %7s" $title $cells $area {*}$args]]
}

# Units under their parts, each part closed by its subtotal
puts [format "%-32s %8s %10s %9s %9s %7s" unit cells area_um2 registers by_load share]
dict for {part part_title} $parts {
  set part_cells 0
  set part_area  0.0
  foreach key $keys {
    if {[dict get $part_of $key] ne $part} {
      continue
    }
    set count [dict get $cells $key]
    row [dict get $titles $key] $count [dict get $area $key] [dict get $registers $key] \
      [dict get $unnamed $key] [format "%.1f%%" [expr {100.0 * $count / max(1, $total_cells)}]]
    incr part_cells $count
    set part_area [expr {$part_area + [dict get $area $key]}]
  }
  row "  $part_title" $part_cells $part_area "" "" [format "%.1f%%" [expr {100.0 * $part_cells / max(1, $total_cells)}]]
}
row "Standard cells" $total_cells $total_area "" "" ""
row "Taps, fill and decaps" $physical_cells $physical_area "" "" ""
row "Register files" $macro_cells $macro_area "" "" ""
puts "unit_sizes: taps, fill, decaps and register files are not counted as standard cells"
puts "unit_sizes: [dict get $scan_only hold] hold buffers and [dict get $scan_only repair] repair buffers drive scan inputs only"

#==============================================================================
# Checks
#==============================================================================

# The reference count is the tool's own cell report less macros, fill and
# taps, which is the standard-cell figure that sign-off gives.
sta::redirect_string_begin
report_cell_usage
set usage [sta::redirect_string_end]

set classes {}
foreach line [split $usage "\n"] {
  if {[regexp {^\s+(\S.*?)\s+([0-9]+)\s+([0-9.]+)\s*$} $line -> class count size]} {
    dict set classes $class [list $count $size]
  }
}

set misses {}
foreach class {Total Macro {Fill cell} {Tap cell}} {
  if {![dict exists $classes $class]} {
    lappend misses "report_cell_usage gives no $class line"
  }
}
if {![llength $misses]} {
  lassign [dict get $classes Total] expected_cells expected_area
  foreach class {Macro {Fill cell} {Tap cell}} {
    lassign [dict get $classes $class] count size
    incr expected_cells -$count
    set expected_area [expr {$expected_area - $size}]
  }
  puts [format "%-32s %8d %10.1f" "Standard cells, cell report" $expected_cells $expected_area]
  if {$total_cells != $expected_cells} {
    lappend misses "the rows hold $total_cells cells, the cell report $expected_cells"
  }
  if {abs($total_area - $expected_area) > 0.05} {
    lappend misses [format "the rows hold %.2f um2, the cell report %.2f um2" $total_area $expected_area]
  }
}

if {[info exists ::env(CELLS)] && $::env(CELLS) ne "" && $total_cells != $::env(CELLS)} {
  lappend misses "the rows hold $total_cells cells, against $::env(CELLS) given in CELLS"
}
if {[llength $unmatched]} {
  lappend misses "[llength $unmatched] cells match no unit, for example [lindex $unmatched 0]"
}
if {$looped} {
  lappend misses "$looped unnamed cells lie on a loop and were not given a unit"
}
if {[llength $unloaded]} {
  puts "unit_sizes: [llength $unloaded] unnamed cells drive no logic and are counted in the remainder"
}

foreach miss $misses {
  puts "unit_sizes: MISS $miss"
}
puts "unit_sizes: [llength $misses] misses"
if {[llength $misses]} {
  exit 1
}
