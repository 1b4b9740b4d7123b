# FREE CLOCK
# A net on the free clock traces back through buffers to the root without
# passing a clock gate, so an SRAM hung on it is clocked in every cycle.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc on_free_clock {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[$net getName] eq "clock_root_net" || [$net getName] eq "clk"} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "sg13g2_*lgcp*" [[$driver getMaster] getName]]} {
      return 0
    }
    set input [driver_input $driver]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# The wrapper of a macro, from its instance name.
proc sram_wrapper {name} {
  if {![regexp {^(u_[a-z]+[0-9]+)/u_macro$} [string map {\\ ""} $name] -> wrapper]} {
    utl::error FLW 979 "SRAM $name is not the macro of a wrapper"
  }
  return $wrapper
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc read_gate {wrapper} {
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[string match "${wrapper}/u_read_gate/*" [string map {\\ ""} [$candidate getName]]] &&
        [string match "sg13g2_*lgcp*" [[$candidate getMaster] getName]]} {
      return $candidate
    }
  }
  utl::error FLW 975 "No read gate found for $wrapper"
}

# PATH TO THE ROOT
# The clock pins on the read gate's path up the tree, from the gate's own
# clock pin to the root buffer's input on clk. The net of pin i is tree
# level i above the read gate.
proc path_to_root {gate_clock} {
  set pins [list $gate_clock]
  set net [$gate_clock getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      utl::error FLW 1001 "Net [$net getName] on a read gate's path is not driven by a tree buffer"
    }
    set input [driver_input $driver]
    lappend pins $input
    set net [$input getNet]
  }
  return $pins
}

# CLOCK ARRIVAL AT A PIN
# Midway between the early and the late arrival of the rising edge.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 1002 "No clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# READ OFFSETS
# The macro's clock against its earliest read data register (the read's
# setup) and against its latest (its hold), at one corner.
proc read_offsets {name corner} {
  set wrapper [sram_wrapper $name]
  set reads {}
  foreach pin [get_pins -hierarchical "${wrapper}/read_data*/CLK"] {
    lappend reads [clock_arrival $pin $corner]
  }
  if {[llength $reads] == 0} {
    utl::error FLW 1003 "No read data registers found in $wrapper"
  }
  set reads [lsort -real $reads]
  set macro [clock_arrival [get_pins -of_objects [get_cells $name] -filter "name == A_CLK"] $corner]
  return [list [expr {$macro - [lindex $reads 0]}] [expr {$macro - [lindex $reads end]}]]
}

# SRAM BUFFER
# A sg13g2_buf_16 of its own drives each macro's clock pin from a tree net.
# A net keeps at most 8 loads, the library's fanout limit, so where the net
# is full the load on the read gate's path moves onto the new buffer. The
# buffer stands at that load, so that the tree's net only gains a short
# stub and the strong buffer drives the wire to the macro. A macro hung high
# in the tree can stand a millimetre away, which gave u_cir45's clock pin a
# slew of 0.35 ns at the typical corner, so a longer branch is cut into
# pieces of at most 500 um by more sg13g2_buf_16 cells.
set ::sram_max_loads 8
set ::sram_branch_reach 500.0

proc hang_sram {buffer pin path_pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$path_pin getNet]
  set buffer_net [[$buffer findITerm X] getNet]
  [$buffer findITerm A] connect $net
  set moved 0
  if {[net_loads $net] > $::sram_max_loads} {
    $path_pin disconnect
    $path_pin connect $buffer_net
    set moved 1
  }
  lassign [iterm_centre $path_pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lassign [iterm_centre $pin] pin_x pin_y
  set length [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
  set count [expr {max(0, int(ceil($length / $::sram_branch_reach)) - 1)}]
  set driven $buffer_net
  for {set index 0} {$index < $count} {incr index} {
    set name "[$buffer getName]_repeater$index"
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set repeater_net [odb::dbNet_create $block ${name}_net]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $driven
    [$repeater findITerm X] connect $repeater_net
    set share [expr {double($index + 1) / ($count + 1)}]
    $repeater setLocation [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]
    $repeater setPlacementStatus PLACED
    set driven $repeater_net
  }
  $pin connect $driven
  return $moved
}

proc unhang_sram {buffer pin path_pin moved} {
  set net [[$buffer findITerm A] getNet]
  if {$moved} {
    $path_pin disconnect
    $path_pin connect $net
  }
  $pin disconnect
  [$buffer findITerm A] disconnect
  set block [ord::get_db_block]
  for {set index 0} {[set repeater [$block findInst "[$buffer getName]_repeater$index"]] ne "NULL"} {incr index} {
    set repeater_net [[$repeater findITerm X] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_srams {RM_IHPSG13_1P_512x32_c2_bm_bist}
set early_names {}
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  set wrapper [sram_wrapper $name]
  set gate [read_gate $wrapper]
  set gate_clock [$gate findITerm CLK]
  set gate_net [$gate_clock getNet]
  if {$gate_net eq "NULL" || ![on_free_clock $gate_net]} {
    utl::error FLW 978 "The read gate of $wrapper is not on the free clock"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_${wrapper}_sram]
  set buffer_net [odb::dbNet_create $block clock_${wrapper}_sram_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  set sram_buffer($name) $buffer

  # The steering SRAMs hang on the read gate's own net, as in mainline's
  # layout. The 512-word macros are hung later, once the tree is timed.
  if {[lsearch -exact $early_srams [[$inst getMaster] getName]] >= 0} {
    lappend early_names $name
    set sram_gate($name) $gate_clock
    continue
  }
  set moved [hang_sram $buffer $pin $gate_clock]
  lassign [iterm_centre $pin] pin_x pin_y
  lassign [iterm_centre $gate_clock] gate_x gate_y
  utl::info FLW 977 [format "%s clocked by %s from %s%s, read gate %.1f um from the clock pin" \
    $name [$buffer getName] [$gate_net getName] [expr {$moved ? ", with the read gate" : ""}] \
    [expr {double(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / $dbu}]]
}

# EARLY CLOCK OF THE 512-WORD SRAMS
# A 512-word macro must be clocked 0.9 to 1.8 ns ahead of its read data
# registers. Its buffer is fed from the read gate's own net first, then from
# each tree level above it in turn, up to clk at the root buffer's input,
# and stays at the lowest level where the macro leads its earliest read
# register by at least 1.35 ns, the middle of that window, at the slow
# corner, where the read is timed for setup. Where no level leads by that
# much, the buffer goes back to the level that leads the most, and the
# shortfall is reported.
set window_low -1.8
set window_high -0.9
set window_middle [expr {($window_low + $window_high) / 2}]
set_propagated_clock [all_clocks]

proc try_level {name buffer pin path_pin level} {
  set moved [hang_sram $buffer $pin $path_pin]
  estimate_parasitics -placement
  lassign [read_offsets $name slow] slow_earliest slow_latest
  lassign [read_offsets $name fast] fast_earliest fast_latest
  utl::info FLW 1004 [format "%s on level %d (%s, %d loads%s): %+.3f to %+.3f ns at the slow corner, %+.3f to %+.3f ns at the fast corner" \
    $name $level [[$path_pin getNet] getName] [net_loads [[$buffer findITerm A] getNet]] \
    [expr {$moved ? ", path load moved onto the buffer" : ""}] $slow_latest $slow_earliest $fast_latest $fast_earliest]
  return [list $moved $slow_earliest $slow_latest]
}

foreach name $early_names {
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  set buffer $sram_buffer($name)
  set path [path_to_root $sram_gate($name)]
  set chosen ""
  set best ""
  for {set level 0} {$level < [llength $path]} {incr level} {
    set path_pin [lindex $path $level]
    lassign [try_level $name $buffer $pin $path_pin $level] moved slow_earliest slow_latest
    if {$best eq "" || $slow_earliest < $best_offset} {
      set best $level
      set best_offset $slow_earliest
    }
    if {$slow_earliest <= $window_middle + 1e-6} {
      set chosen $level
      break
    }
    unhang_sram $buffer $pin $path_pin $moved
  }
  if {$chosen eq ""} {
    utl::warn FLW 1005 [format "%s leads its earliest read register by %.3f ns at most, on level %d, short of the window's middle %.2f ns" \
      $name [expr {-$best_offset}] $best [expr {-$window_middle}]]
    set chosen $best
    set path_pin [lindex $path $chosen]
    lassign [try_level $name $buffer $pin $path_pin $chosen] moved slow_earliest slow_latest
  }
  if {$slow_latest < $window_low - 1e-6} {
    utl::warn FLW 1008 [format "%s leads its latest read register by %.3f ns, beyond the window's %.2f ns" \
      $name [expr {-$slow_latest}] [expr {-$window_low}]]
  }
  lassign [iterm_centre $pin] pin_x pin_y
  lassign [iterm_centre $path_pin] path_x path_y
  utl::info FLW 1006 [format "%s clocked by %s from %s, tree level %d above its read gate, %.1f um from the clock pin" \
    $name [$buffer getName] [[[$buffer findITerm A] getNet] getName] $chosen \
    [expr {double(abs($pin_x - $path_x) + abs($pin_y - $path_y)) / $dbu}]]
}

# DELAY IN FRONT OF THE READ GATE
# Where the tree cannot put a macro at the window's middle, with
# SRAM_READ_DELAY set, delay cells go in front of its read gate's clock pin,
# so that its read registers alone are clocked later. Each step takes the
# shortest cell that brings the macro to the middle, or else the longest
# that keeps the latest read register within 1.8 ns, and tries again.
proc add_read_delay {gate_clock master name} {
  set block [ord::get_db_block]
  set net [$gate_clock getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $gate_clock disconnect
  $gate_clock connect $out
  lassign [iterm_centre $gate_clock] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_read_delay {gate_clock cell} {
  set net [[$cell findITerm A] getNet]
  set out [[$cell findITerm X] getNet]
  $gate_clock disconnect
  $gate_clock connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out
}

set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
if {[info exists ::env(SRAM_READ_DELAY)] && $::env(SRAM_READ_DELAY)} {
  foreach name $early_names {
    set wrapper [sram_wrapper $name]
    set gate_clock $sram_gate($name)
    set cells {}
    lassign [read_offsets $name slow] slow_earliest slow_latest
    while {$slow_earliest > $window_middle + 1e-6} {
      set step ""
      set reached 0
      foreach master $delay_masters {
        set cell [add_read_delay $gate_clock $master clock_${wrapper}_read_delay[llength $cells]]
        estimate_parasitics -placement
        lassign [read_offsets $name slow] earliest latest
        remove_read_delay $gate_clock $cell
        if {$latest < $window_low - 1e-6} {
          break
        }
        set step $master
        if {$earliest <= $window_middle + 1e-6} {
          set reached 1
          break
        }
      }
      if {$step eq ""} {
        break
      }
      lappend cells [add_read_delay $gate_clock $step clock_${wrapper}_read_delay[llength $cells]]
      estimate_parasitics -placement
      lassign [read_offsets $name slow] slow_earliest slow_latest
    }
    foreach cell $cells {
      set_dont_touch [get_cells [$cell getName]]
    }
    lassign [read_offsets $name fast] fast_earliest fast_latest
    utl::info FLW 1009 [format "%s read gate behind %d delay cells (%s): %+.3f to %+.3f ns at the slow corner, %+.3f to %+.3f ns at the fast corner" \
      $name [llength $cells] [join [lmap cell $cells {[$cell getMaster] getName}] ", "] \
      $slow_latest $slow_earliest $fast_latest $fast_earliest]
  }
}

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read once more with the tree in
# place. The stage has lost SDC_FILE, so the path comes under a name of
# its own.
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(LAYOUT_SDC_FILE)
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR AFTER THE TREE
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# READ OFFSETS AFTER REPAIR
foreach name $early_names {
  lassign [read_offsets $name slow] slow_earliest slow_latest
  lassign [read_offsets $name fast] fast_earliest fast_latest
  utl::info FLW 1007 [format "%s after repair: %+.3f to %+.3f ns at the slow corner, %+.3f to %+.3f ns at the fast corner (window %+.2f to %+.2f)" \
    $name $slow_latest $slow_earliest $fast_latest $fast_earliest $window_low $window_high]
}

# REPORTS
set scripts [file join [file dirname [info script]] ..]
set ::spare_stage "after the clock tree and its repair"
source [file join $scripts spare_check.tcl]
set ::timing_stage "after the clock tree"
source [file join $scripts timing_report.tcl]
source [file join $scripts clock_report.tcl]
