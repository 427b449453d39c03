# ============================================================================
# supply_points.tcl  Outline, mesh straps and slice feeds of the top
# ============================================================================

source flow/checks/read_layout.tcl

set strap_layers $::env(STRAP_LAYERS)
set slice_master $::env(SLICE_MASTER)
set slice_layer  $::env(SLICE_SUPPLY_LAYER)
set supply_nets  {VDD VSS}

set out [open $::env(SUPPLY_POINTS).tmp w]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [format %.4f [um [$point x]]] [format %.4f [um [$point y]]]
}
if {[llength $outline] < 8} {
    error "supply points: the die outline has fewer than four corners"
}
puts $out "outline $outline"

# ----------------------------------------------------------------------------
# Mesh straps
# ----------------------------------------------------------------------------

foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "supply points: the layout has no net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $strap_layers} continue
            puts $out [format "strap %s %s %.4f %.4f %.4f %.4f" $net_name $layer \
                [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
            dict incr straps $layer
        }
    }
    foreach layer $strap_layers {
        if {![dict exists $straps $layer]} {
            error "supply points: $net_name has no wire on $layer"
        }
    }
}

# ----------------------------------------------------------------------------
# Slices and the vias that feed their supply pins
# ----------------------------------------------------------------------------

# The top's straps drop a via onto the slice's supply pins at every
# crossing. Each via is given in the slice's own coordinates, so that the
# slice can be analysed alone with the feed of each of its placements.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "supply points: [$inst getName] is placed $orient"
    }
    puts $out [format "slice %s %s %s %.4f %.4f %.4f %.4f" [$inst getName] $slice_master $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend slices $inst
}
if {![llength $slices]} {
    error "supply points: the layout has no $slice_master"
}

foreach net_name $supply_nets {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne $slice_layer} continue
            lassign [$wire getViaXY] x y
            foreach inst $slices {
                set box [$inst getBBox]
                if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
                switch [$inst getOrient] {
                    R0   { set local_x [expr {$x - [$box xMin]}]; set local_y [expr {$y - [$box yMin]}] }
                    MX   { set local_x [expr {$x - [$box xMin]}]; set local_y [expr {[$box yMax] - $y}] }
                    MY   { set local_x [expr {[$box xMax] - $x}]; set local_y [expr {$y - [$box yMin]}] }
                    R180 { set local_x [expr {[$box xMax] - $x}]; set local_y [expr {[$box yMax] - $y}] }
                }
                puts $out [format "feed %s %s %.4f %.4f %.4f %.4f" [$inst getName] $net_name \
                    [um $local_x] [um $local_y] [um [$wire getDX]] [um [$wire getDY]]]
            }
        }
    }
}

close $out
file rename -force $::env(SUPPLY_POINTS).tmp $::env(SUPPLY_POINTS)
