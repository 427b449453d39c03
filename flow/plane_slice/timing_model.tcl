# ============================================================================
# timing_model.tcl  Liberty view of the placed slice at one corner
# ============================================================================

source flow/plane_slice/settings.tcl

set corner [string toupper $::env(SLICE_CORNER)]
set macros $sram_masters
source flow/common/libraries.tcl

read_db $::env(SLICE_RESULTS)/3_place.odb
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name plane_slice_$::env(SLICE_CORNER) -cell_name $design_name \
    $::env(SLICE_VIEWS)/plane_slice_$::env(SLICE_CORNER).lib
