# ============================================================================
# plane_slice_layout.sdc  Scan additions read by the layout flow only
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

# ----------------------------------------------------------------------------
# Scan data at the shift mode's hold budget
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Plane phase
# ----------------------------------------------------------------------------

# The phase match selects all 48 one-hot select registers and is the slice's
# longest input path. Layout aims 25 ps inside the sign-off budget so that
# placement and repair keep that tree short.
set_input_delay {*}$core_edge -max 690 [get_ports {phase[*]}]
