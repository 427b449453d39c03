# ============================================================================
# channels.tcl  Channel widths between the slices of the top
# ============================================================================

source flow/checks/read_layout.tcl

set slice_master $::env(SLICE_MASTER)
set nominal      $::env(CHANNEL_NOMINAL)
set tolerance    $::env(CHANNEL_TOLERANCE)
set widest       $::env(CHANNEL_MAX)

# ----------------------------------------------------------------------------
# Slices by row
# ----------------------------------------------------------------------------

set slices [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}
}]
if {[llength $slices] != $::env(SLICE_COUNT)} {
    error "channels: the layout holds [llength $slices] instances of $slice_master, not $::env(SLICE_COUNT)"
}

# Slices that share any height stand in one row.
set rows {}
foreach inst [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $slices] {
    set box [$inst getBBox]
    set last [expr {[llength $rows] - 1}]
    if {$last >= 0 && [$box yMin] < [lindex $rows $last 0]} {
        lset rows $last 0 [expr {max([lindex $rows $last 0], [$box yMax])}]
        lset rows $last 1 [concat [lindex $rows $last 1] $inst]
    } else {
        lappend rows [list [$box yMax] [list $inst]]
    }
}

# ----------------------------------------------------------------------------
# Channel west of every slice
# ----------------------------------------------------------------------------

# The first slice of a row has its channel against the die's west edge, the
# slot edge; every other against its western neighbour.
set die_west [[$block getDieArea] xMin]
set lines {}
set misses {}
lappend lines "Channels between the slices of [$block getName] in $::env(LAYOUT_DEF)" ""
lappend lines [format "%-12s %-18s %10s %10s %10s  %s" Slice "West neighbour" "From um" "To um" "Width um" Verdict]
foreach row $rows {
    set east_of_last $die_west
    set neighbour "die edge"
    foreach inst [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} [lindex $row 1]] {
        set box [$inst getBBox]
        set width [um [expr {[$box xMin] - $east_of_last}]]
        set name [$inst getName]
        if {$width > $widest + 1e-6} {
            set verdict "above $widest"
            lappend misses [format "channel west of %s is %.3f um, above %.1f um" $name $width $widest]
        } elseif {abs($width - $nominal) > $tolerance + 1e-6} {
            set verdict "off $nominal"
            lappend misses [format "channel west of %s is %.3f um, off the nominal %.1f um by more than %.3f um" \
                $name $width $nominal $tolerance]
        } else {
            set verdict ok
        }
        lappend lines [format "%-12s %-18s %10.3f %10.3f %10.3f  %s" $name $neighbour \
            [um $east_of_last] [um [$box xMin]] $width $verdict]
        set east_of_last [$box xMax]
        set neighbour $name
    }
}
lappend lines ""
lappend lines [format "Each channel must be %.1f um within %.3f um, and never above %.1f um." $nominal $tolerance $widest]
lappend lines ""

foreach miss $misses {
    lappend lines "channels: $miss"
}
if {[llength $misses]} {
    lappend lines "channels: [llength $misses] of [llength $slices] channels miss"
    set status 1
} else {
    lappend lines "channels: all [llength $slices] channels are within the limits"
    set status 0
}

set report [open $::env(LAYOUT_REPORT) w]
puts $report [join $lines \n]
close $report
exit $status
