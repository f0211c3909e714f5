# setup floors of the lane and barycentric pipelines, for the flow's own repairs
# The two lanes are the same logic, but placement gave the same stage up to 75 ps more slack in one lane
# than in the other (s3 at placement in r17: 92.9 and 167.4 ps), which alone fills most of the plan's
# 80 ps window for the stage spread. In the barycentric unit, stage 1 kept 59.6 ps at placement in r18
# against 182.7 ps in stage 3, because its prefix ORs were mapped to OR5x1 cells that repair left
# alone while their paths had positive slack. The flow's sessions therefore repair every pipeline path
# of both units to the floors below, by a larger setup uncertainty at the registers' clock pins, so
# that the slowest stage is lifted towards the others. Sign-off reads the SDC unchanged.
#
# A clock uncertainty on a pin replaces the clock's own for paths captured there, so the hold value of
# constraints/common.sdc is set on the pins again. Call this ahead of widen_scan_input_hold, which sets
# its own values on the first flops of the scan chains.
set stage_setup_floor {lane 130 bary 125}

# clock pins of each unit's pipeline registers, named as scripts/check_balance.tcl names them
proc stage_capture_pins {unit} {
  set final [dict get {lane out_ bary qw_w} $unit]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^\[^/\]*${unit}\[^/\]*/(s\\d_|$final)" $name]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend pins [get_pins $name/CLK]
  }
  return $pins
}

proc tighten_stage_setup {} {
  global stage_setup_floor
  set first [sta::cmd_scene]
  dict for {unit floor} $stage_setup_floor {
    set pins [stage_capture_pins $unit]
    if {[llength $pins] < 500} {
      error "tighten_stage_setup: found [llength $pins] $unit registers"
    }
    foreach scene [get_scenes] {
      sta::set_cmd_scene [sta::find_scene $scene]
      set_clock_uncertainty -setup [expr {30 + $floor}] $pins
      set_clock_uncertainty -hold 10 $pins
    }
    puts "$unit registers: setup repaired to $floor ps of slack at [llength $pins] capture pins"
  }
  sta::set_cmd_scene $first
}
