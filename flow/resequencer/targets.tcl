# ============================================================================
# targets.tcl  Floorplan and scan targets of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Outline and slots (um)
# ----------------------------------------------------------------------------

set target_outline     {0 0  0 540  291 540  291 270  582 270  582 0}
set target_notch       {291 270 582 540}

# Lower left corner of each plane's slot and the slice's orientation. The
# tolerance is one M4 or M5 pitch, by which a slice may move to put its pins
# on the top's tracks.
set target_slots {
    0 {10.02  0   MX}
    1 {106.98 0   MX}
    2 {203.94 0   MX}
    3 {300.90 0   MX}
    4 {397.86 0   MX}
    5 {494.82 0   MX}
    6 {10.02  320 R0}
    7 {106.98 320 R0}
}
set slot_tolerance     0.048
set target_channel     {10.0 12.0}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set target_top_layer   M7
set target_mesh_layers {M8 M9}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edges of the outline: x0 y0 x1 y1
set target_edges {
    south        {0   0   582 0}
    west         {0   0   0   540}
    notch_west   {291 270 291 540}
    notch_south  {291 270 582 270}
}

# The notch pins end 96 nm inside the outline, since the router takes the
# notch for an obstruction; they count as on their edge within that gap.
set pin_edge_gap {notch_west 0.096 notch_south 0.096}

# The link of plane p is plane_valid[p], plane_sop[p] and its beat bits of
# plane_data. South links stand at the mouth of the channel west of their
# slot, west links within the band's height.
set beat_bits          64
set south_links        {0 1 2 3 4 5}
set west_links         {6 7}
set west_link_span     {220 320}

# Other ports in order, the first match binds: edge and span along it.
# "Next to the elbow" is taken as within 10 um of it.
set target_pins {
    {out_*}                                     notch_west   {270 540}
    {credit_return}                             notch_south  {291 301}
    {reg_* scan_* clk_* rst_* test_mode}        south        {290.88 300.90}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains and their clocks, then the chains that run through
# chain k of every slice in plane order
set target_chains       {0 clk_core 1 clk_core 2 clk_core 3 clk_reg}
set target_slice_chains {4 5 6 7 8 9 10 11}
set lockup_masters      {DLL*}
set scan_masters        {SDF*}
