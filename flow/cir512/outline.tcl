# SCAN FLOPS
# Flops are swapped before the die is sized, so that the outline counts
# the scan flops' area.
source [file join [file dirname [info script]] .. scan_swap.tcl]

# DIE FROM THE NETLIST
# Mainline's rule: cells and macros fill 54 % of the L, whose box is 1.4
# wide by 1 high, half the width on the site grid and half the height on
# whole rows.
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
set derived_half_width [expr {round(0.7 * $height / $site_width) * $site_width}]
set derived_half_height [expr {round(0.5 * $height / $row_height) * $row_height}]

# FIXED OUTLINE
# The derivative's die is the size derived from its first synthesized
# netlist, fixed here so that a later netlist keeps the outline and the
# floorplan check holds its utilization instead.
set half_width 921.12
set half_height 657.72
set die_width [expr {2 * $half_width}]
set die_height [expr {2 * $half_height}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 901 [format "Cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (%.2f x %.2f um at 54 %%), notch from (%.2f, %.2f)" \
  $cell_area $macro_area $die_width $die_height [expr {2 * $derived_half_width}] [expr {2 * $derived_half_height}] \
  $half_width $half_height]
