# Paths from scan_en, which both modes hold constant, timed with the shift clocks and scan_en free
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
read_spef $base/6_final.spef
# Port budgets count from the mean clock arrival of the built tree, as in the layout flow.
set ::clock_tree_built 1
read_sdc $::env(REVIEW_PROJECT)/constraints/shift.sdc
set_propagated_clock [all_clocks]

puts "SHIFT MODE AS SIGNED OFF"
report_checks -from [get_ports scan_en] -path_delay max -scenes slow -format end -digits 3
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -format end -digits 3

puts "SCAN_EN FREE"
unset_case_analysis [get_ports scan_en]
set gate_pins [get_pins -hierarchical */u_cell/SCE]
puts "GATE TEST ENABLE PINS [llength $gate_pins]"
report_checks -to $gate_pins -path_delay max -scenes slow -format end -digits 3 -group_path_count 7
report_checks -to $gate_pins -path_delay min -scenes fast -format end -digits 3 -group_path_count 7
report_checks -from [get_ports scan_en] -path_delay max -scenes slow -digits 3 -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -digits 3
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -digits 3 -format end -group_path_count 10
report_checks -from [get_ports scan_en] -path_delay min -scenes slow -format end -digits 3
