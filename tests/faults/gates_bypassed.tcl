#==============================================================================
# gates_bypassed.tcl  Deliberate test bug: clock gates bypassed
#==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]

# The loads of each gated clock move to the gate's own clock input.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated  [[$inst findITerm GCLK] getNet]
  set source [[$inst findITerm CLK] getNet]
  if {$gated eq "NULL" || $source eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source
      incr moved
    }
  }
}
puts "gates_bypassed: $moved loads moved ahead of their gates"

write_db $::env(DATABASE)
