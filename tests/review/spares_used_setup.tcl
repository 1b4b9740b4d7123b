# check_setup findings of a netlist under one hand-off SDC, in the lines of
# the hand-off check, without parasitics.
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lory_aoa
read_sdc $::env(HANDOFF_SDC)
set figures [open $::env(HANDOFF_FIGURES) w]
with_output_to_variable findings { check_setup -verbose }
foreach line [split $findings "\n"] {
  if {[string trim $line] ne ""} {
    puts $figures [join [list check_setup [string trim $line]] \t]
  }
}
close $figures
