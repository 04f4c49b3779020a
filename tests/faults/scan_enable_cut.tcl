#==============================================================================
# scan_enable_cut.tcl  Deliberate test bug: one chain flop off scan_en
#==============================================================================

# The last flop of chain 3 has its SE pin moved to a tie-low cell, so in
# shift it captures its data input instead of the chain.
set database build/flow/results/asap7/outwash_cpr/base/6_final.odb
read_db $database

set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[3]}] getNet]
set flop NULL
while {$flop eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan_enable_cut: SE of [$flop getName] tied low"

write_db $database
