# extra hold margin at the first flop of each scan chain, for the flow's own repairs
# The path from a scan_in port to the SI pin of the first flop of its chain was the worst hold path at
# FF in runs r08 (-3.2 ps), r14n (-7.3 ps, routed) and r14 (-4.7 ps, after its ECO), each time after a
# repair with the common 10 ps margin: the port's budget counts from the mean clock arrival, its wire
# is short, and the ECO's reroute of r14 moved these paths by up to 17 ps from the repair's estimate.
# The flow's sessions therefore give those capture pins 15 ps more hold uncertainty than the SDC,
# which makes hold repair leave that much more margin on every path into the first flops. Sign-off
# reads the SDC unchanged.
#
# A clock uncertainty on a pin replaces the clock's own for paths captured there, for setup and hold
# alike (OpenSTA: with only -hold on the pin, setup at that pin had no uncertainty at all), so the
# setup value of the SDC is set on the pins again. The values are those of constraints/common.sdc.
set scan_capture_uncertainty [dict create clk {setup 30 hold 10} ring_clk {setup 100 hold 10}]

# clock pins of the flops that the scan inputs reach through buffers, by clock
proc scan_capture_pins {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^scan_in\[([0-9]+)\]$} $port -> chain]} continue
    set clock [expr {$chain == 23 ? "ring_clk" : "clk"}]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          dict lappend found $clock [get_pins [$inst getName]/CLK]
        }
      }
    }
  }
  return $found
}

proc widen_scan_input_hold {extra} {
  global scan_capture_uncertainty
  set first [sta::cmd_scene]
  sta::set_cmd_scene [sta::find_scene shift_slow]
  set pins [scan_capture_pins]
  set count 0
  dict for {clock list} $pins {
    incr count [llength $list]
  }
  if {$count < 24} {
    error "widen_scan_input_hold: found $count first flops for 24 scan inputs"
  }
  foreach scene [get_scenes] {
    sta::set_cmd_scene [sta::find_scene $scene]
    dict for {clock list} $pins {
      set setup [dict get $scan_capture_uncertainty $clock setup]
      set hold [expr {[dict get $scan_capture_uncertainty $clock hold] + $extra}]
      set_clock_uncertainty -setup $setup $list
      set_clock_uncertainty -hold $hold $list
    }
  }
  sta::set_cmd_scene $first
  puts "scan inputs: $extra ps more hold margin at $count first flops"
}

# hold repair with the kit's delay cells
# In r18 the flow's hold repairs left 4,610 buffers in the final database, every one a BUFx2, the
# fastest buffer for its area: 1,990 of them in front of memory inputs, whose views ask 50 ps of hold,
# in chains of up to 15 on one pin (runs/r22_power.rst). The kit's hold buffers HB1xp67 to HB4xp67 are
# kept from every repair by the exclusion of fractional drives in set_flow_dont_use; HB4xp67 (RVT)
# gives 34 ps at FF for 10 ps of input slew and 0.36 fF, against 13 ps of a BUFx2, for 1.4 times the
# area. They are allowed for the hold repair alone, which takes the cell of the best delay for its area.
proc repair_hold {margin} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[llength $cells] < 4} {
    error "repair_hold: found [llength $cells] HB cells"
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# removal of hold buffers that later stages left with slack to spare
# In r28 the final database held 2,440 hold buffers, of which 1,902 had 30 ps or more of hold slack in
# their worst scene (runs/r28_candidate.rst): the tree stage repairs on placement estimates, and routing
# then adds delay to the short paths. A hold buffer goes when the worst hold slack through its output,
# over all scenes of the session, less its own delay (the earlier of the rise and fall arrivals at its
# output less that at its input), leaves at least keep ps, and the worst setup slack at the pin that
# drives it is at least setup_keep ps, since that pin takes the buffer's loads. Buffers are visited in
# order of falling slack and timed again after every removal, so a chain loses only what its path can
# spare. The sessions' own uncertainties (flow/stage_margin.tcl, widen_scan_input_hold) stay in force.
proc remove_spare_hold_buffers {keep setup_keep} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack < $keep} continue
    lappend candidates [list $slack [$inst getName]]
  }
  set removed 0
  set nets {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [$block findInst $name]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$slack - $delay < $keep} continue
    set in_net [[$inst findITerm A] getNet]
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set setup [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$setup eq "" || $setup < $setup_keep} continue
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]] > 0} continue
    lappend nets [$in_net getName] [$out_net getName]
    # the buffer goes by database edits, its loads joining its input net, after both nets lose their
    # wires: remove_buffers inside the ECO's incremental global route stopped r31 with GRT-0703 (no
    # routing segment at a pin) at its fourth removal, and again in trial r31e1 with both wires
    # destroyed first; these edits ran through in trial r31e2, both on r31's routed database
    foreach net [list $in_net $out_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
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
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "hold buffers with slack to spare: [llength $candidates] over $keep ps, $removed removed"
  return [lsort -unique $nets]
}
