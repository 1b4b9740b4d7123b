# FREE CLOCK
# A net on the free clock traces back through buffers to the root without
# passing a clock gate, so an SRAM hung on it is clocked in every cycle.
proc on_free_clock {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[$net getName] eq "clock_root_net" || [$net getName] eq "clk"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match "sg13g2_*lgcp*" [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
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

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a sg13g2_buf_16 of its own, fed from the free-clock net that
# clocks its wrapper's read gate (u_read_gate). The read data registers sit a
# clock gate and one or two tree levels below that net, so the macro is
# clocked ahead of them by about that depth less the buffer. That early clock
# is wanted: it goes to the read, the grade's tightest path, and costs only
# setup at the macro inputs, which have several ns to spare. A net keeps at
# most 8 loads, the library's fanout limit, so where the net is full the read
# gate moves onto the new buffer beside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_loads 8
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  set wrapper [sram_wrapper $name]
  set gate ""
  foreach candidate [$block getInsts] {
    if {[string match "${wrapper}/u_read_gate/*" [string map {\\ ""} [$candidate getName]]] &&
        [string match "sg13g2_*lgcp*" [[$candidate getMaster] getName]]} {
      set gate $candidate
    }
  }
  if {$gate eq ""} {
    utl::error FLW 975 "No read gate found for $wrapper"
  }
  set gate_clock [$gate findITerm CLK]
  set gate_net [$gate_clock getNet]
  if {$gate_net eq "NULL" || ![on_free_clock $gate_net]} {
    utl::error FLW 978 "The read gate of $wrapper is not on the free clock"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_${wrapper}_sram]
  set buffer_net [odb::dbNet_create $block clock_${wrapper}_sram_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  [$buffer findITerm A] connect $gate_net
  $pin connect $buffer_net
  set moved ""
  if {[net_loads $gate_net] > $max_loads} {
    $gate_clock disconnect
    $gate_clock connect $buffer_net
    set moved ", with the read gate"
  }

  # The buffer stands at the read gate, so that the tree's net only gains a
  # short stub and the strong buffer drives the wire to the macro. Placed
  # midway, it put up to 230 um more wire on the net of u_cir1's read gate,
  # whose read registers then came 0.30 ns after the earliest register.
  lassign [iterm_centre $pin] pin_x pin_y
  lassign [iterm_centre $gate_clock] gate_x gate_y
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 977 [format "%s clocked by %s from %s%s, read gate %.1f um from the clock pin" \
    $name [$buffer getName] [$gate_net getName] $moved \
    [expr {double(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / $dbu}]]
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

# REPORTS
set ::spare_stage "after the clock tree and its repair"
source [file join [file dirname [info script]] spare_check.tcl]
set ::timing_stage "after the clock tree"
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
