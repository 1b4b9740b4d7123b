# SRAM clocks of the routed grade layout at one corner: read register hold, read gate checks,
# slew and fanout on the nets that the SRAM buffers touch.
# Usage: CORNER=fast|slow|typ [MODE=func|shift] LAYOUT=DIR openroad -no_init -exit tests/review/sram_clock_session.tcl
# (DIR holds lory_aoa_final.def and 6_final.spef; run from the project's root)
set corner $::env(CORNER)
set layout $::env(LAYOUT)
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set macros [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]

# VIEWS
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def [file join $layout lory_aoa_final.def]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cells $corner].lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macros $corner].lib
}
set ::env(CLK_PERIOD_NS) 6.667
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [get_clocks {clk hclk}]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_gated_clock_checks_enabled 1
read_spef [file join $layout 6_final.spef]

proc arrival {pin edge} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin"
  }
  return [expr {$edge eq "early" ? $early : $late}]
}

# READ REGISTERS OF EACH SRAM
puts "corner $corner, mode $mode"
foreach wrapper {u_cir0 u_cir1 u_cir2 u_cir3 u_cir4 u_cir5 u_steer0 u_steer1} {
  set macro [get_cells $wrapper/u_macro]
  set macro_pin [get_pins $wrapper/u_macro/A_CLK]
  set macro_mid [expr {([arrival $macro_pin early] + [arrival $macro_pin late]) / 2}]
  set mids {}
  set worst_hold 1e9
  set worst_setup 1e9
  foreach pin [get_pins -hierarchical $wrapper/read_data*/CLK] {
    lappend mids [expr {([arrival $pin early] + [arrival $pin late]) / 2}]
  }
  foreach pin [get_pins -hierarchical $wrapper/read_data*/D] {
    set slack [get_property $pin slack_min]
    if {$slack < $worst_hold} { set worst_hold $slack }
    set slack [get_property $pin slack_max]
    if {$slack < $worst_setup} { set worst_setup $slack }
  }
  set mids [lsort -real $mids]
  puts [format "read %-9s registers %2d  o(earliest) %+.3f  o(latest) %+.3f  read setup %+.3f hold %+.3f" $wrapper \
    [llength $mids] [expr {$macro_mid - [lindex $mids 0]}] [expr {$macro_mid - [lindex $mids end]}] $worst_setup $worst_hold]
}

# READ GATES AND THE NETS THAT FEED THE SRAM BUFFERS
foreach buffer [get_cells clock_u_*_sram] {
  set name [get_full_name $buffer]
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/X]]
  foreach net [list $in_net $out_net] {
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    set worst_slew 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} { set worst_slew $slew }
    }
    puts [format "net %-32s %-30s loads %2d  worst slew %.3f ns" $name [get_full_name $net] $loads $worst_slew]
  }
}
foreach gate [get_cells -hierarchical u_*/u_read_gate/u_cell] {
  set name [get_full_name $gate]
  puts [format "gate %-32s enable setup %+.3f hold %+.3f" $name \
    [get_property [get_pins $name/GATE] slack_max] [get_property [get_pins $name/GATE] slack_min]]
}

# OTHER CLOCK GATES ON THE TOUCHED NETS
foreach buffer [get_cells clock_u_*_sram] {
  set net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match "sg13g2_*lgcp*" [get_property $cell ref_name]]} {
      set name [get_full_name $cell]
      puts [format "shared %-30s %-32s enable setup %+.3f hold %+.3f" [get_full_name $net] $name \
        [get_property [get_pins $name/GATE] slack_max] [get_property [get_pins $name/GATE] slack_min]]
    }
  }
}

