# SPARE CELLS
# Twelve clusters of the same 20 cells, placed after global placement so that
# each stands at the cells of the unit it serves. Detailed placement then
# legalizes them with the rest.
set ::spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_a22oi_1   4
  sg13g2_inv_1     3
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_o21ai_1   2
  sg13g2_nand3_1   1
  sg13g2_nand4_1   1
  sg13g2_nor4_1    1
  sg13g2_a21oi_1   1
  sg13g2_buf_4     1
}

# Clusters and the units whose cells give their place. The register file, the
# frame control and the finder, where changes have come, get two clusters
# each, one for each half of their cells, split at the median along the
# longer side.
set ::spare_units {
  regs0  {u_regs}
  regs1  {u_regs}
  frame0 {u_frame}
  frame1 {u_frame}
  finder0 {u_finder}
  finder1 {u_finder}
  record {u_record}
  bridge {u_bridge u_mem}
  drift  {u_drift}
  search {u_search}
  unload {u_unload}
  bank   {u_bank}
}

# Inputs held at 0, but RESET_B held at 1 so that a flop stays out of reset.
# A tie cell drives at most 8 pins, the library's fanout limit.
set ::spare_high_pins {RESET_B}
set ::spare_tie_loads 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc spare_kind {master_name} {
  regsub {^sg13g2_} $master_name "" kind
  regsub {_1$} $kind "" kind
  return [string map {_ ""} $kind]
}

# UNIT CENTRES
# Mean place of each unit's cells after global placement.
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(u_[a-z]+)[/.]} $name -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend places($unit) [list $x $y]
}

proc mean_place {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach unit {u_regs u_finder u_frame u_drift u_search u_unload u_bridge u_mem u_record u_bank} {
  if {![info exists places($unit)]} {
    utl::error FLW 1301 "No placed cells of $unit for the spare cells"
  }
}

# Halves of the units with two clusters.
proc spread {values} {
  set sorted [lsort -integer $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

foreach unit {u_regs u_frame u_finder} {
  regsub {^u_} $unit "" short
  set xs [lmap point $places($unit) {lindex $point 0}]
  set ys [lmap point $places($unit) {lindex $point 1}]
  set axis [expr {[spread $xs] >= [spread $ys] ? 0 : 1}]
  set middle [median [expr {$axis == 0 ? $xs : $ys}]]
  foreach point $places($unit) {
    lappend places(${short}[expr {[lindex $point $axis] >= $middle ? 1 : 0}]) $point
  }
}

foreach {cluster units} $::spare_units {
  if {[info exists places($cluster)]} {
    set points $places($cluster)
  } else {
    set points {}
    foreach unit $units {
      set points [concat $points $places($unit)]
    }
  }
  set centre($cluster) [mean_place $points]
}

# CLUSTER CELLS
# Each cluster's cells with the pins that its tie cells hold.
set masters {}
foreach {master_name count} $::spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1302 "Spare cell $master_name is not in the library"
  }
  dict set masters $master_name $master
}
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc cluster_width {insts} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

# Fills a cluster's box row by row from its lower left corner, each row about
# a quarter of the cells' width, so that a cluster takes four rows.
proc pack_cells {insts x0 y0 row_width row_height} {
  set x $x0
  set y $y0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x > $x0 && $x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

# FREE SPOT
# The box goes to the nearest place, in steps of 5 um round the unit's centre,
# that lies in the core and clear of the macros, their halos and channels,
# the gaps between them and the notch.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc spot_is_free {x0 y0 x1 y1 core obstacles} {
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach obstacle $obstacles {
    lassign $obstacle u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 0
    }
  }
  return 1
}

proc free_spot {centre width height core obstacles site_width row_height step} {
  lassign $centre centre_x centre_y
  set core_x [$core xMin]
  set core_y [$core yMin]
  for {set ring 0} {$ring < 400} {incr ring} {
    set best ""
    set best_distance 0
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set x [expr {$centre_x + $i * $step - $width / 2}]
        set y [expr {$centre_y + $j * $step - $height / 2}]
        set x [expr {$core_x + round(double($x - $core_x) / $site_width) * $site_width}]
        set y [expr {$core_y + round(double($y - $core_y) / $row_height) * $row_height}]
        if {![spot_is_free $x $y [expr {$x + $width}] [expr {$y + $height}] $core $obstacles]} {
          continue
        }
        set distance [expr {hypot($i, $j)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# CREATION
# dont_touch keeps the cells and their ties through repair and buffer
# removal. The tie nets of the flops' clock pins carry no dont_touch, so the
# tree builder sees a plain constant net there, not a sink.
set report_lines {}
set spare_insts {}
set spare_nets {}
foreach {cluster units} $::spare_units {
  set cells {}
  foreach {master_name count} $::spare_mix {
    set kind [spare_kind $master_name]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block [dict get $masters $master_name] spare_${cluster}_${kind}_$index]
    }
  }

  set low_pins {}
  set high_pins {}
  set clock_pins {}
  foreach inst $cells {
    foreach pin [input_pins [$inst getMaster]] {
      set iterm [$inst findITerm $pin]
      if {$pin in $::spare_high_pins} {
        lappend high_pins $iterm
      } elseif {$pin eq "CLK"} {
        lappend clock_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }

  set ties {}
  set groups [list clock $clock_pins]
  for {set first 0} {$first < [llength $low_pins]} {incr first $::spare_tie_loads} {
    lappend groups low [lrange $low_pins $first [expr {$first + $::spare_tie_loads - 1}]]
  }
  for {set first 0} {$first < [llength $high_pins]} {incr first $::spare_tie_loads} {
    lappend groups high [lrange $high_pins $first [expr {$first + $::spare_tie_loads - 1}]]
  }
  set nets {clock 0 low 0 high 0}
  set tie_count {tielo 0 tiehi 0}
  foreach {group pins} $groups {
    set tie_master [expr {$group eq "high" ? "tiehi" : "tielo"}]
    set tie [odb::dbInst_create $block [expr {$group eq "high" ? $high_master : $low_master}] \
      spare_${cluster}_${tie_master}_[dict get $tie_count $tie_master]]
    dict incr tie_count $tie_master
    set net [odb::dbNet_create $block spare_${cluster}_${group}_[dict get $nets $group]]
    dict incr nets $group
    [$tie findITerm [expr {$group eq "high" ? "L_HI" : "L_LO"}]] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    lappend ties $tie
    if {$group ne "clock"} {
      lappend spare_nets [$net getName]
    }
  }

  set insts [concat $cells $ties]
  set row_width [expr {[cluster_width $insts] / 4}]
  set row_width [expr {(($row_width + $site_width - 1) / $site_width + 4) * $site_width}]
  set width [expr {$row_width + 4 * $site_width}]
  set height [expr {5 * $row_height}]
  set spot [free_spot $centre($cluster) $width $height $core $obstacles $site_width $row_height [expr {5 * $dbu}]]
  if {$spot eq ""} {
    utl::error FLW 1303 "No free spot for the spare cluster $cluster"
  }
  lassign $spot x0 y0
  pack_cells $insts $x0 $y0 $row_width $row_height
  lappend obstacles [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  foreach inst $insts {
    lappend spare_insts [$inst getName]
  }

  lassign $centre($cluster) centre_x centre_y
  lappend report_lines [format "%-7s %-16s centre (%7.1f, %7.1f) um, cluster at (%7.1f, %7.1f) um, %2d cells, %d ties" \
    $cluster [join $units ,] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $cells] [llength $ties]]
}

set_dont_touch [get_cells $spare_insts]
set_dont_touch [get_nets $spare_nets]

# REPORT
set total_area 0.0
set kinds {}
foreach name $spare_insts {
  set master [[$block findInst $name] getMaster]
  dict incr kinds [$master getName]
  set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set file [open [file join $::env(REPORTS_DIR) 3_spares.rpt] w]
puts $file "Spare clusters, placed after global placement at the mean place of their units' cells"
foreach line $report_lines {
  puts $file $line
}
puts $file ""
puts $file "Cells by kind"
foreach master_name [lsort [dict keys $kinds]] {
  puts $file [format "%-18s %4d" $master_name [dict get $kinds $master_name]]
}
puts $file [format "Total %d cells, %.1f um2" [llength $spare_insts] $total_area]
close $file
foreach line $report_lines {
  utl::info FLW 1304 "Spare cluster $line"
}
utl::info FLW 1305 [format "%d spare cells and ties, %.1f um2, in %d clusters" \
  [llength $spare_insts] $total_area [expr {[llength $::spare_units] / 2}]]
