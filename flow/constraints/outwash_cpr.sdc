#==============================================================================
# outwash_cpr.sdc  Constraints for the flow and both sign-off modes
#==============================================================================

# Times are in ps and loads in fF, the units of the kit's Liberty. The flow
# reads this file with SIGNOFF_MODE unset and gets the func constraints.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "outwash_cpr.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

#==============================================================================
# Main clock
#==============================================================================

set clk_period [dict get {func 889 shift 10000} $mode]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

#==============================================================================
# Ring clock
#==============================================================================

set ring_period 10000

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

#==============================================================================
# Derates
#==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their own delays take a
# wider derate than the cells of the slow and fast libraries.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

#==============================================================================
# Mode
#==============================================================================

set test_value [dict get {func 0 shift 1} $mode]

# Test mode is static: 0 in func, 1 in shift, where the clock gates pass the
# clock and the reset synchronisers are bypassed. Scan enable is static as
# well. The flow leaves both free, so that their nets are buffered and the
# chains get hold repair, and sign-off holds them in each mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
} else {
  # Static controls, timed for setup in sign-off's shift mode at 10 ns
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

#==============================================================================
# Drivers and loads
#==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

#==============================================================================
# Equalizer and FEC ports
#==============================================================================

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set equalizer [get_ports {eq_valid eq_data[*]}]
set fec       [get_ports {fec_valid fec_data[*]}]

if {$mode eq "func"} {
  set_input_delay  {*}$main_clock -max 400 $equalizer
  set_output_delay {*}$main_clock -max 355 $fec
} else {
  set_input_delay  {*}$main_clock -max 5000 $equalizer
  set_output_delay {*}$main_clock -max 5000 $fec
}
set_input_delay  {*}$main_clock -min 0 $equalizer
set_output_delay {*}$main_clock -min 0 $fec

#==============================================================================
# Ring ports
#==============================================================================

set ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update}]

set_input_delay  {*}$ring_clock -max 5000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_so]

#==============================================================================
# Test ports
#==============================================================================

set main_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$main_clock -max 5000 [get_ports {test_mode scan_en}]
set_input_delay  {*}$main_clock -min 0    [get_ports {test_mode scan_en}]
set_input_delay  {*}$main_clock -max 5000 $main_scan_in
set_input_delay  {*}$main_clock -min 0    $main_scan_in
set_output_delay {*}$main_clock -max 5000 $main_scan_out
set_output_delay {*}$main_clock -min 0    $main_scan_out
set_input_delay  {*}$ring_clock -max 5000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[16]}]

if {$mode eq "func"} {
  # The chains carry data only while scan_en is 1, so in func mode the scan
  # inputs end on deselected mux inputs and the scan outputs are never
  # sampled. Setup is timed in shift, and hold stays timed here.
  set_false_path -setup -from $main_scan_in
  set_false_path -setup -to   $main_scan_out
}

#==============================================================================
# Resets
#==============================================================================

# The reset pins are asynchronous to both clocks and enter through
# cpr_reset_sync. A zero input delay gives each a start point, and the bound
# of one main period keeps the synchroniser's first stage clean. Hold has no
# meaning for them.
set_input_delay 0 {*}$main_clock [get_ports rst_n]
set_input_delay 0 {*}$ring_clock [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

#==============================================================================
# Clock domain crossings
#==============================================================================

# The ring reaches the main domain through the cpr_sync pair on its request
# and status acknowledge, and through the send register, which pend_copy loads
# only after the synchronised request has risen two or three edges later.
# Each path is bounded to one main period so that the data settles before the
# synchronised qualifier arrives, and hold has no meaning across the clocks.
set ring_to_main [get_pins {u_ring.u_req_sync.stage_1*/D u_ring.u_st_ack_sync.stage_1*/D u_ring.pend_copy*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_main
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_main

# The main domain reaches the ring through the cpr_sync stages on the
# acknowledge, ready flag and status request, and through st_data, which the
# shadow loads only after the synchronised status request. The bound and the
# reason are the same as above.
set main_to_ring [get_pins {u_ring.u_ack_sync.stage_1*/D u_ring.u_ready_sync.stage_1*/D u_ring.u_st_req_sync.stage_1*/D u_ring.shadow*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $main_to_ring
set_false_path -hold -from [get_clocks clk] -to $main_to_ring
