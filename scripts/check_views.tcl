#==============================================================================
# check_views.tcl  View SDC read alone with the view netlist
#==============================================================================

set mode     $::env(VIEW_MODE)
set views    $::env(VIEWS)
set sdc      [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/outwash_cpr_$mode.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set misses   0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

#==============================================================================
# Libraries and netlist
#==============================================================================

# OpenSTA passes no clock through the kit's clock gate when its test enable
# is held at 1 and the clock arc carries a when condition, so in shift mode
# every gated register would read unconstrained. The check reads copies of
# the sequential libraries without that condition, as sign-off does.
set patched $::env(LOGS)/view_liberty
file mkdir $patched
sta::suppress_msg_id 1212
set sources [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]
foreach library [lsearch -all -inline -not -glob $sources *_250407.*] {
  if {[string match *_SEQ_* $library]} {
    set source_file [open $library r]
    set text [read $source_file]
    close $source_file
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      miss "no clock gate condition found in $library"
    }
    set library $patched/[file tail $library]
    set target_file [open $library w]
    puts -nonewline $target_file $text
    close $target_file
  }
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_verilog $views/outwash_cpr.v
link_design outwash_cpr

#==============================================================================
# Constraints
#==============================================================================

# Warnings that the SDC commands raise (an object that matches nothing, for
# example) are counted as misses.
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id text} {
  miss "warning $id while reading the SDC: $text"
  ::sta::sta_warn_counted $id $text
}
if {[catch {read_sdc $sdc} message]} {
  miss "read_sdc stopped: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn

#==============================================================================
# Setup checks
#==============================================================================

sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts -nonewline $report
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> text]} {
    miss "check_setup: $text"
  }
}

# Unconstrained endpoints are counted from their own listing too, so that a
# changed message cannot pass them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set endpoints [llength [regexp -all -inline -line {^  \S+$} $report]]
puts "unconstrained endpoints: $endpoints"
if {$endpoints > 0} {
  miss "$endpoints unconstrained endpoints"
}

#==============================================================================
# Read back
#==============================================================================

# The view, as this session holds it, must equal the constraints that the
# timer held when the view was generated, line for line in any order. The
# generator loads the register files' libraries once for each corner, so
# its derates on them are written twice, and repeated lines count once.
set readback $::env(LOGS)/view_sdc_$mode.readback.sdc
write_sdc -no_timestamp $readback
proc sorted_lines {path} {
  set file [open $path r]
  set lines [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  return $lines
}
set written [sorted_lines $::env(LOGS)/view_sdc_$mode.written.sdc]
set read    [sorted_lines $readback]
set differing 0
foreach line $written {
  set at [lsearch -exact -sorted $read $line]
  if {$at < 0} {
    incr differing
    if {$differing <= 10} {
      puts "  lost: $line"
    }
  } else {
    set read [lreplace $read $at $at]
  }
}
foreach line [lrange $read 0 9] {
  puts "  added: $line"
}
incr differing [llength $read]
puts "lines of the timer's constraints lost or added: $differing"
if {$differing > 0} {
  miss "$differing lines differ from the constraints as read"
}

puts "check_views: $mode: $misses misses"
exit [expr {$misses > 0}]
