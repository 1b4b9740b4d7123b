# SRAM CLOCK PINS
# The tree builder gives each macro a short branch of its own, which clocked
# the SRAMs about 0.6 ns ahead of their pin registers. Their clock pins are
# taken off clk here and joined to the register tree once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
    utl::error FLW 971 "SRAM [$inst getName] is not clocked by clk"
  }
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
utl::info FLW 972 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"

# BANK CENTRE
# Mean place of the tap bank's registers, on the site and row grid.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_bank[\\/]*} [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 973 "No tap bank registers found"
}
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set centre_x [expr {round($sum_x / $count / $site_width) * $site_width}]
set centre_y [expr {round($sum_y / $count / $row_height) * $row_height}]

# TRUNK TO THE BANK
# clk enters on the west edge. One root buffer at the bank centre takes
# every clk load, so that the trunk runs from the pin to the bank and the
# tree is built below that buffer. dont_touch keeps the tree builder from
# taking it out.
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root setLocation $centre_x $centre_y
$root setPlacementStatus PLACED
set_dont_touch [get_cells clock_root]
utl::info FLW 974 [format "Clock root at the bank centre (%.1f, %.1f) um, %d loads" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength [$root_net getITerms]]]
