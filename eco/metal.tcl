# Metal-only change on the released routed database. Spare cells take on the
# change by new wiring alone: no cell is added, removed, moved or resized, and
# only the nets that the edits touch are routed again, with every other net held.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

# NAMES
# The edit list names cells and nets as the netlist prints them, without the
# database's escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}
foreach inst [$block getInsts] {
  set ::inst_of([plain [$inst getName]]) $inst
}
foreach net [$block getNets] {
  set ::net_of([plain [$net getName]]) $net
}

proc find_inst {name} {
  if {![info exists ::inst_of($name)]} {
    utl::error FLW 1301 "ECO names a missing cell $name"
  }
  return $::inst_of($name)
}

proc find_net {name} {
  if {![info exists ::net_of($name)]} {
    utl::error FLW 1302 "ECO names a missing net $name"
  }
  return $::net_of($name)
}

# START
# Places, masters and wires of the start, to show afterwards what moved.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_instances [llength [$block getInsts]]

# EDITS
set ::touched [dict create]
set ::taken {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    utl::error FLW 1303 "ECO cannot create net $name"
  }
  set ::net_of($name) $net
  touch $net
}

# A spare taken into use loses dont_touch, as do the tie nets of its inputs,
# since the database refuses to disconnect a marked cell's pin.
proc eco_take {name} {
  if {![string match spare_* $name]} {
    utl::error FLW 1304 "ECO takes $name, which is no spare"
  }
  set inst [find_inst $name]
  $inst setDoNotTouch false
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch false
    }
  }
  lappend ::taken $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1305 "Cell $inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch false
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch false
  $iterm connect $net
  touch $net
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(ECO_EDITS)
utl::info FLW 1310 "ECO took [llength $::taken] spare cells"

# HELD WIRING
# Every net that the edits did not touch keeps its wires. The touched nets are
# routed anew below the layer that the change may use.
set held 0
set start_dont_touch [dict create]
foreach net [$block getNets] {
  dict set start_dont_touch [$net getName] [$net isDoNotTouch]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" && [$net getSigType] ne "RESET" && [$net getSigType] ne "SCAN"} {
    continue
  }
  if {[dict exists $::touched [$net getName]]} {
    continue
  }
  $net setDoNotTouch true
  incr held
}
# Every touched net is routed anew below the held layers. The edit step takes
# only nets without wire there, so those layers keep their shapes.
set rerouted {}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
utl::info FLW 1311 "Nets held: $held; nets routed anew: [llength $rerouted]"
set_net_routing -layers $::env(ECO_ROUTING_LAYERS) $rerouted
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# TIMING AT GLOBAL ROUTE
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTING
# Antennas are mended by metal alone: no diode or repeater is added.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -bridge_antennas -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# NOTHING MOVED
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    utl::warn FLW 1312 "New cell $name"
    incr moved
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    utl::warn FLW 1313 "Cell $name moved or changed"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != $start_instances} {
  utl::error FLW 1314 "The ECO changed $moved cells; a metal-only change keeps every cell"
}

# Spares left free keep dont_touch on their tie nets, as in the release.
foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr {[dict exists $start_dont_touch $name] && [dict get $start_dont_touch $name]
    && ![dict exists $::touched $name]}]
}
if {![design_is_routed]} {
  utl::error FLW 1315 "The ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/$name
}
