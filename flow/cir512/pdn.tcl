# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! is tied to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps north-south, which are also the block's
# supply pins. TopMetal2 is left to the chip, and the notch's obstructions
# cut every strap that would cross it. The straps repeat every 37.8 um, so
# that each net crosses any band of a rotated SRAM wider than that.
# Metal5 straps over the rows were dropped: the grid builder left the rails
# beside each of them unconnected (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros' supply pins are Metal4 stripes across the short side: VDD!
# over the periphery (38.8 um of the 512x32's 191.3 um and of the 256x48's
# 118.8 um), VDDARRAY! over the array and VSS! over both. Every macro stands
# upright and gets Metal5 stripes every 25.2 um, so that every pin is
# crossed by its net, joined to the TopMetal1 straps above.
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
define_pdn_grid -name sram_upright -macro -cells $sram_masters -orient {R0 MX R180 MY} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.2 -pitch 25.2 -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
