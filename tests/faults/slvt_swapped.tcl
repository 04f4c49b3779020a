#==============================================================================
# slvt_swapped.tcl  Deliberate test bug: logic cells made SLVT
#==============================================================================

read_db $::env(DATABASE)

set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "slvt_swapped: $swapped cells moved to SLVT"

write_db $::env(DATABASE)
