# ============================================================================
# place.tcl  Global placement, scan stitch, repair and legal placement
# ============================================================================

source flow/plane_slice/settings.tcl
set results $::env(SLICE_RESULTS)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set corner SS
set macros $sram_masters
source flow/common/libraries.tcl

read_db $results/2_floorplan.odb
set sdc_file [list $::env(SLICE_SDC) $::env(SLICE_LAYOUT_SDC)]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

global_placement -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chain_report $results/scan_chains.rpt
source flow/common/scan_stitch.tcl

# The constraints are read once the chains are stitched, so that the check
# of the setup sees every scan input driven.
source flow/common/read_constraints.tcl
source flow/common/hooks.tcl
run_hooks constraints

global_placement -density $density -incremental -timing_driven

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

# buffer_ports passes over ports under case analysis, so the scan enable
# and test mode inputs get their buffers by hand.
buffer_ports -inputs -outputs
foreach port [list $scan_enable_port $test_mode_port] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [$net getITerms]]} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

set supply_nets {VDD VSS}
set grid_stage  placed
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_file $results/place_timing.rpt
set timing_clock_port $scan_clock_port
source flow/common/timing_report.tcl
set cells_file $results/place_cells.rpt
source flow/common/cell_report.tcl

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v
