# Setup and hold of the clock gates' enables on the routed layout, at both corners
set base $::env(REVIEW_BASE)
set lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
set sram /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
read_liberty -corner slow $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
read_spef $base/6_final.spef
set_propagated_clock [all_clocks]

set gates [get_cells -hierarchical *_gate/u_cell]
puts "GATES [llength $gates]"
foreach gate $gates {
  set name [get_full_name $gate]
  foreach {corner side} {slow max fast max slow min fast min} {
    puts "GATE $name $corner $side"
    report_checks -path_delay $side -scenes $corner -to [get_pins $name/GATE] -format end -digits 3
  }
}

# Worst full paths into the quarter and read gates
report_checks -path_delay max -scenes slow -to [get_pins -hierarchical *u_read_gate/u_cell/GATE] -digits 3
report_checks -path_delay min -scenes fast -to [get_pins -hierarchical *g_quarter*u_gate/u_cell/GATE] -digits 3
