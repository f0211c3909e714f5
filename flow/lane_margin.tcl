# setup floor of the lane pipeline, for the flow's own repairs
# The two lanes are the same logic, but placement gave the same stage up to 75 ps more slack in one lane
# than in the other (s3 at placement in r17: 92.9 and 167.4 ps), which alone fills most of the plan's
# 80 ps window for the stage spread. The flow's sessions therefore repair every lane pipeline path to
# the floor below, by a larger setup uncertainty at the lane registers' clock pins, so that the slowest
# stage of either lane is lifted towards the others. Sign-off reads the SDC unchanged.
#
# A clock uncertainty on a pin replaces the clock's own for paths captured there, so the hold value of
# constraints/common.sdc is set on the pins again. Call this ahead of widen_scan_input_hold, which sets
# its own values on the first flops of the scan chains.
set lane_setup_floor 130

proc lane_capture_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^[^/]*lane[^/]*/(s\d_|out_)} $name]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend pins [get_pins $name/CLK]
  }
  return $pins
}

proc tighten_lane_setup {} {
  global lane_setup_floor
  set pins [lane_capture_pins]
  if {[llength $pins] < 2000} {
    error "tighten_lane_setup: found [llength $pins] lane registers"
  }
  set first [sta::cmd_scene]
  foreach scene [get_scenes] {
    sta::set_cmd_scene [sta::find_scene $scene]
    set_clock_uncertainty -setup [expr {30 + $lane_setup_floor}] $pins
    set_clock_uncertainty -hold 10 $pins
  }
  sta::set_cmd_scene $first
  puts "lane registers: setup repaired to $lane_setup_floor ps of slack at [llength $pins] capture pins"
}
