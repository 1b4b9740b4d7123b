# FIRST PLACEMENT
# Chains are stitched by location, so the cells get a plain placement
# first. The timing-driven placement that follows then sees the chain nets,
# and the port buffers are added after the stitch.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master_name} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master_name]
}

# CLOCK OF A PIN
# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# SOURCE OF A DATA PIN
# Port name, flop instance, or nothing for logic, through buffers only.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name]} {
      return [list flop $inst]
    }
    if {![is_buffer $master_name]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# SCAN FLOPS BY CLOCK
# A synchronizer's first stage samples a port or another clock's flop. It
# must not end a chain, where the scan output would load it.
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    utl::error FLW 951 "Scan flop [$inst getName] is clocked from '$clock', not clk or hclk"
  }
  lappend flops($clock) $inst
  set domain($inst) $clock
}
foreach clock {clk hclk} {
  foreach inst $flops($clock) {
    set source [data_source [$inst findITerm D]]
    set first_stage($inst) 0
    if {[lindex $source 0] eq "port" && ![string match scan_* [lindex $source 1]]} {
      set first_stage($inst) 1
    } elseif {[lindex $source 0] eq "flop" && $domain([lindex $source 1]) ne $clock} {
      set first_stage($inst) 1
    }
  }
}

set first_stages 0
foreach inst [array names first_stage] {
  incr first_stages $first_stage($inst)
}
utl::info FLW 957 "[llength $flops(clk)] flops on clk, [llength $flops(hclk)] on hclk, $first_stages fed by a port or the other clock"

# ORDER BY LOCATION
# A serpentine over bands of 60 um, west to east and back, so that each
# chain covers one compact part of the die.
proc serpentine {insts} {
  set band [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  # lsort is stable, so the second sort keeps the order along each band
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# CHAINS
# Chains 0 to 7 share the clk flops in equal parts, chain 8 takes the hclk
# flops.
set ordered [serpentine $flops(clk)]
set count [llength $ordered]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  set members($chain) [lrange $ordered $first $last]
}
set members(8) [serpentine $flops(hclk)]

proc connect_port_to {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "Port $port_name is missing"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  $bterm connect $net
}

# Drops the buffers and tie cells that only fed a net left without loads.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_iterm $net]
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $master_name] && ![string match sg13g2_tie* $master_name]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain <= 8} {incr chain} {
  set chain_flops $members($chain)
  if {[llength $chain_flops] == 0} {
    utl::error FLW 953 "Scan chain $chain has no flops"
  }
  set last_index [expr {[llength $chain_flops] - 1}]
  for {set index $last_index} {$index >= 0 && $first_stage([lindex $chain_flops $index])} {incr index -1} {}
  if {$index < 0} {
    utl::error FLW 954 "Scan chain $chain holds only synchronizer first stages"
  }
  if {$index != $last_index} {
    set tail [lindex $chain_flops $index]
    set chain_flops [concat [lreplace $chain_flops $index $index] [list $tail]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    utl::error FLW 955 "Port scan_in\[$chain\] is missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $chain_flops {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  connect_port_to "scan_out\[$chain\]" $net
  set length($chain) [llength $chain_flops]
  utl::info FLW 956 "Scan chain $chain on $domain([lindex $chain_flops 0]): $length($chain) flops"
}
