# ONE CORNER
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lory_aoa
read_spef $::env(HANDOFF_SPEF)

# HAND-OFF CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)

# SETUP CHECK
# Every finding of check_setup is written out, one line each, and fails the
# comparison.
set figures [open $::env(HANDOFF_FIGURES) w]
with_output_to_variable findings { check_setup -verbose }
foreach line [split $findings "\n"] {
  if {[string trim $line] ne ""} {
    puts $figures [join [list check_setup [string trim $line]] \t]
  }
}

# SLACK
source [file join [file dirname [info script]] slack.tcl]
foreach line [worst_slacks] {
  puts $figures [join $line \t]
}
close $figures
