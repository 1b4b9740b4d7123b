# CLOCK ARRIVAL AT A PIN
# Midway between the early and the late arrival of the rising edge, so that
# the derates do not count as skew.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc spread {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# PORT REGISTERS
# Registers that a functional port reaches through logic, or that reach one,
# found by walking the netlist. Their budgets count from the mean arrival.
proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set found {}
  set seen {}
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [regexp {^(clk|hclk|rst_n|scan_.*)$} [$bterm getName]]} {
      continue
    }
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen "[$net getName] $direction"]} {
      continue
    }
    dict set seen "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {($direction eq "INPUT" && $io ne "INPUT") || ($direction eq "OUTPUT" && $io ne "OUTPUT")} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [string map {\\ ""} [$inst getName]] 1
        continue
      }
      set next [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getIoType] eq $next && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  return $found
}
set port_cells [port_registers]

# The wrapper of a macro, from its instance name.
proc sram_wrapper {name} {
  if {![regexp {^(u_[a-z]+[0-9]+)/u_macro$} [string map {\\ ""} $name] -> wrapper]} {
    utl::error FLW 979 "SRAM $name is not the macro of a wrapper"
  }
  return $wrapper
}

# SRAM MASTERS
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

# ARRIVAL BY CLOCK AND CORNER
puts "Clock arrival (ns, mean of early and late):"
puts [format "%-6s %-5s %-10s %6s %7s %7s %7s %7s" clock corner sinks count min mean max skew]
foreach clock {clk hclk} {
  foreach corner {slow fast} {
    set registers {}
    set at_ports {}
    set srams {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set time [clock_arrival $pin $clock $corner]
      if {$time eq ""} {
        continue
      }
      if {[dict exists $macro_masters [get_property $cell ref_name]]} {
        lappend srams [list [get_full_name $cell] $time]
      } else {
        lappend registers $time
        if {[dict exists $port_cells [string map {\\ ""} [get_full_name $cell]]]} {
          lappend at_ports $time
        }
      }
    }
    if {[llength $registers] == 0} {
      utl::error FLW 961 "No register clock arrival for $clock at the $corner corner"
    }
    lassign [spread $registers] low mean high
    puts [format "%-6s %-5s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner registers \
      [llength $registers] $low $mean $high [expr {$high - $low}]]
    if {[llength $at_ports] > 0} {
      lassign [spread $at_ports] port_low port_mean port_high
      puts [format "%-6s %-5s %-10s %6d %7.3f %7.3f %7.3f %7.3f  off the mean %.3f" $clock $corner ports \
        [llength $at_ports] $port_low $port_mean $port_high [expr {$port_high - $port_low}] \
        [expr {max($port_high - $mean, $mean - $port_low)}]]
    }
    if {[llength $srams] > 0} {
      set times [lmap sram $srams {lindex $sram 1}]
      lassign [spread $times] sram_low sram_mean sram_high
      puts [format "%-6s %-5s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner srams \
        [llength $srams] $sram_low $sram_mean $sram_high [expr {$sram_high - $sram_low}]]
      foreach sram [lsort -index 0 $srams] {
        lassign $sram name time
        set reads {}
        set wrapper [sram_wrapper $name]
        foreach read_pin [get_pins -quiet -hierarchical "${wrapper}/read_data*/CLK"] {
          set read_time [clock_arrival $read_pin $clock $corner]
          if {$read_time ne ""} {
            lappend reads $read_time
          }
        }
        set against_reads "no read register"
        if {[llength $reads] > 0} {
          set against_reads [format "against the earliest own read register %+.3f" \
            [expr {$time - [lindex [lsort -real $reads] 0]}]]
        }
        puts [format "%-6s %-5s   %-30s %7.3f  against the register mean %+.3f, %s" $clock $corner $name $time \
          [expr {$time - $mean}] $against_reads]
      }
    }
  }
}
