# ============================================================================
# plane_slice_shift.sdc  Scan shift constraints of the plane slice
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 5000 [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every flip-flop takes its scan input and every clock gate is
# held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]

# The top's wires load the slice outputs with up to 30.2 fF (slice 2), and
# the output driver's delay into that load falls inside the slice's budget.
set_load 31 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a single timing view, so they carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Each budget covers the worst of the eight placements at the top in this
# mode with at least 10 ps to spare, as derived in Egress cell resequencer:
# integration notes, section 3.2. Slices 1 to 7 take their scan inputs from
# the previous slice's lockup latch, which opens on the falling edge.

# Scan chains, from and to the neighbouring slices through the top
set_input_delay  {*}$core_edge -max 3495 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2240 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0    [get_ports {scan_out[*]}]

# Plane link, from the top's plane inputs at their shift delay
set link_inputs [get_ports {link_valid link_sop link_data[*]}]
set_input_delay {*}$core_edge -max 2150 $link_inputs
set_input_delay {*}$core_edge -min -10  $link_inputs

# Merge requests, advances and syncs
set merge_inputs [get_ports {req_* adv_* sync_* phase[*]}]
set_input_delay {*}$core_edge -max 665 $merge_inputs
set_input_delay {*}$core_edge -min 20  $merge_inputs

# Merge outputs, the link state and the drop count
set merge_outputs [get_ports {head_ready[*] rd_* evt_* link_failed drop}]
set_output_delay {*}$core_edge -max 700 $merge_outputs
set_output_delay {*}$core_edge -min -45 $merge_outputs

# Descriptor reads. The address has no multicycle path in this mode.
set_input_delay  {*}$core_edge -max 985 [get_ports {desc_addr[*]}]
set_input_delay  {*}$core_edge -min 20  [get_ports {desc_addr[*]}]
set_output_delay {*}$core_edge -max 650 [get_ports {desc_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {desc_data[*]}]

# Settings, reset and plane number
set other_inputs [get_ports {cfg_timeout[*] rst_core_n plane_id[*]}]
set_input_delay {*}$core_edge -max 650 $other_inputs
set_input_delay {*}$core_edge -min 20  $other_inputs
