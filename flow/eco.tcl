source flow/libraries.tcl
read_db build/flow/results/5_2_route.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints
set_flow_dont_use

# routed parasitics
# the repair tracks its changes in an incremental global route, but estimates the nets that it changes
# from placement: with global-route estimates it stopped with RSZ-0074 on nets that the detailed router
# had already finished. The routed nets keep their extracted values, one file for both corners, since
# the extraction rules have one set.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental
estimate_parasitics -placement
foreach scene [get_scenes] {
  read_spef -corner $scene build/flow/results/5_2_route.spef
}

report_scene_slack
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > build/flow/reports/route_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 20 -digits 1 \
  > build/flow/reports/route_hold.rpt

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# electrical repair
# on the extraction of run r14 a net of 105 loads in u_setup_edge had 0.52 ns of slew at SS, where the
# global route's estimate was within the 0.32 ns limit, and its slow inputs cost 59 ps of setup. One
# buffer cleared every slew miss and the setup miss with it.
repair_electrical 20

# timing repair
# setup first, on the routed parasitics of all four scenes, then hold. Setup keeps 10 ps of margin:
# in r26 the repair left +4.1 ps at SS on its estimates of the nets it changed, and after their reroute
# the extracted slack was -3.7 ps (u_tile_scan, a path launched at 340.9 ps and captured at 292.8 ps).
# With a hold margin of 6 ps,
# sign-off still found a scan_in path 3.2 ps short at FF in run r08, so the margin is 10 ps, and 25 ps
# on the paths from the scan inputs (flow/hold_margin.tcl).
source flow/stage_margin.tcl
tighten_stage_setup
source flow/hold_margin.tcl
widen_scan_input_hold 15
repair_timing -setup -setup_margin 10
# hold buffers that the routed parasitics leave 20 ps or more to spare go before the hold repair: 10 ps
# over its margin, and the nets they joined are routed again below
set merged_nets [remove_spare_hold_buffers 20 10]
repair_hold 10

# legalization
# only new and resized cells may move, because a routed cell that moves loses its wires. New cells
# keep one site free on each side: a new cell that abuts a row of routed cells changes the access
# pattern that the router chooses for the whole abutted row, and in run r09 that left pins of
# untouched nets with no access point (DRT-1231).
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  set padded {}
  foreach inst $added {
    lappend padded [sta::find_instance [$inst getName]]
  }
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized or moved cells lose their wires and are routed again
# the nets of the cells beside them keep theirs: in run r11 they took the nets routed again to 9,540
# and left 13,253 violations after the router's first pass, while the padding already keeps new cells
# off their neighbours' pins
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] \
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $merged_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
puts "cells new, resized or moved: [llength $changed]"
set stream [open build/flow/results/5_3_eco_changes.txt w]
puts $stream [llength $changed]
close $stream
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# the router runs in sessions of its own (flow/eco_route.tcl), so that a stop on a pin without an access
# point can be retried from this database
global_connect
write_db build/flow/results/5_3_eco_placed.odb
