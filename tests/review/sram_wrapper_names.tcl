# The wrapper name that the SRAM clock scripts take from each macro's instance name. The
# procedure is read from each script and run on macro names in turn, as in their loops over the
# SRAMs.
# Usage: tclsh tests/review/sram_wrapper_names.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# Each name with the wrapper it must give. A name of another form must stop the script.
set cases {
  {u_cir0\/u_macro u_cir0}
  {u_steer1\/u_macro u_steer1}
  {u_bank_a\/u_macro error}
  {u_steer10\/u_macro u_steer10}
}

set failures 0
foreach script {flow/clock_finish.tcl flow/clock_report.tcl} {
  set file [open [file join $root $script]]
  set text [read $file]
  close $file
  # The scripts' own procedure, taken line by line until it is complete.
  set start [string first "proc sram_wrapper " $text]
  if {$start < 0} {
    puts "FAIL $script: no procedure sram_wrapper found"
    incr failures
    continue
  }
  set body ""
  foreach line [split [string range $text $start end] "\n"] {
    append body $line "\n"
    if {[info complete $body]} {
      break
    }
  }
  catch {rename sram_wrapper {}}
  eval $body
  foreach case $cases {
    lassign $case name wanted
    set result error
    catch {
      set result [sram_wrapper $name]
    }
    if {$result eq $wanted} {
      puts "PASS $script: $name gives $result"
    } else {
      puts "FAIL $script: $name gives $result, not $wanted"
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "SRAM WRAPPER NAMES FAILED: $failures wrong"
  exit 1
}
puts "SRAM WRAPPER NAMES PASSED"
