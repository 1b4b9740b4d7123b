# LAYOUT PICTURE
# Reads the placed DEF with the kit's and the SRAMs' LEF views and writes a
# picture 1000 pixels wide.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1000 -display_option {{Shape Types/Pins} false} -display_option {Layers/TopMetal1 false} \
  $::env(PICTURE_PNG)
