# Delay that the planned gates and wires add after the compare's latest net, one corner a run
set corner $::env(REVIEW_CORNER)
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
if {$corner eq "slow"} {
  read_liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set arrival 7.122
  set slew 0.108
} else {
  read_liberty $lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set arrival 2.931
  set slew 0.047
}
read_verilog tests/review/floor_rejected_estimate.v
link_design floor_rejected_estimate
create_clock -name clk -period 7.518
set_timing_derate -late 1.05 -cell_delay

# INPUTS AS IN THE ROUTED LAYOUT
set_input_delay -clock clk $arrival [get_ports a2_source]
set_input_transition $slew [get_ports a2_source]
set_input_delay -clock clk 0 [get_ports {a1 hold above_floor valid_inverted noise_valid}]
set_case_analysis 0 [get_ports zero]
set_case_analysis 1 [get_ports {a1 hold}]
set_case_analysis 0 [get_ports a1]

# WIRES
# The compare's net keeps its routed 4 fF. A spare cluster is about 200 um from it and the
# register file's clusters about 100 um from the nearest finder-side cluster, at 0.2 fF/um.
set per_um 0.0002
set_load 0.004 [get_nets a2_before]
set_load [expr {0.004 + 200 * $per_um}] [get_nets a2_after]
set_load [expr {200 * $per_um}] [get_nets a2_patched]
set_load [expr {100 * $per_um}] [get_nets set_inverted]
set_load 0.004 [get_ports {d_before d_after sticky_d}]

foreach port {d_before d_after sticky_d} {
  puts "OUTPUT $corner $port"
  report_checks -path_delay max -to [get_ports $port] -unconstrained -fields {cap slew} -digits 3
}
