# ============================================================================
# floorplan.tcl  Die, macros, rows, grid, pins and scan cells
# ============================================================================

source flow/plane_slice/settings.tcl
set results $::env(SLICE_RESULTS)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set corner SS
set macros $sram_masters
source flow/common/libraries.tcl

read_verilog $::env(SLICE_NETLIST)
link_design $design_name

set sdc_file $::env(SLICE_SDC)
source flow/common/read_constraints.tcl
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

lassign $die_area die_x0 die_y0 die_x1 die_y1
initialize_floorplan -site $site_name \
    -die_area $die_area \
    -core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
                     [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set halo   [expr {round($macro_halo * $dbu)}]

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# A macro's lower edge sits on a row boundary and on a multiple of the M4
# pitch, so that every macro pin, which the LEF puts 12 nm above an M4 track
# step, lies on an M4 track. Both hold every 2.16 um.
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitchY]

proc snap_x {x direction} {
    global core site_w
    set steps [expr {double($x - [$core xMin]) / $site_w}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {[$core xMin] + int($steps) * $site_w}]
}

proc snap_y {y direction} {
    global core row_h m4_pitch
    set steps [expr {double($y - [$core yMin]) / $row_h}]
    set steps [expr {int($direction eq "down" ? floor($steps) : ceil($steps))}]
    set step  [expr {$direction eq "down" ? -1 : 1}]
    while {([$core yMin] + $steps * $row_h) % $m4_pitch} {
        incr steps $step
    }
    return [expr {[$core yMin] + $steps * $row_h}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc place_at {inst x y orient} {
    global dbu
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set cell_buffers [instances_of fakeram_256x128]
set link_rams    [instances_of fakeram7_256x32]
set descriptors  [instances_of fakeregfile_64x64]
if {[llength $cell_buffers] != 4 || [llength $link_rams] != 1 || [llength $descriptors] != 1} {
    error "floorplan: expected 4, 1 and 1 SRAMs, found [llength $cell_buffers], [llength $link_rams] and [llength $descriptors]"
}

# Cell buffers: two columns of two at the north, pins towards the middle.
# SRAM k holds bits 128k up, so 0 and 1 stand west and 2 and 3 east, and
# read data runs from west to east along the south edge in bit order.
set buffer_master [[lindex $cell_buffers 0] getMaster]
set buffer_w [$buffer_master getWidth]
set buffer_h [$buffer_master getHeight]
set west_x   [$core xMin]
set east_x   [snap_x [expr {[$core xMax] - $buffer_w}] down]
set north_y  [snap_y [expr {[$core yMax] - $buffer_h}] down]
set south_y  [snap_y [expr {$north_y - round($stack_gap * $dbu) - $buffer_h}] down]

place_at [lindex $cell_buffers 0] $west_x $south_y MY
place_at [lindex $cell_buffers 1] $west_x $north_y MY
place_at [lindex $cell_buffers 2] $east_x $south_y R0
place_at [lindex $cell_buffers 3] $east_x $north_y R0

# Link RAM east and descriptor file west, in the band below the cell
# buffers. The descriptor file is the shorter, so the plane link enters on
# the west edge above it.
set link_ram   [lindex $link_rams 0]
set descriptor [lindex $descriptors 0]
set band_y     [snap_y [expr {[$core yMin] + round($band_gap * $dbu)}] up]
set link_x     [snap_x [expr {[$core xMax] - [[$link_ram getMaster] getWidth]}] down]
place_at $link_ram   $link_x $band_y R0
place_at $descriptor $west_x $band_y MY

source flow/common/check_macros.tcl

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# Rows within the halo of a macro are cut, which keeps cells off its edges.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are M4 bars across the macro, crossed by the
# macro's own M5 straps, which the M6 straps feed.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

set supply_nets {VDD VSS}
set grid_stage  floorplan
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port but the plane link faces the band on the south edge. The keys
# give each port a place between 0 (west) and 1 (east): read data in bit
# order with the head-ready bits spread among it, the descriptor port by the
# descriptor file, the merge's control and the clock in the middle, and each
# scan chain's ports at its own eighth of the slice.
set south_keys {}
set west_pins  {}
set data_bits  0
set head_bits  0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^link_(valid|sop|data)} $name]} {
        lappend west_pins $name
    } elseif {[regexp {^rd_data\[} $name]} {
        incr data_bits
    } elseif {[regexp {^head_ready\[} $name]} {
        incr head_bits
    }
}

set control {}
set descriptor_port {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $west_pins} {
        continue
    }
    if {[regexp {^rd_data\[([0-9]+)\]$} $name -> bit]} {
        dict set south_keys $name [expr {($bit + 0.5) / $data_bits}]
    } elseif {[regexp {^head_ready\[([0-9]+)\]$} $name -> bit]} {
        dict set south_keys $name [expr {($bit + 0.5) / $head_bits + 1e-6}]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> side chain]} {
        dict set south_keys $name [expr {($chain + 0.5) / $scan_chains + ($side eq "in" ? -0.01 : 0.01)}]
    } elseif {[regexp {^desc_} $name]} {
        lappend descriptor_port $name
    } elseif {$name ne $scan_clock_port} {
        lappend control $name
    }
}
set descriptor_port [lsort -dictionary $descriptor_port]
set control [lsort -dictionary $control]
foreach name $descriptor_port index [lsearch -all $descriptor_port *] {
    dict set south_keys $name [expr {0.005 + 0.1 * $index / [llength $descriptor_port]}]
}
foreach name $control index [lsearch -all $control *] {
    dict set south_keys $name [expr {0.4 + 0.2 * $index / [llength $control]}]
}
dict set south_keys $scan_clock_port 0.5
set south_pins [lsort -real -stride 2 -index 1 $south_keys]

# South slots: every other M5 track, clear of the M5 supply straps.
# Only supply shapes within reach of the edge block a slot.
proc supply_spans {layer_name axis edge} {
    global dbu
    set reach [expr {round(2.0 * $dbu)}]
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                set near [expr {$axis eq "x" ? [$wire yMin] - $edge : [$wire xMin] - $edge}]
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name && $near < $reach} {
                    lappend spans [expr {$axis eq "x" ? [$wire xMin] : [$wire yMin]}] \
                                  [expr {$axis eq "x" ? [$wire xMax] : [$wire yMax]}]
                }
            }
        }
    }
    return [lsort -unique -integer -stride 2 -index 0 $spans]
}

proc pin_slots {layer_name axis low high spacing edge} {
    global pin_clearance dbu
    set layer    [[[ord::get_db] getTech] findLayer $layer_name]
    set grid     [[ord::get_db_block] findTrackGrid $layer]
    set tracks   [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set keep_off [expr {round($pin_clearance * $dbu) + [$layer getWidth]}]
    set blocked  [supply_spans $layer_name $axis $edge]
    set slots {}
    set last -1000000
    foreach track $tracks {
        if {$track < $low || $track > $high || $track - $last < $spacing} {
            continue
        }
        set free 1
        foreach {start end} $blocked {
            if {$track > $start - $keep_off && $track < $end + $keep_off} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $track
            set last $track
        }
    }
    return $slots
}

set m5_pitch    [[[[ord::get_db] getTech] findLayer $south_layer] getPitchX]
set south_width [expr {double([[[[ord::get_db] getTech] findLayer $south_layer] getWidth]) / $dbu}]
set west_width  [expr {double([[[[ord::get_db] getTech] findLayer $west_layer] getWidth]) / $dbu}]
set south_slots [pin_slots $south_layer x [expr {[$core xMin] + $m5_pitch}] \
                     [expr {[$core xMax] - $m5_pitch}] [expr {2 * $m5_pitch}] [$core yMin]]
set south_count [expr {[llength $south_pins] / 2}]
if {[llength $south_slots] < $south_count} {
    error "pins: [llength $south_slots] south slots for $south_count pins"
}
set index 0
foreach {name key} $south_pins {
    set x [lindex $south_slots [expr {$index * [llength $south_slots] / $south_count}]]
    place_pin -pin_name $name -layer $south_layer -force_to_die_boundary \
        -location [list [expr {double($x) / $dbu}] [expr {double($die_y0)}]] \
        -pin_size [list $south_width $pin_length]
    incr index
}

# The plane link enters on the west edge between the descriptor file and
# the south cell buffers, in bit order upwards.
set west_pins [concat {link_valid link_sop} [lsort -dictionary [lsearch -all -inline $west_pins {link_data*}]]]
set link_low  [expr {[[$descriptor getBBox] yMax] + $halo}]
set link_high [expr {[[[lindex $cell_buffers 0] getBBox] yMin] - $halo}]
set m4_slots  [pin_slots $west_layer y $link_low $link_high $m4_pitch [$core xMin]]
set stride    [expr {min(4, [llength $m4_slots] / [llength $west_pins])}]
if {$stride < 2} {
    error "pins: [llength $m4_slots] west tracks for [llength $west_pins] link pins"
}
foreach name $west_pins index [lsearch -all $west_pins *] {
    set y [lindex $m4_slots [expr {$index * $stride}]]
    place_pin -pin_name $name -layer $west_layer -force_to_die_boundary \
        -location [list [expr {double($die_x0)}] [expr {double($y) / $dbu}]] \
        -pin_size [list $pin_length $west_width]
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
