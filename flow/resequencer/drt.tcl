# ============================================================================
# drt.tcl  Detailed routing of the top
# ============================================================================

set stage_db   $::env(RESEQUENCER_RESULTS)/5_1_grt.odb
set tree_built 1
source flow/resequencer/open_stage.tcl

detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1

write_db $results/5_2_route.odb
