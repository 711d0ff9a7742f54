# ============================================================================
# layout_picture.tcl : PNG picture of a tile or top DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# more abstracts, such as the tile's for a picture of the top
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# supply nets and blockages hidden, so that the empty notch shows
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement false} \
  -display_option {Blockages/Routing false} \
  $::env(PICTURE_PNG)
