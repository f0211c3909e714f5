source flow/libraries.tcl
read_db build/flow/results/5_3_eco.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints
foreach scene [get_scenes] {
  read_spef -corner $scene build/flow/results/5_3_eco.spef
}
report_scene_slack

# threshold swap
# The ECO repairs setup on estimates of the nets that it reroutes, and the extraction after its route
# can still find a miss: in run r35 a path into the enable of u_tile_scan/row_gate read -10.6 ps at SS
# after the ECO had left it at +0.6 ps. A cell of another threshold flavour has the same footprint and
# pins, so swapping the cells of a failing path to SLVT changes no placement and no wire. The worst path
# is taken until none misses the margin. Only the data path after the launching flop is swapped, so the
# clock tree stays as built, and delay cells (HB), flops and clock gates are left as they are.
proc master_name {inst} {
  return [lindex [split [get_full_name [get_lib_cells -of_objects $inst]] /] end]
}

# a cell of the clock tree, whose output net the tree builder marked as a clock
proc drives_clock {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set margin 5
set swapped {}
for {set round 0} {$round < 100} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $margin} {
    break
  }
  set candidates {}
  set data 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set inst [sta::Pin_instance $pin]
    set master [master_name $inst]
    if {[regexp {^(SDF|DFF)} $master]} {
      set data 1
    }
    if {!$data || ![sta::Pin_is_driver $pin]} continue
    if {[regexp {^(HB|SDF|DFF|ICG)} $master] || [drives_clock $inst]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
    lappend candidates $inst ${base}_ASAP7_75t_SL
  }
  if {![llength $candidates]} {
    puts "eco_swap: no cell left to swap on the path to [get_full_name [$path_end pin]]"
    break
  }
  foreach {inst target} $candidates {
    dict set swapped [get_full_name $inst] [list $inst [master_name $inst]]
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
  }
}
puts "cells swapped to SLVT: [dict size $swapped]"

# hold
# a swapped cell also speeds the hold paths through it, so a swap on a hold path that now misses is
# taken back. A hold path that misses with no swapped cell on it has a data cell slowed to a higher
# threshold flavour of the same footprint, the one nearest the path's start whose setup paths keep the
# margin: in run r37 the ECO's hold repair, on estimates of the nets that it reroutes, left a memory
# write-data pin at -1.1 ps at FF after its route. Hold paths are brought to hold_margin this way, and
# a miss that neither explains stops the stage.
set hold_margin 1.0

# worst setup slack (ps) through a cell's outputs, in both modes at SS
proc setup_slack_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set path_end [lindex [find_timing_paths -path_delay max -through $pin -scenes {func_slow shift_slow} \
      -sort_by_slack -group_path_count 1] 0]
    if {$path_end ne ""} {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}

# the data cells of a path after its launching flop, from the start, that a higher flavour could slow
proc slower_candidates {path_end swapped} {
  set candidates {}
  set data 0
  foreach pin [[$path_end path] pins] {
    if {[sta::Pin_is_top_level_port $pin]} {
      # a path from an input port has no launching flop
      set data 1
      continue
    }
    set inst [sta::Pin_instance $pin]
    set master [master_name $inst]
    if {[regexp {^(SDF|DFF|fakeram)} $master]} {
      set data 1
      continue
    }
    if {!$data || ![sta::Pin_is_driver $pin]} continue
    if {[regexp {^(HB|SDF|DFF|ICG)} $master] || [drives_clock $inst]} continue
    if {[dict exists $swapped [get_full_name $inst]]} continue
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
      lappend candidates $inst [list ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L]
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      lappend candidates $inst [list ${base}_ASAP7_75t_R]
    }
  }
  return $candidates
}

set slowed {}
for {set round 0} {$round < 100} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes {func_fast shift_fast} -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $hold_margin} {
    break
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set endpoint [get_full_name [$path_end pin]]
  set reverted 0
  foreach pin [[$path_end path] pins] {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set name [get_full_name [sta::Pin_instance $pin]]
    if {[dict exists $swapped $name]} {
      lassign [dict get $swapped $name] inst old
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      dict unset swapped $name
      incr reverted
    }
  }
  if {$reverted} continue
  set done 0
  foreach {inst targets} [slower_candidates $path_end $swapped] {
    set old [master_name $inst]
    foreach target $targets {
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      if {[setup_slack_through $inst] >= $margin} {
        dict set slowed [get_full_name $inst] [list $old $target]
        puts [format "slowed %s %s -> %s for hold at %s (%.1f ps)" [get_full_name $inst] $old $target $endpoint $slack]
        set done 1
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
    }
    if {$done} break
  }
  if {$done} continue
  if {$slack < 0} {
    puts "eco_swap: hold misses at $endpoint with no swapped cell on its path and no cell of it that can be slowed"
    exit 1
  }
  puts [format "eco_swap: hold at %s is %.1f ps, under the %.1f ps margin, and no cell of its path can be slowed" \
    $endpoint $slack $hold_margin]
  break
}
puts "cells slowed for hold: [dict size $slowed]"
puts "cells left swapped: [dict size $swapped]"
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] inst old
  puts "  $name $old -> [master_name $inst]"
}
report_scene_slack
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > build/flow/reports/eco_swap_setup.rpt

write_db build/flow/results/5_4_eco_swap.odb
