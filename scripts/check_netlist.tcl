source flow/libraries.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff build/handoff
set tolerance 1.0

read_physical
read_timing $corner $mode
read_verilog $handoff/lonavala_tsi.v
link_design lonavala_tsi
read_spef $handoff/lonavala_tsi_$corner.spef
read_sdc $handoff/sdc/${mode}_$corner.sdc

# annotation
# a driver without a load, such as a reserved input bit, has no wire and no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 1
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
  }
  if {!$loads} {
    incr unloaded
  } else {
    incr unannotated
    puts "no parasitics on $name"
  }
}
puts "drivers without parasitics: $unannotated with loads, $unloaded without"

# worst slack against the block's own session on the database
source build/flow/objects/handoff/slack_${mode}_$corner.tcl
set failures 0
if {$unannotated} {
  incr failures
}
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set difference [expr {$slack - [dict get $block_slack $side]}]
  puts [format "%s %s %s: worst slack %.1f ps, database %.1f ps, difference %.2f ps" \
    $mode $corner $side $slack [dict get $block_slack $side] $difference]
  if {abs($difference) > $tolerance} {
    incr failures
  }
}

if {$failures} {
  puts "FAIL: the netlist, SPEF and SDC of $mode at $corner do not reproduce the block's timing"
  exit 1
}
puts "PASS: the netlist, SPEF and SDC of $mode at $corner reproduce the block's worst slacks within $tolerance ps"
