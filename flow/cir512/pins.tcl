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
# On the notch's two inner edges, from 10 um to 240 um from its corner:
# the first half eastward along its south edge, the rest northward along its
# west edge.
set names [lsort -dictionary $members(front_end)]
set half [expr {([llength $names] + 1) / 2}]
place_pin_row [lrange $names 0 [expr {$half - 1}]] Metal2 \
  [expr {$notch_x + 10}] [expr {$notch_y - 0.5}] [expr {$notch_x + 240}] [expr {$notch_y - 0.5}]
place_pin_row [lrange $names $half end] Metal3 \
  [expr {$notch_x - 0.5}] [expr {$notch_y + 10}] [expr {$notch_x - 0.5}] [expr {$notch_y + 240}]

# AHB AND RECORD
# On the south edge between the steering SRAMs, 30 um inside each.
lassign [sram_box u_steer0] - - west_end -
lassign [sram_box u_steer1] east_end - - -
place_pin_row [lsort -dictionary $members(ahb_record)] Metal2 \
  [expr {$west_end + 30}] 0.5 [expr {$east_end - 30}] 0.5

# CLOCKS, RESETS AND SCAN
# On the west edge over 130 um centred on the notch's height, which is
# mainline's span and place at this die's height. The west wing has no
# macro there, so the row only has to stay clear of u_steer0's channel and
# u_cir01's.
set low [expr {$notch_y - 65.0}]
set high [expr {$notch_y + 65.0}]
lassign [sram_box u_steer0] - - - south_end
lassign [sram_box u_cir01] - north_end - -
if {$low - 0.5 < $south_end + 40.0 || $high + 0.5 > $north_end - 40.0} {
  utl::error FLW 935 "The west pins would stand within the channel of u_steer0 or u_cir01"
}
place_pin_row [lsort -dictionary $members(clock_reset_scan)] Metal3 0.5 $low 0.5 $high
