# PIN GROUPS
# Every port belongs to exactly one group, found by name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

set groups {front_end ahb_record clock_reset_scan}
set patterns(front_end) {rx_* sts_* seg_*}
set patterns(ahb_record) {ahb_* aoa_*}
set patterns(clock_reset_scan) {clk rst_n hclk hresetn scan_*}
foreach group $groups {
  set members($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set found {}
  foreach group $groups {
    foreach pattern $patterns($group) {
      if {[string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 931 "Port $name matches [llength $found] pin groups"
  }
  lappend members($found) $name
}

# PIN ROW
# Spreads pins evenly between two pin centres along one edge. Metal2 pins
# stand on a horizontal edge and Metal3 pins on a vertical one, each 1 um
# long and on a track of its layer.
proc place_pin_row {names layer x0 y0 x1 y1} {
  set count [llength $names]
  set step_x [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0.0}]
  set step_y [expr {$count > 1 ? ($y1 - $y0) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + $index * $step_x}]
    set y [expr {$y0 + $index * $step_y}]
    if {$layer eq "Metal2"} {
      set x [expr {round($x / 0.48) * 0.48}]
      set size {0.2 1.0}
    } else {
      set y [expr {round($y / 0.42) * 0.42}]
      set size {1.0 0.2}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

proc sram_box {unit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [regexp "${unit}\\\\?\[./\]u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  utl::error FLW 932 "No placed macro in $unit"
}

# BEATS, SIGNS AND MARKERS
# On the notch's two inner edges, from 10 um to 180 um from its corner: the
# first half westward along its south edge, ending short of u_cir5's halo,
# the rest northward along its east edge.
set names [lsort -dictionary $members(front_end)]
set half [expr {([llength $names] + 1) / 2}]
lassign [sram_box u_cir5] - - cir5_east -
if {$notch_x - 180 < $cir5_east + 20} {
  utl::error FLW 934 "The notch's south pins would stand over u_cir5's halo"
}
place_pin_row [lrange $names 0 [expr {$half - 1}]] Metal2 \
  [expr {$notch_x - 10}] [expr {$notch_y - 0.5}] [expr {$notch_x - 180}] [expr {$notch_y - 0.5}]
place_pin_row [lrange $names $half end] Metal3 \
  [expr {$notch_x + 0.5}] [expr {$notch_y + 10}] [expr {$notch_x + 0.5}] [expr {$notch_y + 180}]

# AHB AND RECORD
# On the south edge between the steering SRAMs' halos.
lassign [sram_box u_steer1] - - west_end -
lassign [sram_box u_steer0] east_end - - -
place_pin_row [lsort -dictionary $members(ahb_record)] Metal2 \
  [expr {$west_end + 30}] 0.5 [expr {$east_end - 30}] 0.5

# CLOCKS, RESETS AND SCAN
# On the west edge below the notch, between u_steer1's 40 um channel and
# u_cir4's 20 um halo, 5 um clear of each.
lassign [sram_box u_steer1] - - - south_end
lassign [sram_box u_cir4] - north_end - -
set low [expr {$south_end + 45}]
set high [expr {$north_end - 25}]
if {$high - $low < 40} {
  utl::error FLW 933 "The west edge between u_steer1's channel and u_cir4's halo is under 40 um"
}
place_pin_row [lsort -dictionary $members(clock_reset_scan)] Metal3 0.5 $low 0.5 $high
