# ============================================================================
# picture.tcl  Picture of the placed top from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PICTURE_SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Supply wiring and taps hide the cells at this scale
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/*Tap* false} \
    [file normalize $::env(PICTURE_PNG)]
