# Slew, load and worst setup path of each net that a metal-only change touched, in one of
# sign-off's timing sessions. Environment: ECO_NETS_REPORT (the edit step's report), NETS_LEFS,
# NETS_DEF, NETS_SESSION (sign-off's folder of the mode and corner), NETS_SPEF, NETS_SDC, NETS_OUT.
foreach lef $env(NETS_LEFS) {
  read_lef $lef
}
read_def $env(NETS_DEF)

# The Liberty files that sign-off's session read.
set session [open [file join $env(NETS_SESSION) sta.tcl]]
set text [read $session]
close $session
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries] || [llength $libraries] == 0} {
  error "no Liberty list in $env(NETS_SESSION)/sta.tcl"
}
foreach library $libraries {
  read_liberty $library
}
read_spef $env(NETS_SPEF)

# CONSTRAINTS AS SIGNED OFF
# The tree is marked as built before the SDC, the clocks propagate, derates count with their
# reconvergence credit, and the parasitics are read again after the SDC's port loads.
set ::clock_tree_built 1
foreach sdc $env(NETS_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $env(NETS_SPEF)

set nets {}
set report [open $env(ECO_NETS_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {^\s+touched\s+(\S+)$} $line -> name]} {
    lappend nets $name
  }
}
close $report
if {[llength $nets] == 0} {
  error "no touched nets in $env(ECO_NETS_REPORT)"
}

# TABLE
# Worst slew over the net's pins, the net's load as the driver sees it (report_net gives pF),
# and the worst setup slack of a path through the net.
set out [open $env(NETS_OUT) w]
puts $out "net\tpins\tslew_ns\tload_ff\tslack_ns"
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "net $name is not in the layout"
  }
  set pins [get_pins -quiet -of_objects $net]
  set slew 0.0
  foreach pin $pins {
    foreach kind {max_rise max_fall} {
      set value [get_property $pin slew_$kind]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> load]} {
    error "no capacitance for $name"
  }
  set paths [find_timing_paths -through $net -path_delay max]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $out [format "%s\t%d\t%.3f\t%.1f\t%s" $name [llength $pins] $slew [expr {$load * 1000.0}] $slack]
}
close $out
