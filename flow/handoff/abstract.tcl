# ============================================================================
# abstract.tcl  LEF abstract of the routed top, notch left open
# ============================================================================

# write_abstract_lef either closes every layer over the bounding box, which
# shuts the notch and covers the pins, or lists each routed shape bloated,
# which leaves gaps inside the block. The view is therefore written here from
# the database: the outline closed on every routing layer, with a hole at
# each pin that reaches to the nearest edge.

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set x_origin [$die xMin]
set y_origin [$die yMin]
set digits   [expr {int(round(log10($dbu)))}]

proc microns {values} {
    lmap value $values {format "%.*f" $::digits [expr {double($value) / $::dbu}]}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die polygon is cut into bands between the heights of its corners, and
# each band into the spans that lie inside it.
set corners [[$block getDieAreaPolygon] getPoints]
set vertical_edges {}
set horizontal_edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1} {
        lappend vertical_edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif {$y0 == $y1} {
        lappend horizontal_edges [list $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } else {
        error "abstract: the outline of $::env(HANDOFF_DATABASE) has an edge that is not rectilinear"
    }
}

set heights [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set bands {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings [lsort -integer [lmap edge $vertical_edges {
        lassign $edge x low high
        expr {$low < $middle && $middle < $high ? $x : [continue]}
    }]]
    foreach {left right} $crossings {
        lappend bands [odb::newSetFromRect $left $bottom $right $top]
    }
}
set outline [odb::orSets $bands]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT}
set uses       {POWER POWER GROUND GROUND CLOCK CLOCK ANALOG ANALOG}

set pin_text ""
set holes    [dict create]
set top_level 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use  [expr {[dict exists $uses [$bterm getSigType]] ? [dict get $uses [$bterm getSigType]] : "SIGNAL"}]
    append pin_text "  PIN $name\n"
    append pin_text "    DIRECTION [dict get $directions [$bterm getIoType]] ;\n"
    append pin_text "    USE $use ;\n"

    foreach bpin [$bterm getBPins] {
        append pin_text "    PORT\n"
        set current_layer ""
        foreach box [lsort -command {apply {{a b} {string compare [[$a getTechLayer] getName] [[$b getTechLayer] getName]}}} [$bpin getBoxes]] {
            if {[$box isVia]} {
                error "abstract: pin $name has a via in its shape, which this view does not carry"
            }
            set layer [$box getTechLayer]
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            if {[$layer getName] ne $current_layer} {
                set current_layer [$layer getName]
                append pin_text "      LAYER $current_layer ;\n"
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            append pin_text "        RECT [microns [list [expr {$x0 - $x_origin}] [expr {$y0 - $y_origin}] \
                [expr {$x1 - $x_origin}] [expr {$y1 - $y_origin}]]] ;\n"

            # A pin set back from its edge, as on the notch, gets a hole
            # that reaches the edge, so that the wire from outside can land.
            set reach  {}
            set extent [list $x0 $y0 $x1 $y1]
            foreach edge $vertical_edges {
                lassign $edge x low high
                if {$y0 < $low || $y1 > $high} { continue }
                set gap [expr {$x >= $x1 ? $x - $x1 : ($x <= $x0 ? $x0 - $x : 0)}]
                if {$reach eq "" || $gap < $reach} {
                    set reach  $gap
                    set extent [list [expr {min($x0, $x)}] $y0 [expr {max($x1, $x)}] $y1]
                }
            }
            foreach edge $horizontal_edges {
                lassign $edge y low high
                if {$x0 < $low || $x1 > $high} { continue }
                set gap [expr {$y >= $y1 ? $y - $y1 : ($y <= $y0 ? $y0 - $y : 0)}]
                if {$reach eq "" || $gap < $reach} {
                    set reach  $gap
                    set extent [list $x0 [expr {min($y0, $y)}] $x1 [expr {max($y1, $y)}]]
                }
            }
            set hole [odb::bloatSet [odb::newSetFromRect {*}$extent] [$layer getSpacing]]
            dict lappend holes $current_layer $hole
        }
        append pin_text "    END\n"
    }
    append pin_text "  END $name\n"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every routing layer up to the highest one that the supply grid, the pins
# or the signal routing reach is closed.
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set top_level [expr {max($top_level, [$block getMaxRoutingLayer])}]

set obstruction_text ""
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} { continue }
    set name [$layer getName]
    set closed $outline
    if {[dict exists $holes $name]} {
        set closed [odb::subtractSet $outline [odb::orSets [dict get $holes $name]]]
    }
    append obstruction_text "    LAYER $name ;\n"
    foreach rect [odb::getRectangles $closed] {
        append obstruction_text "      RECT [microns [list [expr {[$rect xMin] - $x_origin}] [expr {[$rect yMin] - $y_origin}] \
            [expr {[$rect xMax] - $x_origin}] [expr {[$rect yMax] - $y_origin}]]] ;\n"
    }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set design [$block getName]
set lef [open $::env(HANDOFF_LEF) w]
puts $lef "# Written by flow/handoff/abstract.tcl from $::env(HANDOFF_DATABASE)"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [lindex [microns [$die dx]] 0] BY [lindex [microns [$die dy]] 0] ;"
puts -nonewline $lef $pin_text
puts $lef "  OBS"
puts -nonewline $lef $obstruction_text
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef

puts "abstract: $design, [llength [$block getBTerms]] pins, layers 1 to $top_level closed"
