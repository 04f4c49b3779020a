#==============================================================================
# pre_cts.tcl  Register file clock pins held out of the tree
#==============================================================================

# The tree builder puts macro clock pins on a macro tree of their own, which
# clocks the register files well before the flops. Their clock pins are
# taken off the clock net here and hung on the register tree after it is
# built (macro_clocks.tcl).
set ::macro_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 9301 "pre_cts: [llength $::macro_clock_pins] register file clock pins held out of the tree"
if {[llength $::macro_clock_pins] != 12} {
  utl::error FLW 9302 "pre_cts: expected 12 register file clock pins, found [llength $::macro_clock_pins]"
}
