# ---------------------------------------------------------------------------
# layout_image.tcl : picture of a level, grid hidden
# ---------------------------------------------------------------------------
# The supply straps are hidden, or at this scale they cover the cells.
if {[info exists ::env(LAYOUT_IMAGE)]} {
  set image $::env(LAYOUT_IMAGE)
} else {
  set image [file dirname $::env(STAGE_OUTPUT)]/placed.png
}
save_image -width 1000 \
  -display_option {Nets/Power            false} \
  -display_option {Nets/Ground           false} \
  -display_option {Blockages/Placement   true} \
  $image
