# Worst setup and hold slack in ns, over every endpoint, from the inputs and
# to the outputs. A group without a path gives "none".
proc worst_slacks {} {
  set lines {}
  foreach {check side} {setup max hold min} {
    foreach {group from to} [list all {} {} inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
      set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {$from ne ""} {
        lappend options -from $from
      }
      if {$to ne ""} {
        lappend options -to $to
      }
      set worst none
      foreach end [find_timing_paths {*}$options] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.6f $worst]
      }
      lappend lines [list slack $check $group $worst]
    }
  }
  return $lines
}
