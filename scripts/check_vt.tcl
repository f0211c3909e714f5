read_db $::env(ODB)
set block [ord::get_db_block]

# standard cells by threshold flavour; taps, fill and decap carry no logic and are left out
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] $share]
if {$share > 35.0} {
  puts "check_vt: SLVT is over 35% of the cells"
  exit 1
}
puts "check_vt: pass"
