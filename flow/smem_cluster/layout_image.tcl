# -----------------------------------------------------------------------------
# layout_image.tcl : small picture of the top from its DEF
# -----------------------------------------------------------------------------
# Run in openroad, which cannot read the router's databases, with IMAGE_LEFS,
# IMAGE_DEF and IMAGE_PNG set. At 0.55 um a pixel the whole die fits in about
# 1100 x 550 pixels. Supply nets and fill cells are left out, as they would hide
# the cells and the lanes.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution 0.55 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_PNG)
