source flow/libraries.tcl
read_db build/flow/results/3_3_place.odb
read_timing {slow fast}
read_constraints
set_flow_dont_use

# clock wire estimate
# the platform estimates clock wires at 51 ohm/um, far above the 19 ohm/um of M5 that the trunk uses,
# which would make the builder add levels to an insertion delay that is capped at 350 ps
set_wire_rc -clock -layer M5

# memory clock pins
# the builder puts macros on a tree of their own, which arrives well ahead of the registers that launch
# and capture their data, so the pins leave the net here and join the register tree afterwards
set block [ord::get_db_block]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend memory_clock_pins $pin
    $pin disconnect
  }
}

# clock trees for clk and ring_clk
# the H-tree root lies at the centre of the sinks, which is the die centre, and the net from the clk pin on
# the south edge to it is the trunk. Every clock gate gets a tree of its own, and the builder pads the
# shallower branches with delay buffers up to the latency of the deepest one.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# clock port buffer
# the port is driven as a BUFx2 and would carry the trunk wire to the die centre itself, which cost about
# 80 ps at the port and 55 ps at the root, so a BUFx12 at the pin takes the trunk
set port_net [$block findNet clk]
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_buffer [odb::dbInst_create $block $port_master clkbuf_port]
set trunk_net [odb::dbNet_create $block clknet_port]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk_net
set core_box [$block getCoreArea]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core_box yMin] + [ord::microns_to_dbu 2.0]}]
$port_buffer setPlacementStatus PLACED

# memory clock pins on the register tree
# each macro gets a leaf buffer of its own beside its clock pin, driven from the net that feeds the
# nearest leaf buffer of the ungated register tree, so the macro sees the arrival of that leaf's registers
proc core_tree_buffer {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set clocks_registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clocks_registers 1
      break
    }
  }
  if {$clocks_registers && [core_tree_buffer $inst]} {
    lappend leaf_buffers $inst
  }
}
puts "leaf buffers of the core tree: [llength $leaf_buffers]"

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set offset [ord::microns_to_dbu 3.0]
set index 0
foreach pin $memory_clock_pins {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set macro_box [[$pin getInst] getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x + $offset}]
  } else {
    set x [expr {$pin_x - $offset - [$leaf_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "memory clock [[$pin getInst] getName] from [$parent getName] by [$buffer getName]"
  incr index
}
detailed_placement

# propagated clocks
# the port budgets count from the mean arrival at the registers once the tree exists
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# timing repair
# setup binds at the slow corner and hold at the fast one. Hold keeps 10 ps of margin for the change
# from estimated to extracted parasitics.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# trunk rule
# double width and spacing on the nets above the leaf level, set after repair so that the resizer never
# meets a rule on a net it rebuffers
set width {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
create_ndr -name clock_trunk -width $width -spacing $width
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
report_clock_skew
report_checks -path_delay max -scenes slow -format slack_only -digits 1
report_tns -max -digits 1
report_checks -path_delay min -scenes fast -format slack_only -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > build/flow/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > build/flow/reports/cts_hold.rpt
report_cts -out_file build/flow/reports/cts.rpt
report_design_area

global_connect
write_db build/flow/results/4_1_cts.odb
