# ============================================================================
# check_floorplan.tcl  Hold a placed level to its floorplan targets
# ============================================================================

# Needs CHECK_DEF, CHECK_MACROS, CHECK_SETTINGS, CHECK_TARGETS, CHECK_LEVEL
# and CHECK_PENDING.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(CHECK_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)
source $::env(CHECK_TARGETS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set misses {}

proc miss {item text} {
    lappend ::misses "$::env(CHECK_LEVEL)_floorplan_$item" $text
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

lassign $target_die die_width die_height
if {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
    miss settings "die is [um [$die dx]] by [um [$die dy]] um, not $die_width by $die_height"
}
foreach range [list $signal_layers $clock_layers] {
    if {[layer_level [lindex [split $range -] 1]] > [layer_level $target_top_layer]} {
        miss settings "routing layers $range reach above $target_top_layer"
    }
}
if {[layer_level $supply_layer] > [layer_level $target_top_layer]} {
    miss settings "supply pins on $supply_layer lie above $target_top_layer"
}
if {$macro_halo < $target_keep_out} {
    miss settings "macro halo $macro_halo um is under the keep-out of $target_keep_out um"
}
if {$scan_chains != $target_chains} {
    miss settings "settings ask for $scan_chains chains, not $target_chains"
}

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------

set used 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
# A DEF keeps no core box, so the core is made again as the floorplan made
# it: the die less the margin, in whole sites and rows.
set site [[lindex [$block getRows] 0] getSite]
set core_width  [expr {floor(([um [$die dx]] - 2 * $core_margin) / [um [$site getWidth]]) * [um [$site getWidth]]}]
set core_height [expr {floor(([um [$die dy]] - 2 * $core_margin) / [um [$site getHeight]]) * [um [$site getHeight]]}]
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "utilization: %.2f%% of the core" $utilization]
if {abs($utilization - $target_utilization) > $utilization_band} {
    miss utilization [format "utilization %.2f%% is outside %.1f +- %.1f%%" $utilization $target_utilization $utilization_band]
}

set keep_out [expr {round($target_keep_out * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keep_out}]
    set y0 [expr {[$box yMin] - $keep_out}]
    set x1 [expr {[$box xMax] + $keep_out}]
    set y1 [expr {[$box yMax] + $keep_out}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            miss keep_out "row [$row getName] enters the keep-out of [$macro getName]"
            break
        }
    }
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
            miss keep_out "[$cell getName] stands in the keep-out of [$macro getName]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_names} {
    return [lmap macro $::macros {
        expr {[[$macro getMaster] getName] in $master_names ? $macro : [continue]}
    }]
}

# Pins face the middle when the signal pins' mean x lies on the macro's
# side towards the die's vertical middle line.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro [macros_of $target_pins_inward] {
    set box [$macro getBBox]
    set sum 0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr count
        }
    }
    set pins_x [expr {$count ? $sum / $count : 0}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($pins_x - $centre) * ($middle - $centre) <= 0} {
        miss macros "[$macro getName] ([$macro getOrient]) turns its pins away from the middle"
    }
}

lassign $target_above upper lower
foreach high [macros_of $upper] {
    foreach low [macros_of $lower] {
        if {[[$high getBBox] yMin] < [[$low getBBox] yMax]} {
            miss macros "[$high getName] does not stand above [$low getName]"
        }
    }
}
foreach macro [macros_of $target_south] {
    if {[um [expr {[[$macro getBBox] yMin] - [$die yMin]}]] > $south_reach} {
        miss macros "[$macro getName] is more than $south_reach um from the south edge"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set positions {}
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
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set edge  [edge_of $shape]
    set layer [[$shape getTechLayer] getName]
    foreach {patterns want_edge want_layer} $target_pins {
        if {1 in [lmap pattern $patterns {string match $pattern $name}]} {
            break
        }
    }
    if {$edge ne $want_edge || $layer ne $want_layer} {
        miss pins "$name is on the $edge edge on $layer, not $want_edge on $want_layer"
    }
    dict set positions $name [expr {$edge in {north south} ? \
        ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
}

foreach bus $target_bit_order {
    set last -1
    for {set bit 0} {[dict exists $positions "$bus\[$bit\]"]} {incr bit} {
        set at [dict get $positions "$bus\[$bit\]"]
        if {$at <= $last} {
            miss pins "$bus\[$bit\] breaks the bit order along its edge"
            break
        }
        set last $at
    }
    if {$bit == 0} {
        miss pins "$bus has no pins"
    }
}
foreach name $target_middle {
    if {![dict exists $positions $name] || abs([dict get $positions $name] - $middle) > [$die dx] / 10} {
        miss pins "$name is not near the middle of its edge"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced back from its scan_out to a lockup latch, then from
# scan input to scan output of each flip-flop to scan_in.
source flow/common/scan_nets.tcl

set scan_flops 0
foreach inst $cells {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        miss chains "scan_out\[$chain\] is missing"
        continue
    }
    lassign [driver_through_buffers [$port getNet]] kind latch_pin
    if {$kind ne "pin" || [[[$latch_pin getInst] getMaster] getName] ni $lockup_masters} {
        miss chains "chain $chain does not end on a lockup latch"
        continue
    }
    lassign [driver_through_buffers [[[$latch_pin getInst] findITerm D] getNet]] kind source
    set length 0
    set last_flop ""
    while {$kind eq "pin"} {
        set flop [$source getInst]
        if {![regexp {^SDF[HL]x} [[$flop getMaster] getName]] || $length > $scan_flops} {
            break
        }
        if {$last_flop eq ""} {
            set last_flop $flop
        }
        incr length
        lassign [driver_through_buffers [[$flop findITerm SI] getNet]] kind source
    }
    if {$kind ne "port" || [$source getName] ne "scan_in\[$chain\]"} {
        miss chains "chain $chain does not start at scan_in\[$chain\]"
        continue
    }
    foreach pattern $no_chain_end {
        if {$last_flop ne "" && [string match $pattern [$last_flop getName]]} {
            miss chains "chain $chain ends on [$last_flop getName], a synchronizer's first stage"
        }
    }
    lappend lengths $length
    incr chained $length
}
puts "scan chains: [llength $lengths] traced, lengths $lengths, $chained of $scan_flops scan flip-flops"
if {$chained != $scan_flops} {
    miss chains "$chained of $scan_flops scan flip-flops are on the chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss chains "chain lengths $lengths differ by more than one"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [layer_level $target_top_layer]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
                miss layers "[$net getName] has wires on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A miss whose key stands in the pending list is printed and let pass. A
# row of this check under which nothing fails must go, so it counts too.
set pending {}
if {[file exists $::env(CHECK_PENDING)]} {
    set list [open $::env(CHECK_PENDING)]
    foreach line [split [read $list] \n] {
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {[string match "$::env(CHECK_LEVEL)_floorplan_*" $key]} {
            lappend pending $key
        }
    }
    close $list
}

set failed 0
foreach {key text} $misses {
    if {$key in $pending} {
        puts "pending: $key: $text"
    } else {
        puts "miss: $key: $text"
        incr failed
    }
}
foreach key $pending {
    if {$key ni [dict keys $misses]} {
        puts "miss: $key stands in the pending list but nothing fails under it"
        incr failed
    }
}

if {$failed} {
    puts "floorplan check: $failed misses"
    exit 1
}
puts "floorplan check: every target met or pending"
exit 0
