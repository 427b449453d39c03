# ============================================================================
# abstract.tcl  LEF abstract of the routed slice
# ============================================================================

source flow/common/hooks.tcl

read_db $::env(SLICE_DATABASE)

# Without a hook, every shape of the slice goes into the abstract. The make
# stage then joins the obstructions that touch a pin to its port and adds
# the via cuts near the edges.
set abstract_file    $::env(SLICE_VIEWS)/plane_slice_raw.lef
set abstract_written 0
run_hooks abstract
if {!$abstract_written} {
    write_abstract_lef -bloat_factor 0 $abstract_file
}
