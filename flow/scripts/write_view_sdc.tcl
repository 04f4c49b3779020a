#==============================================================================
# write_view_sdc.tcl  Stand-alone SDC of one mode
#==============================================================================

set mode       $::env(VIEW_MODE)
set views      $::env(VIEWS)
set source_sdc [file normalize $::env(FLOW_SDC)]
set platform   $::env(FLOW_HOME)/platforms/asap7

# Both corners are loaded, so that the register that the port budgets count
# from is the one nearest the mean clock arrival at SS and at FF alike.
# Sign-off picks one for each corner, and those differ.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${suffix}_nldm_2*.lib*]
  foreach library [lsearch -all -inline -not -glob $libraries *_250407.*] {
    read_liberty -corner $corner $library
  }
  foreach name {fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty -corner $corner $platform/lib/NLDM/$name.lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $views/outwash_cpr_$corner.spef
}

#==============================================================================
# Recorder
#==============================================================================

# Each SDC command called from the constraints file itself is kept with its
# line and its arguments as evaluated. Calls from inside procedures, such as
# those of the clock arrival helper, are left to the commands that made them.
namespace eval ::view_sdc {
  variable calls {}
}

proc ::view_sdc::record {command frame words} {
  variable calls
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::source_sdc} {
    return
  }
  lappend calls [list [dict get $frame line] $command [lmap word $words { text $word }]]
}

proc ::view_sdc::wrap {names} {
  set width 88
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > $width} {
      lappend lines $line
      set line $name
    } elseif {$line eq ""} {
      set line $name
    } else {
      append line " " $name
    }
  }
  lappend lines $line
  if {[llength $lines] == 1} {
    return "{[lindex $lines 0]}"
  }
  return "{[join $lines "\n    "]}"
}

# A bus whose every bit is named is written as NAME[*].
proc ::view_sdc::port_names {ports} {
  set names {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus members} $bits {
    if {[llength [lsort -unique $members]] == [llength [get_ports "$bus\[*\]"]]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}[lsort -dictionary $members]
    }
  }
  return $names
}

proc ::view_sdc::text {word} {
  set kinds {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind]} {
      return [list $word]
    }
    lappend kinds $kind
  }
  if {![llength $kinds]} {
    return [list $word]
  }
  set kind [lsort -unique $kinds]
  switch $kind {
    Port        { return "\[get_ports [wrap [port_names $word]]\]" }
    Pin         { return "\[get_pins [wrap [lsort -dictionary [lmap item $word { get_full_name $item }]]]\]" }
    Instance    { return "\[get_cells [wrap [lsort -dictionary [lmap item $word { get_full_name $item }]]]\]" }
    Net         { return "\[get_nets [wrap [lsort -dictionary [lmap item $word { get_full_name $item }]]]\]" }
    Clock       { return "\[get_clocks [wrap [lmap item $word { get_name $item }]]\]" }
    LibertyCell {
      set names [lmap item $word { string cat [[$item liberty_library] name] / [get_name $item] }]
      return "\[get_lib_cells [wrap [lsort -unique $names]]\]"
    }
  }
  error "write_view_sdc: no form for a list of $kind objects"
}

set recorded_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate
  set_case_analysis set_logic_zero set_logic_one set_disable_timing
  set_false_path set_multicycle_path set_max_delay set_min_delay
  set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_input_delay set_output_delay
  set_max_transition set_max_capacitance set_max_fanout set_max_time_borrow set_min_pulse_width
}
# The wrapper hands over by tailcall. OpenSTA looks for the SDC line of a
# warning in the call frames, and stops with a Tcl error on a wrapper's own.
foreach command $recorded_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::view_sdc::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::view_sdc::record COMMAND [info frame -1] $args
    tailcall ::view_sdc::real_COMMAND {*}$args
  }]
}

#==============================================================================
# Constraints as read
#==============================================================================

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $source_sdc

# The timer's own reading, which check_views.tcl compares with what it reads
# back from the view
write_sdc -no_timestamp $::env(LOGS)/view_sdc_$mode.written.sdc

#==============================================================================
# View
#==============================================================================

set source_file [open $source_sdc r]
set source_lines [split [read $source_file] "\n"]
close $source_file

# Ruled section titles of the source, by the line of their first rule
set titles {}
for {set index 0} {$index + 2 < [llength $source_lines]} {incr index} {
  if {[regexp {^#={20,}$} [lindex $source_lines $index]] && [regexp {^#={20,}$} [lindex $source_lines $index+2]]} {
    dict set titles [expr {$index + 1}] [lindex $source_lines $index+1]
  }
}

# The comment that a call belongs to is the block of comment lines nearest
# above it, with only code between them (the branch that picks the mode, or
# the calls before it in the same group). A blank line ends the search.
proc comment_above {line} {
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $::source_lines $index]]
    if {$text eq "" || [regexp {^#=+$} $text]} {
      return {}
    }
    if {[string match "#*" $text]} {
      break
    }
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string match "#*" [string trim [lindex $::source_lines $index]]]} {
    set block [linsert $block 0 [string trim [lindex $::source_lines $index]]]
    incr index -1
  }
  return [list [expr {$index + 1}] $block]
}

set rule "#[string repeat = 78]"
set view_sdc $views/outwash_cpr_$mode.sdc
set view [open $view_sdc w]
puts $view $rule
puts $view "# [file tail $view_sdc]  Constraints of the $mode mode, stand-alone"
puts $view $rule
puts $view ""
puts $view "# Generated by flow/scripts/write_view_sdc.tcl from"
puts $view "# flow/constraints/outwash_cpr.sdc as read in the $mode mode on the final"
puts $view "# database. Times are in ps and loads in fF."
puts $view ""
puts $view "set_units -time ps -capacitance fF"

set written_title -1
set written_comments {}
set fresh 1
foreach call $::view_sdc::calls {
  lassign $call line command words
  set title -1
  dict for {start name} $titles {
    if {$start < $line} {
      set title $start
    }
  }
  if {$title >= 0 && $title != $written_title} {
    puts $view ""
    puts $view $rule
    puts $view [dict get $titles $title]
    puts $view $rule
    puts $view ""
    set written_title $title
    set fresh 1
  }
  lassign [comment_above $line] start block
  if {[llength $block] && $start ni $written_comments} {
    if {!$fresh} {
      puts $view ""
    }
    puts $view [join $block "\n"]
    lappend written_comments $start
  }
  puts $view [join [concat $command $words]]
  set fresh 0
}
close $view
puts "write_view_sdc: [llength $::view_sdc::calls] commands written to $view_sdc"
