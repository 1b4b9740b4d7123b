# Slack and arrivals around the finder's compare and the status register, one corner a run
set corner $::env(REVIEW_CORNER)
set netlist $::env(REVIEW_NETLIST)
set spef $::env(REVIEW_SPEF)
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
read_verilog $netlist
link_design lory_aoa
read_sdc constraints/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ENDPOINTS
set finder_flops {u_finder/candidate_above$_DFFE_PN0P_ u_finder/candidate_valid$_DFF_PN0_}
set sticky_flops [get_cells {u_regs/sticky*}]
foreach side {max min} {
  foreach flop $finder_flops {
    puts "ENDPOINT $flop $side"
    report_checks -path_delay $side -to [get_pins "$flop/D"] -format end -digits 3
  }
  foreach flop $sticky_flops {
    set name [get_full_name $flop]
    puts "ENDPOINT $name $side"
    report_checks -path_delay $side -to [get_pins $name/D] -format end -digits 3
  }
}

# FULL PATHS
report_checks -path_delay max -to [get_pins {u_finder/candidate_above$_DFFE_PN0P_/D}] \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay max -to [get_pins {u_regs/sticky[3]$_DFF_PN0_/D}] \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -to [get_pins {u_regs/sticky[3]$_DFF_PN0_/D}] -digits 3

# NETS THE CHANGE LOADS
foreach pin {u_finder/_7720_/A1 u_finder/_7720_/A2 u_finder/_7728_/X u_finder/_7726_/Y} {
  puts "THROUGH $pin"
  report_checks -path_delay max -through [get_pins $pin] -format end -digits 3
  report_checks -path_delay max -through [get_pins $pin] -fields {fanout cap} -digits 3 \
    -group_path_count 1
}
foreach bit {26 27 28 29 30 31 32 33} {
  puts "TAP_POWER $bit"
  report_checks -path_delay max -from [get_pins "u_finder/tap_power\[$bit\]\$_DFFE_PN0P_/CLK"] -format end -digits 3
}
puts "OR26"
report_checks -path_delay max -through [get_nets u_finder/_3609_] -fields {fanout cap} -digits 3
