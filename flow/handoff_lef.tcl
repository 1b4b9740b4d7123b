read_db $::env(HANDOFF_DATABASE)

# OUTLINE AND NOTCH
# The die is the bounding box of the L. The notch is a north quarter, east
# in mainline's layout and west in the derivative's, which the floorplan
# covered with routing obstructions that end at that corner of the die. The
# corner is the one that such obstructions reach, and it must be exactly one.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 951 "The die does not start at the origin"
}
set corners {}
set west $die_x
set east 0
set notch_y $die_y
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] != $die_y} {
    continue
  } elseif {[$box xMax] == $die_x} {
    set corner north-east
  } elseif {[$box xMin] == 0} {
    set corner north-west
  } else {
    continue
  }
  if {$corner ni $corners} {
    lappend corners $corner
  }
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
  set notch_y [expr {min($notch_y, [$box yMin])}]
}
if {[llength $corners] != 1} {
  utl::error FLW 959 "Obstructions reach [llength $corners] north corners of the die ([join $corners {, }]), not one"
}
set corner [lindex $corners 0]
set notch_x [expr {$corner eq "north-east" ? $west : $east}]
if {$notch_x != $die_x / 2 || $notch_y != $die_y / 2} {
  utl::error FLW 952 "The notch's obstructions start at ([expr {double($notch_x) / $dbu}], [expr {double($notch_y) / $dbu}]), not at half the die"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
# The full-height wing comes first, then the wing under the notch.
if {$corner eq "north-east"} {
  set outline [list \
    [list 0 0 $notch_x $die_y] \
    [list $notch_x 0 $die_x $notch_y]]
  set notch [list $notch_x $notch_y $die_x $die_y]
} else {
  set outline [list \
    [list $notch_x 0 $die_x $die_y] \
    [list 0 0 $notch_x $notch_y]]
  set notch [list 0 $notch_y $notch_x $die_y]
}

# ABSTRACT
# write_abstract_lef blocks every layer in use over the whole die, the
# notch included, so its obstructions are replaced by the L below.
set abstract $::env(HANDOFF_LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
file delete $abstract

set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
set obs_end [lsearch -start $obs_start -regexp $lines {^\s*END\s*$}]
if {$obs_start < 0 || $obs_end < 0} {
  utl::error FLW 953 "No obstruction section in the abstract"
}
set die_rect [list 0.000 0.000 [microns $die_x] [microns $die_y]]
set occupied {}
foreach line [lrange $lines $obs_start+1 $obs_end-1] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend occupied $layer
  } elseif {[regexp {^\s*RECT\s+(.*);} $line -> coordinates]} {
    if {[lmap value $coordinates { format %.3f $value }] ne $die_rect} {
      utl::error FLW 954 "Obstruction on $layer is not the die: $coordinates"
    }
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 955 "Unexpected line in the obstructions: $line"
  }
}
if {[lindex $occupied end] ne "TopMetal1"} {
  utl::error FLW 956 "The highest layer in use is [lindex $occupied end], not TopMetal1"
}

# OBSTRUCTIONS OVER THE L
# Every routing and cut layer from the lowest in use to TopMetal1 is
# blocked over the L, and the OVERLAP layer gives the L as the outline.
# The notch carries no obstruction. TopVia2 stays free for the chip's
# straps.
set lowest [[$tech findLayer [lindex $occupied 0]] getNumber]
set highest [[$tech findLayer TopMetal1] getNumber]
set blocked {}
set overlap ""
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "OVERLAP"} {
    set overlap [$layer getName]
  } elseif {$type in {ROUTING CUT} && [$layer getNumber] >= $lowest && [$layer getNumber] <= $highest} {
    lappend blocked [$layer getName]
  }
}
if {$overlap eq ""} {
  utl::error FLW 957 "The technology has no OVERLAP layer"
}
set obs {"  OBS"}
foreach layer [concat $blocked [list $overlap]] {
  lappend obs "    LAYER $layer ;"
  foreach box $outline {
    lappend obs "      RECT [join [lmap value $box { microns $value }]] ;"
  }
}
lappend obs "  END"
set lines [concat [lrange $lines 0 $obs_start-1] $obs [lrange $lines $obs_end+1 end]]

set file [open $::env(HANDOFF_LEF) w]
puts -nonewline $file [join $lines "\n"]
close $file
utl::info FLW 958 "Abstract with the L over [join $blocked {, }] and $overlap, $corner notch from ([join [lmap value [lrange $notch 0 1] { microns $value }] {, }]) to ([join [lmap value [lrange $notch 2 3] { microns $value }] {, }])"
