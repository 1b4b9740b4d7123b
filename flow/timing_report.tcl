# WORST SLACK AT ONE CORNER
# Read from the endpoint table, the worst over its path groups.
proc corner_slack {corner side args} {
  with_output_to_variable text [list report_checks -scenes $corner -path_delay $side -group_path_count 1 -format end \
    -digits 3 {*}$args]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 981 "No $side path found at the $corner corner"
  }
  return $worst
}

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST CORNER
puts "Timing $::timing_stage:"
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 3
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 3
report_checks -path_delay max -scenes slow -group_path_count 1 -digits 3 -fields {slew capacitance fanout}
report_tns -max -digits 3
report_tns -min -digits 3
set setup_slow [corner_slack slow max]
set hold_fast [corner_slack fast min]
set setup_fast [corner_slack fast max]
set hold_slow [corner_slack slow min]

# TAP ACCUMULATE PATHS
# The one-cycle accumulate loop carries no exception, so its worst slack is
# reported alone.
set accumulate_pins [get_pins -of_objects [get_cells -hierarchical *accumulator_*] -filter "name == D"]
if {[llength $accumulate_pins] == 0} {
  utl::error FLW 982 "No tap accumulator registers found"
}
report_checks -path_delay max -scenes slow -to $accumulate_pins -group_path_count 1 -digits 3
set accumulate {}
foreach corner {slow fast} {
  foreach side {max min} {
    dict set accumulate $corner $side [corner_slack $corner $side -to $accumulate_pins]
  }
}

# SUMMARY
utl::info FLW 983 [format "Setup worst slack %.3f ns at the slow corner, %.3f ns at the fast corner" $setup_slow $setup_fast]
utl::info FLW 984 [format "Hold worst slack %.3f ns at the fast corner, %.3f ns at the slow corner" $hold_fast $hold_slow]
foreach corner {slow fast} {
  utl::info FLW 985 [format "Tap accumulate paths at the %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [dict get $accumulate $corner max] [dict get $accumulate $corner min]]
}
report_design_area
