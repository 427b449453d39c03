# ============================================================================
# drt.tcl  Detailed routing of the slice
# ============================================================================

source flow/plane_slice/settings.tcl
set results $::env(SLICE_RESULTS)
set stage_db $results/5_1_grt.odb
set sdc_file [list $::env(SLICE_SDC) $::env(SLICE_LAYOUT_SDC)]
set tree_built 1
source flow/common/open_stage.tcl

detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1

write_db $results/5_2_route.odb
