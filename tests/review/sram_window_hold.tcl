# Hold at the read data registers with the macro clocked at the early end of the SRAM read window,
# from the kit's Liberty at the fast corner and without wires. Fails where a read data register
# keeps less than the hold slack that the specification gives for that bound.
# Usage: sta -exit tests/review/sram_window_hold.tcl (env OFFSET in ns, default -1.0; CLAIM, default 0.7)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set offset -1.0
if {[info exists ::env(OFFSET)]} { set offset $::env(OFFSET) }
set claim 0.7
if {[info exists ::env(CLAIM)]} { set claim $::env(CLAIM) }

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
read_verilog [file join [file dirname [info script]] grade150_sram.v]
link_design grade150_sram

# CLOCK AND SIGN-OFF TERMS
# The read register is clocked -OFFSET after the macro, as o is defined in the window.
create_clock -name clk -period 6.667 [get_ports {clk macro_clk read_clk}]
set_clock_transition 0.107 [get_clocks clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_latency 0.0 [get_ports macro_clk]
set_clock_latency [expr {-$offset}] [get_ports read_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_load 0.005 [get_nets {cir_dout[0] steer_dout[0]}]

# HOLD AT THE READ DATA REGISTERS
set failures 0
foreach register {cir_read_data steer_read_data} {
  set slack [get_property [get_pins $register/D] slack_min]
  set verdict [expr {$slack >= $claim ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s %-16s hold %+.3f ns at o = %+.2f ns, specification at least %+.2f ns" $verdict $register \
    $slack $offset $claim]
}
report_checks -path_delay min -to [get_pins cir_read_data/D] -format full -digits 3
if {$failures > 0} {
  puts "SRAM WINDOW HOLD FAILED: $failures of 2 read registers below the claim"
  exit 1
}
puts "SRAM WINDOW HOLD PASSED"
