# ============================================================================
# final.tcl  Fillers, checks, parasitics and final views of the top
# ============================================================================

set stage_db   $::env(RESEQUENCER_RESULTS)/5_3_eco.odb
set tree_built 1
source flow/resequencer/open_stage.tcl
set final $::env(RESEQUENCER_FINAL)

# ----------------------------------------------------------------------------
# Fillers and supplies
# ----------------------------------------------------------------------------

# The strips along the slices' pin edges have served routing.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

filler_placement $filler_masters
global_connect
check_placement -verbose

set supply_nets {VDD VSS}
set grid_stage  placed
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction.
file mkdir $final
write_db      $final/6_final.odb
write_def     $final/6_final.def
write_verilog $final/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $final/6_final.spef
foreach scene {ss ff} {
    read_spef -corner $scene $final/6_final.spef
}

report_clock_skew > $final/skew.rpt
report_clock_latency > $final/latency.rpt
set timing_file $final/timing.rpt
set timing_clock_port clk_core
source flow/common/timing_report.tcl
set cells_file $final/cells.rpt
source flow/common/cell_report.tcl
