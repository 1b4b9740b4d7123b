# Functional ECO on the released routed database. Reads the edit list of
# scripts/eco_cones.py, legalizes only the new cells, routes incrementally and
# writes 6_1_fill.odb for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# NAMES
# The edit list names cells and nets as the netlist prints them, without
# the database's escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}
foreach inst [$block getInsts] {
  set ::inst_of([plain [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set ::net_of([plain [$net getName]]) $net
}
foreach inst [$block getInsts] {
  set ::start_status([$inst getName]) [$inst getPlacementStatus]
}

proc find_inst {name} {
  if {![info exists ::inst_of($name)]} {
    utl::error FLW 1201 "ECO names a missing cell $name"
  }
  return $::inst_of($name)
}

proc find_net {name} {
  if {![info exists ::net_of($name)]} {
    utl::error FLW 1202 "ECO names a missing net $name"
  }
  return $::net_of($name)
}

# EDITS
set ::new_cells {}
set ::touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 1203 "ECO cannot create net $name"
  }
  set ::net_of($name) $net
  touch $net
}

proc eco_inst {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1204 "ECO names a missing master $master_name"
  }
  # The database keeps the netlist's flat names with the hierarchy divider and
  # the brackets escaped, and a new register's name must match the netlist's.
  set inst [odb::dbInst_create $::block $master [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1205 "ECO cannot create cell $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ::inst_of($name) $inst
  lappend ::new_cells $inst
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1206 "Cell $inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  touch [$iterm getNet]
  $iterm connect $net
  touch $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

set ::removed 0
proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  unset ::inst_of($inst_name)
  incr ::removed
}

# Global routing follows the edits, so that only touched nets are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(ECO_EDITS)
utl::info FLW 1210 "ECO added [llength $::new_cells] cells and removed $::removed"

# NETS LEFT BEHIND
# A net without a driver is removed with its antenna diodes, and only with them.
set diodes 0
foreach net_name [dict keys $::touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      lappend loads $iterm
    }
  }
  if {$driven} {
    continue
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      utl::error FLW 1211 "Net $net_name has a load [$inst getName] but no driver"
    }
    odb::dbInst_destroy $inst
    incr diodes
  }
  dict unset ::touched $net_name
  odb::dbNet_destroy $net
}
utl::info FLW 1212 "Removed $diodes antenna diodes of removed nets"

global_connect

# ROOM FOR THE NEW CELLS
# Fill cells within a window of each new cell's target come out. Every
# other cell is locked, so that legalization moves only the new cells.
set window_x [expr {int($::env(ECO_WINDOW_UM) * $units)}]
set window_y [expr {int($::env(ECO_WINDOW_UM) * $units / 2)}]
set fillers_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach cell $::new_cells {
    lassign [$cell getLocation] x y
    if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
        && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
      odb::dbInst_destroy $inst
      incr fillers_removed
      break
    }
  }
}
utl::info FLW 1213 "Removed $fillers_removed fill cells around the new cells"

set new_names [dict create]
foreach cell $::new_cells {
  dict set new_names [$cell getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {200 40}
foreach inst [$block getInsts] {
  if {[info exists ::start_status([$inst getName])]} {
    $inst setPlacementStatus $::start_status([$inst getName])
  }
}
check_placement

# Moved cells' nets are routed again too.
foreach cell $::new_cells {
  foreach iterm [$cell getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach net_name [dict keys $::touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 1214 "Nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# TIMING AT GLOBAL ROUTE
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  utl::error FLW 1215 "The ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/$name
}
