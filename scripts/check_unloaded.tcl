# cells without a load
# Every cell with a signal output must drive at least one input pin or an output port. A cell whose
# outputs reach nothing serves no function; scripts/unloaded.txt lists any that stay, each with a
# written reason, as a glob on the instance name. Fillers, taps and decaps have no signal output and
# are not counted.
# usage: ODB=database openroad -no_init -exit scripts/check_unloaded.tcl
source flow/libraries.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# allowed cells: lines of "glob reason", '#' starts a comment
set allowed {}
set list_file scripts/unloaded.txt
if {![file exists $list_file]} {
  puts "FAIL no list $list_file"
  exit 1
}
set handle [open $list_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set pattern [lindex [split $line] 0]
  set reason [string trim [string range $line [string length $pattern] end]]
  if {$reason eq ""} {
    puts "FAIL no reason for $pattern in $list_file"
    exit 1
  }
  dict set allowed $pattern $reason
}
close $handle

set counted 0
set unloaded {}
foreach inst [$block getInsts] {
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other getIoType] in {INPUT INOUT}} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        incr loads
      }
    }
  }
  if {!$outputs} continue
  incr counted
  if {!$loads} {
    lappend unloaded [$inst getName]
  }
}

set listed 0
set failures 0
foreach name [lsort -dictionary $unloaded] {
  set reason ""
  dict for {pattern text} $allowed {
    if {[string match $pattern $name]} {
      set reason $text
      break
    }
  }
  set master [[[$block findInst $name] getMaster] getName]
  if {$reason ne ""} {
    incr listed
    puts "listed $name ($master): $reason"
  } else {
    incr failures
    puts "unloaded $name ($master)"
  }
}
puts "cells with an output: $counted; without a load: [llength $unloaded], of them listed $listed"
if {$failures} {
  puts "FAIL $failures cells drive nothing and are not listed in $list_file"
  exit 1
}
puts "check_unloaded: pass"
