# SPARE CELLS KEPT
# Every spare cell and tie of the placement report must still stand, placed,
# with each input on its own tie net. A spare lost to repair, buffered or
# rewired stops the flow here.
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

set found {}
set extent {}
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z0-9]+)_} $name -> cluster]} {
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
utl::info FLW 1314 "Spare cells $::spare_stage: all [tcl::mathop::+ {*}[dict values $found]] kept, inputs on their ties"
set dbu [$block getDbUnitsPerMicron]
foreach cluster [lsort [dict keys $extent]] {
  lassign [dict get $extent $cluster] x0 y0 x1 y1
  utl::info FLW 1315 [format "Spare cluster %-7s (%.1f, %.1f) to (%.1f, %.1f) um" $cluster \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
