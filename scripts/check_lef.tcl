source flow/libraries.tcl
source scripts/test_top.tcl
set lef $::env(LEF)
set failures {}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster lonavala_tsi]
if {$master eq "NULL"} {
  puts "FAIL: $lef defines no macro lonavala_tsi"
  exit 1
}

# outline against the final DEF
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $channel
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts [format "macro %s, class %s, %.3f x %.3f um (die %.3f x %.3f um)" \
  [$master getName] [$master getType] $width $height $die_width $die_height]
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  lappend failures "size differs from the die"
}

# signal pins against the netlist
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set ports [netlist_ports $::env(NETLIST)]
set expected {}
foreach bit [port_bits $ports] {
  dict set expected [lindex $bit 0] [string toupper [lindex $bit 1]]
}
set edges {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [lmap mpin [$mterm getMPins] {$mpin getGeometry}]
  set boxes [concat {*}$boxes]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getSigType] $name
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend failures "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    puts "supply pin $name ([$mterm getSigType]): [llength $boxes] shapes"
    continue
  }
  if {![dict exists $expected $name]} {
    lappend failures "pin $name is not a port of the netlist"
    continue
  }
  if {[$mterm getIoType] ne [dict get $expected $name]} {
    lappend failures "pin $name is [$mterm getIoType], the netlist has [dict get $expected $name]"
  }
  dict unset expected $name
  if {![llength $boxes]} {
    lappend failures "pin $name has no shape"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
      lappend failures "pin $name is on $layer"
    }
    set edge ""
    if {[$box xMin] == 0} {
      set edge west
    } elseif {[$box xMax] == [$master getWidth]} {
      set edge east
    } elseif {[$box yMin] == 0} {
      set edge south
    } elseif {[$box yMax] == [$master getHeight]} {
      set edge north
    } else {
      lappend failures "pin $name lies off the edge on $layer"
      continue
    }
    dict lappend edges "$edge $layer" [regsub {\[\d+\]$} $name {}]
  }
}
dict for {name direction} $expected {
  lappend failures "port $name of the netlist has no pin"
}
foreach use {POWER GROUND} {
  if {![dict exists $supplies $use]} {
    lappend failures "no $use pin"
  }
}
puts "signal pins by edge and layer"
foreach key [lsort [dict keys $edges]] {
  set names [dict get $edges $key]
  set counts [lmap name [lsort -unique $names] {
    string cat $name " " [llength [lsearch -all -exact $names $name]]
  }]
  puts [format "  %-10s %4d  %s" $key [llength $names] [join $counts {, }]]
}

# obstructions
# M8 keeps only its straps, so the check fails on any M8 box larger than a tenth of the block: the
# straps of the grid cover 62% of it together but each under 1%
set area [expr {$width * $height}]
set covered {}
set largest_m8 0.0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set box_area [expr {double([$box getDX]) * [$box getDY] / $units / $units}]
  if {$layer eq "M8"} {
    set largest_m8 [expr {max($largest_m8, $box_area)}]
  }
  if {[dict exists $covered $layer]} {
    set box_area [expr {$box_area + [dict get $covered $layer]}]
  }
  dict set covered $layer $box_area
}
puts "obstructions"
dict for {layer box_area} $covered {
  puts [format "  %-4s %5.1f%% of the block" $layer [expr {100.0 * $box_area / $area}]]
  if {$layer ni $signal_layers && $layer ne "M8"} {
    lappend failures "obstruction on $layer"
  }
  if {$layer eq "M8" && $largest_m8 > 0.1 * $area} {
    lappend failures "an M8 obstruction covers [format %.0f [expr {100.0 * $largest_m8 / $area}]]% of the block"
  }
}
foreach layer $signal_layers {
  if {![dict exists $covered $layer]} {
    lappend failures "no obstruction on $layer"
  }
}

# test top
set top_file build/flow/objects/lonavala_tsi_lef_test.v
write_test_top $ports $top_file
read_verilog $top_file
link_design lonavala_tsi_test
set block [ord::get_db_block]
set margin [expr {20 * $units}]
$block setDieArea [odb::Rect "0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]"]
place_inst -name u_block -location "20 20" -status FIRM
set instance [$block findInst u_block]
set supply_nets {}
foreach {use name} $supplies {
  odb::dbNet_create $block $name
  [$block findNet $name] setSpecial
  [$block findNet $name] setSigType $use
  add_global_connection -net $name -inst_pattern u_block -pin_pattern "^$name$" [expr {$use eq "POWER" ? "-power" : "-ground"}]
}
global_connect
set open 0
foreach iterm [$instance getITerms] {
  if {[$iterm getNet] eq "NULL"} {
    incr open
    lappend failures "u_block/[[$iterm getMTerm] getName] is not connected in the test top"
  }
}
puts [format "test top: u_block at (%.3f, %.3f) %s, %d pins, %d unconnected" \
  {*}[lmap value [$instance getLocation] {expr {double($value) / $units}}] [$instance getOrient] \
  [llength [$instance getITerms]] $open]

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "FAIL: $lef has [llength $failures] fault[expr {[llength $failures] > 1 ? "s" : ""}]"
  exit 1
}
puts "PASS: $lef reads beside the technology LEF and instantiates in a test top"
