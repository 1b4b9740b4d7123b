# Clock arrival at the candidate leaves of the new flop, and the mean over every clk register
set corner $::env(REVIEW_CORNER)
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
  set suffix slow_1p08V_125C
  set sram_suffix slow_1p08V_125C
} else {
  set suffix fast_1p32V_m40C
  set sram_suffix fast_1p32V_m55C
}
read_liberty $lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_liberty $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_suffix.lib
read_verilog $::env(REVIEW_NETLIST)
link_design lory_aoa
read_sdc constraints/func.sdc
read_spef $::env(REVIEW_SPEF)
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# Reading arrival properties after the parasitics crashed the timer, so each arrival is read off a
# path report: the capture clock of a check at the pin's own cell.
foreach {label pin} {
  write_gate u_regs/u_write_gate/u_cell/GATE
  record_gate u_regs/u_record_gate/u_cell/GATE
  sticky {u_regs/sticky[0]$_DFF_PN0_/D}
  leaf127 {u_frame/frame_saturated$_DFFE_PN0P_/D}
  leaf128 {u_frame/post_owned$_DFFE_PN0P_/D}
  candidate_above {u_finder/candidate_above$_DFFE_PN0P_/D}
} {
  puts "CAPTURE $corner $label"
  report_checks -path_delay max -to [get_pins $pin] -digits 3
}
