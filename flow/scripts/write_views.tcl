#==============================================================================
# write_views.tcl  Hand-off LEF, SPEF and Liberty models
#==============================================================================

# Without VIEW_MODE the session extracts the corner's SPEF (and the LEF at
# SS). With it, the session writes the raw Liberty models of that mode and
# corner and the margins that scripts/view_margins.py adds to them.
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [dict get {slow SS fast FF} $corner]

#==============================================================================
# Libraries
#==============================================================================

# The kit ships a second SIMPLE_RVT_FF library (250407) beside 211120.
# Sign-off reads only the older one, and so do the views. OpenSTA passes no
# clock through the kit's clock gate when its test enable is held at 1 and
# the clock arc carries a when condition, so the models are timed on copies
# of the sequential libraries without it, as sign-off and the checks do.
# Each copy is renamed into place, since the four sessions run at once.
set patched $::env(LOGS)/view_liberty
file mkdir $patched
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${suffix}_nldm_2*.lib*]
foreach library [lsearch -all -inline -not -glob $libraries *_250407.*] {
  if {[string match *_SEQ_* $library]} {
    set source_file [open $library r]
    set text [read $source_file]
    close $source_file
    if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
      error "write_views: no clock gate condition found in $library"
    }
    set library $patched/[file tail $library]
    set partial $library.[pid]
    set target_file [open $partial w]
    puts -nonewline $target_file $text
    close $target_file
    file rename -force $partial $library
  }
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

#==============================================================================
# Parasitics and abstract
#==============================================================================

if {![info exists ::env(VIEW_MODE)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/outwash_cpr_$corner.spef
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/outwash_cpr.lef
  }
  exit 0
}

#==============================================================================
# Constraints of the mode
#==============================================================================

set mode $::env(VIEW_MODE)
read_spef $views/outwash_cpr_$corner.spef

# write_timing_model counts an input's driving cell into every arc of the
# model, the clock port's too, and the chip then counts its own driver a
# second time. The mode's SDC view is read without its driving cells, and
# the input transitions below stand in for them. The derates and loads are
# kept aside, since the model drops them and the margins need them.
set source_file [open $views/outwash_cpr_$mode.sdc r]
set source_lines [split [read $source_file] "\n"]
close $source_file
set derates {}
set loads {}
set dropped 0
set command ""
set kept {}
foreach line $source_lines {
  if {$command eq "" && [string match "#*" [string trim $line]]} {
    continue
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set command [string trim $command]
  if {[string match "set_driving_cell *" $command]} {
    incr dropped
  } else {
    lappend kept $command
    if {[string match "set_timing_derate *" $command]} {
      lappend derates $command
    } elseif {[regexp {^set_load (\S+) (.+)$} $command -> load objects]} {
      lappend loads $load $objects
    }
  }
  set command ""
}
if {$dropped == 0} {
  error "write_views: no set_driving_cell in outwash_cpr_$mode.sdc; the constraints changed, check this script"
}
set view_sdc $::env(LOGS)/views_${mode}_$corner.sdc
set target_file [open $view_sdc w]
puts $target_file [join $kept "\n"]
close $target_file
read_sdc $view_sdc

# Derate factors by bound, for cells, nets and the register files' cells
set factors {}
foreach command $derates {
  if {![regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay( \[get_lib_cells .*\])?$} \
          $command -> bound factor kind cells]} {
    error "write_views: derate not understood: $command"
  }
  if {$cells eq ""} {
    dict set factors $bound $kind $factor
  } elseif {[string match "*fakeregfile*" $cells]} {
    dict set factors $bound register_file $factor
  } else {
    error "write_views: derate on cells other than the register files: $command"
  }
}
foreach bound {early late} {
  foreach kind {cell net register_file} {
    if {![dict exists $factors $bound $kind]} {
      error "write_views: no $bound $kind derate in outwash_cpr_$mode.sdc"
    }
  }
  if {[dict get $factors $bound cell] != [dict get $factors $bound net]} {
    error "write_views: cell and net derates differ, and the clock tree margin takes one"
  }
}

#==============================================================================
# Margins
#==============================================================================

# Path end times come in seconds, path points in the SDC's unit (ps)
proc time_ps {value} {
  sta::format_time $value 6
}

# The share of a delay that a derate of the given factor added or removed
proc excess {delay factor} {
  expr {abs($delay * ($factor - 1.0) / $factor)}
}

proc register_file_output {pin} {
  if {[get_property $pin direction] ne "output"} {
    return 0
  }
  string match "fakeregfile*" [get_property [get_cells -of_objects $pin] ref_name]
}

# Excess of the data part of a path, from its first point to its end. Net
# arcs take the net derate, cell arcs the cell derate or the register
# files' own.
proc data_excess {path_end bound} {
  set total 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set pin [get_property $point pin]
      if {[register_file_output $pin]} {
        set kind register_file
      } elseif {[get_property $pin direction] eq "output"} {
        set kind cell
      } else {
        set kind net
      }
      set total [expr {$total + [excess [expr {$arrival - $previous}] [dict get $::factors $bound $kind]]}]
    }
    set previous $arrival
  }
  return $total
}

set clocks [get_clocks *]
set data_inputs [all_inputs -no_clocks]
set clock_inputs {}
foreach clock $clocks {
  foreach pin [get_property $clock sources] {
    lappend clock_inputs {*}[get_ports [get_full_name $pin]]
  }
}

# Check margins of each input against each clock. Setup adds the late
# excess of the data and the early excess of the capture clock, hold the
# reverse. Beside it goes the check value that the timer reads on the
# worst path, derated: the data delay from the pin against the capture
# clock's delay and the register's own check. A set_max_delay bound (the
# resets') counts no clock delay, which the model would otherwise
# subtract, so the arc would read the bound better than flat timing.
proc input_margins {output ports check} {
  set path_delay [dict get {setup max hold min} $check]
  set data_bound [dict get {setup late hold early} $check]
  set clock_bound [dict get {setup early hold late} $check]
  foreach port $ports {
    set name [get_full_name $port]
    foreach clock $::clocks {
      set worst ""
      set value ""
      foreach path_end [find_timing_paths -from $port -to $clock -path_delay $path_delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        set clock_delay [time_ps [$path_end target_clk_delay]]
        set margin [expr {[data_excess $path_end $data_bound]
                          + [excess $clock_delay [dict get $::factors $clock_bound cell]]}]
        set data_delay [expr {[time_ps [$path_end data_arrival_time]]
                              - [get_property [lindex [get_property $path_end points] 0] arrival]}]
        if {[$path_end is_path_delay]} {
          set clock_delay 0.0
        }
        set check_value [expr {$check eq "setup"
                               ? $data_delay - $clock_delay + [time_ps [$path_end margin]]
                               : $clock_delay + [time_ps [$path_end margin]] - $data_delay}]
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
        if {$value eq "" || $check_value > $value} {
          set value $check_value
        }
      }
      if {$worst ne ""} {
        puts $output [join [list $check $name [get_name $clock] [format %.3f $worst] [format %.3f $value]] "\t"]
      }
    }
  }
}

# Clock-to-output arrivals at the SDC's load, from the launching edge. The
# late one carries the late derates, the early one the early derates.
proc output_arrivals {output check} {
  set path_delay [dict get {late max early min} $check]
  foreach {load objects} $::loads {
    foreach port [subst $objects] {
      set name [get_full_name $port]
      foreach clock $::clocks {
        set extreme ""
        foreach path_end [find_timing_paths -to $port -from $clock -path_delay $path_delay \
                            -group_path_count 1 -endpoint_path_count 1] {
          set arrival [time_ps [$path_end data_arrival_time]]
          if {$extreme eq "" || ($check eq "late" ? $arrival > $extreme : $arrival < $extreme)} {
            set extreme $arrival
          }
        }
        # An arc that the SDC leaves untimed in this bound (the scan outputs'
        # setup in func) is written without an arrival.
        if {$extreme eq "" && [llength [find_timing_paths -to $port -from $clock -path_delay min_max]]} {
          set extreme none
        }
        if {$extreme ne ""} {
          puts $output [join [list $check $name [get_name $clock] [expr {$extreme eq "none" ? $extreme : [format %.3f $extreme]}] $load] "\t"]
        }
      }
    }
  }
}

#==============================================================================
# Models
#==============================================================================

# The checks are scalar and the clock edge inside the model follows the
# transition at the clock pin, so each model is written at one end of the
# transition range that a pin may see. The setup model has slow data and a
# sharp clock, which gives the largest setup values and the earliest
# clock-to-output. The hold model has sharp data and a slow clock, which
# gives the largest hold values and the latest clock-to-output.
set transitions [dict get {
  slow {data 25 clk 60 ring_clk 30}
  fast {data 15 clk 35 ring_clk 15}
} $corner]
set data_transition [dict get $transitions data]

set prefix $::env(LOGS)/views_${mode}_$corner
set margins [open $prefix.margins w]
puts $margins [join [list transition $data_transition [lrange $transitions 2 end]] "\t"]
puts $margins [join [list derate [dict get $factors late cell] [dict get $factors early cell]] "\t"]

proc write_models {tag ports} {
  set_input_transition $::data_transition $::data_inputs
  set_input_transition 0 $::clock_inputs
  write_timing_model -library_name outwash_cpr -cell_name outwash_cpr $::prefix.${tag}setup.lib
  input_margins $::margins $ports setup
  if {$tag eq ""} {
    output_arrivals $::margins early
  }

  set_input_transition 0 $::data_inputs
  foreach port $::clock_inputs {
    set_input_transition [dict get $::transitions [get_full_name $port]] $port
  }
  write_timing_model -library_name outwash_cpr -cell_name outwash_cpr $::prefix.${tag}hold.lib
  input_margins $::margins $ports hold
  if {$tag eq ""} {
    output_arrivals $::margins late
  }
}

write_models "" $data_inputs

# The shift SDC holds test_mode and scan_en at 1, and a model has no arc
# from a constant pin. Their arcs are taken from models written with the
# two pins free, so that a chip can time its scan enable into the block.
if {$mode eq "shift"} {
  set controls [get_ports {test_mode scan_en}]
  unset_case_analysis $controls
  puts $margins [join [list controls [lmap port $controls { get_full_name $port }]] "\t"]
  write_models controls_ $controls
}

close $margins
puts "write_views: models and margins of $mode at $corner written to $prefix.*"
