source flow/libraries.tcl
read_db build/flow/results/3_3_place.odb
read_timing {slow fast}
read_constraints
set_flow_dont_use

# clock wire estimate
# the platform estimates clock wires at 51 ohm/um, far above the 19 ohm/um of M5 that the trunk uses,
# which would make the builder add levels to an insertion delay that is capped at 350 ps
set_wire_rc -clock -layer M5

source flow/clock_tree.tcl

# trees, port buffer and memory clocks (flow/clock_tree.tcl)
set block [ord::get_db_block]
split_clock_gates 300
detailed_placement

# the clones' SE pins join the scan enable leaf nets
estimate_parasitics -placement
repair_electrical
detailed_placement

set memory_clock_pins [take_memory_clock_pins]
build_clock_trees
remove_builder_delay_buffers
# in r28 two more registers of a free leaf, about 37 um from its buffer, reached 62.3 ps of clock slew
# at TT after routing, so registers beyond 30 um move where a leaf of the same root is within 0.6 of
# their distance
regroup_stray_sinks 30 32 0.6
buffer_clock_port

# propagated clocks
# the port budgets count from the mean arrival at the registers once the tree exists, and the memory
# clocks are matched to the registers' propagated arrival
set ::clock_tree_built 1
read_scene_constraints
hang_memory_clocks $memory_clock_pins
detailed_placement

# the memory clock buffers load the trunk two levels above the leaves, which moved the latest
# registers by 14 ps when the tree was balanced before they were hung (run r14)
balance_clock_tree 30.0
detailed_placement
delay_memory_clocks [memory_clock_buffers]
detailed_placement

# scan chains by clock leaf (flow/scan_reorder.tcl)
source flow/scan_reorder.tcl
reorder_scan_chains

estimate_parasitics -placement
report_clock_skew -scenes func_slow
report_clock_latency -scenes func_slow

# timing repair
# setup binds at the slow corner and hold at the fast one, in both sign-off modes. Hold keeps 5 ps of
# margin here: every repair is an HB4xp67 of 34 ps at FF, routing adds delay to the short paths, and
# the ECO repairs hold again with 10 ps on extracted parasitics. With 10 ps the tree stage of r26
# left 2,100 buffers in the database and the ECO added 135 (2,398 in all against at most 2,305).
source flow/stage_margin.tcl
tighten_stage_setup
source flow/hold_margin.tcl
widen_scan_input_hold 15
report_scene_slack
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 5
detailed_placement
check_placement -verbose

# trunk rule
# double spacing on the nets above the leaf level, set after repair so that the resizer never meets a
# rule on a net it rebuffers. The wires keep the layers' own width: in run r06 double width left 135
# rect-only violations on M4 to M6 (the kit's RECTONLY rule) that the router did not clear in 29 passes.
set width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
create_ndr -name clock_trunk -width $width -spacing $spacing
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getName] ni {clk ring_clk}} {
    continue
  }
  set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] == 0} {
    continue
  }
  set trunk 1
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
puts "trunk nets with clock_trunk: [llength $trunk_nets]"

estimate_parasitics -placement
report_clock_skew -scenes func_slow
report_scene_slack
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > build/flow/reports/cts_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 20 -digits 1 \
  > build/flow/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > build/flow/reports/cts_electrical.rpt
report_cts -out_file build/flow/reports/cts.rpt
report_design_area

global_connect
write_db build/flow/results/4_1_cts.odb
