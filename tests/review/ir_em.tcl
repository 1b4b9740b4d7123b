# Wire and via currents of the routed grid fed at the chip's straps
set base $::env(REVIEW_BASE)
set out $::env(REVIEW_OUT)
set lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
set sram /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners typ slow
read_liberty -corner slow $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner typ $lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -corner typ $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
read_spef $base/6_final.spef
set_propagated_clock [all_clocks]
set_power_activity -global -activity $::env(REVIEW_ACTIVITY)

# Instance powers of another analysis (instance and total watts, tab separated), when given
if {[info exists ::env(REVIEW_INSTANCE_POWER)]} {
  set file [open $::env(REVIEW_INSTANCE_POWER)]
  set watts [dict create]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields end]
  }
  close $file
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name] -corner typ
      incr count
    }
  }
  puts "INSTANCE POWERS $count of [dict size $watts]"
}
report_power -corner typ

set_pdnsim_net_voltage -net VDD -voltage 1.2 -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typ
foreach pitch $::env(REVIEW_PITCHES) {
  foreach net {VDD VSS} {
    puts "PITCH $pitch NET $net"
    analyze_power_grid -net $net -corner typ -vsrc $out/${net}_${pitch}.vsrc -enable_em \
      -em_outfile $out/${net}_${pitch}.em.csv -voltage_file $out/${net}_${pitch}.voltage.csv
  }
}
