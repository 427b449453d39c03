# ============================================================================
# settings.tcl  Layout settings of the top by stage
# ============================================================================

set design_name   resequencer
set slice_master  plane_slice
set threads       8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is the L left when the notch, the upper-right quarter of the box,
# is given to the traffic manager.
set die_size      {582 540}
set site_name     asap7sc7p5t

# Slots take the slice's size from its abstract. Each has its channel on the
# west side, at least channel_width wide and rounded up so that the slot
# pitch is a whole number of M5 pitches: every slice then has its M5 pins on
# the top's tracks. Planes 0 to 5 stand along the south edge and planes 6
# and 7 along the north edge of the left leg.
set channel_width 10.0
set align_step    0.048

# The M5 tracks are moved by 16 nm from the kit's grid onto the pins of the
# slice in the first slot (x = channel_width), and the slot pitch keeps the
# other slices on the same tracks.
set m5_tracks     {-x_offset 0.028 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048}

set macro_halo    1.0
set edge_rows     4
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25

set ninth_slot_modules {
    u_output_stage u_loss_counters u_drop_counters u_register_port
    u_settings_crossing u_read_crossing u_core_registers
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_length    0.5
set notch_pin_inset 0.096
set link_step     0.096
set south_link    M5
set west_link     M4
# Planes 6 and 7 enter on the west edge, this far below the north slices
set west_link_depth {6 10  7 22}
set output_layers {M4 M6}
set output_step   0.192
# Cell output starts this far above the foot of the notch's west edge, and
# credit return stands this far east of the notch's corner
set output_rise   52
set credit_offset 5
set credit_layer  M5
set port_layer    M3
set port_step     0.072

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width    0.018
set rail_pitch    0.54
set m5_strap      {-width 0.12  -pitch 5.4  -offset 0.3}
set m6_strap      {-width 0.288 -pitch 10.8 -offset 0.513}
set m7_strap      {-width 0.544 -pitch 5.4  -offset 1.0}
set m8_strap      {-width 1.6   -pitch 10.0 -offset 1.7}
set m9_strap      {-width 1.6   -pitch 10.0 -offset 1.7}
set m6_cut_pitch  0.078
set m8_cut_pitch  0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The merge's pick logic is dense in wires, and the band's elbow, where the
# crossbar's data runs, is the top's only routing limit. Small changes of the
# slice move it: at 0.64 alone the detailed route left 2,175 violations at the
# mouth of the channel west of slice 3, and 0.65 and 0.66 failed in global
# routing. The mouth is kept free of cells instead (place.tcl).
set density       0.64

# Soft placement blockage at that mouth, in um and percent of the row. At
# 30 um wide the crossbar's cells moved away from the slices' data pins and
# setup missed by some 350 ps after routing; 20 um routed clean, and flat
# timing met (run 22).
set elbow_mouth_width   20.0
set elbow_mouth_height  24.0
set elbow_mouth_density 0

# Depth of the placement blockage at the top of each south channel, in um.
# The slices' link pins lie 34 to 44 um below their read-port edge, so their
# cells stay free.
set channel_top_depth   28.0

set signal_layers M2-M7
set clock_layers  M4-M7
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 3 hold the top's own registers. Chains 4 to 11 run through
# the slices in the netlist and are left as they are.
set scan_chains       4
set scan_domains      {clk_core {0 1 2} clk_reg {3}}
set scan_enable_port  scan_en
set unscanned_masters {DFFASRHQN*}
set no_chain_end      {*.meta$*}

# The band is 540 um wide and 100 um tall, so its registers are stitched in
# rows rather than strips.
set scan_order        rows
set scan_row_height   2.16

# Every chain ends on a lockup latch. scan_out leaves the block for a tester
# or another block's chain on a clock tree that is not balanced against this
# one, and the latch gives that capture half a cycle of hold margin.
set lockup_master     DLLx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set sram_masters       {}
# Synthesis must not infer clock gates, but the layout may size the
# instantiated ones for the load of their branch.
set dont_use_cells     [lsearch -all -inline -not -exact $dont_use ICG*]
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     30
set clock_cluster_size 24

# Sign-off allows 60 ps of clock slew at TT; the slow corner used here reads
# about a third more.
set clock_sink_slew    60
set setup_margin       10
# The flat timing of the routed levels read hold at the slices' link
# registers 2 ps short with 12 ps here, against the slices' own views.
set hold_margin        20

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set route_adjustment   {M2 0.25 M3 0.15 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_top_layer    M7
set pin_strip          2.0
set pin_strip_layers   {M6}
set filler_masters     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules   $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The register port reads the low half of the write data only.
set unread_inputs [lmap bit {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {string cat "reg_wdata\[" $bit "\]"}]
