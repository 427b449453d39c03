# ============================================================================
# grt.tcl  Global routing and repair on its wires
# ============================================================================

set stage_db   $::env(RESEQUENCER_RESULTS)/4_cts.odb
set tree_built 1
source flow/resequencer/open_stage.tcl

# ----------------------------------------------------------------------------
# Strips along the slices' pin edges
# ----------------------------------------------------------------------------

# Each slice has some 700 pins along the edge that faces the band. Left to
# itself the router reached them by stacks of vias up to M7 right at the
# edge, which broke spacing by the thousand. M6 is closed in a strip along
# that edge until the routes are done, so the pins are left on M5. M7 stays
# open there for the wires that cross the slices.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set strip [expr {round($pin_strip * [$block getDefUnits])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    foreach layer $pin_strip_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [expr {$edge - $strip}] [$box xMax] [expr {$edge + $strip}]
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers for the near slices' data land behind the crossbar's row OR
# and cost the far rows up to 120 ps of setup, so setup is repaired once
# more with those buffers kept
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_timing.rpt

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_skew > $results/grt_skew.rpt
set timing_file $results/grt_timing.rpt
set timing_clock_port clk_core
source flow/common/timing_report.tcl
set cells_file $results/grt_cells.rpt
source flow/common/cell_report.tcl

write_db $results/5_1_grt.odb
