# ONE CORNER
# Only this corner's libraries are read. With both corners loaded, every
# model would get the slow corner's clock-to-output delays.
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The functional constraints without the driving cell, which the model
# would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# MODEL
report_checks -path_delay max -format end -group_path_count 1 -digits 3
report_checks -path_delay min -format end -group_path_count 1 -digits 3
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name lory_aoa $::env(HANDOFF_LIBERTY)
