# A small metal-only change on the released database, for the checks of the
# spares taken into use: spare_finder0_sdfrbpq_0 becomes a register on the
# clock and a scan chain, spare_finder0_nand2_0 a gate on new inputs and
# spare_finder0_nand3_0 a nand2 with its third input tied high. All keep their
# names. SPARES_FAULT plants one fault on top. The spare check then runs on the
# result, and DEF and netlist are written for the other checks.
read_db $::env(SPARES_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set fault $::env(SPARES_FAULT)
set out $::env(SPARES_OUT)

proc take {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# NEIGHBOUR FLOP
# The clocked scan flop of the finder nearest the spare flop gives the clock
# leaf, reset, scan enable and the place in its chain.
set flop [take spare_finder0_sdfrbpq_0]
lassign [$flop getLocation] flop_x flop_y
set neighbour ""
set best 0
foreach inst [$block getInsts] {
  if {![string match {u_finder\\/*} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [string match spare_* [$clock_net getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$neighbour eq "" || $distance < $best} {
    set neighbour $inst
    set best $distance
  }
}
set file [open $out/neighbour.txt w]
puts $file [string map {\\ ""} [$neighbour getName]]
close $file

# SPARE FLOP TAKEN
# It goes into the chain just before the neighbour.
set scan_net [odb::dbNet_create $block "u_finder\\/eco_floor_scan"]
if {$fault ne "flop_unchained"} {
  move_pin $flop SCD [[$neighbour findITerm SCD] getNet]
  move_pin $neighbour SCD $scan_net
}
[$flop findITerm Q] connect $scan_net
foreach pin {SCE RESET_B D} {
  if {$pin ne "SCE" || $fault ne "flop_unchained"} {
    move_pin $flop $pin [[$neighbour findITerm $pin] getNet]
  }
}
if {$fault ne "flop_unclocked"} {
  move_pin $flop CLK [[$neighbour findITerm CLK] getNet]
}

# SPARE GATE TAKEN
set gate [take spare_finder0_nand2_0]
move_pin $gate A [[$neighbour findITerm D] getNet]
move_pin $gate B $scan_net
set hit_net [odb::dbNet_create $block "u_finder\\/eco_floor_hit"]
[$gate findITerm Y] connect $hit_net

# A nand3 serves as a nand2, so its third input goes to the cluster's high tie.
set wide [take spare_finder0_nand3_0]
move_pin $wide A [[$neighbour findITerm D] getNet]
move_pin $wide B $hit_net
set high_net [$block findNet spare_finder0_high_0]
$high_net setDoNotTouch 0
move_pin $wide C $high_net
[$wide findITerm Y] connect [odb::dbNet_create $block "u_finder\\/eco_floor_out"]

# PLANTED FAULTS
switch $fault {
  unlisted_rewired {
    move_pin [take spare_regs0_nor2_0] A [[$neighbour findITerm D] getNet]
  }
  unlisted_flop_clocked {
    move_pin [take spare_regs0_sdfrbpq_0] CLK [[$neighbour findITerm CLK] getNet]
  }
  unlisted_moved {
    set inst [take spare_regs0_inv_1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site}] $y
  }
  unlisted_lost {
    odb::dbInst_destroy [take spare_regs1_a22oi_3]
  }
  unlisted_resized {
    [take spare_regs1_buf4_0] swapMaster [$db findMaster sg13g2_buf_2]
  }
  listed_missing {
    odb::dbInst_destroy [take spare_regs0_sdfrbpq_1]
  }
  listed_moved {
    lassign [$gate getLocation] x y
    $gate setLocation [expr {$x + 2 * $site}] $y
  }
  listed_turned {
    # Turning shifts the origin by the cell's width, so the origin is put back.
    lassign [$gate getLocation] x y
    $gate setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$gate getOrient]]
    $gate setLocation $x $y
  }
  listed_resized {
    $gate swapMaster [$db findMaster sg13g2_nand2_2]
  }
}

# OUTPUTS
write_def $out/lory_aoa_final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/lory_aoa_final.v

# SPARE CHECK OF THE FINAL REPORT
set ::spare_stage "in the final layout"
source $::env(SPARES_CHECK)
