# ============================================================================
# utilization.tcl  Cells, taps and macros over the core of a level
# ============================================================================

source flow/checks/read_layout.tcl

set bar $::env(UTILIZATION_BAR)

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------

# Fill and decap cells (class CORE SPACER) are left out, as in sign-off.
set kinds {cells taps macros spacers}
foreach kind $kinds {
    dict set count $kind 0
    dict set area  $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type eq "CORE_SPACER"} {
        set kind spacers
    } elseif {[string match CORE* $type]} {
        set kind cells
    } else {
        error "utilization: [$inst getName] is a $type, which the check does not count"
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# A DEF keeps no core box. The rows of the floorplan fill the core in
# whole sites and rows, so their bounding box is the core.
set rows [$block getRows]
if {![llength $rows]} {
    error "utilization: the layout has no rows"
}
set core [[lindex $rows 0] getBBox]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set core_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Utilization of [$block getName] in $::env(LAYOUT_DEF)" ""
lappend lines [format "%-26s %8s %12s" Kind Count "Area um2"]
foreach {kind label} {cells "standard cells" taps "taps" macros "macros" spacers "fill and decap, left out"} {
    lappend lines [format "%-26s %8d %12.1f" $label [dict get $count $kind] [dict get $area $kind]]
}
lappend lines [format "%-26s %8s %12.1f" "core" "" $core_area]
lappend lines ""
lappend lines [format "The core is the bounding box of the rows, %.3f by %.3f um." \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
lappend lines ""

if {$utilization > $bar} {
    lappend lines [format "utilization: %.2f%% of the core is above the bar of %.1f%%" $utilization $bar]
    set status 1
} else {
    lappend lines [format "utilization: %.2f%% of the core meets the bar of %.1f%%" $utilization $bar]
    set status 0
}

set report [open $::env(LAYOUT_REPORT) w]
puts $report [join $lines \n]
close $report
exit $status
