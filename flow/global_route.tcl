source flow/libraries.tcl
read_db build/flow/results/4_1_cts.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints
set_flow_dont_use

# layers and capacity
# M2 and M3 carry most pin access, so they keep more room for the detailed router
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# global route
# without -allow_congestion the stage stops on any overflow, so detailed routing never starts on it
global_route -congestion_iterations 100 \
  -congestion_report_file build/flow/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scene_slack

# timing repair on routed estimates
# incremental global routing around the repair stopped with GRT-0229 (an edge usage of 65535), so the
# repair runs on this routing's parasitics and the route stage routes the repaired design again
source flow/stage_margin.tcl
tighten_stage_setup
source flow/hold_margin.tcl
widen_scan_input_hold 15
repair_electrical 20
repair_timing -setup -setup_margin 0 -repair_tns 100
# hold buffers of the tree stage that this routing leaves 25 ps or more to spare go: the hold margin
# here is 5 ps, and the ECO's reroute moved short paths by up to 17 ps from the estimates of the stage
# before it (run r14, flow/hold_margin.tcl)
remove_spare_hold_buffers 25 10
# 5 ps of hold margin, as in the tree stage (flow/cts.tcl)
repair_hold 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > build/flow/reports/global_route_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 20 -digits 1 \
  > build/flow/reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/global_route_electrical.rpt
report_design_area

# antennas
# the kit's technology LEF has no antenna rules, so this check is clean by construction
check_antennas

global_connect
write_db build/flow/results/5_1_global_route.odb
