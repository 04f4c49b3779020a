#==============================================================================
# chain_cut.tcl  Deliberate test bug: one scan flop cut from its chain
#==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]

# The first scan flop that is not a synchroniser gets its SI back on its own
# QN, as it was before stitching.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match *.stage_* $name]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  puts "chain_cut: $name taken out of its chain"
  break
}

write_db $::env(DATABASE)
