# ============================================================================
# check_floorplan.tcl  Hold the placed top to its floorplan targets
# ============================================================================

source flow/resequencer/settings.tcl
source flow/resequencer/targets.tcl
source flow/common/scan_nets.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(CHECK_SLICE_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set misses {}
set notes  {}

proc miss {item text} {
    lappend ::misses "resequencer_floorplan_$item" $text
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

proc matches {patterns name} {
    return [expr {1 in [lmap pattern $patterns {string match $pattern $name}]}]
}

# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------

set outline [lsort [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap value $point {um $value}
}]]
set wanted {}
foreach {x y} $target_outline {
    lappend wanted [list [expr {double($x)}] [expr {double($y)}]]
}
if {$outline ne [lsort $wanted]} {
    miss outline "the die is {$outline}, not the L {[lsort $wanted]}"
}

# A shape lies in the notch when it overlaps the notch's inside, not when
# it only touches the notch's edges.
lassign $target_notch notch_x0 notch_y0 notch_x1 notch_y1
proc in_notch {box} {
    return [expr {[um [$box xMax]] > $::notch_x0 && [um [$box xMin]] < $::notch_x1
               && [um [$box yMax]] > $::notch_y0 && [um [$box yMin]] < $::notch_y1}]
}

foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        miss notch "[$inst getName] stands in the notch"
    }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        miss notch "row [$row getName] enters the notch"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch $box]} {
                miss notch "pin [$bterm getName] lies in the notch"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[in_notch $wire]} {
                miss notch "[$net getName] has a wire in the notch"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [in_notch [$wire getBBox]]} {
        miss notch "[$net getName] is routed through the notch"
    }
}

# ----------------------------------------------------------------------------
# Slices by plane
# ----------------------------------------------------------------------------

# Each slice is known by the plane number tied to its plane_id pins.
proc tied_plane {inst} {
    set plane 0
    set bit 0
    while {[set iterm [$inst findITerm "plane_id\[$bit\]"]] ne "NULL"} {
        lassign [driver_through_buffers [$iterm getNet]] kind source
        if {$kind ne "pin"} {
            return ""
        }
        switch -glob [[[$source getInst] getMaster] getName] {
            TIEHI*  { set plane [expr {$plane | (1 << $bit)}] }
            TIELO*  {}
            default { return "" }
        }
        incr bit
    }
    return [expr {$bit ? $plane : ""}]
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    set plane [tied_plane $inst]
    if {$plane eq "" || [dict exists $slices $plane]} {
        miss slices "[$inst getName] has no plane of its own tied to plane_id"
        continue
    }
    dict set slices $plane $inst
}
if {[lsort -integer [dict keys $slices]] ne [lsort -integer [dict keys $target_slots]]} {
    miss slices "slices hold planes [lsort -integer [dict keys $slices]], not [dict keys $target_slots]"
}

set rows {}
dict for {plane inst} $slices {
    if {![dict exists $target_slots $plane]} {
        continue
    }
    lassign [dict get $target_slots $plane] slot_x slot_y orientation
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    if {abs($x - $slot_x) > $slot_tolerance || abs($y - $slot_y) > $slot_tolerance} {
        miss slots [format "plane %d stands at (%.3f, %.3f), not its slot at (%s, %s)" \
            $plane $x $y $slot_x $slot_y]
    }
    if {[$inst getOrient] ne $orientation} {
        miss slots "plane $plane is placed [$inst getOrient], not $orientation"
    }
    dict lappend rows $slot_y [list $plane [$box xMin] [$box xMax]]
}

# Channels west of every slice, to the next slice or the west edge
lassign $target_channel channel_min channel_max
set die_x0 [[$block getDieArea] xMin]
dict for {slot_y row} $rows {
    set east $die_x0
    foreach entry [lsort -integer -index 1 $row] {
        lassign $entry plane x0 x1
        set width [um [expr {$x0 - $east}]]
        lappend notes [format "channel west of plane %d: %.3f um" $plane $width]
        if {$width < $channel_min - 1e-6 || $width > $channel_max + 1e-6} {
            miss channels [format "the channel west of plane %d is %.3f um, outside %.1f to %.1f" \
                $plane $width $channel_min $channel_max]
        }
        set east $x1
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edges that a pin's shape lies on, with its place along each
proc pin_edges {box} {
    set found {}
    dict for {edge segment} $::target_edges {
        lassign $segment x0 y0 x1 y1
        set gap 1e-6
        if {[dict exists $::pin_edge_gap $edge]} {
            set gap [expr {[dict get $::pin_edge_gap $edge] + 1e-6}]
        }
        if {$x0 == $x1} {
            set on [expr {abs([um [$box xMin]] - $x0) < $gap || abs([um [$box xMax]] - $x0) < $gap}]
            set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set low $y0
            set high $y1
        } else {
            set on [expr {abs([um [$box yMin]] - $y0) < $gap || abs([um [$box yMax]] - $y0) < $gap}]
            set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set low $x0
            set high $x1
        }
        if {$on && $along >= $low && $along <= $high} {
            lappend found $edge $along
        }
    }
    return $found
}

proc link_plane {name} {
    if {[regexp {^plane_(valid|sop)\[([0-9]+)\]$} $name -> field plane]} {
        return $plane
    }
    if {[regexp {^plane_data\[([0-9]+)\]$} $name -> bit]} {
        return [expr {$bit / $::beat_bits}]
    }
    return ""
}

set top_level [layer_level $target_top_layer]
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss pins "$name has no pin"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        miss layers "pin $name is on [$layer getName], above $target_top_layer"
    }

    set plane [link_plane $name]
    if {$plane in $south_links} {
        set want_edge south
        set slot_x [lindex [dict get $target_slots $plane] 0]
        set span [list [expr {$slot_x - $channel_min}] $slot_x]
    } elseif {$plane in $west_links} {
        set want_edge west
        set span $west_link_span
    } else {
        set want_edge ""
        foreach {patterns edge edge_span} $target_pins {
            if {[matches $patterns $name]} {
                set want_edge $edge
                set span $edge_span
                break
            }
        }
        if {$want_edge eq ""} {
            miss pins "$name has no edge in the targets"
            continue
        }
    }

    set edges [pin_edges $box]
    lassign $span low high
    if {![dict exists $edges $want_edge]} {
        miss pins "$name is not on the $want_edge edge (on: [dict keys $edges])"
    } elseif {[dict get $edges $want_edge] < $low || [dict get $edges $want_edge] > $high} {
        miss pins [format "%s stands at %.3f um along the %s edge, outside %s to %s" \
            $name [dict get $edges $want_edge] $want_edge $low $high]
    }
    incr pin_count
}
lappend notes "pins: $pin_count signal ports checked"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

foreach range [list $signal_layers $clock_layers] {
    if {[layer_level [lindex [split $range -] 1]] > $top_level} {
        miss layers "routing layers $range reach above $target_top_layer"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                miss layers "[$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict set layers [[$wire getTechLayer] getName] 1
                }
            }
        }
    }
    foreach layer $target_mesh_layers {
        if {![dict exists $layers $layer]} {
            miss layers "$net_name has no mesh on $layer"
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains of the top
# ----------------------------------------------------------------------------

# Each chain is traced back from scan_out to a lockup latch, then from scan
# input to scan output of each flip-flop to scan_in. Every flip-flop on it
# must be clocked from the chain's clock.
# A flip-flop left without scan must have an asynchronous clear or set,
# which the kit's scan flip-flops lack.
set scan_flops {}
set unscanned  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[matches $scan_masters [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^DFF} [$master getName]]
              && [$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
        lappend unscanned [$inst getName]
    }
}
if {[llength $unscanned]} {
    miss chains "[llength $unscanned] flip-flops without an asynchronous clear have no scan, [lindex $unscanned 0] first"
}

set lengths {}
set chained 0
foreach {chain clock} $target_chains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        miss chains "scan_out\[$chain\] is missing"
        continue
    }
    lassign [driver_through_buffers [$port getNet]] kind latch_pin
    if {$kind ne "pin" || ![matches $lockup_masters [[[$latch_pin getInst] getMaster] getName]]} {
        miss chains "chain $chain does not end on a lockup latch"
        continue
    }
    set latch [$latch_pin getInst]
    if {[clock_port_of $latch] ne $clock} {
        miss chains "the lockup latch of chain $chain is clocked from '[clock_port_of $latch]', not $clock"
    }

    lassign [driver_through_buffers [[$latch findITerm D] getNet]] kind source
    set length 0
    set last_flop ""
    set clocks {}
    while {$kind eq "pin"} {
        set flop [$source getInst]
        if {![dict exists $scan_flops [$flop getName]] || $length > [dict size $scan_flops]} {
            break
        }
        if {$last_flop eq ""} {
            set last_flop $flop
        }
        dict incr clocks [clock_port_of $flop]
        dict incr scan_flops [$flop getName]
        incr length
        lassign [driver_through_buffers [[$flop findITerm SI] getNet]] kind source
    }
    if {$kind ne "port" || [$source getName] ne "scan_in\[$chain\]"} {
        miss chains "chain $chain does not start at scan_in\[$chain\]"
        continue
    }
    if {[dict keys $clocks] ne [list $clock]} {
        miss chains "chain $chain holds flip-flops on [dict keys $clocks], not $clock alone"
    }
    if {$last_flop ne "" && [crossing_first_stage $last_flop]} {
        miss chains "chain $chain ends on [$last_flop getName], a synchronizer's first stage"
    }
    lappend lengths $length
    incr chained $length
}
set twice [lmap {name visits} $scan_flops {expr {$visits > 1 ? $name : [continue]}}]
if {[llength $twice]} {
    miss chains "[llength $twice] flip-flops stand on more than one chain"
}
lappend notes "top chains: lengths $lengths, $chained of [dict size $scan_flops] scan flip-flops"
if {$chained != [dict size $scan_flops]} {
    miss chains "$chained of [dict size $scan_flops] scan flip-flops are on the top's chains"
}

# ----------------------------------------------------------------------------
# Chains through the slices
# ----------------------------------------------------------------------------

# Chain 4 + k leaves through chain k of the last plane and is traced back
# plane by plane to scan_in.
set planes [lsort -integer -decreasing [dict keys $slices]]
foreach chain $target_slice_chains {
    set k [expr {$chain - [lindex $target_slice_chains 0]}]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set broken ""
    foreach plane $planes {
        set slice [dict get $slices $plane]
        lassign [driver_through_buffers $net] kind source
        if {$kind ne "pin" || [$source getInst] ne $slice || [[$source getMTerm] getName] ne "scan_out\[$k\]"} {
            set broken "does not leave plane $plane through its scan_out\[$k\]"
            break
        }
        set net [[$slice findITerm "scan_in\[$k\]"] getNet]
    }
    if {$broken eq ""} {
        lassign [driver_through_buffers $net] kind source
        if {$kind ne "port" || [$source getName] ne "scan_in\[$chain\]"} {
            set broken "does not start at scan_in\[$chain\]"
        }
    }
    if {$broken ne ""} {
        miss chains "chain $chain $broken"
    }
}
lappend notes "slice chains: [llength $target_slice_chains] traced through planes [lreverse $planes]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set lines $notes
foreach {key text} $misses {
    lappend lines "miss: $key: $text"
}
if {[llength $misses]} {
    lappend lines "floorplan check: [expr {[llength $misses] / 2}] misses"
} else {
    lappend lines "floorplan check: every target met"
}
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $misses] ? 1 : 0}]
