# ============================================================================
# floorplan.tcl  L-shaped outline, slice slots, pins and power mesh
# ============================================================================

source flow/resequencer/settings.tcl
set results $::env(RESEQUENCER_RESULTS)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

source flow/resequencer/libraries.tcl
read_liberty $::env(RESEQUENCER_SLICE_LIB)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(RESEQUENCER_SLICE_LEF)

read_verilog $::env(RESEQUENCER_NETLIST)
link_design $design_name

# The constraints must read without a warning and leave check_setup with
# nothing to report. Its notes on slice pins that share a net or are tied
# concern the abstract model alone and are left out, because flat timing
# sees through the slices.
utl::teeStringBegin
read_sdc $::env(RESEQUENCER_SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log fault]} {
    error "constraints: $::env(RESEQUENCER_SDC) does not read cleanly: $fault"
}
utl::teeStringBegin
check_setup -verbose
set gaps [lsearch -all -inline -not -regexp [split [string trim [utl::teeStringEnd]] \n] {STA-379[23]|^$}]
if {[llength $gaps]} {
    error "constraints: check_setup finds gaps in $::env(RESEQUENCER_SDC): [lindex $gaps 0]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source flow/resequencer/geometry.tcl

# Die and core are the same L-shaped polygon.
initialize_floorplan -site $site_name -die_area $outline -core_area $outline

# The kit's tracks, with M5 moved onto the slices' pins
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
make_tracks M5 {*}$m5_tracks

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]

# ----------------------------------------------------------------------------
# Slice slots
# ----------------------------------------------------------------------------

# Planes 0 to 5 stand along the south edge, mirrored so that their read-port
# edge faces north onto the band. Planes 6 and 7 stand along the north edge
# of the left leg, unmirrored and facing south.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![regexp {u_slice_(\d+)$} [$inst getName] -> plane]} {
        error "slice [$inst getName] has no plane number"
    }
    lappend slices $plane $inst
}
if {[llength $slices] != 16} {
    error "expected 8 slices, found [expr {[llength $slices] / 2}]"
}

# place_macro moves each slice to the nearest position that puts its pins on
# the top's tracks. Where that crosses the die edge, the request is stepped
# back one M5 pitch at a time.
foreach {plane inst} $slices {
    lassign [slot_of $plane] x y orientation
    for {set try 0} {$try < 8} {incr try} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box xMax] > [$die xMax]} {
            set x [expr {$x - $align_step}]
        } elseif {[$box yMax] > [$die yMax]} {
            set y [expr {$y - $align_step}]
        } else {
            break
        }
    }
    if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] does not fit its slot"
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows remain in the band, the ninth slot and the channels. The rows along
# the south and north edges are removed, because the pins in the channel
# mouths would cut the straps that feed them. The rows below the notch stop
# at its corner for the same reason, and because the top rail of the last
# one would lie on the die edge.
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_margin [expr {$edge_rows * $row_height}]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y < [$die yMin] + $edge_margin || $row_y >= [$die yMax] - $edge_margin} {
        odb::dbRow_destroy $row
    } elseif {$row_y >= $notch_y_dbu - $edge_margin && $row_y < $notch_y_dbu
              && [[$row getBBox] xMax] > $notch_x_dbu} {
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set sites  [expr {($notch_x_dbu - $row_x) / [$site getWidth]}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Ninth slot region
# ----------------------------------------------------------------------------

# The output stage, the counters and the register block go into the ninth
# slot, which keeps the band free for the crossbar and the pick. Synthesis
# flattens the top, so only registers keep their module's name. Each of them
# brings the logic of its input cone up to the next register, port or slice,
# or the placer would hold that logic outside the region.
set region [odb::dbRegion_create $block ninth_slot]
lassign $ninth_slot x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region ninth_slot]

set pending {}
foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] in $ninth_slot_modules} {
        $group addInst $inst
        lappend pending $inst
    }
}
set registers [llength $pending]
if {!$registers} {
    error "no register of the ninth slot's modules is in the netlist"
}
while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [$master isSequential] || [$source getGroup] ne "NULL"} continue
            $group addInst $source
            lappend pending $source
        }
    }
}
puts "ninth slot: $registers registers and [expr {[llength [$group getInsts]] - $registers}] cells of their cones"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc on_track {layer_name axis coordinate} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count spacing
    } else {
        lassign [$grid getGridPatternY 0] origin count spacing
    }
    set index [expr {round(($coordinate * $::dbu - $origin) / $spacing)}]
    return [expr {double($origin + $index * $spacing) / $::dbu}]
}

# Ports in bit order, for every pattern in turn
proc ports_in_order {args} {
    set names {}
    foreach pattern $args {
        set found [lmap bterm [$::block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            $bterm getName
        }]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Link of one plane: valid, first beat, then its 64 data bits
proc plane_link {plane} {
    set ports [list "plane_valid\[$plane\]" "plane_sop\[$plane\]"]
    for {set bit [expr {64 * $plane}]} {$bit < 64 * ($plane + 1)} {incr bit} {
        lappend ports "plane_data\[$bit\]"
    }
    return $ports
}

# Places ports in a row centred on a point of an edge. The edge is the
# direction in which the pins leave the die: south and north pins stand on
# vertical layers, west and east pins on horizontal ones. Layers are taken
# in turn.
proc place_pin_row {ports edge position center step layers} {
    set start [expr {$center - $step * ([llength $ports] - 1) / 2.0}]
    set count 0
    foreach port $ports {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        set width [expr {double([[$::tech findLayer $layer] getWidth]) / $::dbu}]
        set along [expr {$start + $count * $step}]
        set half  [expr {$::pin_length / 2}]
        switch $edge {
            south {
                set location [list [on_track $layer x $along] [expr {$position + $half}]]
                set size     [list $width $::pin_length]
            }
            north {
                set location [list [on_track $layer x $along] [expr {$position - $half}]]
                set size     [list $width $::pin_length]
            }
            west {
                set location [list [expr {$position + $half}] [on_track $layer y $along]]
                set size     [list $::pin_length $width]
            }
            east {
                set location [list [expr {$position - $half}] [on_track $layer y $along]]
                set size     [list $::pin_length $width]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr count
    }
}

# Plane links of planes 0 to 5, at the mouth of the channel west of each slice
foreach plane {0 1 2 3 4 5} {
    set channel_center [expr {[lindex [slot_of $plane] 0] - $channel / 2.0}]
    place_pin_row [plane_link $plane] south 0 $channel_center $link_step $south_link
}

# Plane links of planes 6 and 7, on the west edge across the band
foreach {plane depth} $west_link_depth {
    place_pin_row [plane_link $plane] west 0 [expr {$north_row_y - $depth}] $link_step $west_link
}

# Cell output, on the notch's west edge at the foot of the ninth slot. Four
# M4 tracks a pin keep the 520 output registers within about 100 um of the
# elbow, because the port budget leaves them only 570 ps to the pin.
set ports  [ports_in_order out_valid out_lost out_source* out_data*]
set center [expr {$notch_y + $output_rise + $output_step * ([llength $ports] - 1) / 2.0}]
# The router takes the notch for an obstruction, so a pin that touches its
# edge is a short and an end-of-line miss. The notch pins end a little
# inside the die instead.
place_pin_row $ports east [expr {$notch_x - $notch_pin_inset}] $center $output_step $output_layers

# Credit return, on the notch's south edge at the elbow
place_pin_row credit_return north [expr {$notch_y - $notch_pin_inset}] \
    [expr {$notch_x + $credit_offset}] 0 $credit_layer

# Register port, scan, clocks and resets share the channel west of plane 3
# with that plane's link, which holds M5 there, so they take M3.
set ports [ports_in_order reg_req reg_write reg_addr* reg_wdata* \
    rst_reg_n clk_reg clk_core rst_core_n scan_en test_mode scan_in* scan_out* \
    reg_ack reg_rdata*]
set port_center [expr {[lindex [slot_of 3] 0] - $channel / 2.0}]
place_pin_row $ports south 0 $port_center $port_step $port_layer

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/resequencer/power.tcl

set supply_nets {VDD VSS}
set grid_stage  floorplan
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
