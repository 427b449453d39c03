# ============================================================================
# abstract.tcl  LEF abstract of the routed slice
# ============================================================================

# The interior is closed on every layer, but within half a micron of the
# edges the abstract keeps the real shapes. A blanket obstruction also
# covered the pins and the ends of the M5 straps, 23 nm past the edge, so
# that every wire to a pin counted as a short with the slice.
read_db $::env(SLICE_DATABASE)
write_abstract_lef -bloat_factor 0 -edge_detail 0.5 $::env(SLICE_VIEWS)/plane_slice.lef
