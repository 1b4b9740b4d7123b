# Read path of the 512-word CIR macro from the kit's Liberty, without wires: clock to output,
# read setup and hold at the read register, and the input pins' slack, with the macro clocked
# OFFSET ns from its read register (o of the SRAM read window).
# Usage: sta -exit tests/review/cir512_sram.tcl (env CORNER slow, typ or fast; PERIOD; OFFSET; DERATE 0 or 1)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 6.667}]
set offset [expr {[info exists ::env(OFFSET)] ? $::env(OFFSET) : 0.0}]
set derate [expr {[info exists ::env(DERATE)] ? $::env(DERATE) : 1}]

array set cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macros {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells($corner).lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros($corner).lib
read_verilog [file join [file dirname [info script]] cir512_sram.v]
link_design cir512_sram

# CLOCK AND SIGN-OFF TERMS
create_clock -name clk -period $period [get_ports {clk macro_clk read_clk}]
set_clock_transition 0.107 [get_clocks clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_latency [expr {-$offset}] [get_ports {clk read_clk}]
set_input_transition 0.107 [all_inputs]
set_load 0.010 [get_nets {dout[0]}]
if {$derate} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

puts [format "corner %s, period %.3f ns, o = %+.2f ns, derate %s" $corner $period $offset [expr {$derate ? "5%" : "none"}]]
foreach edge {rise fall} {
  set path [lindex [find_timing_paths -${edge}_through [get_pins macro/A_DOUT[0]] -path_delay max] 0]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq "macro/A_DOUT\[0\]"} {
      puts [format "clock to A_DOUT, %s: %.3f ns after the macro's clock" $edge [expr {[get_property $point arrival] - $offset}]]
    }
  }
}
puts [format "read register: setup %+.3f ns, hold %+.3f ns" \
  [get_property [get_pins read_data/D] slack_max] [get_property [get_pins read_data/D] slack_min]]
foreach pin {A_ADDR[0] A_DIN[0] A_MEN A_WEN A_REN} {
  puts [format "%-9s setup %+.3f ns, hold %+.3f ns" $pin \
    [get_property [get_pins macro/$pin] slack_max] [get_property [get_pins macro/$pin] slack_min]]
}
