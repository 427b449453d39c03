# ============================================================================
# picture.tcl  Picture of a placed layout from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(PICTURE_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps and their pins would hide the placement, so this copy
# drops them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
save_image -width 600 $::env(PICTURE_PNG)
