# REGISTER LEAVES
# A leaf is a net of the tree that drives only clock pins of registers, clock
# gates, SRAMs and the SRAM clock buffers made below. The SRAM wrappers keep
# just their enable, read and write pins on the free clock, so two wrappers
# may share a leaf, and their leaves often feed clock gates too.
proc leaf_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set clock_pin [expr {$pin eq "CLK" && [regexp {^sg13g2_(s?df|\w*lgcp)} [[$inst getMaster] getName]]}]
    set sram_pin [expr {$pin eq "A_CLK" && [$inst isBlock]}]
    set sram_buffer [expr {$pin eq "A" && [string match {clock_u_*_sram} [$inst getName]]}]
    if {!$clock_pin && !$sram_pin && !$sram_buffer} {
      return -1
    }
    incr loads
  }
  return $loads
}

# A leaf on the free clock traces back through buffers to the root without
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

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the nearest leaf of the free clock that clocks its own
# wrapper's registers, which stand at its pins, so that both see nearly the
# same latency. A leaf keeps at most 8 loads, the library's fanout limit.
# Where that leaf is full, a buffer placed beside the SRAM's pin registers takes
# the SRAM and the wrapper register nearest to it off the leaf, so the leaf
# keeps its load count and no clock wire runs far across the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_loads 8
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  lassign [iterm_centre $pin] pin_x pin_y
  regexp {^(u_[a-z]+[0-9])} [string map {\\ ""} $name] -> wrapper
  set best ""
  set best_register ""
  set best_distance 1e12
  foreach reg [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$reg getMaster] getName]]} {
      continue
    }
    if {![string match "${wrapper}/*" [string map {\\ ""} [$reg getName]]]} {
      continue
    }
    set clock_pin [$reg findITerm CLK]
    set net [$clock_pin getNet]
    if {[leaf_loads $net] < 0 || ![on_free_clock $net]} {
      continue
    }
    lassign [iterm_centre $clock_pin] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
      set best_register $clock_pin
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "No free-clock leaf clocks the registers of $wrapper"
  }
  if {[leaf_loads $best] < $max_loads} {
    $pin connect $best
    utl::info FLW 976 [format "%s clocked from leaf %s, %.1f um away" $name [$best getName] \
      [expr {double($best_distance) / $dbu}]]
    continue
  }
  set driver ""
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  # The SRAM's clock pin can sit well away from its pin registers: a copy of
  # the leaf's small buffer took 0.26 ns to drive that wire at u_cir0, which
  # put the SRAM and the register beside it over the skew budget.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_${wrapper}_sram]
  set buffer_net [odb::dbNet_create $block clock_${wrapper}_sram_net]
  $buffer_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "INPUT"} {
      $iterm connect $best
    } elseif {$io eq "OUTPUT"} {
      $iterm connect $buffer_net
    }
  }
  $best_register disconnect
  $best_register connect $buffer_net
  $pin connect $buffer_net
  lassign [[$best_register getInst] getLocation] register_x register_y
  $buffer setLocation $register_x $register_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 977 [format "%s clocked by %s from leaf %s, with %s" $name [$buffer getName] [$best getName] \
    [[$best_register getInst] getName]]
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
