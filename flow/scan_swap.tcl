# SCAN TWIN OF EACH FLOP
# The kit's scan flops have the plain flop's pins plus SCD and SCE, so each
# flop is rebuilt under its own name with the scan master. SCE joins scan_en.
# SCD takes the flop's own output until the chains are stitched after global
# placement, so that no scan input floats.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 911 "Port scan_en is missing"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_twin $master_name]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  set hold_net [[$flop findITerm Q] getNet]
  if {$hold_net eq "NULL"} {
    set hold_net [[$flop findITerm D] getNet]
  }
  [$flop findITerm SCD] connect $hold_net
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left] > 0} {
  utl::error FLW 912 "Flops without a scan twin: [lrange $left 0 9]"
}
utl::info FLW 913 "Swapped $swapped flops to scan flops"
