#==============================================================================
# compare_views.tcl  Port slack through the Liberty view against flat
#==============================================================================

set side     $::env(VIEW_SIDE)
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS)
set logs     $::env(LOGS)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [dict get {slow SS fast FF} $corner]
set sdc      $views/outwash_cpr_$mode.sdc
set variant  [expr {[info exists ::env(VIEW_VARIANT)] ? $::env(VIEW_VARIANT) : "budget"}]
set flat_results $logs/compare_flat_${mode}_${corner}_$variant.tsv

# The ideal variant times both sides as the Liberty view was written: no
# driving cell on either clock and no derate.
if {$variant eq "ideal"} {
  set source_file [open $sdc r]
  set text [read $source_file]
  close $source_file
  set removed 0
  set lines {}
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      incr removed [regsub -all {\m(clk|ring_clk) } $line "" line]
    }
    lappend lines $line
  }
  if {$removed != 2} {
    error "compare_views: driving cells on clk and ring_clk not found in $sdc"
  }
  set text [join $lines "\n"]
  set sdc $logs/compare_views_${mode}_ideal.sdc
  set target_file [open $sdc w]
  puts -nonewline $target_file $text
  close $target_file
}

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
  resets        from {rst_n ring_rst_n}]

#==============================================================================
# Libraries
#==============================================================================

# The sequential libraries are read without the clock gate's when condition,
# as in check_views.tcl, so that shift mode times the gated registers.
sta::suppress_msg_id 1212
set patched $logs/view_liberty
file mkdir $patched
set sources [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${suffix}_nldm_2*.lib*]
foreach library [lsearch -all -inline -not -glob $sources *_250407.*] {
  if {[string match *_SEQ_* $library]} {
    set source_file [open $library r]
    set text [read $source_file]
    close $source_file
    regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
    set library $patched/[file tail $library]
    set target_file [open $library w]
    puts -nonewline $target_file $text
    close $target_file
  }
  read_liberty $library
}

#==============================================================================
# Design and constraints
#==============================================================================

if {$side eq "flat"} {
  foreach name {fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$name.lib
  }
  read_verilog $views/outwash_cpr.v
  link_design outwash_cpr
  read_spef $views/outwash_cpr_$corner.spef
  read_sdc $sdc
  if {$variant eq "ideal"} {
    set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
    foreach bound {early late} {
      set_timing_derate -$bound 1.0 -cell_delay
      set_timing_derate -$bound 1.0 -net_delay
      set_timing_derate -$bound 1.0 -cell_delay $register_files
    }
  }
} else {
  read_liberty $views/outwash_cpr_$corner.lib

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
  set wrapper_file $logs/compare_views_top.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module views_top ([join $ports {, }]);"
  puts $wrapper [join $header "\n"]
  puts $wrapper "  outwash_cpr u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design views_top

  # The view SDC without the block's inner pins. A port delay that counts
  # from a register's clock pin counts here from the clock edge at the
  # macro's pin, moved by that register's clock arrival in flat timing.
  # The exceptions on inner pins and the register files' derates are in
  # the model already. The global derates are left out, and applied once
  # the model's own figures are taken.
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
  set derates {}
  set line ""
  foreach part [split [read $source_file] "\n"] {
    append line $part "\n"
    if {![info complete $line]} {
      continue
    }
    set line [string trim $line]
    set command [lindex [split $line] 0]
    if {$line eq "" || [string match "#*" $line]} {
    } elseif {$command eq "set_timing_derate"} {
      if {![string match "*get_lib_cells*" $line]} {
        lappend derates $line
      }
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

set results {}
proc take {label} {
  upvar results results groups groups
  foreach {group direction ports} $groups {
    foreach check {max min} {
      set found [worst $check $direction $ports]
      if {[llength $found]} {
        dict set results $label $group $check $found
      }
    }
  }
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
  report_worst_slack -max
  report_worst_slack -min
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
      puts $output [join [list latency $clock $bound [format %.3f $extreme] $pin] "\t"]
      puts [format "latency %-9s %s %8.3f ps at %s" $clock $bound $extreme $pin]
    }
  }
  take flat
  dict for {group checks} [dict get $results flat] {
    dict for {check found} $checks {
      puts $output [join [list slack $group $check {*}$found] "\t"]
    }
  }
  close $output
  foreach {group direction ports} $groups {
    foreach check {max min} {
      if {[dict exists $results flat $group $check]} {
        report_checks -$direction [get_ports $ports] -path_delay $check -format full_clock_expanded -digits 3
      }
    }
  }
  puts "compare_views: flat $mode $corner written to $flat_results"
  exit 0
}

take liberty
if {$variant ne "ideal"} {
  foreach line $derates {
    eval $line
  }
}
take derated

set flat {}
set flat_file [open $flat_results r]
while {[gets $flat_file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "slack"} {
    dict set flat [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
  }
}
close $flat_file

proc shown {value} {
  expr {$value eq "none" ? $value : [format %.1f $value]}
}

set output [open $logs/compare_views_${mode}_${corner}_$variant.tsv w]
set layout "%-13s %-6s %-6s %9s %9s %11s %12s"
puts [format $layout group check corner liberty flat difference "lib derated"]
foreach {group direction ports} $groups {
  foreach check {max min} {
    set name [dict get {max setup min hold} $check]
    set values {}
    foreach label {liberty derated} {
      lappend values [expr {[dict exists $results $label $group $check] ? [lindex [dict get $results $label $group $check] 0] : "none"}]
    }
    lappend values [expr {[dict exists $flat $group $check] ? [dict get $flat $group $check] : "none"}]
    lassign $values liberty_slack derated_slack flat_slack
    if {$liberty_slack ne "none" && $flat_slack ne "none"} {
      set difference [format %.1f [expr {$liberty_slack - $flat_slack}]]
    } else {
      set difference "-"
    }
    set row [list $group $name $suffix [shown $liberty_slack] [shown $flat_slack] $difference \
               [shown $derated_slack]]
    puts [format $layout {*}$row]
    puts $output [join $row "\t"]
  }
}
close $output
foreach {group direction ports} $groups {
  foreach check {max min} {
    if {[dict exists $results liberty $group $check]} {
      report_checks -$direction [get_ports $ports] -path_delay $check -format full_clock_expanded -digits 3
    }
  }
}
exit 0
