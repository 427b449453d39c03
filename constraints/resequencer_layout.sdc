# ============================================================================
# resequencer_layout.sdc  Additions read by the layout flow only
# ============================================================================

# The layout flow reads this after the functional constraints. The scan
# enable and test mode are left free, so that the enable gets its buffer
# tree and the shift paths get hold repair, which the sign-off modes, with
# both held by case analysis, would leave out.

# ----------------------------------------------------------------------------
# Scan enable and test mode
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports {scan_en test_mode}]

# A fanout limit has repair build a buffer tree for the enable and the
# synchronized resets, each of which reaches thousands of pins.
set_max_fanout 24 [current_design]
set_input_delay {*}$core_edge -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0   [get_ports {scan_en test_mode}]

# Both are static in every mode, so their paths into the register clock's
# flip-flops are no crossing.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Plane links into the slices
# ----------------------------------------------------------------------------

# Sign-off times the path from a plane input to a slice's link pin through the
# slice's Liberty view, and read it 18 ps worse than the layout's timing did
# (plane_data[377] to slice 5, -4.0 ps against +13.8 ps). The layout keeps
# 30 ps more outside delay on the plane inputs.
set_input_delay {*}$core_edge -max 530 [get_ports {plane_valid[*] plane_sop[*] plane_data[*]}]

# ----------------------------------------------------------------------------
# Credit return
# ----------------------------------------------------------------------------

# Flat timing counts the input delay from the mean clock arrival over the
# slices' registers too, which at FF is 31 ps earlier than over the top's
# own. It read the hold of credit_return into the credit counter at -3.1 ps
# against +27.8 ps here, so the layout takes the minimum delay 30 ps lower.
set_input_delay {*}$core_edge -min -30 [get_ports credit_return]

# ----------------------------------------------------------------------------
# Cell outputs
# ----------------------------------------------------------------------------

# Flat timing takes the output delay from the register nearest the mean
# clock arrival over the slices' registers too, which is a slice register
# captured 73 ps earlier than the top's own reference register once its
# wider early-to-late spread and smaller reconvergence credit are counted.
# It read out_data[351] at -7.6 ps against +65.5 ps here, so the cell
# outputs keep 80 ps more outside delay.
set_output_delay {*}$core_edge -max 480 [get_ports {out_valid out_data[*] out_source[*] out_lost}]

# ----------------------------------------------------------------------------
# Slice chains at the top's scan outputs
# ----------------------------------------------------------------------------

# The functional constraints leave these paths to the shift mode while
# layout_times_slice_chains is unset. Each starts on a lockup latch that
# opens on the falling edge, so with no outside delay at 1 GHz it has the
# 500 ps that the shift mode leaves (half of 5 ns less 2 ns outside). Flat
# timing counts the mean clock arrival over the slices' registers too, about
# 55 ps earlier than over the top's own, and read scan_out[9] 22 ps short
# with no outside delay here, so 80 ps of it is kept.
set_output_delay {*}$core_edge -max 80 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
