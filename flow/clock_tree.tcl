# Clock tree procedures, sourced by flow/cts.tcl
#
# build_clock_trees builds the trees of clk and ring_clk with the memory clock pins taken off the net;
# hang_memory_clocks then puts each memory clock pin on the register tree, with buffers that bring
# its arrival to the median arrival of the registers.

# the builder puts macros on a tree of their own, which arrives well ahead of the registers that launch
# and capture their data, so the pins leave the net before the tree is built
proc take_memory_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match fakeram7_* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm clk]
      lappend pins $pin
      $pin disconnect
    }
  }
  return $pins
}

# the H-tree root lies at the centre of the sinks, which is the die centre, and the net from the clk pin
# on the south edge to it is the trunk. Every clock gate gets a tree of its own, and the builder pads the
# shallower branches with delay buffers up to the latency of the deepest one. Leaf clusters of up to 30
# registers within 60 um, and BUFx16f and BUFx24 beside BUFx12, took the median register arrival from
# 372 to 355 ps on the placement of run r06, with the clock gates as they came from synthesis.
proc build_clock_trees {} {
  clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
}

# the port is driven as a BUFx2 and would carry the trunk wire to the die centre itself, which cost about
# 80 ps at the port and 55 ps at the root, so a BUFx12 at the pin takes the trunk
proc buffer_clock_port {} {
  set block [ord::get_db_block]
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
  $port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {[$core_box yMin] + [ord::microns_to_dbu 2.0]}]
  $port_buffer setPlacementStatus PLACED
}

# true when a buffer is reached from the clk port through buffers alone, that is, on the ungated tree
proc on_free_tree {inst} {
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

# leaf buffers of the ungated register tree: clock buffers that drive scan flop clock pins
proc free_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[on_free_tree $inst]} {
          lappend leaves $inst
        }
        break
      }
    }
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_instance {x y insts} {
  set nearest ""
  set best 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

# median arrival at the scan flop clock pins of clk, in ps at the slow corner
proc median_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# each memory clock pin gets a BUFx12 beside it, fed from the net two levels above the nearest leaf
# buffer of the ungated tree, which reaches the pin about one buffer ahead of the leaf registers.
# Delay buffers (BUFx4) then go in front of the BUFx12, one at a time, while the pin is more than
# half a buffer ahead of the registers' median arrival.
proc hang_memory_clocks {pins} {
  set block [ord::get_db_block]
  set leaves [free_leaf_buffers]
  puts "leaf buffers of the ungated register tree: [llength $leaves]"
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set offset [ord::microns_to_dbu 3.0]
  set fed {}
  set index 0
  foreach pin $pins {
    lassign [pin_centre $pin] pin_x pin_y
    set leaf [nearest_instance $pin_x $pin_y $leaves]
    set parent [[$leaf findITerm A] getNet]
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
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
    lappend fed [list $pin $buffer $parent $x $pin_y]
    incr index
  }

  delay_memory_clocks [lmap entry $fed {lindex $entry 1}]
}

# the BUFx12 of each memory clock pin
proc memory_clock_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_memory_[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# delay buffers (BUFx4) go in front of each memory clock BUFx12, one at a time and up to four a pin,
# while its pin is more than half a buffer ahead of the registers' median arrival. Balancing lifts the
# early registers after the pins are hung, which left the memory pins the earliest sinks of clk in run
# r14 (66.2 ps of skew), so the step runs again after balancing.
proc delay_memory_clocks {buffers} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  estimate_parasitics -placement
  set target [median_register_arrival]
  puts [format "median register arrival %.1f ps" $target]
  set added 0
  foreach buffer $buffers {
    set pin [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set pin $iterm
      }
    }
    set name [[$pin getInst] getName]/clk
    lassign [$buffer getLocation] x y
    for {set step 0} {$step < 4} {incr step} {
      set parent [[$buffer findITerm A] getNet]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      puts [format "memory clock %s %.1f ps from %s" $name $arrival [$parent getName]]
      if {$arrival > $target - 15.0} {
        break
      }
      set index 0
      while {[$block findInst clkbuf_memory_delay_$index] ne "NULL"} {
        incr index
      }
      set delay [odb::dbInst_create $block $delay_master clkbuf_memory_delay_$index]
      set delay_net [odb::dbNet_create $block clknet_memory_delay_$index]
      $delay_net setSigType CLOCK
      [$buffer findITerm A] disconnect
      [$delay findITerm A] connect $parent
      [$delay findITerm Y] connect $delay_net
      [$buffer findITerm A] connect $delay_net
      $delay setLocation $x [expr {$y + [ord::microns_to_dbu 1.08] * ($step + 1)}]
      $delay setPlacementStatus PLACED
      incr added
      estimate_parasitics -placement
    }
  }
  puts "memory clocks: $added delay buffers"
}

# a clone takes its test enable from the scan enable leaf of a register in the middle of its own part,
# so that the leaf of the original gate does not reach across the whole group
proc part_test_net {group default} {
  set sink [[lindex $group [expr {[llength $group] / 2}] 2] getInst]
  set pin [$sink findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return $default
  }
  return [$pin getNet]
}

# Every gate, split or not, sits at the centre of the sinks that it keeps.
#
# the lane clock gate drives about 2,800 registers over both lanes, and the subtree below it took five
# levels where the other gated branches take two or three, so the builder padded every other branch up
# to it. A gate with more sinks than max_sinks is cloned here, one copy for each cluster of its sinks by
# location, each copy with the same clock and enable as the original. With 300, the median
# register arrival on the placement of run r06 fell from 355 to 321 ps and the latest from 411 to 346 ps.
proc split_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        if {[$iterm getInst] ne $gate} {
          lappend sinks $iterm
        }
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} {
      # a gate that keeps all its sinks moves to their centre, where its subtree starts
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      if {$count > 0} {
        $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $gate setPlacementStatus PLACED
      }
      continue
    }
    set parts [expr {int(ceil(double($count) / $max_sinks))}]

    # sinks sorted along the longer side of their box, then cut into parts of equal count, each of
    # those sorted along the other side and cut again when there are four or more parts
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set wide [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0])}]
    set first [expr {$wide ? 0 : 1}]
    set second [expr {1 - $first}]
    set rows [expr {$parts >= 4 ? 2 : 1}]
    set columns [expr {int(ceil(double($parts) / $rows))}]
    set groups {}
    set points [lsort -integer -index $first $points]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    for {set c 0} {$c < $columns} {incr c} {
      set column [lsort -integer -index $second [lrange $points [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
      set per_row [expr {int(ceil(double([llength $column]) / $rows))}]
      for {set r 0} {$r < $rows} {incr r} {
        set group [lrange $column [expr {$r * $per_row}] [expr {($r + 1) * $per_row - 1}]]
        if {[llength $group] > 0} {
          lappend groups $group
        }
      }
    }

    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      [$clone findITerm CLK] connect $clock_net
      [$clone findITerm ENA] connect $enable_net
      [$clone findITerm SE] connect [part_test_net $group $test_net]
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
    }
    puts "clock gate [$gate getName]: $count sinks in [llength $groups] parts"

    # the original gate moves to the centre of the part it keeps, and takes that part's leaf too
    set sum_x 0
    set sum_y 0
    foreach point [lindex $groups 0] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
    set gate_test_net [part_test_net [lindex $groups 0] $test_net]
    [$gate findITerm SE] disconnect
    [$gate findITerm SE] connect $gate_test_net
  }
}

# the builder balances each clock gate's subtree on its own and pads the gated against the free
# branches only coarsely, so that copies of one gate can differ by a buffer level. balance_clock_tree
# lifts the early parts by delay buffers (BUFx4), first a whole gate's branch in front of its clock pin
# and then single buffers of the tree, while a part's earliest register is more than spread ps ahead of
# the latest register and the buffer cannot make any register below that part the latest. The latest
# arrival before balancing is the reference, because a reference that moves with each pass lifts the
# whole tree. A buffer of the tree can drive both registers and further buffers, so the latest arrival
# of a part counts every register below it, not only those on its own net; a delay buffer whose part
# still ends up past the reference after the pass is timed is taken out again.
proc insert_clock_delay {iterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set parent [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation [expr {max(0, $x - [$master getWidth])}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a delay buffer (BUFx4) in front of the registers that a buffer of the tree drives beside further
# buffers, placed at their centre
proc insert_register_delay {part name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set parent [[$part findITerm Y] getNet]
  set sinks {}
  foreach iterm [$parent getITerms] {
    set sink_master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getInst] ne $part && ![string match BUF* $sink_master] && ![string match ICG* $sink_master]} {
      lappend sinks $iterm
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# takes a delay buffer of insert_clock_delay or insert_register_delay out again: its load returns to the buffer's input net
proc remove_clock_delay {buffer} {
  set parent [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $parent
  }
  odb::dbNet_destroy $net
}

# the clock gate above a leaf buffer, or "" on the free tree
proc gate_above {inst} {
  for {set level 0} {$level < 40} {incr level} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# late arrivals (ps, SS) at the registers of clk, by part: for each clock gate, and for each buffer
# between a register and its gate or the port, the earliest arrival at the registers on the part's
# own output net, the latest arrival at any register below the part, and the latest at the registers
# on its own net. A part is keyed by its instance name and holds {earliest latest instance own_latest}.
proc clock_parts {level} {
  estimate_parasitics -placement
  set parts [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {$level eq "gate"} {
      set above [gate_above $driver_inst]
      set chain [expr {$above eq "" ? {} : [list $above]}]
    } else {
      # the register's own driver first, then every buffer up to the gate or the port
      set chain {}
      set inst $driver_inst
      for {set depth 0} {$depth < 40} {incr depth} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
          break
        }
        lappend chain $inst
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
          break
        }
        set up [$input getFirstOutput]
        if {$up eq "NULL"} {
          break
        }
        set inst [$up getInst]
      }
    }
    set own 1
    foreach part $chain {
      set name [$part getName]
      # only the register's own driver (or its gate) counts it as its earliest and in its own latest
      set low [expr {$own || $level eq "gate" ? $arrival : 1e9}]
      set own_high [expr {$own || $level eq "gate" ? $arrival : -1e9}]
      if {[dict exists $parts $name]} {
        lassign [dict get $parts $name] part_low part_high part_inst part_own
        dict set parts $name [list [expr {min($low, $part_low)}] [expr {max($arrival, $part_high)}] $part \
          [expr {max($own_high, $part_own)}]]
      } else {
        dict set parts $name [list $low $arrival $part $own_high]
      }
      set own 0
    }
  }
  return $parts
}

# true when a buffer above the given one, up to its gate or the port, is among the parts to be lifted
# whole, whose delay buffer then lifts this one too
proc lifted_above {inst whole} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    if {[dict exists $whole [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# earliest and latest late arrival (ps, SS) at the registers of clk, on the parasitics last estimated
proc register_span {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc balance_clock_tree {spread} {
  set step 30.0
  set count 0
  set undone 0
  estimate_parasitics -placement
  lassign [register_span] earliest latest
  set target [expr {$latest - $spread}]
  foreach level {gate gate gate leaf leaf} {
    set parts [clock_parts $level]
    lassign [register_span] earliest now_latest
    puts [format "clk registers %.1f to %.1f ps (%s pass), target earliest %.1f ps" $earliest $now_latest $level $target]
    set lifted {}
    # parts that a delay buffer in front of them would lift whole
    set whole [dict create]
    dict for {name value} $parts {
      lassign $value low high part own_high
      if {$low < $target && $high + $step <= $latest} {
        dict set whole $name 1
      }
    }
    dict for {name value} $parts {
      lassign $value low high part own_high
      if {$low >= $target || ($level eq "leaf" && [lifted_above $part $whole])} {
        continue
      }
      if {$high + $step <= $latest} {
        set pin [expr {$level eq "gate" ? [$part findITerm CLK] : [$part findITerm A]}]
        lappend lifted [list $name [insert_clock_delay $pin clkbuf_balance_$count]]
        incr count
      } elseif {$level eq "leaf" && $own_high + $step <= $latest} {
        # a buffer that also drives later buffers: only the registers on its own net are lifted
        lappend lifted [list $name [insert_register_delay $part clkbuf_balance_$count]]
        incr count
      }
    }
    # a part whose latest register now lies past the reference gives its delay buffer back
    set parts [clock_parts $level]
    set kept 0
    foreach entry $lifted {
      lassign $entry name buffer
      if {[dict exists $parts $name] && [lindex [dict get $parts $name] 1] > $latest} {
        remove_clock_delay $buffer
        incr undone
      } else {
        incr kept
      }
    }
    puts "$level pass: [llength $lifted] parts lifted by a delay buffer, [expr {[llength $lifted] - $kept}] taken out again"
  }
  estimate_parasitics -placement
  lassign [register_span] earliest now_latest
  puts [format "clk registers %.1f to %.1f ps after balancing, %d delay buffers" $earliest $now_latest [expr {$count - $undone}]]
}

# the builder pads the branches of the gated subtrees with delaybuf_ cells (named under the gate's
# module where the branch lies in one) from its own estimate of
# each subtree's latency. With the gates that synthesis adds (flow/synth_keep.tcl) it padded the small
# gates' branches past the deep ones: in trial r24 the latest register came to 393 ps at SS, and with
# the padding taken out 368 ps. The padding is taken out here, and balance_clock_tree pads on timed
# arrivals instead.
proc remove_builder_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    if {[llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    incr removed
  }
  puts "builder delay buffers removed: $removed"
}

# the builder can leave a register in a leaf cluster far from the cluster's buffer: in r28 three
# registers of edge setup at x = 79.7 um sat on a leaf whose BUFx24 stood at x = 135.6 um, beyond the
# 60 um cluster diameter, and their clock slew at TT was 81.7 ps against 60 ps. A register more than
# max_um from its leaf buffer (Manhattan, pin to buffer origin) moves to the nearest leaf buffer of the
# same root net (the same gate or the free tree, so its enable does not change) if that one is at
# most ratio times as far and drives fewer than max_sinks loads. Moved registers are listed.
proc regroup_stray_sinks {max_um max_sinks {ratio 0.5}} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_um]
  set families [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName]  -> root]} {
      dict lappend families $root $inst
    }
  }
  set moved 0
  set far 0
  dict for {root buffers} $families {
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set net [[$buffer findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [pin_centre $iterm] px py
        set distance [expr {abs($px - $bx) + abs($py - $by)}]
        if {$distance <= $limit} continue
        incr far
        set best ""
        set best_distance $distance
        foreach other $buffers {
          if {$other eq $buffer} continue
          lassign [$other getLocation] ox oy
          set d [expr {abs($px - $ox) + abs($py - $oy)}]
          set loads [expr {[llength [[[$other findITerm Y] getNet] getITerms]] - 1}]
          if {$d < $best_distance && $loads < $max_sinks} {
            set best $other
            set best_distance $d
          }
        }
        if {$best ne "" && $best_distance <= $ratio * $distance} {
          $iterm disconnect
          $iterm connect [[$best findITerm Y] getNet]
          puts [format "regrouped %s: %.1f um from %s, now %.1f um from %s" [[$iterm getInst] getName] \
            [ord::dbu_to_microns $distance] [$buffer getName] [ord::dbu_to_microns $best_distance] [$best getName]]
          incr moved
        }
      }
    }
  }
  puts "registers over $max_um um from their leaf buffer: $far, moved to a nearer leaf of the same root: $moved"
}

# the builder hangs every gate's clock pin on a leaf of the free tree, at about the latency of a
# register, and builds the gate's own subtree below it, so that a gated register sits a gate and two or
# three buffer levels below the free registers: in trial r24 the latest gated registers reached 368 to
# 378 ps at SS against the 350 ps cap. Each gate's clock pin moves up the given number of buffer levels,
# towards the root, and balance_clock_tree then lifts whatever comes too early. A buffer left without a
# load is taken out.
proc hang_gates_higher {levels} {
  set block [ord::get_db_block]
  set moved 0
  set orphans {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    set target $net
    for {set level 0} {$level < $levels} {incr level} {
      set driver [$target getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      # the clock port's own net stays with its port buffer
      if {[llength [[$input getNet] getBTerms]] > 0} break
      set target [$input getNet]
    }
    if {$target ne $net} {
      $pin disconnect
      $pin connect $target
      lappend orphans $net
      incr moved
    }
  }
  set removed 0
  while {[llength $orphans]} {
    set orphans [lassign $orphans net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend orphans $input
  }
  puts "clock gates hung $levels levels higher: $moved gates moved, $removed buffers left without a load removed"
}
