# Static IR drop of the routed DEF, fed at the chip's straps of several pitches, with the
# sign-off power of each instance
set out $::env(REVIEW_OUT)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
read_def $::env(REVIEW_DEF)

# Instance powers from the sign-off power run
set file [open $::env(REVIEW_INSTANCE_POWER)]
set watts [dict create]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file
set count 0
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr count
  }
}
puts [format "INSTANCE POWERS %d of %d, %.2f mW" $count [dict size $watts] [expr {$total * 1e3}]]

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach pitch $::env(REVIEW_PITCHES) {
  foreach net {VDD VSS} {
    puts "PITCH $pitch NET $net"
    analyze_power_grid -net $net -vsrc $out/${net}_${pitch}.vsrc \
      -voltage_file $out/${net}_${pitch}.or_voltage.csv
  }
}
