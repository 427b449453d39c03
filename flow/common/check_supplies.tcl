# ============================================================================
# check_supplies.tcl  Refuse unconnected supply pins and broken grids
# ============================================================================

# Needs supply_nets, and grid_stage (floorplan or placed).

set block [ord::get_db_block]

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "supplies: [llength $open_pins] supply pins are not on their net, such as [lrange $open_pins 0 4]"
}

foreach net $supply_nets {
    if {$grid_stage eq "floorplan"} {
        check_power_grid -net $net -floorplanning
    } else {
        check_power_grid -net $net
    }
}
puts "supplies: every supply pin is connected"
