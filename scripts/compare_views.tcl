#==============================================================================
# compare_views.tcl  Port slack through the Liberty views against flat
#==============================================================================

set side $::env(VIEW_SIDE)
set logs $::env(LOGS)

# Port groups, each timed from or to its ports. Chain 16 is on ring_clk.
set main_scan_in  [lmap chain [lsearch -all [lrepeat 16 x] x] { string cat "scan_in\[" $chain "\]" }]
set main_scan_out [lmap chain [lsearch -all [lrepeat 16 x] x] { string cat "scan_out\[" $chain "\]" }]
set groups [list \
  equalizer     from {eq_valid eq_data[*]} \
  fec           to   {fec_valid fec_data[*]} \
  ring_inputs   from {ring_si ring_shift ring_capture ring_update} \
  ring_output   to   {ring_so} \
  scan_inputs   from $main_scan_in \
  scan_outputs  to   $main_scan_out \
  ring_scan_in  from {scan_in[16]} \
  ring_scan_out to   {scan_out[16]} \
  resets        from {rst_n ring_rst_n} \
  controls      from {scan_en test_mode}]
set controls {scan_en test_mode}
set layout "%-13s %-6s %-6s %-3s %9s %9s %10s  %s"

#==============================================================================
# Verdict
#==============================================================================

# Each group and check must read no better than flat timing, within the
# tolerance, and no worse than the limit unless the integration notes
# (section 1.1) give the cause for that group, check and mode.
if {$side eq "verdict"} {
  set tolerance 1.0
  set limit 30.0
  set misses 0
  set allowed {}
  set notes [open $::env(INTEGRATION_NOTES) r]
  set in_section 0
  while {[gets $notes line] >= 0} {
    if {[regexp {^1\.1 } $line]} {
      set in_section 1
    } elseif {$in_section && [regexp {^[0-9]+(\.[0-9]+)* } $line]} {
      break
    }
    if {$in_section && [regexp {^``(\w+)``\s+(setup|hold)\s+(func|shift|both)\s+\S} $line -> group check mode]} {
      foreach each [expr {$mode eq "both" ? {func shift} : [list $mode]}] {
        dict set allowed $group $check $each 1
      }
    }
  }
  close $notes
  puts [format $layout group check mode cnr view flat difference verdict]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set path $logs/compare_views_${mode}_$corner.tsv
      if {![file exists $path]} {
        puts "MISS $mode $corner: no figures ($path missing)"
        incr misses
        continue
      }
      set rows {}
      set file [open $path r]
      while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != 5 || [lindex $fields 1] ni {setup hold}} {
          puts "MISS $mode $corner: line not understood: $line"
          incr misses
          continue
        }
        dict set rows [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
      }
      close $file
      foreach {group direction ports} $groups {
        foreach check {setup hold} {
          if {![dict exists $rows $group $check]} {
            puts "MISS $mode $corner: no row for $group $check"
            incr misses
            continue
          }
          lassign [dict get $rows $group $check] view flat untimed
          set difference -
          if {$view eq "none" && $flat eq "none"} {
            set verdict [expr {$untimed ne "" ? "not timed: $untimed" : "MISS no figure on either side"}]
          } elseif {$view eq "none" || $flat eq "none"} {
            set verdict [expr {$untimed ne "" ? "not timed: $untimed (one side only)" : "MISS figure on one side only"}]
          } else {
            set difference [format %.1f [expr {$view - $flat}]]
            if {$difference > $tolerance} {
              set verdict "MISS reads better than flat"
            } elseif {$difference < -$limit && ![dict exists $allowed $group $check $mode]} {
              set verdict "MISS more than $limit ps worse, no cause given"
            } elseif {$difference < -$limit} {
              set verdict "ok, cause in the integration notes"
            } else {
              set verdict ok
            }
          }
          if {[string match "MISS*" $verdict]} {
            incr misses
          }
          set shown [lmap value [list $view $flat] { expr {$value eq "none" ? $value : [format %.1f $value]} }]
          puts [format $layout $group $check $mode [dict get {slow SS fast FF} $corner] {*}$shown $difference $verdict]
        }
      }
    }
  }
  puts "compare_views: $misses misses"
  exit [expr {$misses > 0}]
}

#==============================================================================
# Libraries
#==============================================================================

set views    $::env(VIEWS)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [dict get {slow SS fast FF} $corner]
set sdc      $views/outwash_cpr_$mode.sdc
set flat_results $logs/compare_flat_${mode}_$corner.tsv

# The sequential libraries are read without the clock gate's when
# condition, as in check_views.tcl, so that shift mode times the gated
# registers. The copies are the ones that write_views.tcl left.
sta::suppress_msg_id 1212
set sources [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${suffix}_nldm_2*.lib*]
foreach library [lsearch -all -inline -not -glob $sources *_250407.*] {
  if {[string match *_SEQ_* $library]} {
    set library $logs/view_liberty/[file tail $library]
  }
  read_liberty $library
}

#==============================================================================
# Design and constraints
#==============================================================================

# Checks that the SDC leaves untimed, by port: case analysis and false paths
# of one check from or to ports
set untimed {}
set source_file [open $sdc r]
set command ""
foreach line [split [read $source_file] "\n"] {
  if {$command eq "" && [string match "#*" [string trim $line]]} {
    continue
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set command [string trim $command]
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]*)\}\]$} $command -> value ports]} {
    foreach port $ports {
      foreach check {setup hold} {
        dict set untimed $port $check "set_case_analysis $value"
      }
    }
  } elseif {[regexp {^set_false_path -(setup|hold) -(from|to) \[get_ports \{([^\}]*)\}\]$} $command -> check direction ports]} {
    foreach port $ports {
      dict set untimed $port $check "set_false_path -$check"
    }
  }
  set command ""
}
close $source_file

if {$side eq "flat"} {
  foreach name {fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$name.lib
  }
  read_verilog $views/outwash_cpr.v
  link_design outwash_cpr
  read_spef $views/outwash_cpr_$corner.spef
  read_sdc $sdc
} else {
  read_liberty -max $views/outwash_cpr_${mode}_${corner}_late.lib
  read_liberty -min $views/outwash_cpr_${mode}_${corner}_early.lib

  # Wrapper with the macro as its only cell, ports named as the block's
  set netlist [open $views/outwash_cpr.v r]
  set header {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s} $line]} {
      lappend header $line
    } elseif {[regexp {^\s*(wire|[A-Za-z_\\])} $line] && [llength $header]} {
      break
    }
  }
  close $netlist
  set ports [lmap line $header { string trimright [lindex $line end] ";" }]
  set wrapper_file $logs/compare_views_top_${mode}_$corner.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module views_top ([join $ports {, }]);"
  puts $wrapper [join $header "\n"]
  puts $wrapper "  outwash_cpr u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design views_top

  # The view SDC without the block's inner pins, as a chip would read it. A
  # port delay that counts from a register's clock pin counts here from
  # the clock edge at the macro's pin, moved by that register's clock
  # arrival in flat timing. The exceptions on inner pins and every derate
  # inside the block are in the views already, so the macro cell itself
  # takes no derate.
  set latency {}
  set flat_file [open $flat_results r]
  while {[gets $flat_file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "latency"} {
      dict set latency [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
  }
  close $flat_file

  proc shifted {command clock bound value} {
    upvar latency latency
    if {$command eq "set_input_delay"} {
      return [expr {$value + [dict get $latency $clock $bound]}]
    }
    return [expr {$value - [dict get $latency $clock $bound]}]
  }

  set source_file [open $sdc r]
  set line ""
  foreach part [split [read $source_file] "\n"] {
    append line $part "\n"
    if {![info complete $line]} {
      continue
    }
    set line [string trim $line]
    set command [lindex [split $line] 0]
    if {$line eq "" || [string match "#*" $line]} {
    } elseif {$command eq "set_timing_derate" && [string match "*get_lib_cells*" $line]} {
    } elseif {$command in {set_input_delay set_output_delay} && [string match "*-reference_pin*" $line]} {
      regexp -- {-clock (\S+)} $line -> clock
      set line [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
      if {[regexp -- {-(max|min) ([-0-9.]+)} $line -> bound value]} {
        eval [regsub -- "-$bound $value" $line "-$bound [shifted $command $clock $bound $value]"]
      } elseif {[regexp {^\S+ ([-0-9.]+) } $line -> value]} {
        # A delay given for both bounds takes each bound's arrival
        foreach bound {min max} {
          eval [regsub {^(\S+) [-0-9.]+ } $line "\\1 [shifted $command $clock $bound $value] "] -$bound -add_delay
        }
      } else {
        error "compare_views: no delay value in: $line"
      }
    } elseif {![string match "*get_pins*" $line]} {
      eval $line
    }
    set line ""
  }
  close $source_file
  foreach bound {early late} {
    set_timing_derate -$bound 1.0 -cell_delay [get_lib_cells */outwash_cpr]
  }
}

#==============================================================================
# Figures
#==============================================================================

proc worst {check direction ports} {
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $check \
               -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

# Worst slack of every group. The static controls are taken last, with
# their case analysis removed, as the views carry their arcs for a chip
# that times its scan enable.
set results {}
foreach {group direction ports} $groups {
  if {$group eq "controls"} {
    continue
  }
  foreach check {max min} {
    dict set results $group $check [worst $check $direction $ports]
  }
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $controls]
}
foreach check {max min} {
  dict set results controls $check [worst $check from $controls]
}

if {$side eq "flat"} {
  # Clock arrival at each reference register, late and early, in ps
  set output [open $flat_results w]
  set references {}
  set source_file [open $sdc r]
  foreach line [split [read $source_file] "\n"] {
    if {[regexp -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $source_file
  dict for {clock pin} $references {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach bound {max min} {
      set extreme ""
      set paths [$vertex path_iterator rise $bound]
      while {[$paths has_next]} {
        set arrival [expr {[[$paths next] arrival] * 1e12}]
        if {$extreme eq "" || ($bound eq "max" ? $arrival > $extreme : $arrival < $extreme)} {
          set extreme $arrival
        }
      }
      $paths finish
      if {$extreme eq ""} {
        error "compare_views: no clock arrival at $pin"
      }
      puts $output [join [list latency $clock $bound [format %.3f $extreme] $pin] "\t"]
      puts [format "latency %-9s %s %8.3f ps at %s" $clock $bound $extreme $pin]
    }
  }
  close $output
}

set output [open $logs/compare_${side}_${mode}_$corner.tsv [expr {$side eq "flat" ? "a" : "w"}]]
dict for {group checks} $results {
  dict for {check found} $checks {
    puts $output [join [list slack $group $check {*}[expr {[llength $found] ? $found : "none"}]] "\t"]
    puts [format "%-13s %-6s %s" $group $check [expr {[llength $found] ? $found : "none"}]]
  }
}
close $output

if {$side eq "view"} {
  # Figures of both sides, with the reason where the SDC leaves a check
  # untimed for every port of the group
  set flat {}
  set flat_file [open $flat_results r]
  while {[gets $flat_file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack"} {
      dict set flat [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    } elseif {[lindex $fields 0] ne "latency"} {
      error "compare_views: line not understood in $flat_results: $line"
    }
  }
  close $flat_file
  set output [open $logs/compare_views_${mode}_$corner.tsv w]
  foreach {group direction ports} $groups {
    foreach check {max min} {
      set name [dict get {max setup min hold} $check]
      set reasons [lsort -unique [lmap port [get_ports $ports] {
        set port [get_full_name $port]
        expr {[dict exists $untimed $port $name] ? [dict get $untimed $port $name] : "timed"}
      }]]
      set reason [expr {"timed" in $reasons ? "" : [join $reasons ", "]}]
      if {$group eq "controls" && $mode eq "shift"} {
        set reason ""
      }
      set found [dict get $results $group $check]
      set view [expr {[llength $found] ? [lindex $found 0] : "none"}]
      set flat_slack [expr {[dict exists $flat $group $check] ? [dict get $flat $group $check] : "missing"}]
      if {$flat_slack eq "missing"} {
        error "compare_views: no flat figure for $group $check"
      }
      puts $output [join [list $group $name $view $flat_slack $reason] "\t"]
    }
  }
  close $output
}

foreach {group direction ports} $groups {
  foreach check {max min} {
    if {[llength [dict get $results $group $check]]} {
      report_checks -$direction [get_ports $ports] -path_delay $check -format full_clock_expanded -digits 3
    }
  }
}
puts "compare_views: $side $mode $corner done"
