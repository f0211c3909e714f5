source flow/libraries.tcl
set ::env(SIGNOFF_ROLE) slow
read_db $::env(ODB)
read_timing slow func
set block [ord::get_db_block]
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
set ::clock_tree_built $routed
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# a routed database is extracted and timed with its clock tree, a placed one estimated with ideal
# clocks, and an unplaced one (the synthesized netlist in its floorplan) timed without wires, so
# that its figures give the logic depth of each stage alone
set placed 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set placed [$inst isPlaced]
    break
  }
}
if {$routed} {
  read_extracted_parasitics [lindex [all_registers -clock clk -clock_pins] end]
} elseif {$placed} {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
} else {
  puts "parasitics: none (unplaced netlist, logic depth only)"
}
set window 80.0

# pipeline registers by unit and stage, and by instance of the unit
# synthesis names the last stage of each unit after the ports that it drives
set final_stage {lane {out_ 8} bary {qw_w 4}}
set stages {}
set copies {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^([^/]*(lane|bary)[^/]*)/(.*)$} $name -> copy unit leaf]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[regexp {^s(\d)_} $leaf -> stage]} {
  } elseif {[string match [lindex [dict get $final_stage $unit] 0]* $leaf]} {
    set stage [lindex [dict get $final_stage $unit] 1]
  } else {
    continue
  }
  set pin [sta::find_pin $name/D]
  dict lappend stages $unit,$stage $pin
  dict lappend copies $unit,$stage,$copy $pin
}

# each instance of a unit on its own, for the record; the check judges the worst of each stage
foreach key [lsort -dictionary [dict keys $copies]] {
  lassign [split $key ,] unit stage copy
  set paths [find_timing_paths -to [dict get $copies $key] -path_delay max -group_path_count 1]
  puts [format "%s %s s%d worst slack %.1f ps" $unit $copy $stage [get_property [lindex $paths 0] slack]]
}

set failures 0
foreach unit {lane bary} {
  set slacks {}
  foreach key [lsort -dictionary [dict keys $stages $unit,*]] {
    set stage [lindex [split $key ,] 1]
    set paths [find_timing_paths -to [dict get $stages $key] -path_delay max -group_path_count 1]
    dict set slacks $stage [get_property [lindex $paths 0] slack]
  }
  if {[dict size $slacks] == 0} {
    puts "FAIL no staged registers found in $unit"
    incr failures
    continue
  }
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  set best [tcl::mathfunc::max {*}[dict values $slacks]]
  dict for {stage slack} $slacks {
    puts [format "%s s%d worst slack %.1f ps" $unit $stage $slack]
  }
  puts [format "%s spread %.1f ps (window %.0f ps)" $unit [expr {$best - $worst}] $window]
  if {$best - $worst > $window} {
    puts "FAIL $unit stages spread over [format %.1f [expr {$best - $worst}]] ps"
    incr failures
  }
}

if {$failures} {
  puts "check_balance: $failures failures"
  exit 1
}
puts "check_balance: pass"
