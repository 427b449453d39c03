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

# The SRAM clock nets read some 30 ps later on estimated wires than once
# extracted, so hold into the SRAMs' inputs is left to the routed repair.
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
    if {[get_property $pin direction] eq "input" && ![regexp {/[rw]?clk$} [get_full_name $pin]]} {
        lappend sram_inputs $pin
    }
}
set_false_path -hold -to $sram_inputs

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
unset_path_exceptions -hold -to $sram_inputs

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
