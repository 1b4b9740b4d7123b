read_db $::env(HANDOFF_DATABASE)

# Cells without a signal pin (fill) are left out. The antenna diodes stay,
# because the SPEF holds their pins.
set removed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $removed} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend removed [$master getName]
  }
}
utl::info FLW 970 "Left out of the netlist: [lsort $removed]"
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
