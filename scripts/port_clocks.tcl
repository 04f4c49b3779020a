#==============================================================================
# port_clocks.tcl  Clock arrival at the port registers
#==============================================================================

set corner   $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

source $platform/liberty_suppressions.tcl
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*] {
  read_liberty $library
}
foreach name {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

puts "port_clocks: corner $corner, database $::env(DATABASE), parasitics $::env(SPEF)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

#==============================================================================
# Port registers
#==============================================================================

set equalizer [get_ports {eq_valid eq_data[*]}]
set fec       [get_ports {fec_valid fec_data[*]}]

# The register at the far end of each port's worst path, one path an endpoint
set groups [dict create]
foreach path [find_timing_paths -from $equalizer -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  dict set groups [get_full_name [get_cells -of_objects [get_property $path endpoint]]] equalizer
}
foreach path [find_timing_paths -to $fec -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  dict set groups [get_full_name [get_cells -of_objects [get_property $path startpoint]]] fec
}

#==============================================================================
# Arrival of the rising clock edge
#==============================================================================

# The arrival of a register is taken midway between its early and late
# arrival, as the port budgets count it, and the extremes are kept apart.
set arrivals [dict create equalizer {} fec {}]
set early [dict create]
set late  [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $groups $name]} continue
  set group [dict get $groups $name]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [expr {[[$paths next] arrival] * 1e12}]
    }
    $paths finish
  }
  if {$times eq ""} {
    error "port_clocks: no clock arrival at [get_full_name $pin]"
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict lappend arrivals $group [expr {($low + $high) / 2}]
  if {![dict exists $early $group] || $low < [dict get $early $group]} { dict set early $group $low }
  if {![dict exists $late $group] || $high > [dict get $late $group]} { dict set late $group $high }
}

puts [format "port_clocks: %-10s %9s %9s %9s %9s %9s %9s" registers count early min mean max late]
set all {}
foreach group {equalizer fec} {
  set values [dict get $arrivals $group]
  if {[llength $values] == 0} {
    error "port_clocks: no $group port register found"
  }
  set all [concat $all $values]
  puts [format "port_clocks: %-10s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $values] \
          [dict get $early $group] [tcl::mathfunc::min {*}$values] \
          [expr ([join $values +]) / [llength $values]] \
          [tcl::mathfunc::max {*}$values] [dict get $late $group]]
}

# The port budgets count from the mean over every register of clk, the
# reference that the constraints take.
puts [format "port_clocks: %-10s %9s %9s %9s %9.1f" reference . . . [mean_clock_arrival clk]]
puts [format "port_clocks: %-10s %9d %9s %9.1f %9.1f %9.1f" both [llength $all] . \
        [tcl::mathfunc::min {*}$all] [expr ([join $all +]) / [llength $all]] \
        [tcl::mathfunc::max {*}$all]]
