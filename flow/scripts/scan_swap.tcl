#==============================================================================
# scan_swap.tcl  Plain flops swapped for scan flops
#==============================================================================

# The kit's scan_replace crashes on this design, so each DFFHQN becomes the
# SDFH of the same drive and Vt here. SDFH has only QN and inverts D exactly
# like DFFHQN while SE is 0, so the function is unchanged. SI is looped to the
# flop's own QN until the chains are stitched after global placement, which
# keeps every input driven without a tie net of twenty thousand loads.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 9201 "scan_swap: no net scan_en"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
      utl::error FLW 9202 "scan_swap: [$inst getName] ($name) has no scan twin"
    }

    # The pin sets differ, so the flop is rebuilt under its own name.
    set flop   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $flop]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${flop}_qn"]
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D]   connect $data
    [$inst findITerm QN]  connect $output
    [$inst findITerm SE]  connect $scan_enable
    [$inst findITerm SI]  connect $output
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}

# A flop that has no scan twin would leave a hole in the chains.
if {[llength $kept]} {
  utl::error FLW 9203 "scan_swap: [llength $kept] flops without a scan twin, such as [lrange $kept 0 4]"
}
utl::info FLW 9204 "scan_swap: $swapped flops replaced by SDFH"

# Constraints read again
# Rebuilding the flops took their D pins out of the crossing exceptions, which
# then cover every path from the launching clock. Those are removed and the
# constraints read again, so that the SDC that the flow writes names the new
# pins.
unset_path_exceptions -from [all_clocks]
source $::env(FLOW_SDC)
