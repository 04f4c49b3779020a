#==============================================================================
# read_paths.tcl  Worst setup paths of a signed-off run
#==============================================================================

# SIGNOFF_RUN is the folder that `signoff run` wrote (its final/ holds the
# database, parasitics and Liberty copies), PATHS_OUT the folder written, and
# PATHS_CORNER the corner (SS by default). One corner is read per session, as
# in sign-off.
set run    $::env(SIGNOFF_RUN)
set output $::env(PATHS_OUT)
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set count  [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
set root   [file normalize [file dirname [info script]]/..]

set database   $run/final/layout/final.odb
set parasitics $run/final/parasitics/$corner.spef
foreach file [list $database $parasitics] {
  if {![file readable $file]} {
    error "read_paths: cannot read $file"
  }
}
file mkdir $output

#==============================================================================
# Design at one corner
#==============================================================================

# The sequential views are sign-off's own copies, which differ from the kit's
# in the clock gates' conditions.
set kit      /opt/orfs/flow/platforms/asap7/lib/NLDM
set copies   $run/final/liberty$kit
set stamps   {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  dict for {group stamp} $stamps {
    set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
    if {$group eq "SEQ"} {
      read_liberty $copies/$name
    } else {
      read_liberty $kit/$name.gz
    }
  }
}
read_liberty $kit/fakeregfile_64x64.lib
read_liberty $kit/fakeregfile_32x46.lib
read_db $database
read_spef $parasitics

set role [dict get {SS slow FF fast TT typical} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
cd $root
source flow/constraints/outwash_cpr.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The constraints ask for clock arrivals, after which a net keeps its
# reduced model until the parasitics are read again.
read_spef $parasitics
puts [format "read_paths: %s, worst setup %.2f ps" $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]

set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -path_group clk -slack_max 50] { get_property $path slack }]
set line "read_paths: clk endpoints under"
foreach limit {10 20 25 30 50} {
  append line " $limit ps [llength [lmap slack $slacks { expr {$slack < $limit ? 1 : [continue]} }]],"
}
puts [string trimright $line ,]

#==============================================================================
# Helpers
#==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc apart {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Late or early arrival of the rising clk edge at a pin, in seconds.
proc clock_at {pin side} {
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq "clk"} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::$side {*}$times
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

#==============================================================================
# Worst paths
#==============================================================================

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -path_group clk \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $output/paths.rpt

set sum_ram [centre [$block findInst u_window.u_sum_ram.u_regfile]]
set table [open $output/paths.tsv w]
puts $table [join {rank slack end start launch_clock capture_clock skew launch_gate capture_gate capture_leaf
  clock_buffers levels hold_buffers hold_ps repair_buffers repair_ps logic_ps wire_ps data_ps net_um apart_um
  start_to_sum_ram_um end_to_sum_ram_um cells} \t]

set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -path_group clk] {
  incr rank
  set end_pin    [get_property $path endpoint]
  set start_pin  [get_property $path startpoint]
  set end_inst   [expr {[$end_pin is_top_level_port] ? "" : [$end_pin instance]}]
  set start_inst [expr {[$start_pin is_top_level_port] ? "" : [$start_pin instance]}]

  # Clocks, late at the launch and early at the capture
  set capture_pin   [expr {$end_inst eq "" ? "" : [get_pins -quiet [get_full_name $end_inst]/CLK]}]
  set launch_pin    [expr {$start_inst eq "" ? "" : [get_pins -quiet [get_full_name $start_inst]/CLK]}]
  set capture_clock [expr {$capture_pin eq "" ? "" : [clock_at $capture_pin min]}]
  set launch_clock  [expr {$launch_pin eq "" ? "" : [clock_at $launch_pin max]}]
  set skew -
  if {$capture_clock ne "" && $launch_clock ne ""} {
    set skew [ps [expr {$capture_clock - $launch_clock}]]
  }

  set gates {}
  set clock_buffers {}
  foreach side {launch capture} pins [list [[$path path] pins] [[$path target_clk_path] pins]] {
    set gate -
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$gate eq "-" && [string match *u_icg/GCLK $name]} {
        set gate [get_full_name [$pin instance]]
      }
      if {[regexp {^(eco_\w+)/Y$} $name -> buffer]} {
        lappend clock_buffers $side:$buffer
      }
    }
    lappend gates $gate
  }
  set leaf -
  if {$capture_pin ne ""} {
    set driver [[[[sta::sta_to_db_inst $end_inst] findITerm CLK] getNet] getFirstOutput]
    set leaf [[$driver getInst] getName]
  }

  # Data path, cell by cell
  set levels 0
  set hold_buffers 0
  set repair_buffers 0
  set hold_time 0.0
  set repair_time 0.0
  set logic_time 0.0
  set wire_time 0.0
  set input_time ""
  set output_time ""
  set cells {}
  set nets {}
  set points [get_property $path points]
  foreach point $points {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "output"} {
      if {![$pin is_top_level_port] && [$pin instance] ne $start_inst} {
        set inst  [get_full_name [$pin instance]]
        set delay [expr {$time - $input_time}]
        incr levels
        if {[string match hold* $inst]} {
          incr hold_buffers
          set hold_time [expr {$hold_time + $delay}]
        } elseif {[regexp {^(place|rebuffer|split|wire|eco_)} $inst]} {
          incr repair_buffers
          set repair_time [expr {$repair_time + $delay}]
        } else {
          set logic_time [expr {$logic_time + $delay}]
        }
        lappend cells [string map {_ASAP7_75t_ _} [get_property [$pin instance] ref_name]]
      }
      set output_time $time
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    } else {
      set input_time $time
      if {$output_time ne ""} {
        set wire_time [expr {$wire_time + $time - $output_time}]
      }
    }
  }
  set data_time [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set wire_length 0.0
  foreach net $nets {
    set wire_length [expr {$wire_length + [half_perimeter $net]}]
  }

  # Places
  if {$end_inst eq ""} {
    set end_place [centre [$block findBTerm [get_full_name $end_pin]]]
  } else {
    set end_place [centre [sta::sta_to_db_inst $end_inst]]
  }
  set start_place [expr {$start_inst eq "" ? $end_place : [centre [sta::sta_to_db_inst $start_inst]]}]
  set summary {}
  foreach master [lsort -unique $cells] {
    lappend summary [llength [lsearch -all $cells $master]]x$master
  }

  puts $table [join [list $rank [format %.1f [get_property $path slack]] [get_full_name $end_pin] [get_full_name $start_pin] \
    [expr {$launch_clock eq "" ? "-" : [ps $launch_clock]}] [expr {$capture_clock eq "" ? "-" : [ps $capture_clock]}] $skew \
    {*}$gates $leaf [expr {[llength $clock_buffers] ? [join $clock_buffers ,] : "-"}] \
    $levels $hold_buffers [format %.1f $hold_time] $repair_buffers [format %.1f $repair_time] \
    [format %.1f $logic_time] [format %.1f $wire_time] [format %.1f $data_time] [format %.1f $wire_length] \
    [format %.1f [apart $start_place $end_place]] [format %.1f [apart $start_place $sum_ram]] \
    [format %.1f [apart $end_place $sum_ram]] [join $summary " "]] \t]
}
close $table

#==============================================================================
# Clock gates
#==============================================================================

set table [open $output/gates.tsv w]
puts $table [join {gate clock_in_ps gate_out_ps feed_net feed_loads feed_register_files sinks earliest_ps latest_ps} \t]
foreach gate [get_cells -hierarchical *u_icg] {
  set name [get_full_name $gate]
  set feed [[[sta::sta_to_db_inst $gate] findITerm CLK] getNet]
  set loads 0
  set register_files 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr register_files
    }
  }
  set times {}
  foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]] && [set time [clock_at $pin max]] ne ""} {
      lappend times $time
    }
  }
  set earliest [expr {[llength $times] ? [ps [tcl::mathfunc::min {*}$times]] : "-"}]
  set latest   [expr {[llength $times] ? [ps [tcl::mathfunc::max {*}$times]] : "-"}]
  puts $table [join [list $name [ps [clock_at [get_pins $name/CLK] max]] [ps [clock_at [get_pins $name/GCLK] max]] \
    [$feed getName] $loads $register_files [llength $times] $earliest $latest] \t]
}
close $table

#==============================================================================
# Gate advance trial
#==============================================================================

# PATHS_ADVANCE lists gate and ps pairs. Each gate's clock-to-output delay is
# lowered by that much in this session only (raised for a negative value),
# which moves every register behind it, and the slack of the CORDIC stages,
# the window and the sector decoders is read again. Nothing is written back.
if {[info exists ::env(PATHS_ADVANCE)]} {
  set scene [sta::cmd_scene]
  set arcs {}
  foreach {gate advance} $::env(PATHS_ADVANCE) {
    set vertex [lindex [[get_pins $gate/CLK] vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "combinational"} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        if {[$arc from_edge_name] eq "rise" && [$arc to_edge_name] eq "rise"} {
          foreach side {min max} {
            sta::set_arc_delay $edge $arc $scene $side [expr {[$edge arc_delay $arc $scene $side] - $advance * 1e-12}]
          }
        }
      }
    }
    $edges finish
  }

  set line [format "read_paths: advanced %s, worst setup %.1f ps, worst hold %.1f ps" $::env(PATHS_ADVANCE) \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach {label pattern} {stage0 u_cordic.g_stage[0].* stage1 u_cordic.g_stage[1].* stage2 u_cordic.g_stage[2].*
                           stage3 u_cordic.g_stage[3].* stage4 u_cordic.g_stage[4].* stage5 u_cordic.g_stage[5].*
                           window u_window.* sector g_estimate_lane[*].u_sector.*} {
    set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input"]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1] 0] slack]
    append line [format " %s %.1f/%.1f" $label $setup $hold]
  }
  puts $line
}
