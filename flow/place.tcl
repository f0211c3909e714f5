source flow/libraries.tcl
read_db build/flow/results/3_2_scan_stitch.odb
read_timing {slow fast}
read_constraints
set_flow_dont_use

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# timing repair
# setup binds at the slow corner and hold at the fast one, both under the union of the memory
# derates. With ideal clocks hold is repaired without margin, and again once the tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format slack_only -digits 1
report_tns -max -digits 1
report_checks -path_delay min -scenes fast -format slack_only -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > build/flow/reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > build/flow/reports/place_hold.rpt
report_design_area

global_connect
write_db build/flow/results/3_3_place.odb
