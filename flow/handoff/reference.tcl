# ROUTED LAYOUT, ONE CORNER
# The layout is read from its DEF, as sign-off reads it.
foreach file $::env(HANDOFF_LEFS) {
  read_lef $file
}
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# PROJECT CONSTRAINTS
# The sign-off procedures time the block halfway through the file, before
# the crossings are bounded, and the timer then warns that clk and hclk
# have no common period.
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# MEAN CLOCK ARRIVAL
# Asked again once the file is read. Port delays do not move the clocks, so
# the answer is the one that the file's port delays got.
set figures [open $::env(HANDOFF_FIGURES) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "No reference pin for $name: the clock is not propagated"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts $figures [join [list reference $name $pin [format %.6f [mean_clock_arrival $name]]] \t]
}

# SLACK
source [file join [file dirname [info script]] slack.tcl]
foreach line [worst_slacks] {
  puts $figures [join $line \t]
}
close $figures
