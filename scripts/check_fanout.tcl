read_db $::env(ODB)
set block [ord::get_db_block]
set limit 32

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# sinks of a net, counted through the buffers and inverters that synthesis and repair put in front of them
proc sinks {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    incr count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

# registers of the lanes and the barycentric unit
set worst {}
set failures 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^[^/]*(lane|bary)[^/]*/} $name -> unit]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set count [sinks $net]
  if {![dict exists $worst $unit] || $count > [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $count $name]
  }
  if {$count > $limit} {
    puts "FAIL $name drives $count sinks"
    incr failures
  }
}
dict for {unit entry} $worst {
  puts "largest register fan-out in $unit: [lindex $entry 0] ([lindex $entry 1])"
}
if {[dict size $worst] != 2} {
  puts "check_fanout: found registers of [dict keys $worst] only"
  exit 1
}
if {$failures} {
  puts "check_fanout: $failures registers drive more than $limit sinks"
  exit 1
}
puts "check_fanout: pass"
