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
set_load 4 [all_outputs]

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

# Scan chains, from and to the neighbouring slices through the top
set_input_delay  {*}$core_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0    [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets
set link_inputs [get_ports {link_valid link_sop link_data[*]}]
set_input_delay {*}$core_edge -max 700 $link_inputs
set_input_delay {*}$core_edge -min 20  $link_inputs

set slice_inputs [get_ports {req_* adv_* sync_* phase[*] cfg_timeout[*] desc_addr[*] rst_core_n plane_id[*]}]
set_input_delay {*}$core_edge -max 650 $slice_inputs
set_input_delay {*}$core_edge -min 20  $slice_inputs

set slice_outputs [get_ports {head_ready[*] rd_* evt_* link_failed drop desc_data[*]}]
set_output_delay {*}$core_edge -max 650 $slice_outputs
set_output_delay {*}$core_edge -min 0   $slice_outputs
