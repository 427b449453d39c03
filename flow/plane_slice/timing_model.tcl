# ============================================================================
# timing_model.tcl  Liberty view of the routed slice at one corner
# ============================================================================

source flow/plane_slice/settings.tcl

set corner [string toupper $::env(SLICE_CORNER)]
set macros $sram_masters
source flow/common/libraries.tcl

read_db $::env(SLICE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

write_timing_model -library_name plane_slice_$::env(SLICE_CORNER) -cell_name $design_name \
    $::env(SLICE_VIEWS)/plane_slice_$::env(SLICE_CORNER).lib
