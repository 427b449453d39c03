# ============================================================================
# read_layout.tcl  Physical views and the DEF of one level
# ============================================================================

# A missing input stops the check here, before the reader can warn and go on.
foreach path [list $::env(LAYOUT_DEF) {*}$::env(LAYOUT_LEFS)] {
    if {![file readable $path]} {
        error "layout check: cannot read $path"
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
