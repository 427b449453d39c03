# ============================================================================
# eco.tcl  Timing repair on extracted wires of the routed top
# ============================================================================

set stage_db   $::env(RESEQUENCER_RESULTS)/5_2_route.odb
set tree_built 1
source flow/resequencer/open_stage.tcl

# The routed repair extracts, repairs, reroutes the touched nets and keeps
# only the rounds that gain. Without the layout tool's own step the stage
# passes the routed database on unchanged.
set eco_rules $extraction_rules
run_hooks eco

write_db $results/5_3_eco.odb
