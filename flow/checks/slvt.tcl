# ============================================================================
# slvt.tcl  Share of SLVT cells among the standard cells of a level
# ============================================================================

source flow/checks/read_layout.tcl

set bar $::env(SLVT_BAR)

# ----------------------------------------------------------------------------
# Cells by threshold flavour
# ----------------------------------------------------------------------------

# Taps (CORE WELLTAP), fill and decap (CORE SPACER), macros and hardened
# blocks are not counted, because the share is of the cells that carry logic.
foreach kind {R L SL taps spacers blocks} {
    dict set count $kind 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        dict incr count blocks
    } elseif {$type eq "CORE_WELLTAP"} {
        dict incr count taps
    } elseif {$type eq "CORE_SPACER"} {
        dict incr count spacers
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr count $flavour
    } else {
        error "slvt: [$inst getName] is a [$master getName], of no known threshold flavour"
    }
}

set cells [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {!$cells} {
    error "slvt: the layout has no standard cell"
}
set share [expr {100.0 * [dict get $count SL] / $cells}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Threshold flavours of [$block getName] in $::env(LAYOUT_DEF)" ""
lappend lines [format "%-34s %8s %8s" Cells Count Share]
foreach {kind label} {R "RVT (_R)" L "LVT (_L)" SL "SLVT (_SL)"} {
    lappend lines [format "%-34s %8d %7.2f%%" $label [dict get $count $kind] \
        [expr {100.0 * [dict get $count $kind] / $cells}]]
}
lappend lines [format "%-34s %8d" "standard cells" $cells]
lappend lines [format "%-34s %8d" "taps, not counted" [dict get $count taps]]
lappend lines [format "%-34s %8d" "fill and decap, not counted" [dict get $count spacers]]
lappend lines [format "%-34s %8d" "macros and blocks, not counted" [dict get $count blocks]]
lappend lines ""

if {$share > $bar} {
    lappend lines [format "slvt: %s: SLVT share %.2f%% is above the bar of %.1f%%" [$block getName] $share $bar]
    set status 1
} else {
    lappend lines [format "slvt: %s: SLVT share %.2f%% meets the bar of %.1f%%" [$block getName] $share $bar]
    set status 0
}

set report [open $::env(LAYOUT_REPORT) w]
puts $report [join $lines \n]
close $report
exit $status
