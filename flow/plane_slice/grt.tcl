# ============================================================================
# grt.tcl  Global routing and repair on its wires
# ============================================================================

source flow/plane_slice/settings.tcl
set results $::env(SLICE_RESULTS)
set stage_db $results/4_cts.odb
set sdc_file [list $::env(SLICE_SDC) $::env(SLICE_LAYOUT_SDC)]
set tree_built 1
source flow/common/open_stage.tcl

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
set timing_clock_port $scan_clock_port
source flow/common/timing_report.tcl
set cells_file $results/grt_cells.rpt
source flow/common/cell_report.tcl

write_db $results/5_1_grt.odb
