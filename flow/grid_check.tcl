# SUPPLY CHECK
# Each supply net must join all of its shapes and the SRAMs' supply pins.
# Cells are not placed yet, so their rails are checked in the floorplan way.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}
