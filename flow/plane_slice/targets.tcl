# ============================================================================
# targets.tcl  Floorplan and scan targets of the plane slice
# ============================================================================

set target_die          {86.94 220}
set target_utilization  54.0
set utilization_band    5.0
set target_top_layer    M6
set target_keep_out     1.0
set target_chains       8
set lockup_masters      {DLLx1_ASAP7_75t_R}

# Port patterns in order, the first match binds: edge and layer
set target_pins {
    {link_valid link_sop link_data*}  west   M4
    {*}                               south  M5
}

# Ports that run along their edge in bit order, and ports near its middle
set target_bit_order {rd_data}
set target_middle    {clk_core}

# Macros whose pins face the vertical middle of the die
set target_pins_inward {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

# Masters that stand above all of a second list, and masters at the south
set target_above {fakeram_256x128 {fakeram7_256x32 fakeregfile_64x64}}
set target_south {fakeram7_256x32 fakeregfile_64x64}
set south_reach  10.0
