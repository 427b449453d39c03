# ============================================================================
# cts.tcl  Clock trees and timing repair of the top
# ============================================================================

set stage_db   $::env(RESEQUENCER_RESULTS)/3_place.odb
set tree_built 0
source flow/resequencer/open_stage.tcl

# ----------------------------------------------------------------------------
# Ninth slot region
# ----------------------------------------------------------------------------

# The region has served placement. Clock and repair buffers join no group,
# so the legalizer would keep them out of it, and a gate's tree in the slot
# would be driven from the channels across the slices.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The slices' views carry their own tree's insertion delay, which the tree
# builder balances the top's registers against.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -max_sink_slew $clock_sink_slew

# ----------------------------------------------------------------------------
# Constraints behind the trees, repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
run_hooks constraints

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

set supply_nets {VDD VSS}
set grid_stage  placed
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $results/cts_skew.rpt
set timing_file $results/cts_timing.rpt
set timing_clock_port clk_core
source flow/common/timing_report.tcl
set cells_file $results/cts_cells.rpt
source flow/common/cell_report.tcl

write_db $results/4_cts.odb
