# Output pins over 0.6 ns of transition at the slow corner, on a routed netlist and its SPEF under
# the functional constraints. Usage: CLK_PERIOD_NS=6.667 NETLIST=... SPEF=... sta -no_init -exit tests/review/slew_over.tcl
foreach lib [list $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib] { read_liberty $lib }
read_verilog $env(NETLIST)
link_design lory_aoa
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set worst {}
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin direction] ne "output"} continue
  set s [get_property $pin slew_max]
  if {$s eq "" } continue
  if {$s > 0.6} { lappend worst [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $s] }
}
puts "pins over 0.6 ns: [llength $worst]"
foreach w [lrange [lsort -real -decreasing -index 2 $worst] 0 15] { puts $w }
