# WORST PATHS BY UNIT AND INTERFACE
# A placed or clocked DEF of a grade's trial, timed at the slow corner for setup and at the
# fast corner for hold, with the functional constraints and placement parasitics. Each group
# gets its worst path in full, for scripts/grade_paths.py to tabulate.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[info exists ::env(TIMING_MACROS)]} {
  set macros $::env(TIMING_MACROS)
}

# LIBRARIES AND LAYOUT
# TIMING_DB names a database of the router's own after global routing,
# which holds its technology and its routes, in place of a DEF.
set global_routed [info exists ::env(TIMING_DB)]
if {!$global_routed} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {$global_routed} {
  read_db $::env(TIMING_DB)
} else {
  read_def $::env(TIMING_DEF)
}
source $platform/setRC.tcl

# CONSTRAINTS
# With a built tree the port budgets count from the mean clock arrival, as at sign-off.
set tree [expr {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
# A routed layout is timed on its extracted parasitics, one file for each corner.
proc read_parasitics {} {
  if {[info exists ::env(TIMING_SPEF_SLOW)]} {
    read_spef -corner slow $::env(TIMING_SPEF_SLOW)
    read_spef -corner fast $::env(TIMING_SPEF_FAST)
  } elseif {$::global_routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics
source $::env(TIMING_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics

set out $::env(TIMING_OUT)
file mkdir $out
set summary [open $out/clocks.txt w]
foreach clock [all_clocks] {
  puts $summary [format "%s %.3f" [get_name $clock] [get_property $clock period]]
}
puts $summary "tree $tree"
close $summary

# ENDPOINTS
set flops [get_cells -filter "ref_name =~ sg13g2_*df*"]
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp*"]
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]

proc data_pins {pattern {skip ""}} {
  set pins {}
  foreach cell [concat [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" $pattern] \
                  [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" $pattern]] {
    set name [get_full_name $cell]
    if {$skip ne "" && [string match $skip $name]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $pin] in {D GATE}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_group {name side corner args} {
  global out
  with_output_to_variable text [list report_checks -path_delay $side -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 3 {*}$args]
  set file [open $out/[string map {/ _} $name]_$side.rpt w]
  puts $file $text
  close $file
}

proc both_sides {name args} {
  report_group $name max slow {*}$args
  report_group $name min fast {*}$args
}

# UNITS
set units {
  input     u_input            {}
  history   u_history          {}
  bank      u_bank             {}
  unload    u_unload           {}
  frame     u_frame            {}
  memory    u_mem              {}
  finder    u_finder           {}
  drift     u_drift            u_drift/u_cordic/*
  cordic    u_drift/u_cordic   {}
  search    u_search           {}
  record    u_record           {}
  registers u_regs             {}
  ahb       u_ahb              {}
  bridge    u_bridge           {}
  reset     u_reset            {}
  wrappers  {u_cir? u_steer?}  {}
}
if {[info exists ::env(TIMING_WRAPPERS)]} {
  set units [lreplace $units end-2 end wrappers $::env(TIMING_WRAPPERS) {}]
}
foreach {name instances skip} $units {
  set pins {}
  foreach instance $instances {
    lappend pins {*}[data_pins $instance/* $skip]
  }
  if {[llength $pins] == 0} {
    error "no registers found for $name ($instances)"
  }
  both_sides unit_$name -to $pins
}

# TAP ACCUMULATE PATHS
set accumulate [get_pins -of_objects [get_cells u_bank/*accumulator_*] -filter "name == D"]
if {[llength $accumulate] == 0} {
  error "no tap accumulator registers found"
}
both_sides accumulate -to $accumulate

# CLOCK GATE ENABLES
both_sides gates -to [get_pins -of_objects $gates -filter "name == GATE"]

# SRAM PATHS
# Reads start at the macro's clock and end at the read data registers. Writes end at the
# macro's address, data, mask and enable pins.
both_sides sram_read -from $srams
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_name $pin] ne "A_CLK"} {
    lappend sram_inputs $pin
  }
}
both_sides sram_write -to $sram_inputs

# PORTS
set ports {
  in_beats   {rx_* seg_*}
  in_signs   sts_*
  in_ready   aoa_ready
  in_ahb     {ahb_* hresetn}
  in_scan    scan_in*
  in_reset   rst_n
}
foreach {name pattern} $ports {
  set found [get_ports -quiet -filter "direction == input" $pattern]
  if {[llength $found] == 0} {
    error "no input ports match $pattern"
  }
  both_sides $name -from $found
}
set ports {
  out_record {aoa_valid aoa_record*}
  out_ahb    ahb_*
  out_scan   scan_out*
}
foreach {name pattern} $ports {
  set found [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $found] == 0} {
    error "no output ports match $pattern"
  }
  both_sides $name -to $found
}

# RESET RECOVERY
set resets [get_pins -of_objects $flops -filter "name == RESET_B"]
both_sides recovery -to $resets

# SRAM READS AT BOTH CORNERS
# With TIMING_SRAM_READS set, each macro's clock offset from its earliest and latest read data
# register (each arrival midway between early and late), the worst setup and hold of its read
# and of its input pins, at both corners.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc worst_slack {side corner args} {
  with_output_to_variable text [list report_checks -path_delay $side -corner $corner -group_path_count 1 \
    -format end -digits 3 {*}$args]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $side path at the $corner corner for $args"
  }
  return $worst
}

if {[info exists ::env(TIMING_SRAM_READS)]} {
  set file [open $out/srams.txt w]
  foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $sram]
    regexp {^([^/]+)/} $name -> wrapper
    set reads [get_pins -hierarchical "${wrapper}/read_data*/CLK"]
    set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != A_CLK"]
    foreach corner {slow fast} {
      set times [lsort -real [lmap pin $reads {clock_arrival $pin $corner}]]
      set macro [clock_arrival $clock_pin $corner]
      puts $file [format "%s %s registers %d offset_earliest %+.3f offset_latest %+.3f read_setup %+.3f read_hold %+.3f input_setup %+.3f input_hold %+.3f" \
        $name $corner [llength $times] [expr {$macro - [lindex $times 0]}] [expr {$macro - [lindex $times end]}] \
        [worst_slack max $corner -from $sram] [worst_slack min $corner -from $sram] \
        [worst_slack max $corner -to $inputs] [worst_slack min $corner -to $inputs]]
    }
  }
  close $file
}

# WHOLE DESIGN
both_sides design
set file [open $out/totals.txt w]
foreach side {max min} {
  foreach command {report_worst_slack report_tns} {
    with_output_to_variable text [list $command -$side -digits 3]
    puts -nonewline $file $text
  }
}
close $file
