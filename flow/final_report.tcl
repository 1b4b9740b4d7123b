# TIMING ON EXTRACTED PARASITICS
set ::timing_stage "after detailed routing, extracted"
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# ROUTING CHECKS
# Markers left by the detailed router and nets that break the antenna rules.
set markers 0
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $drc_report]} {
  utl::error FLW 991 "No report of the detailed router's markers"
}
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
utl::info FLW 992 "Detailed routing markers: $markers"
check_antennas -verbose

set ::spare_stage "in the final layout"
source [file join [file dirname [info script]] spare_check.tcl]
