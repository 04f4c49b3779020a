#==============================================================================
# valid_reset_cut.tcl  Deliberate test bug: fec_valid flop without reset
#==============================================================================

# The flop behind fec_valid takes its own output as data, so it toggles from
# whatever it powered up with and no reset reaches it.
set database build/flow/results/asap7/outwash_cpr/base/6_final.odb
read_db $database

set block [ord::get_db_block]
set net [[$block findBTerm fec_valid] getNet]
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

[$flop findITerm D] disconnect
[$flop findITerm D] connect [[$flop findITerm QN] getNet]
puts "valid_reset_cut: D of [$flop getName] looped to its QN"

write_db $database
