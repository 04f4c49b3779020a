#==============================================================================
# scan_chains.tcl  Scan chain lengths and polarities from the database
#==============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "scan_chains: FAIL $message"
  incr failures
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

#==============================================================================
# Trace from each scan output back to its scan input
#==============================================================================

# Every scan flop is an SDFH, whose QN is the inverse of SI in shift. Buffers
# and inverters that the flow adds between flops are followed, and an
# inverter flips the polarity. Anything else on the path breaks the chain.
set table [open $::env(CHAINS) w]
set traced {}
puts [format "scan_chains: %-6s %6s %10s %9s  %s" chain flops inverters polarity "first flop"]
for {set chain 0} {$chain < 17} {incr chain} {
  set flops      0
  set inverters  0
  set inversions 0
  set start      ""
  set first      ""
  set seen       {}
  set earlier    $failures
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_out\[$chain\]"
    continue
  }
  set net [$bterm getNet]

  while {$net ne "NULL"} {
    set inputs {}
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        lappend inputs [$port getName]
      }
    }
    if {[llength $inputs]} {
      set start [lindex $inputs 0]
      break
    }

    set output [driver $net]
    if {$output eq "NULL"} {
      fail "chain $chain: net [$net getName] has no driver"
      break
    }
    set inst [$output getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      fail "chain $chain: loops back to $name"
      break
    }
    dict set seen $name 1

    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^SDFH} {
        incr flops
        incr inversions
        set first $name
        lappend traced $name
        set net [[$inst findITerm SI] getNet]
      }
      {^(BUF|HB)} {
        set net [[$inst findITerm A] getNet]
      }
      {^(INV|CKINV)} {
        incr inverters
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        fail "chain $chain: passes through $name ($master)"
        set net NULL
      }
    }
  }

  # A trace that broke off has already failed.
  if {$failures == $earlier} {
    if {$start eq ""} {
      fail "chain $chain: ends at an unconnected pin after $first"
    } elseif {$start ne "scan_in\[$chain\]"} {
      fail "chain $chain: begins at $start, not scan_in\[$chain\]"
    } elseif {$flops == 0} {
      fail "chain $chain: holds no flop"
    }
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  puts [format "scan_chains: %-6d %6d %10d %9s  %s" $chain $flops $inverters $polarity $first]
  puts $table [format %05x [expr {(($inversions % 2) << 16) | $flops}]]
}
close $table

#==============================================================================
# Scan flops left out
#==============================================================================

set in_chain [dict create]
foreach name $traced {
  if {[dict exists $in_chain $name]} {
    fail "$name lies on two chains"
  }
  dict set in_chain $name 1
}

set outside {}
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
    if {![dict exists $in_chain [$inst getName]]} {
      lappend outside [$inst getName]
    }
  }
}
puts "scan_chains: [llength $traced] of $total scan flops in chains, [llength $outside] outside"
foreach name [lrange $outside 0 19] {
  puts "scan_chains: outside $name"
}
if {[llength $outside] > 20} {
  puts "scan_chains: outside [expr {[llength $outside] - 20}] more"
}

puts "scan_chains: $failures failures"
exit [expr {$failures > 0}]
