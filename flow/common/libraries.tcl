# ============================================================================
# libraries.tcl  Read ASAP7 views of one corner and macros
# ============================================================================

# The caller sets corner (SS, TT or FF) or corners (a list of them), and
# macros (master names).

set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# With a list in corners (SS FF), each corner is read under its own name,
# so that setup is repaired at the slow one and hold at the fast one.
proc read_corner_views {corner macros {scene {}}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach flavor {RVT LVT SLVT} {
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
        read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    }

    # The SRAM macros have one view, which serves every corner.
    foreach macro $macros {
        read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
}

if {[info exists corners]} {
    define_corners {*}[string tolower $corners]
    foreach scene $corners {
        read_corner_views $scene $macros [string tolower $scene]
    }
} else {
    read_corner_views $corner $macros
}
