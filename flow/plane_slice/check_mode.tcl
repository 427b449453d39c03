# ============================================================================
# check_mode.tcl  Read another mode's constraints on the placed slice
# ============================================================================

source flow/plane_slice/settings.tcl

set corner SS
set macros $sram_masters
source flow/common/libraries.tcl

read_db $::env(SLICE_RESULTS)/3_place.odb
set sdc_file $::env(SLICE_MODE_SDC)
source flow/common/read_constraints.tcl
puts "constraints: $sdc_file reads cleanly on the placed slice"
