# ============================================================================
# eco.tcl  Routed timing repair by laypnr's own step
# ============================================================================

# Rounds of repair on extracted wires, each routed and kept only if it
# gains; the caller sets eco_rules, setup_margin and hold_margin.
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $eco_rules]
