# ROUTED LAYOUT, ONE CORNER
foreach file $::env(REVIEW_LEFS) {
  read_lef $file
}
foreach file $::env(REVIEW_LIBS) {
  read_liberty $file
}
read_def $::env(REVIEW_DEF)
read_spef $::env(REVIEW_SPEF)

# SHIFT MODE
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $::env(REVIEW_SDC)
set_propagated_clock [all_clocks]

# PATHS FROM SCAN_EN
# One path for each endpoint, split by the capturing clock and by the kind of pin: a scan flop's
# enable, a clock gate's test enable, or another pin behind the enable.
set delay $::env(REVIEW_DELAY)
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
array set count {}
array set worst {}
foreach path $paths {
  set pin [get_property $path endpoint]
  set clock [get_name [get_property $path endpoint_clock]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match *lgcp* $master] ? "gate" : "flop"}]
  set kind "$kind/[lindex [split [get_full_name $pin] /] end]"
  set key "$clock $kind"
  set slack [get_property $path slack]
  incr count($key)
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
    set worst($key) [list $slack [get_full_name $pin]]
  }
}
puts "SCAN_EN $delay endpoints [llength $paths]"
foreach key [lsort [array names count]] {
  puts [format "SCAN_EN %s %s %d %.3f %s" $delay $key $count($key) {*}$worst($key)]
}

# VERDICT
# No endpoint means that scan_en is held constant, and a negative slack is a miss.
set misses 0
foreach key [array names worst] {
  if {[lindex $worst($key) 0] < 0} {
    incr misses
  }
}
if {[llength $paths] == 0 || $misses > 0} {
  puts "SCAN_EN FAILED: [llength $paths] endpoints, $misses groups with negative slack"
  exit 1
}
