# ============================================================================
# abstract.tcl  LEF abstract of the routed slice
# ============================================================================

read_db $::env(SLICE_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/plane_slice.lef
