# ============================================================================
# place.tcl  Placement of the top's own logic around the slices
# ============================================================================

source flow/resequencer/settings.tcl
set results $::env(RESEQUENCER_RESULTS)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

source flow/resequencer/libraries.tcl
read_liberty $::env(RESEQUENCER_SLICE_LIB)
read_db  $results/2_floorplan.odb
read_sdc $::env(RESEQUENCER_SDC)
source flow/common/hooks.tcl
run_hooks constraints

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Elbow mouth
# ----------------------------------------------------------------------------

# The channel west of slice 3 opens into the band at the elbow, where the
# crossbar's data, the register port, scan and the clocks turn. Detailed
# routing ran out of tracks at that mouth, so a soft blockage keeps global
# placement out of it. It is soft because the taps and end caps stand under
# it, and legalization may still use it.
source flow/resequencer/geometry.tcl
set block [ord::get_db_block]
set mouth_x [expr {[lindex [slot_of 3] 0] - $channel / 2.0}]
set mouth_box [list [expr {$mouth_x - $elbow_mouth_width / 2.0}] $slice_h \
                   [expr {$mouth_x + $elbow_mouth_width / 2.0}] [expr {$slice_h + $elbow_mouth_height}]]
set mouth_dbu [lmap value $mouth_box {expr {round($value * $geometry_dbu)}}]
set mouth_blockage [odb::dbBlockage_create $block {*}$mouth_dbu]
$mouth_blockage setMaxDensity $elbow_mouth_density
$mouth_blockage setSoft

# The top of each south channel lies next to the read-port pins of two
# slices, so the placer pulls the crossbar's row gates into it, and their
# wires then jam the channel's mouth. Those rows are kept for the links'
# and register port's cells, which enter from the south.
for {set plane 0} {$plane < 6} {incr plane} {
    set channel_east [lindex [slot_of $plane] 0]
    set channel_box [list [expr {$channel_east - $channel}] [expr {$slice_h - $channel_top_depth}] \
                          $channel_east $slice_h]
    set channel_blockage [odb::dbBlockage_create $block \
        {*}[lmap value $channel_box {expr {round($value * $geometry_dbu)}}]]
    $channel_blockage setMaxDensity 0
    $channel_blockage setSoft
}

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_report $results/scan_chains.rpt
source flow/common/scan_stitch.tcl

# Each lockup latch goes next to its scan_out pin. The long wire from the
# band then lies ahead of the latch, with a whole cycle, and not behind it,
# where the falling edge leaves 470 ps in shift mode. The latches are held
# there through the next placement and legalized with the rest.
set block [ord::get_db_block]
set latches {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [driver_through_buffers [$port getNet]] kind latch_pin
    if {$kind ne "pin"} {
        error "scan_out\[$chain\] has no lockup latch"
    }
    set latch [$latch_pin getInst]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $latch setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
    $latch setPlacementStatus FIRM
    lappend latches $latch
}

# Placement again with the chains and their latches
global_placement -timing_driven -routability_driven -density $density -incremental
foreach latch $latches {
    $latch setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Port buffers, repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own. Repair gave most ports
# one, but not those next to their logic: credit_return, rst_reg_n and the
# lockup latches at scan_out[0] to [3].
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
set supply_nets {VDD VSS}
set grid_stage  placed
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement -spef_file $results/3_place.spef
source flow/resequencer/report_paths.tcl
source flow/resequencer/report_areas.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog -remove_cells [list $tap_master] $results/3_place.v
