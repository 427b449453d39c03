# ============================================================================
# abstract.tcl  LEF abstract of the placed slice
# ============================================================================

read_db $::env(SLICE_RESULTS)/3_place.odb
write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/plane_slice.lef
