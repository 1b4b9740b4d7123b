# SPARE CELLS KEPT
# Every spare cell and tie of the placement report must still stand, placed,
# with each input on its own tie net. A spare lost to repair, buffered or
# rewired stops the flow here. On a metal-only change SPARES_USED names the
# list of spares taken into use and SPARES_BASE_DEF the released layout they
# were taken from.
set block [ord::get_db_block]
set report_file [file join $::env(REPORTS_DIR) 3_spares.rpt]
if {![file exists $report_file]} {
  utl::error FLW 1311 "No spare cell report $report_file"
}
set expected {}
set file [open $report_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(sg13g2_\w+)\s+(\d+)$} $line -> master_name count]} {
    dict set expected $master_name $count
  }
}
close $file
if {[dict size $expected] == 0} {
  utl::error FLW 1312 "No spare cell counts in $report_file"
}

proc spare_kind_of {master_name} {
  regsub {^sg13g2_} $master_name "" kind
  regsub {_1$} $kind "" kind
  return [string map {_ ""} $kind]
}

# SPARES TAKEN INTO USE
# A spare taken into use keeps its name, so the list alone tells it from a
# free one. Every spare in the released layout, listed or not, must stand as
# it was there.
set used {}
set base_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set master_of_kind {}
  foreach master_name [dict keys $expected] {
    if {![string match sg13g2_tie* $master_name]} {
      dict set master_of_kind [spare_kind_of $master_name] $master_name
    }
  }
  if {![file exists $::env(SPARES_USED)]} {
    utl::error FLW 1316 "No list of spares taken into use $::env(SPARES_USED)"
  }
  set file [open $::env(SPARES_USED)]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  if {[lindex $lines 0] ne "spare\tkind\tfunction\tx\ty"} {
    utl::error FLW 1316 "$::env(SPARES_USED) does not start with the header spare, kind, function, x, y"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields spare kind function x y
    if {[llength $fields] != 5 || ![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_\d+$} $spare -> cluster spare_kind]
        || $spare_kind ne $kind || ![dict exists $master_of_kind $kind]
        || ![string is double -strict $x] || ![string is double -strict $y]} {
      utl::error FLW 1316 "Unreadable line in $::env(SPARES_USED): $line"
    }
    if {[dict exists $used $spare]} {
      utl::error FLW 1316 "$::env(SPARES_USED) lists $spare twice"
    }
    dict set used $spare [list [dict get $master_of_kind $kind] $x $y]
  }

  if {![info exists ::env(SPARES_BASE_DEF)] || ![file exists $::env(SPARES_BASE_DEF)]} {
    utl::error FLW 1317 "No released layout to compare the spares with (SPARES_BASE_DEF)"
  }
  set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
  set def_units 0
  set file [open $::env(SPARES_BASE_DEF)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} {
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(spare_\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} \
           $line -> spare master_name x y orient]} {
      dict set base_spares $spare [list $master_name $x $y [dict get $def_orient $orient]]
    }
  }
  close $file
  if {[dict size $base_spares] == 0 || $def_units == 0} {
    utl::error FLW 1317 "No placed spare cells in $::env(SPARES_BASE_DEF)"
  }
  set def_scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
}

set found {}
set extent {}
set faults {}
set taken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z0-9]+)_} $name -> cluster]} {
    continue
  }
  if {[dict exists $used $name]} {
    dict set taken $name $inst
    continue
  }
  dict incr found [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $extent $cluster]} {
    dict set extent $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $extent $cluster] x0 y0 x1 y1
  dict set extent $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_${cluster}_* [$net getName]]} {
      lappend faults "$name/[$mterm getName] is not on a tie net of its cluster"
      continue
    }
    set ties 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        incr ties
      }
    }
    if {$ties != 1} {
      lappend faults "net [$net getName] has $ties tie drivers"
    }
  }
}

# Place, master and orientation of every spare, listed or not, against the
# released layout.
if {[dict size $base_spares] > 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![dict exists $base_spares $name]} {
      lappend faults "$name: no such spare in the released layout"
      continue
    }
    lassign [dict get $base_spares $name] master_name x y orient
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master_name || $inst_x != round($x * $def_scale)
        || $inst_y != round($y * $def_scale) || [$inst getOrient] ne $orient} {
      set dbu [$block getDbUnitsPerMicron]
      lappend faults [format "%s is %s at (%.3f, %.3f) um %s, was %s at (%.3f, %.3f) um %s in the released layout" \
        $name [[$inst getMaster] getName] [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] \
        [$inst getOrient] $master_name [expr {$x * $def_scale / $dbu}] [expr {$y * $def_scale / $dbu}] $orient]
    }
  }
  foreach spare [dict keys $base_spares] {
    if {![dict exists $used $spare] && [$block findInst $spare] eq "NULL"} {
      lappend faults "$spare of the released layout is lost and not listed"
    }
  }
}

proc spare_pin_tied {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Listed spares against the list. Their other inputs may stay on ties, such
# as the third input of a nand3 that serves as a nand2.
set dbu [$block getDbUnitsPerMicron]
dict for {spare entry} $used {
  lassign $entry master_name x y
  if {![dict exists $taken $spare]} {
    lappend faults "$spare is listed as taken into use but missing"
    continue
  }
  set inst [dict get $taken $spare]
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend faults "$spare is [[$inst getMaster] getName], not $master_name as listed"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || ![$inst isPlaced]} {
    lappend faults [format "%s stands at (%.3f, %.3f) um, listed at (%s, %s)" $spare \
      [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] $x $y]
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  # FLOP TAKEN INTO USE
  foreach pin {CLK SCE SCD} {
    if {[spare_pin_tied $inst $pin]} {
      lappend faults "$spare/$pin is tied or open, so the flop is [expr {$pin eq "CLK" ? "unclocked" : "out of its chain"}]"
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    lappend faults "$spare/Q drives nothing, so the flop is out of its chain"
  }
}

# The counts of the placement report, less the spares taken.
dict for {spare entry} $used {
  dict incr expected [lindex $entry 0] -1
}

foreach master_name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $master_name] ? [dict get $expected $master_name] : 0}]
  set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
  if {$want != $have} {
    lappend faults "$have spare $master_name, the placement made $want"
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 1313 "Spare cells $::spare_stage: [llength $faults] faults, such as [lrange $faults 0 4]"
}
if {[dict size $used] == 0} {
  utl::info FLW 1314 "Spare cells $::spare_stage: all [tcl::mathop::+ {*}[dict values $found]] kept, inputs on their ties"
} else {
  utl::info FLW 1314 "Spare cells $::spare_stage: [tcl::mathop::+ {*}[dict values $found]] kept, inputs on their ties,\
    and [dict size $used] taken into use as listed, in place"
}
set dbu [$block getDbUnitsPerMicron]
foreach cluster [lsort [dict keys $extent]] {
  lassign [dict get $extent $cluster] x0 y0 x1 y1
  utl::info FLW 1315 [format "Spare cluster %-7s (%.1f, %.1f) to (%.1f, %.1f) um" $cluster \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
