#==============================================================================
# eco.tcl  Port skew and setup repair on the routed database
#==============================================================================
#
# ECO_INPUT names the stem read (database and SPEF), ECO_OUTPUT the stems
# written, ECO_NAME the stem of its reports, and ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN the margins in ps. After its route the ECO extracts the
# layout and times it again, as sign-off does.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set input   $results/$::env(ECO_INPUT)
set outputs $::env(ECO_OUTPUT)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set drc_report   $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt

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
proc ::read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}
read_parasitics $input.spef

# A net whose cell is resized loses its extracted parasitics and is timed
# without wire (EST-0027). Read again, the SPEF gives such a net back its
# wire, whose shape a resize keeps. In run full4 this turned +11.2 ps after
# sizing into -9.6 ps on u_cordic.g_stage[1].g_vector.x[20], and +35.8 ps
# into +2.7 ps on u_cordic.g_stage[3].g_vector.g_copy.x_copy. Nets that a
# buffer split or made stay without wire until the extraction after the
# route. The SPEF's names for pins that left a net are not errors here.
proc ::reannotate {} {
  suppress_message STA 1651
  read_parasitics $::input.spef
  unsuppress_message STA 1651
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
# A BUFx2 drove up to 20 of an input leaf's port registers in run full4,
# whose clock slew then read 77.3 ps at TT against the specification's
# 60 ps; a BUFx4 has about half its drive resistance.
set skew_margin 25.0
set skew_buffer BUFx4_ASAP7_75t_R

set early {}
foreach entry [clock_offsets $port_registers slow] {
  lassign $entry offset name
  if {$offset < -$skew_margin} {
    dict set early $name $offset
  } elseif {$offset > $skew_margin} {
    utl::warn FLW 9503 [format "eco: %s clocked %.1f ps late, not repaired" $name $offset]
  }
}
utl::info FLW 9504 "eco: [dict size $early] port registers more than $skew_margin ps early"

# Each leaf net gets one buffer that drives only its early port registers'
# clock pins, so the others on the net keep their arrival. A register still
# early after that gets another level, three at most. A buffer that would
# clock a register more than the margin late is taken out again.
set count 0
for {set level 0} {$level < 3} {incr level} {
  set leaves {}
  foreach entry [clock_offsets [dict keys $early] slow] {
    lassign $entry offset name
    if {$offset >= -$skew_margin} {
      continue
    }
    set pin [get_pins $name/CLK]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {![dict size $leaves]} {
    break
  }
  dict for {leaf pins} $leaves {
    # The tool appends a number to the names it is given.
    set buffer eco_skew_${count}_
    log_cmd insert_buffer -buffer_cell $skew_buffer -net $leaf -load_pins $pins \
      -buffer_name $buffer -net_name eco_skew_net_${count}_
    incr count
    set names   [lmap pin $pins { get_full_name [$pin instance] }]
    set offsets [clock_offsets $names slow]
    if {[lindex $offsets end 0] > $skew_margin} {
      set inserted [get_cells -quiet $buffer*]
      if {[llength $inserted] != 1} {
        error "eco: buffer $buffer not found once"
      }
      utl::warn FLW 9510 [format "eco: %s would clock %s %+.1f ps late, removed" \
        $leaf [lindex $offsets end 1] [lindex $offsets end 0]]
      remove_buffers $inserted
    }
  }
  utl::info FLW 9505 "eco: level $level, [dict size $leaves] leaf nets with early port registers"
}
report_offsets skewed $port_registers

#==============================================================================
# Setup and hold
#==============================================================================

# Sizing and threshold swaps go first, so that buffers are added only where
# they are not enough. Each repair is followed by a fresh reading of the
# SPEF (see reannotate), since without it a round with a margin of 40 ps
# read +39.8 ps here and -1.1 ps at sign-off (run full4).
for {set round 0} {$round < 2} {incr round} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -verbose
  reannotate
  report_slack sized
}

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

for {set round 0} {$round < 2} {incr round} {
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  reannotate
  report_slack buffered
}
# Hold read +10.3 ps here and -4.4 ps at sign-off in run full4, on a scan
# input behind a port register's skew buffer, whose new clock net had no
# wire here. Sizing now reads its nets' extraction again, and the margin
# stays at the flow's 10 ps.
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
reannotate

# repair_design builds a net's tree from its global route when the timing
# reads routed parasitics, and on a routed database those routes are
# rebuilt from the guides. In run full5 the route rebuilt for net10323, a
# placement buffer's net that the ECO had not changed, reached one of its
# five loads, and repair_design stopped on it with RSZ-0074. Placement
# estimates give every net a Steiner tree, so repair_design reads them, and
# the SPEF is read again after it.
log_cmd estimate_parasitics -placement
log_cmd repair_design -verbose
reannotate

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

# Nets whose route is cut on a gcell line inside a pin are routed again
# from the start, since the router can stop on such a pin (DRT-1231).
source $::env(FLOW_SCRIPTS)/cut_pins.tcl
set rerouted [dict merge $rerouted $cut_nets]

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
# waits for room on a shared machine. The memory that this process already
# holds counts as room, since a route that stopped keeps its own.
proc ::wait_for_memory {gigabytes} {
  while {1} {
    set file [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $file] -> available
    close $file
    set file [open /proc/self/status]
    regexp {VmRSS:\s+(\d+)} [read $file] -> resident
    close $file
    set available [expr {$available + $resident}]
    if {$available >= $gigabytes * 1024 * 1024} {
      return
    }
    utl::info FLW 9508 "eco: [expr {$available / 1048576}] GB free, waiting for $gigabytes"
    after 60000
  }
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. That net's wires are destroyed too and the route
# runs again, up to three times, since each stop in run full4 named a new
# pin. The error that the router throws carries only its code, so
# the pins are read from the router's messages, which are teed into a
# string while it runs.
# An ECO that changed nothing keeps its route.
set attempt 1
while {[dict size $rerouted]} {
  wait_for_memory 24
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route -output_drc $::drc_report \
      -verbose 1 {*}$route_args} message]
  set route_text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 5 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_text] {
    # The router prints the name as the database holds it, escapes and all.
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: pin $pin of DRT-1231 not found"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend stuck [$iterm getNet]
    }
  }
  if {![llength $stuck]} {
    error $message
  }
  if {$attempt <= 3} {
    utl::warn FLW 9509 "eco: DRT-1231 on [llength $stuck] nets, routed again"
    destroy_wires $stuck
  } else {
    # A fourth stop: every signal net loses its wires and keeps its guides.
    # Clock nets keep their wires, since routed again from guides alone
    # they broke the spacing to the rails (run full4).
    set signal_nets [lsearch -all -inline -not -regexp [lmap net [$block getNets] {
      expr {[$net getSigType] in {POWER GROUND CLOCK} ? "supply" : $net}
    }] {^supply$}]
    utl::warn FLW 9510 "eco: DRT-1231 again, all [llength $signal_nets] signal nets routed again"
    destroy_wires $signal_nets
  }
  incr attempt
}

# A route that ends with violations stops the round here, since the
# finish step would write a GDS from it without complaint.
proc ::route_violations {report} {
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}
if {[dict size $rerouted]} {
  set violations [route_violations $::drc_report]
  if {$violations} {
    error "eco: the detailed route left $violations violations ($::drc_report)"
  }
  utl::info FLW 9513 "eco: the detailed route left 0 violations"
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
foreach stem $outputs {
  write_db $results/$stem.odb
  write_sdc -no_timestamp $results/$stem.sdc
}

#==============================================================================
# Extraction
#==============================================================================

# The route is extracted as the final report does, and timed again. The
# extraction reorders the database's wires, and a database written after it
# lost wire extensions in run full4 (22,342 minimum-area and 16,622 via
# enclosure misses at sign-off, where the router had left 0), so it comes
# after the results are written.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/$::env(ECO_NAME).spef
log_cmd write_spef $spef
file delete $::env(DESIGN_NAME).totCap
read_parasitics $spef
report_slack routed
report_offsets routed $port_registers
