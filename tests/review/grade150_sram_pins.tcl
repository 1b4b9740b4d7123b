# The SRAMs' own setup and hold times and clock to output, read from the kit's Liberty at a
# clock and data slew and an output load (env CORNER, SLEW_NS, LOAD_PF).
# Usage: CORNER=slow sta -exit tests/review/grade150_sram_pins.tcl
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set slew 0.107
if {[info exists ::env(SLEW_NS)]} { set slew $::env(SLEW_NS) }
set load 0.010
if {[info exists ::env(LOAD_PF)]} { set load $::env(LOAD_PF) }
set suffix [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m55C"}]
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$suffix.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$suffix.lib
read_verilog [file join [file dirname [info script]] grade150_sram_pins.v]
link_design grade150_sram_pins

create_clock -name clk -period 6.667 [get_ports clk]
set_clock_transition $slew [get_clocks clk]
set inputs [get_ports {address* data mask enable write read}]
set_input_transition $slew $inputs
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load $load [all_outputs]

puts "corner $corner, clock and data slew $slew ns, load [expr {$load * 1000}] fF"
foreach macro {cir_macro steer_macro} {
    foreach pin {A_ADDR[0] A_DIN[0] A_BM[0] A_MEN A_WEN A_REN} {
        set line "$macro $pin"
        foreach side {max min} {
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -path_delay $side -to [get_pins $macro/$pin] -${edge}_to [get_pins $macro/$pin]] 0]
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                # The data arrives at 0 and the clock is ideal, so the slack gives the check time.
                set slack [get_property $path slack]
                set value [expr {$side eq "max" ? 6.667 - $slack : -$slack}]
                append line [format "  %s %s %6.3f" $check $edge $value]
            }
        }
        puts $line
    }
}
foreach port {cir_dout[0] steer_dout[0]} {
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -path_delay max -to [get_ports $port] -${edge}_to [get_ports $port]] 0]
        puts [format "%s clock to output %s %6.3f" $port $edge [expr {6.667 - [get_property $path slack]}]]
    }
}
