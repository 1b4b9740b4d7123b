# Reads a mode's SDC on the block's ports with CLK_PERIOD_NS set, as the grade's configuration
# sets it, and checks that every constraint that follows the clk period took the new value.
# Usage: CLK_PERIOD_NS=6.667 [SDC=constraints/func.sdc] sta -exit tests/review/grade150_constraints.tcl
set period $::env(CLK_PERIOD_NS)
set ::CLK_PERIOD_NS $period
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
set out [file join [file dirname [info script]] ../../build/review]
file mkdir $out

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog [file join [file dirname [info script]] grade150_ports.v]
link_design lory_aoa
source $sdc
set written [file join $out [file rootname [file tail $sdc]]_read.sdc]
write_sdc $written

# CONSTRAINTS AS READ
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set failures 0
proc expect {name value wanted} {
    global failures
    if {$value eq "" || abs($value - $wanted) > 0.0005} {
        puts [format "FAIL %s: %s, wanted %.4f" $name [expr {$value eq "" ? "not set" : $value}] $wanted]
        incr failures
    } else {
        puts [format "PASS %s: %.4f" $name $value]
    }
}

proc find {pattern} {
    global text
    if {[regexp -line -- $pattern $text -> value]} { return $value }
    return ""
}

expect "clk period" [find {^create_clock -name clk -period ([0-9.]+)}] $period
expect "crossing bound clk to hclk" \
    [find {^set_max_delay -ignore_clock_latency\s+-from \[get_clocks \{clk\}\]\s+-to \[get_clocks \{hclk\}\] ([0-9.]+)}] $period
expect "crossing bound hclk to clk" \
    [find {^set_max_delay -ignore_clock_latency\s+-from \[get_clocks \{hclk\}\]\s+-to \[get_clocks \{clk\}\] ([0-9.]+)}] $period
expect "hresetn into clk" \
    [find {^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{hresetn\}\]\s+-to \[get_clocks \{clk\}\] ([0-9.]+)}] \
    [expr {10.0 + $period}]
if {[regexp {set_case_analysis 0 \[get_ports \{scan_mode\}\]} $text]} {
    expect "rst_n bound" [find {^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{rst_n\}\] ([0-9.]+)}] $period
}
expect "scan_in\[0\] budget" \
    [find {^set_input_delay ([0-9.]+) -clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{scan_in\[0\]\}\]}] \
    [expr {0.4 * $period}]
expect "scan_out\[7\] budget" \
    [find {^set_output_delay ([0-9.]+) -clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{scan_out\[7\]\}\]}] \
    [expr {0.4 * $period}]

if {$failures} {
    puts "GRADE CONSTRAINTS FAILED: $failures constraints of $sdc at $period ns"
    exit 1
}
puts "GRADE CONSTRAINTS PASSED: $sdc at $period ns"
