read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster lory_aoa]
if {$master eq "NULL"} {
  utl::error FLW 961 "The abstract holds no macro lory_aoa"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

# The layout names the corner of its notch, north-east or north-west.
set corner $::env(HANDOFF_NOTCH)
if {$corner eq "north-east"} {
  set notch [list $notch_x $notch_y $width $height]
} elseif {$corner eq "north-west"} {
  set notch [list 0 $notch_y $notch_x $height]
} else {
  utl::error FLW 964 "HANDOFF_NOTCH is $corner, not north-east or north-west"
}
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# PORTS OF THE NETLIST
# Bus ports are expanded to one name per bit, as the abstract names them.
set file [open $::env(HANDOFF_NETLIST)]
set text [read $file]
close $file
if {![regexp {module\s+lory_aoa\s*\((.*?)\);(.*?)endmodule} $text -> header body]} {
  utl::error FLW 962 "No module lory_aoa in the netlist"
}
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
  if {[regexp {\[(\d+):(\d+)\]} $range -> left right]} {
    for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
      dict set ports "$name\[$bit\]" [string toupper $direction]
    }
  } else {
    dict set ports $name [string toupper $direction]
  }
}

# PINS OF THE ABSTRACT
# Signal pins must match the ports by name and direction, and every pin
# lies inside the L.
proc in_notch {box} {
  lassign $::notch x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name [$mterm getSigType]"
  } else {
    dict set pins $name [$mterm getIoType]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[in_notch $box] || [$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        fail "Pin $name has a shape outside the L on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach name [lsort [dict keys $ports]] {
  if {![dict exists $pins $name]} {
    fail "Port $name of the netlist has no pin in the abstract"
  } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
    fail "Pin $name is [dict get $pins $name] in the abstract and [dict get $ports $name] in the netlist"
  }
}
foreach name [lsort [dict keys $pins]] {
  if {![dict exists $ports $name]} {
    fail "Pin $name of the abstract is no port of the netlist"
  }
}
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
  fail "Supply pins are [lsort $supplies], not VDD and VSS"
}

# OBSTRUCTIONS
# Each layer is blocked over the L's area exactly, and nothing reaches into
# the notch.
set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[in_notch $box]} {
    fail "Obstruction on $layer reaches into the notch"
  }
  if {![dict exists $covered $layer]} {
    dict set covered $layer 0.0
  }
  dict set covered $layer [expr {[dict get $covered $layer] + double([$box getDX]) * [$box getDY]}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $covered $layer] || abs([dict get $covered $layer] - $l_area) > 1.0} {
    fail "Obstruction on $layer does not cover the L"
  }
}

lassign [lmap value $notch { expr {double($value) / $dbu} }] x0 y0 x1 y1
puts [format "Abstract %s: %.2f x %.2f um, %s notch from (%.2f, %.2f) to (%.2f, %.2f), %d signal pins against %d ports, supplies %s, obstructions on %s" \
  $::env(HANDOFF_LEF) [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  $corner $x0 $y0 $x1 $y1 [dict size $pins] [dict size $ports] \
  [join [lsort $supplies] {, }] [join [dict keys $covered] {, }]]
if {$failures > 0} {
  utl::error FLW 963 "$failures faults in the abstract"
}
