# ============================================================================
# layout_picture.tcl : PNG picture of a tile or top DEF
# ============================================================================
# Run in OpenROAD with QT_QPA_PLATFORM=offscreen. Supply nets and the notch's
# blockages are hidden, so that the picture shows cells, signal wires, pins
# and the empty notch. PICTURE_LEFS names more abstracts, such as the tile's
# for a picture of the top.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement false} \
  -display_option {Blockages/Routing false} \
  $::env(PICTURE_PNG)
