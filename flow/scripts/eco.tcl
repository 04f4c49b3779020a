#==============================================================================
# eco.tcl  Port skew and setup repair on the routed database
#==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set input   $results/$::env(ECO_INPUT)

#==============================================================================
# Views, database and parasitics
#==============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input.odb

set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# The kit has one set of extraction rules, so both corners read one SPEF
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $input.spef
}

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc ::report_slack {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
      set slack [get_property [lindex $paths 0] slack]
      set misses [llength [find_timing_paths -path_delay $side -scenes $corner \
        -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
      utl::info FLW 9501 [format "eco: %-7s %-4s %3s slack %7.1f ps, %d endpoints below 0" \
        $label $corner $side $slack $misses]
    }
  }
  report_tns
}

report_slack before

#==============================================================================
# Port registers
#==============================================================================

# Sign-off holds every register on a path from the equalizer inputs or to
# the FEC outputs to the mean clock arrival of all the clock's registers.
# Clock gates are not counted.
set port_registers {}
foreach pin [get_fanout -from [get_ports {eq_valid eq_data[*]}] -flat -endpoints_only] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [get_ports {fec_valid fec_data[*]}] -flat -startpoints_only] {
  if {[$pin instance] ne "NULL"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
set port_registers [lmap name [dict keys $port_registers] {
  if {[string match ICG* [get_property [get_cells $name] ref_name]]} continue
  set name
}]

# Offset in ps of each port register's clock arrival from the mean, midway
# between its early and late arrival, as the SDC's port budgets count it
proc ::clock_offsets {registers corner} {
  set mean    [mean_clock_arrival clk $corner]
  set offsets {}
  foreach name $registers {
    set vertex [lindex [[get_pins $name/CLK] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    lappend offsets [list [expr {[sta::time_sta_ui $arrival] - $mean}] $name]
  }
  return [lsort -real -index 0 $offsets]
}

proc ::report_offsets {label registers} {
  foreach corner $::env(CORNERS) {
    set offsets [clock_offsets $registers $corner]
    utl::info FLW 9502 [format "eco: %-7s %-4s %d port registers, from %+.1f (%s) to %+.1f ps (%s)" \
      $label $corner [llength $offsets] {*}[lindex $offsets 0] {*}[lindex $offsets end]]
  }
}

report_offsets before $port_registers

#==============================================================================
# Incremental edit
#==============================================================================

log_cmd remove_fillers
log_cmd global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

#==============================================================================
# Port skew
#==============================================================================

# The margin leaves 20 ps of the specification's 44.45 ps for the new
# extraction and for the mean moving with the repairs.
set skew_margin 25.0
set skew_buffer BUFx2_ASAP7_75t_R

set early  {}
set behind {}
foreach entry [clock_offsets $port_registers slow] {
  lassign $entry offset name
  if {$offset < 0} {
    dict set behind $name $offset
  }
  if {$offset < -$skew_margin} {
    dict set early $name $offset
  } elseif {$offset > $skew_margin} {
    utl::warn FLW 9503 [format "eco: %s clocked %.1f ps late, not repaired" $name $offset]
  }
}
utl::info FLW 9504 "eco: [dict size $early] port registers more than $skew_margin ps early"

# Registers and register files below a clock net, through the buffers,
# inverters and gates of the tree. The tree builder's dummy loads drive
# nothing and are passed over. The database escapes the brackets in flat
# names and the timer does not, so the names are returned as the timer gives
# them.
proc ::tree_cell {inst} {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

proc ::clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst    [$iterm getInst]
    set outputs [lmap output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      $output getNet
    }]
    if {![llength $outputs]} {
      continue
    }
    if {![tree_cell $inst]} {
      lappend sinks [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach output $outputs {
      lappend sinks {*}[clock_sinks $output]
    }
  }
  return $sinks
}

proc ::clock_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
    return NULL
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each early register's leaf net is followed up the tree for as long as
# every register below is a port register clocked ahead of the mean. The
# delay goes on the highest such net, so that registers that share a
# subtree keep their skew among themselves.
set delayed  {}
set blockers {}
dict for {name offset} $early {
  set net [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]
  while {1} {
    set upper [clock_input $net]
    if {$upper eq "NULL"} {
      break
    }
    set key [$upper getName]
    if {![dict exists $blockers $key]} {
      dict set blockers $key ""
      foreach sink [clock_sinks $upper] {
        if {![dict exists $behind $sink]} {
          dict set blockers $key $sink
          break
        }
      }
    }
    if {[dict get $blockers $key] ne ""} {
      dict set delayed [$net getName] [dict get $blockers $key]
      break
    }
    set net $upper
  }
  if {![dict exists $delayed [$net getName]]} {
    dict set delayed [$net getName] "the root"
  }
}

# Buffers are chained on each net until its earliest register is inside the
# margin, three at most.
set count 0
dict for {name blocker} $delayed {
  set sinks [lmap sink [clock_sinks [$block findNet $name]] {
    if {![dict exists $behind $sink]} continue
    set sink
  }]
  for {set chain 0} {$chain < 3} {incr chain} {
    set first [lindex [clock_offsets $sinks slow] 0 0]
    if {$first >= -$skew_margin} {
      break
    }
    set driver [[$block findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    log_cmd insert_buffer -buffer_cell $skew_buffer -net [string map {\\ {}} $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_skew_$count -net_name eco_skew_net_$count
    incr count
  }
  set offsets [clock_offsets $sinks slow]
  utl::info FLW 9505 [format "eco: %s (above it %s), %d registers, %d buffers, now from %+.1f to %+.1f ps" \
    $name $blocker [llength $sinks] $chain [lindex $offsets 0 0] [lindex $offsets end 0]]
  if {[lindex $offsets end 0] > $skew_margin} {
    utl::warn FLW 9510 "eco: $name is now clocked late"
  }
}

report_offsets skewed $port_registers

#==============================================================================
# Setup and hold
#==============================================================================

# Sizing and threshold swaps go first, so that buffers are added only where
# they are not enough. A changed net loses its extracted parasitics and is
# timed without wire (EST-0027), which reads optimistic: a round with a
# margin of 15 ps read +8.4 ps here and -21.0 ps at sign-off. Setup is
# therefore repaired to a margin of 40 ps.
set setup_margin 40
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -verbose

# Sizing leaves the deepest CORDIC paths short. The capture registers of
# paths still inside the margin get a later clock, one buffer on their leaf
# net for those of them that have twice the delay to spare on their own
# paths and launch none of the short ones. Hold at their inputs is repaired
# below.
set useful_buffer BUFx2_ASAP7_75t_R
set useful_delay  25

set capture {}
set launch  {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set end   [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[$end instance] ne "NULL"} {
    dict set capture [get_full_name [$end instance]] [get_property $path slack]
  }
  if {[$start instance] ne "NULL"} {
    dict set launch [get_full_name [$start instance]] 1
  }
}

set delayed {}
dict for {name slack} $capture {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq "" || [dict exists $launch $name]} {
    continue
  }
  set paths [find_timing_paths -path_delay max -scenes slow -from $clock_pin -sort_by_slack]
  set spare [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  if {$spare < 2 * $useful_delay} {
    utl::info FLW 9511 [format "eco: %s captures at %.1f ps, %.1f ps to spare, kept" $name $slack $spare]
    continue
  }
  dict lappend delayed [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  utl::info FLW 9512 [format "eco: %s captures at %.1f ps, %.1f ps to spare, delayed" $name $slack $spare]
}

dict for {leaf pins} $delayed {
  log_cmd insert_buffer -buffer_cell $useful_buffer -net $leaf -load_pins $pins \
    -buffer_name eco_useful_$count -net_name eco_useful_net_$count
  incr count
}
report_slack useful

log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
log_cmd repair_design -verbose

report_slack repaired
report_offsets repaired $port_registers

#==============================================================================
# Legalization
#==============================================================================

# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 9506 "eco: [llength $changed] new or resized cells"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

#==============================================================================
# Routing
#==============================================================================

# Every net on a changed cell, and every net whose pins changed, loses its
# wires and is routed again.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $rerouted $name]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
    dict set rerouted $name $net
  }
}

proc ::destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires [dict values $rerouted]
utl::info FLW 9507 "eco: [dict size $rerouted] nets routed again"

log_cmd global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Detailed routing needs about as much memory as the full route did, so it
# waits for room on a shared machine.
proc ::wait_for_memory {gigabytes} {
  while {1} {
    set file [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $file] -> available
    close $file
    if {$available >= $gigabytes * 1024 * 1024} {
      return
    }
    utl::info FLW 9508 "eco: [expr {$available / 1048576}] GB free, waiting for $gigabytes"
    after 60000
  }
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net's wires are destroyed too and the route
# runs again.
set attempt 1
while {1} {
  wait_for_memory 24
  if {![catch {log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt \
      -verbose 1 {*}$route_args} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set iterm [$block findITerm [string trim $word "(),."]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stuck [$iterm getNet]
    }
  }
  if {![llength $stuck]} {
    error $message
  }
  utl::warn FLW 9509 "eco: DRT-1231 on [llength $stuck] nets, routed again"
  destroy_wires $stuck
  incr attempt
}

#==============================================================================
# Fill and supplies
#==============================================================================

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect


#==============================================================================
# Results
#==============================================================================

# The stock finish step copies 5_route.odb to 6_1_fill.odb, so both are
# written.
foreach stem {5_route 6_1_fill} {
  write_db $results/$stem.odb
  write_sdc -no_timestamp $results/$stem.sdc
}
