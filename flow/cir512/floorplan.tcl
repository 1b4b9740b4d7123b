# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set margin_x $core_x0
set margin_y $core_y0
set site_width 0.48
set row_height 3.78

# SRAM INSTANCES
# Each wrapper holds one macro named u_macro, found by master and wrapper name.
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_units {u_cir01 u_cir23 u_cir45 u_steer0 u_steer1}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    utl::error FLW 902 "Unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  if {![regexp {(u_cir[0-5]{2}|u_steer[01])\\?[./]u_macro$} [$inst getName] -> unit]} {
    utl::error FLW 903 "Macro [$inst getName] is in no known wrapper"
  }
  set sram($unit) $inst
}
foreach unit $sram_units {
  if {![info exists sram($unit)]} {
    utl::error FLW 904 "No SRAM macro found in $unit"
  }
}
if {[array size sram] != [llength $sram_units]} {
  utl::error FLW 914 "Macros in wrappers other than $sram_units: [lsort [array names sram]]"
}

# SRAM PIN EDGE
# The orientations below rely on every signal pin lying on the macro's
# south edge, as the kit's LEF draws them.
foreach unit {u_cir01 u_steer0} {
  set master [$sram($unit) getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > 0} {
          utl::error FLW 909 "Pin [$mterm getName] of [$master getName] is not on the south edge"
        }
      }
    }
  }
}

set cir_master [$sram(u_cir01) getMaster]
set steer_master [$sram(u_steer0) getMaster]
set cir_long [expr {double([$cir_master getWidth]) / $dbu}]
set cir_short [expr {double([$cir_master getHeight]) / $dbu}]
set steer_long [expr {double([$steer_master getWidth]) / $dbu}]
set steer_short [expr {double([$steer_master getHeight]) / $dbu}]

# MACRO PLACES
# Every macro stands upright: R0 faces its pins south, MX north. Each keeps
# a 40 um channel on its pin side and 20 um elsewhere.
set halo 20.0
set channel 40.0

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    return [expr {ceil($steps - 1e-6) * $grid}]
  }
  return [expr {floor($steps + 1e-6) * $grid}]
}

proc place_sram {inst orient x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Steering SRAMs at the south corners, pins north
place_sram $sram(u_steer0) MX $core_x0 $core_y0
place_sram $sram(u_steer1) MX [snap [expr {$core_x1 - $steer_long}] $site_width down] $core_y0

# u_cir01 in the north-west corner of the west wing and u_cir23 east of it,
# one halo apart, pins south
set north_y [snap [expr {$core_y1 - $cir_short}] $row_height down]
place_sram $sram(u_cir01) R0 $core_x0 $north_y
place_sram $sram(u_cir23) R0 [snap [expr {$core_x0 + $cir_long + $halo}] $site_width up] $north_y

# u_cir45 at the east end of the south part, as high as the notch's
# keep-out allows, pins south
set notch_keepout_y [expr {$half_height - $margin_y}]
set cir45_x [snap [expr {$core_x1 - $cir_long}] $site_width down]
set cir45_y [snap [expr {$notch_keepout_y - $cir_short}] $row_height down]
place_sram $sram(u_cir45) R0 $cir45_x $cir45_y

# MACRO PLAN CHECK
# A die too small for the plan shows as a macro outside the core, in the
# notch's keep-out or within a halo of another.
proc box_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set units [lsort [array names sram]]
foreach unit $units {
  lassign [box_um $sram($unit)] x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    utl::error FLW 905 "$unit lies outside the core"
  }
  if {$x1 > $half_width - $margin_x + 1e-3 && $y1 > $half_height - $margin_y + 1e-3} {
    utl::error FLW 906 "$unit reaches into the notch's keep-out"
  }
  foreach other $units {
    if {[string compare $unit $other] >= 0} {
      continue
    }
    lassign [box_um $sram($other)] u0 v0 u1 v1
    if {$x0 < $u1 + $halo - 1e-3 && $u0 < $x1 + $halo - 1e-3 && $y0 < $v1 + $halo - 1e-3 && $v0 < $y1 + $halo - 1e-3} {
      utl::error FLW 907 "$unit and $other are closer than $halo um"
    }
  }
  utl::info FLW 908 [format "%-9s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" $unit [$sram($unit) getOrient] $x0 $y0 $x1 $y1]
}

# Room between u_steer1's channel and u_cir45's, which face each other
lassign [box_um $sram(u_steer1)] - - - steer1_top
lassign [box_um $sram(u_cir45)] - cir45_bottom - -
utl::info FLW 915 [format "u_cir45 stands %.2f um above u_steer1, %.2f um between their channels" \
  [expr {$cir45_bottom - $steer1_top}] [expr {$cir45_bottom - $steer1_top - 2 * $channel}]]
if {$cir45_bottom - $steer1_top < 2 * $channel} {
  utl::error FLW 916 "The channels of u_steer1 and u_cir45 overlap"
}

# HALOS
# Hard blockages around each macro, wider on its pin side, snapped outward
# to the site and row grid.
proc block_out {x0 y0 x1 y1 {kind hard}} {
  set region [list [snap $x0 0.48 down] [snap $y0 3.78 down] [snap $x1 0.48 up] [snap $y1 3.78 up]]
  if {$kind eq "soft"} {
    create_blockage -soft -region $region
  } else {
    create_blockage -region $region
  }
}

set pin_side {R0 south MX north}
foreach unit $units {
  lassign [box_um $sram($unit)] x0 y0 x1 y1
  set side [dict get $pin_side [$sram($unit) getOrient]]
  set south [expr {$side eq "south" ? $channel : $halo}]
  set north [expr {$side eq "north" ? $channel : $halo}]
  set hx0 [expr {max(0.0, $x0 - $halo)}]
  set hy0 [expr {max(0.0, $y0 - $south)}]
  set hx1 [expr {min($die_width, $x1 + $halo)}]
  set hy1 [expr {min($die_height, $y1 + $north)}]
  block_out $hx0 $hy0 $x0 $hy1
  block_out $x1 $hy0 $hx1 $hy1
  block_out $x0 $hy0 $x1 $y0
  block_out $x0 $y1 $x1 $hy1
}

# CHANNELS BETWEEN MACROS
# Soft blockages keep logic out of the gaps between facing macros (up to
# 200 um wide) while repair buffers may still go there.
foreach unit $units {
  lassign [box_um $sram($unit)] x0 y0 x1 y1
  foreach other $units {
    if {[string compare $unit $other] >= 0} {
      continue
    }
    lassign [box_um $sram($other)] u0 v0 u1 v1
    set overlap_x0 [expr {max($x0, $u0)}]
    set overlap_x1 [expr {min($x1, $u1)}]
    set overlap_y0 [expr {max($y0, $v0)}]
    set overlap_y1 [expr {min($y1, $v1)}]
    if {$overlap_x1 > $overlap_x0} {
      set gap_y0 [expr {min($y1, $v1)}]
      set gap_y1 [expr {max($y0, $v0)}]
      if {$gap_y1 > $gap_y0 && $gap_y1 - $gap_y0 <= 200.0} {
        block_out $overlap_x0 $gap_y0 $overlap_x1 $gap_y1 soft
      }
    }
    if {$overlap_y1 > $overlap_y0} {
      set gap_x0 [expr {min($x1, $u1)}]
      set gap_x1 [expr {max($x0, $u0)}]
      if {$gap_x1 > $gap_x0 && $gap_x1 - $gap_x0 <= 200.0} {
        block_out $gap_x0 $overlap_y0 $gap_x1 $overlap_y1 soft
      }
    }
  }
}

# NOTCH
# The front end's block takes the north-east quarter, as in mainline's
# layout. No cell stands within the core margin of it, and no wire of ours
# on any layer up to TopMetal1. The pin layers' obstructions stop one
# minimum spacing (0.21 um) short of the edges that carry pins (Metal2 on
# the south edge, Metal3 on the west edge).
create_blockage -region [list [expr {$half_width - $margin_x}] [expr {$half_height - $margin_y}] $die_width $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set x0 [expr {$layer eq "Metal3" ? $half_width + 0.21 : $half_width}]
  set y0 [expr {$layer eq "Metal2" ? $half_height + 0.21 : $half_height}]
  create_obstruction -layer $layer -region [list $x0 $y0 $die_width $die_height]
}

# PINS
# Placed and fixed here, after the macros, so the pin placer leaves them.
source [file join [file dirname [info script]] pins.tcl]

# NETLIST
source [file join [file dirname [info script]] reset_bypass.tcl]
