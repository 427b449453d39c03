# ============================================================================
# report_areas.tcl  Utilization of the band, ninth slot and channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Areas in um. A cell counts in the area of its centre, and the channels take
# the rows outside the named boxes.
source flow/resequencer/geometry.tcl
set areas [list band_left $band_left band_notch $band_notch ninth_slot $ninth_slot]

proc area_of_point {x y} {
    foreach {name box} $::areas {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return channels
}

foreach name {band_left band_notch ninth_slot channels} {
    set row_area($name)  0.0
    set cell_area($name) 0.0
    set tap_area($name)  0.0
    set cells($name)     0
}

foreach row [$block getRows] {
    set box    [$row getBBox]
    set height [expr {double([$box dy]) / $dbu}]
    set y      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set left   [expr {double([$box xMin]) / $dbu}]
    set right  [expr {double([$box xMax]) / $dbu}]
    set counted 0.0
    foreach {name area_box} $areas {
        lassign $area_box x0 y0 x1 y1
        if {$y < $y0 || $y >= $y1} continue
        set overlap [expr {min($right, $x1) - max($left, $x0)}]
        if {$overlap > 0} {
            set row_area($name) [expr {$row_area($name) + $overlap * $height}]
            set counted [expr {$counted + $overlap}]
        }
    }
    set row_area(channels) [expr {$row_area(channels) + ($right - $left - $counted) * $height}]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box  [$inst getBBox]
    set name [area_of_point [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                            [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area($name) [expr {$tap_area($name) + $area}]
    } else {
        set cell_area($name) [expr {$cell_area($name) + $area}]
        incr cells($name)
    }
}

set lines [list [format "%-12s %10s %8s %10s %10s %8s" area rows_um2 cells cells_um2 taps_um2 util_%]]
foreach name {band_left band_notch ninth_slot channels} {
    set used [expr {$cell_area($name) + $tap_area($name)}]
    set utilization [expr {$row_area($name) > 0 ? 100.0 * $used / $row_area($name) : 0}]
    lappend lines [format "%-12s %10.0f %8d %10.1f %10.1f %8.1f" $name $row_area($name) $cells($name) \
        $cell_area($name) $tap_area($name) $utilization]
}
set file [open $results/place_areas.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
