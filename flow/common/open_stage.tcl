# ============================================================================
# open_stage.tcl  Read a saved stage with both corners
# ============================================================================

# Needs stage_db, sdc_file, sram_masters, dont_use_cells, signal_layers and
# clock_layers, and block_views (corner and Liberty file of each hardened
# block) where the level has them. Setup is repaired at SS and hold at FF.
set corners {SS FF}
set macros  $sram_masters
source flow/common/libraries.tcl
source flow/common/hooks.tcl

if {[info exists block_views]} {
    foreach {scene view} $block_views {
        read_liberty -corner $scene $view
    }
}

read_db $stage_db

# Behind the tree, port budgets count from the registers' mean clock
# arrival, which the constraints look up once this is set.
set ::clock_tree_built [expr {[llength [[ord::get_db_block] getInsts]] > 0 && [info exists tree_built] && $tree_built}]
source flow/common/read_constraints.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
run_hooks constraints

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
