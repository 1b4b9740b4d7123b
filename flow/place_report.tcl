# TIMING AFTER PLACEMENT
# Ideal clocks and placement parasitics, against the flow's constraints.
puts "Worst setup path at the slow corner:"
report_checks -path_delay max -corner slow -format end -group_path_count 1 -endpoint_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# TAP ACCUMULATE PATHS
# The one-cycle accumulate loop carries no exception, so its worst slack is reported alone.
set accumulate_pins [get_pins -of_objects [get_cells -hierarchical *accumulator_*] -filter "name == D"]
if {[llength $accumulate_pins] == 0} {
  utl::error FLW 943 "No tap accumulator registers found"
}
report_checks -path_delay max -to $accumulate_pins -format end -group_path_count 1 -digits 3
set accumulate_slack 1e9
foreach pin $accumulate_pins {
  set accumulate_slack [expr {min($accumulate_slack, [get_property $pin slack_max])}]
}
utl::info FLW 944 [format "Tap accumulate paths, worst setup slack at the slow corner: %.3f ns" $accumulate_slack]

# UTILIZATION OVER THE L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set area_l [expr {0.75 * double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
utl::info FLW 941 [format "Cells and macros %.0f um2 over the L of %.0f um2: %.1f %%" $area $area_l [expr {100.0 * $area / $area_l}]]
report_design_area

# CONSTRAINT CHECK
# Every endpoint must be timed by the flow's constraints.
if {![check_setup -unconstrained_endpoints -verbose]} {
  utl::error FLW 942 "Unconstrained endpoints after placement"
}

set ::spare_stage "after detailed placement"
source [file join [file dirname [info script]] spare_check.tcl]
