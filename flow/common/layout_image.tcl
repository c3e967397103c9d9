# -----------------------------------------------------------------------------
# layout_image.tcl : picture of a stage from its DEF
# -----------------------------------------------------------------------------
# Run in openroad, which cannot read the router's databases, with IMAGE_LEFS,
# IMAGE_DEF and IMAGE_PNG set. The supply nets are left out, as their rails
# would hide the cells.

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Microns a pixel
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
