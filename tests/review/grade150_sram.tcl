# SRAM read, write and enable paths from the kit's Liberty, from the pin registers to the read
# data registers, without wires. Clock offsets are set at the macro and at the read register.
# Usage: sta -exit tests/review/grade150_sram.tcl (env CORNER, PERIOD, MACRO_OFFSET and READ_OFFSET in ns)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set macro_offset 0.0
if {[info exists ::env(MACRO_OFFSET)]} { set macro_offset $::env(MACRO_OFFSET) }
set read_offset 0.0
if {[info exists ::env(READ_OFFSET)]} { set read_offset $::env(READ_OFFSET) }
set period 6.667
if {[info exists ::env(PERIOD)]} { set period $::env(PERIOD) }

if {$corner eq "slow"} {
    read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
} else {
    read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
    read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
}
read_verilog [file join [file dirname [info script]] grade150_sram.v]
link_design grade150_sram

# CLOCK AND SIGN-OFF TERMS
create_clock -name clk -period $period [get_ports {clk macro_clk read_clk}]
set_clock_transition 0.107 [get_clocks clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_latency $macro_offset [get_ports macro_clk]
set_clock_latency $read_offset [get_ports read_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_load 0.005 [get_nets {cir_dout[0] steer_dout[0]}]

puts "corner $corner, period $period ns, macro clock $macro_offset ns, read register clock $read_offset ns"
report_checks -path_delay max -to [get_pins {cir_read_data/D steer_read_data/D}] -group_path_count 2 -format full -digits 3
foreach pin {A_ADDR[0] A_DIN[0] A_MEN A_WEN A_REN} {
    foreach macro {cir_macro steer_macro} {
        set max [get_property [get_pins $macro/$pin] slack_max]
        set min [get_property [get_pins $macro/$pin] slack_min]
        puts [format "%-12s %-8s setup %7.3f  hold %7.3f" $macro $pin $max $min]
    }
}
set max [get_property [get_pins steer_macro/A_BM[0]] slack_max]
set min [get_property [get_pins steer_macro/A_BM[0]] slack_min]
puts [format "%-12s %-8s setup %7.3f  hold %7.3f" steer_macro A_BM[0] $max $min]
