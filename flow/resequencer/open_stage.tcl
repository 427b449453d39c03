# ============================================================================
# open_stage.tcl  Read a saved stage of the top with both corners
# ============================================================================

source flow/resequencer/settings.tcl
set results     $::env(RESEQUENCER_RESULTS)
set sdc_file    [list $::env(RESEQUENCER_SDC) $::env(RESEQUENCER_LAYOUT_SDC)]
set block_views [list ss $::env(RESEQUENCER_SLICE_SS) ff $::env(RESEQUENCER_SLICE_FF)]
set_thread_count $threads
set ::layout_times_slice_chains 1
source flow/common/open_stage.tcl
