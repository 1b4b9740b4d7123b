# SCAN FLOPS
# Flops are swapped before the die is sized, so that the outline counts
# the scan flops' area, and before the grid exists.
source [file join [file dirname [info script]] scan_swap.tcl]

# DIE FROM THE NETLIST
# The block is an L: the die's bounding box less its north-east quarter.
# Cells and macros fill 54 % of the L, and the box is 1.4 wide by 1 high:
#   area_L   = (cell_area + macro_area) / 0.54
#   area_box = area_L / 0.75
#   height   = sqrt(area_box / 1.4),  width = 1.4 * height
# Half the width is rounded to the site grid and half the height to whole
# rows, so that the notch corner lies on both. The core keeps a margin of
# 21 sites and 3 rows inside the die for the pins. That size is now only
# reported beside the frozen die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
set target_utilization 0.54
set area_l [expr {($cell_area + $macro_area) / $target_utilization}]
set height [expr {sqrt($area_l / 0.75 / 1.4)}]
set derived_width [expr {2 * round(0.7 * $height / $site_width) * $site_width}]
set derived_height [expr {2 * round(0.5 * $height / $row_height) * $row_height}]

# FROZEN OUTLINE
# The die is that of the frozen RTL, so that a later netlist keeps the abstract,
# pins and pin order of the released block. A larger netlist raises the
# utilization instead, which the floorplan checks hold to its target.
set half_width 951.36
set half_height 680.40
set die_width [expr {2 * $half_width}]
set die_height [expr {2 * $half_height}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 901 [format "Cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (%.2f x %.2f um at 54 %%), notch from (%.2f, %.2f)" \
  $cell_area $macro_area $die_width $die_height $derived_width $derived_height $half_width $half_height]
