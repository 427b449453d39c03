# ============================================================================
# cell_report.tcl  Cell counts, threshold share and utilization
# ============================================================================

# Needs cells_file.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set counts [dict create R 0 L 0 SL 0]

# Cells by origin, from the names that each step gives its cells
set origins {
    clock_tree   {^(clkbuf|clkload|clk_)}
    hold_repair  {^hold[0-9]}
    setup_repair {^(rebuffer|split|remap|resize|clone|gate_clone|place)[0-9]}
    port_buffers {^(input|output)[0-9]}
    scan_lockups {^scan_lockup}
}
set by_origin [dict create]
foreach {origin pattern} $origins {
    dict set by_origin $origin 0
}
dict set by_origin tie_cells 0
dict set by_origin synthesis 0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set taps   0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor
        dict incr counts $flavor
        set origin synthesis
        if {[string match TIE* [$master getName]]} {
            set origin tie_cells
        } else {
            foreach {name pattern} $origins {
                if {[regexp $pattern [$inst getName]]} {
                    set origin $name
                    break
                }
            }
        }
        dict incr by_origin $origin
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization counts cells, taps and macros over the core; fillers count
# nowhere
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set report [open $cells_file w]
puts $report [format "%-22s %10d" "cells" $cells]
foreach flavor {R L SL} {
    puts $report [format "%-22s %10d %7.2f%%" "cells $flavor" [dict get $counts $flavor] \
        [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
puts $report [format "%-22s %10d" "taps" $taps]
puts $report [format "%-22s %10d" "macros" $macros]
puts $report [format "%-22s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-22s %10.1f um2" "tap area" $tap_area]
puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.1f um2" "core area" $core_area]
puts $report [format "%-22s %10.2f%%" "utilization" $utilization]
dict for {origin count} $by_origin {
    puts $report [format "%-22s %10d" "cells from [string map {_ " "} $origin]" $count]
}
close $report

puts [format "cells: %d cells, SLVT %.2f%%, utilization %.2f%%" $cells \
    [expr {100.0 * [dict get $counts SL] / $cells}] $utilization]
