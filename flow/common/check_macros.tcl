# ============================================================================
# check_macros.tcl  Refuse unplaced, off-grid or overlapping macros
# ============================================================================

set block [ord::get_db_block]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]

set faults {}
set boxes  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]

    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "$name is not placed"
        continue
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $site_height} {
        lappend faults "$name is off the site and row grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
}

if {[llength $faults]} {
    error "macros: [join $faults {; }]"
}
puts "macros: [expr {[llength $boxes] / 5}] placed legally"
