# CONSTRAINTS AS THE TIMER READS THEM
# One mode's SDC on the synthesized netlist at the slow corner, written back as plain SDC with
# the clocks' properties beside it, so that two builds of the constraints compare line by line.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(READ_NETLIST)
link_design lory_aoa

source $::env(READ_SDC)
report_clock_properties > $::env(READ_OUT).clocks

# The writer dates its header, which is left out.
set written $::env(READ_OUT).sdc
write_sdc -digits 6 $written.raw
set raw [open $written.raw]
set out [open $written w]
while {[gets $raw line] >= 0} {
  if {![regexp {^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) } $line]} {
    puts $out $line
  }
}
close $raw
close $out
file delete $written.raw
