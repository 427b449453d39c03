# ============================================================================
# settings.tcl  Layout settings of the plane slice by stage
# ============================================================================

set design_name        plane_slice
set sram_masters       {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}

# The dont-use list comes from the make include, which gives the same list
# to synthesis. Synthesis must not infer clock gates, but the layout may
# size the instantiated ones for the load of their branch.
set dont_use_cells     [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The grid has no ring, so the core fills the die in whole rows and sites.
set die_area           {0 0 86.94 220}
set core_margin        0.0
set site_name          asap7sc7p5t
set macro_halo         2.0
set stack_gap          2.0

# The descriptor file and link RAM stand clear of the south pin edge, so
# that their own M5 straps leave the pin tracks below them free.
set band_gap           4.32

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54
set supply_layer       M6
set m6_strap           {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# M5 straps at 5.4 um left up to 2.7 um of M2 rail between a cell and its
# via stack, and the worst clock buffer read 0.501% of drop on VSS against
# the 0.5% of a slice. Over the SRAMs their own straps take M5.
set m5_strap           {-width 0.12 -spacing 0.072 -pitch 3.6 -offset 1.8}

# Each SRAM draws its current through the vias where M5 crosses its M4
# supply bars. One core strap pair over the descriptor file left the drop
# at 1.4%, so every macro gets its own dense M5 straps.
set sram_m5_strap      {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.1}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set south_layer        M5
set west_layer         M4
set pin_clearance      0.048

# A minimum-size pin let the top's wire end keep out reach past the pin onto
# the slice's own wire behind it, which the top reads as an obstruction. Long
# pins keep the top's wire ends inside the pin.
set pin_length         0.3

# ----------------------------------------------------------------------------
# Taps and placement
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set port_buffer        BUFx4_ASAP7_75t_R
set density            0.62
set signal_layers      M2-M6
set clock_layers       M4-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        8
set scan_enable_port   scan_en
set test_mode_port     test_mode
set scan_clock_port    clk_core
set lockup_master      DLLx1_ASAP7_75t_R
set unscanned_masters  {DFFASRHQN*}
set no_chain_end       {*.meta$*}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     30
set clock_cluster_size 24

# Sign-off allows 60 ps of clock slew at TT; the slow corner used here reads
# about a third more.
set clock_sink_slew    60

# SRAMs whose clock pins hang on buffers of their own, fed from the root
set sram_early_master  fakeram_256x128
set sram_early_buffer  BUFx12f_ASAP7_75t_L

# Lockup latches, which hang on buffers of their own two levels up the tree
set lockup_buffer      BUFx8_ASAP7_75t_L

set setup_margin       10

# Flat timing across both levels reads the slice's inner hold paths as the
# slice alone does (13.8 ps both on the routed layouts), so the margin
# covers only the change from the repair's wire estimates to the extracted
# wires.
set hold_margin        5

# The kit's delay cells give two to three times the delay of BUFx2 for the
# same area. The dont-use list bars them with the other thin cells, and only
# hold repair may use them.
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set route_adjustment   {M2 0.45 M3 0.3 M4 0.2 M5 0.15 M6 0.15}
set route_top_layer    M6
set filler_masters     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules   $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
