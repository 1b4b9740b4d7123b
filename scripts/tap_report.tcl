# SIGN-OFF VIEW OF THE LAYOUT
# One mode at one corner: the routed DEF that sign-off extracted, its SPEF of this corner and
# the Liberty files that its timing session of this mode and corner read (TAP_SESSION/sta.tcl).
foreach lef $::env(TAP_LEFS) {
  read_lef $lef
}
read_def $::env(TAP_DEF)

set session_file [file join $::env(TAP_SESSION) sta.tcl]
if {![file exists $session_file]} {
  utl::error FLW 971 "No timing session of sign-off in $::env(TAP_SESSION)"
}
set session [open $session_file]
set session_text [read $session]
close $session
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $session_text -> libraries] || [llength $libraries] == 0} {
  utl::error FLW 972 "No Liberty list in $session_file"
}
foreach library $libraries {
  read_liberty $library
}

if {![file exists $::env(TAP_SPEF)]} {
  utl::error FLW 973 "No sign-off parasitics $::env(TAP_SPEF)"
}
read_spef $::env(TAP_SPEF)

# CONSTRAINTS AS SIGNED OFF
# The mode's SDC is read from the project's root after the tree is marked as built, clocks
# are then propagated, and the parasitics are read again because the SDC's mean-arrival
# query freezes the reduced net models before the port loads are set.
set ::clock_tree_built 1
set here [pwd]
cd $::env(TAP_ROOT)
foreach sdc $::env(TAP_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $::env(TAP_SPEF)

set report [open $::env(TAP_REPORT).tmp w]
puts $report "mode $::env(TAP_MODE)"
puts $report "corner $::env(TAP_CORNER)"

# WORST PATHS
proc worst_path {report label side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    puts $report "$label none"
  } else {
    puts $report [format "%s %.4f %s" $label $worst $endpoint]
  }
}

worst_path $report "design setup" max
worst_path $report "design hold" min

# TAP ACCUMULATE PATHS
# The data inputs of the bank's accumulator registers, found as the flow's timing report
# finds them.
set accumulators [get_cells -hierarchical u_bank/*accumulator_*]
set accumulate_pins [get_pins -of_objects $accumulators -filter "name == D"]
puts $report "tap registers [llength $accumulators]"
worst_path $report "tap setup" max -to $accumulate_pins
worst_path $report "tap hold" min -to $accumulate_pins

# CLOCK GATE ENABLES
# The enable pin of every clock gate cell, timed against the clock at the gate.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
set gate_pins [get_pins -of_objects $gates -filter "name == GATE"]
puts $report "gate cells [llength $gates]"
if {[llength $gate_pins] > 0} {
  worst_path $report "gate setup" max -to $gate_pins
  worst_path $report "gate hold" min -to $gate_pins
}

# CLOCK ARRIVAL
# Midway between the early and the late arrival of the rising edge at each clock pin, so
# that the derates do not count as skew.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# REGISTERS BEHIND A NET
# Registers that the nets reach through logic, or that reach them, found by walking the netlist
# past everything but SRAMs, clock gates and clock pins. Each start is a net and the direction
# of the walk (INPUT forward, OUTPUT backward).
proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc registers_reached {queue} {
  set found {}
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen "[$net getName] $direction"]} {
      continue
    }
    dict set seen "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {$io ne $direction} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
          || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [string map {\\ ""} [$inst getName]] 1
        continue
      }
      set next [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getIoType] eq $next && [$other getNet] ne "NULL"
            && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  return $found
}

# PORT REGISTERS
set starts {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"
      && ![regexp {^(clk|hclk|rst_n|scan_.*)$} [$bterm getName]]} {
    lappend starts [list [$bterm getNet] [$bterm getIoType]]
  }
}
set port_registers [registers_reached $starts]

# READ DATA REGISTERS
# The registers that each SRAM's data outputs reach, for the macro's clock against its own
# read registers.
set read_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set starts {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend starts [list [$iterm getNet] INPUT]
    }
  }
  dict set read_registers [string map {\\ ""} [$inst getName]] \
    [list [llength $starts] [dict keys [registers_reached $starts]]]
}

# LATE READ REGISTERS
# The read data registers of the SRAMs whose masters TAP_LATE_READS names are clocked late on
# purpose, behind delay cells, and the read window holds them. They are reported apart from the
# other registers of their clock.
set late_registers {}
if {[info exists ::env(TAP_LATE_READS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [lsearch -exact $::env(TAP_LATE_READS) [[$inst getMaster] getName]] >= 0} {
      foreach register [lindex [dict get $read_registers [string map {\\ ""} [$inst getName]]] 1] {
        dict set late_registers $register 1
      }
    }
  }
}

foreach clock {clk hclk} {
  set registers {}
  set others {}
  set late {}
  set at_ports {}
  set srams {}
  set arrivals {}
  set unread 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set time [clock_arrival $pin $clock]
    if {$time eq ""} {
      incr unread
      continue
    }
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend srams [list [get_full_name $cell] $time]
    } else {
      set name [string map {\\ ""} [get_full_name $cell]]
      lappend registers $time
      if {[dict exists $late_registers $name]} {
        lappend late $time
      } else {
        lappend others $time
      }
      dict set arrivals $name $time
      if {[dict exists $port_registers $name]} {
        lappend at_ports $time
      }
    }
  }
  if {[llength $registers] == 0} {
    puts $report "clock $clock registers none"
    continue
  }
  set sorted [lsort -real $registers]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  puts $report [format "clock %s registers %d %d %.4f %.4f %.4f" $clock [llength $sorted] $unread [lindex $sorted 0] \
    $mean [lindex $sorted end]]
  if {[info exists ::env(TAP_LATE_READS)]} {
    if {[llength $others] > 0} {
      set sorted [lsort -real $others]
      set others_mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
      puts $report [format "clock %s others %d %.4f %.4f %.4f" $clock [llength $sorted] [lindex $sorted 0] $others_mean \
        [lindex $sorted end]]
    }
    if {[llength $late] > 0} {
      set sorted [lsort -real $late]
      puts $report [format "clock %s late %d %.4f %.4f" $clock [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
    } else {
      puts $report "clock $clock late 0"
    }
  }
  if {[llength $at_ports] > 0} {
    set sorted [lsort -real $at_ports]
    puts $report [format "clock %s ports %d %.4f %.4f" $clock [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  }
  foreach sram [lsort -index 0 $srams] {
    puts $report [format "clock %s sram %s %.4f" $clock {*}$sram]
  }

  # Data outputs, read registers timed on this clock, and their earliest and latest arrival.
  foreach sram [lsort -index 0 $srams] {
    set name [string map {\\ ""} [lindex $sram 0]]
    lassign [dict get $read_registers $name] outputs found
    set times {}
    foreach register $found {
      if {[dict exists $arrivals $register]} {
        lappend times [dict get $arrivals $register]
      }
    }
    if {[llength $times] == 0} {
      puts $report "clock $clock read $name $outputs 0"
      continue
    }
    set times [lsort -real $times]
    puts $report [format "clock %s read %s %d %d %.4f %.4f" $clock $name $outputs [llength $times] \
      [lindex $times 0] [lindex $times end]]
  }
}

puts $report "end"
close $report
file rename -force $::env(TAP_REPORT).tmp $::env(TAP_REPORT)
