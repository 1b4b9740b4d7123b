# LAYOUT PICTURE
# Reads a DEF with the kit's and the SRAMs' LEF views and writes a picture
# 640 pixels wide. Signal and supply wires and fill cells are left out, so
# that the cells and the clock tree's wires stay visible.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 640 -display_option {{Shape Types/Pins} false} -display_option {Layers/TopMetal1 false} \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
