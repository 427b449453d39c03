# ============================================================================
# abstract.tcl  Slice abstract by the layout tool's own edge option
# ============================================================================

# The interior is closed on every layer, but within half a micron of the
# edges the abstract keeps the real shapes. A blanket obstruction also
# covered the pins and the ends of the M5 straps, 23 nm past the edge, so
# that every wire to a pin counted as a short with the slice. The caller
# sets abstract_file.
write_abstract_lef -bloat_factor 0 -edge_detail 0.5 $abstract_file
set abstract_written 1
