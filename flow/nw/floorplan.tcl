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
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    utl::error FLW 902 "Unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  if {![regexp {(u_cir[0-5]|u_steer[01])\\?[./]u_macro$} [$inst getName] -> unit]} {
    utl::error FLW 903 "Macro [$inst getName] is in no known wrapper"
  }
  set sram($unit) $inst
}
foreach unit {u_cir0 u_cir1 u_cir2 u_cir3 u_cir4 u_cir5 u_steer0 u_steer1} {
  if {![info exists sram($unit)]} {
    utl::error FLW 904 "No SRAM macro found in $unit"
  }
}

# SRAM PIN EDGE
# The orientations below rely on every signal pin lying on the macro's
# south edge, as the kit's LEF draws them.
foreach unit {u_cir0 u_steer0} {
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

set cir_master [$sram(u_cir0) getMaster]
set steer_master [$sram(u_steer0) getMaster]
set cir_long [expr {double([$cir_master getWidth]) / $dbu}]
set cir_short [expr {double([$cir_master getHeight]) / $dbu}]
set steer_long [expr {double([$steer_master getWidth]) / $dbu}]
set steer_short [expr {double([$steer_master getHeight]) / $dbu}]

# MACRO PLACES
# The derivative's L has its notch at the north-west, so the bank takes the
# north-east wing, where the beats enter at the notch's inner corner, and the
# CIR SRAMs ring it as they ring the west wing in mainline's layout: the
# plan is mainline's mirrored east for west, with u_cir4 moved up its edge
# to leave the west edge's lower part to the clock, reset and scan pins.
# Orientations face the pins to the logic: R0 south, MX north, R90 east and
# R270 west. Each macro keeps a 40 um channel on its pin side and 20 um
# elsewhere.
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

# Steering SRAMs at the south corners, pins north, with the search between
# them and the AHB and record pins on the south edge between their channels
set steer_east_x [snap [expr {$core_x1 - $steer_long}] $site_width down]
place_sram $sram(u_steer0) MX $steer_east_x $core_y0
place_sram $sram(u_steer1) MX $core_x0 $core_y0

# u_cir0 and u_cir1 along the north edge of the east wing, pins south, one
# halo apart, u_cir0 in the north-east corner
set north_y [snap [expr {$core_y1 - $cir_short}] $row_height down]
set cir0_x [snap [expr {$core_x1 - $cir_long}] $site_width down]
place_sram $sram(u_cir0) R0 $cir0_x $north_y
place_sram $sram(u_cir1) R0 [snap [expr {$cir0_x - $halo - $cir_long}] $site_width down] $north_y

# u_cir2 and u_cir3 stacked on the east edge, pins west: u_cir2 in the east
# wing 40 um below u_cir0, u_cir3 in the south part above u_steer0's channel
set east_x [snap [expr {$core_x1 - $cir_short}] $site_width down]
set cir2_y [snap [expr {$north_y - $channel - $cir_long}] $row_height down]
set cir3_y [snap [expr {$core_y0 + $steer_short + $channel}] $row_height up]
place_sram $sram(u_cir2) R270 $east_x $cir2_y
place_sram $sram(u_cir3) R270 $east_x $cir3_y

# u_cir4 on the west edge of the south part, pins east, as high as the
# notch's keep-out allows, so that the clock, reset and scan pins have the
# edge between it and u_steer1's channel
set notch_keepout_y [expr {$half_height - $margin_y}]
set cir4_y [snap [expr {$notch_keepout_y - $cir_long}] $row_height down]
place_sram $sram(u_cir4) R90 $core_x0 $cir4_y

# u_cir5 under the notch's south edge, pins south, over 200 um clear of
# u_cir4's pin edge: a narrower gap would get a soft blockage (below) and
# push the registers of u_cir4's upper pins away from them. Its east halo
# ends short of the notch pins that run westward from the inner corner.
set cir5_x [snap [expr {$core_x0 + $cir_short + 201.0}] $site_width up]
set cir5_y [snap [expr {$notch_keepout_y - $cir_short}] $row_height down]
place_sram $sram(u_cir5) R0 $cir5_x $cir5_y

# MACRO PLAN CHECK
# A die too small for the plan shows as an overlap or a macro in the notch.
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
  if {$x0 < $half_width + $margin_x - 1e-3 && $y1 > $half_height - $margin_y + 1e-3} {
    utl::error FLW 906 "$unit reaches into the notch"
  }
  foreach other $units {
    if {[string compare $unit $other] >= 0} {
      continue
    }
    lassign [box_um $sram($other)] u0 v0 u1 v1
    if {$x0 < $u1 + $halo && $u0 < $x1 + $halo && $y0 < $v1 + $halo && $v0 < $y1 + $halo} {
      utl::error FLW 907 "$unit and $other are closer than $halo um"
    }
  }
  utl::info FLW 908 [format "%-9s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" $unit [$sram($unit) getOrient] $x0 $y0 $x1 $y1]
}

# HALOS
# Hard blockages around each macro, wider on its pin side.
set pin_side {R0 south MX north R90 east R270 west}
foreach unit $units {
  lassign [box_um $sram($unit)] x0 y0 x1 y1
  set side [dict get $pin_side [$sram($unit) getOrient]]
  set west [expr {$side eq "west" ? $channel : $halo}]
  set east [expr {$side eq "east" ? $channel : $halo}]
  set south [expr {$side eq "south" ? $channel : $halo}]
  set north [expr {$side eq "north" ? $channel : $halo}]
  set hx0 [expr {max(0.0, $x0 - $west)}]
  set hy0 [expr {max(0.0, $y0 - $south)}]
  set hx1 [expr {min($die_width, $x1 + $east)}]
  set hy1 [expr {min($die_height, $y1 + $north)}]
  create_blockage -region [list $hx0 $hy0 $x0 $hy1]
  create_blockage -region [list $x1 $hy0 $hx1 $hy1]
  create_blockage -region [list $x0 $hy0 $x1 $y0]
  create_blockage -region [list $x0 $y1 $x1 $hy1]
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
        create_blockage -soft -region [list $overlap_x0 $gap_y0 $overlap_x1 $gap_y1]
      }
    }
    if {$overlap_y1 > $overlap_y0} {
      set gap_x0 [expr {min($x1, $u1)}]
      set gap_x1 [expr {max($x0, $u0)}]
      if {$gap_x1 > $gap_x0 && $gap_x1 - $gap_x0 <= 200.0} {
        create_blockage -soft -region [list $gap_x0 $overlap_y0 $gap_x1 $overlap_y1]
      }
    }
  }
}

# NOTCH
# The front end's block takes the north-west quarter. No cell stands within
# the core margin of it, and no wire of ours on any layer up to TopMetal1.
# The pin layers' obstructions stop one minimum spacing (0.21 um) short of
# the edges that carry pins (Metal2 on the south edge, Metal3 on the east
# edge), so that each pin keeps its spacing.
create_blockage -region [list 0 [expr {$half_height - $margin_y}] [expr {$half_width + $margin_x}] $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set x1 [expr {$layer eq "Metal3" ? $half_width - 0.21 : $half_width}]
  set y0 [expr {$layer eq "Metal2" ? $half_height + 0.21 : $half_height}]
  create_obstruction -layer $layer -region [list 0 $y0 $x1 $die_height]
}

# PINS
# Placed and fixed here, after the macros, so the pin placer leaves them.
source [file join [file dirname [info script]] pins.tcl]
