source flow/libraries.tcl
read_db build/flow/results/5_1_global_route.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints

# global route of the repaired design
# the guides in the database were made before the global route stage's repair, so they are cleared and
# the design is routed again with the same capacities. Again no detailed routing starts over any overflow.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100 -congestion_report_file build/flow/reports/congestion_route.rpt

estimate_parasitics -global_routing
report_scene_slack

# setup repair on the final global route
# the guides are made again after it. Hold is left to the ECO on the routed extraction: a margin of
# 20 ps here, for the 4.9 ps that run r11 still missed at FF after 10 ps at global route, took 8,882
# endpoints in run r13.
source flow/stage_margin.tcl
tighten_stage_setup
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
global_route -congestion_iterations 100 -congestion_report_file build/flow/reports/congestion_route.rpt

estimate_parasitics -global_routing
report_scene_slack

# detailed route
detailed_route -output_drc build/flow/reports/route_drc.rpt -verbose 1

check_antennas

global_connect
write_db build/flow/results/5_2_route.odb
