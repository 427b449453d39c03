# ============================================================================
# cts_netlist.tcl  Netlist and estimated wires of the top after its trees
# ============================================================================

set stage_db   $::env(RESEQUENCER_RESULTS)/4_cts.odb
set tree_built 1
source flow/resequencer/open_stage.tcl

# With two corners loaded, the estimate is written to one file for each,
# 4_cts_ss.spef and 4_cts_ff.spef.
estimate_parasitics -placement -spef_file $results/4_cts.spef
write_verilog -remove_cells [list $tap_master] $results/4_cts.v
