source flow/libraries.tcl
read_db $::env(ODB)
read_timing slow func
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# parasitics
# a routed database is extracted. A placed one is estimated with clock wires on M5, as the tree was
# built, because the platform's clock estimate of 51 ohm/um is far above any routed trunk.
set block [ord::get_db_block]
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
if {$routed} {
  read_extracted_parasitics [lindex [all_registers -clock clk -clock_pins] end]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# arrivals at every sink of clk
set limit 350.0
set target_skew 40.0
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts "sinks of clk: [llength $arrivals] ([expr {$routed ? {extracted} : {estimated}}] parasitics, SS, late derate)"
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest   %.1f ps at %s" $latest $latest_pin]
puts [format "skew     %.1f ps (target %.0f ps)" $skew $target_skew]

puts "memory clock pins"
foreach entry $arrivals {
  lassign $entry arrival pin
  if {[string match */u_macro/clk $pin]} {
    puts [format "  %.1f ps %s" $arrival $pin]
  }
}

puts "latest sinks"
foreach entry [lrange $arrivals end-9 end] {
  puts [format "  %.1f ps %s" {*}$entry]
}

set failures 0
if {$latest > $limit} {
  puts [format "FAIL: insertion delay %.1f ps over %.0f ps" $latest $limit]
  incr failures
}
if {$skew > $target_skew} {
  puts [format "FAIL: skew %.1f ps over %.0f ps" $skew $target_skew]
  incr failures
}
if {$failures} {
  exit 1
}
puts [format "PASS: insertion delay %.1f ps within %.0f ps, skew %.1f ps within %.0f ps" $latest $limit $skew $target_skew]
