# TIMING AT GLOBAL ROUTING
# Parasitics are estimated from the global routes.
set ::timing_stage "after global routing"
source [file join [file dirname [info script]] timing_report.tcl]
