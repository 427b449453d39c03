# ============================================================================
# timing_model.tcl  Liberty view of the routed top at one corner
# ============================================================================

source flow/resequencer/settings.tcl

set corner [string toupper $::env(HANDOFF_CORNER)]
set macros $sram_masters
source flow/common/libraries.tcl
read_liberty $::env(HANDOFF_SLICE_LIB)

read_db $::env(HANDOFF_DATABASE)

# Behind the tree the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
set sdc_file $::env(HANDOFF_SDC)
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${design_name}_$::env(HANDOFF_CORNER) -cell_name $design_name \
    $::env(HANDOFF_LIB)
