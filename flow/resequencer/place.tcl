# ============================================================================
# place.tcl  Placement of the top's own logic around the slices
# ============================================================================

source flow/resequencer/settings.tcl
set results $::env(RESEQUENCER_RESULTS)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

source flow/resequencer/libraries.tcl
read_liberty $::env(RESEQUENCER_SLICE_LIB)
read_db  $results/2_floorplan.odb
read_sdc $::env(RESEQUENCER_SDC)

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $density

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
set supply_nets {VDD VSS}
set grid_stage  placed
source flow/common/check_supplies.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement -spef_file $results/3_place.spef
source flow/resequencer/report_paths.tcl
source flow/resequencer/report_areas.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog -remove_cells [list $tap_master] $results/3_place.v
