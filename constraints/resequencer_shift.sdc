# ============================================================================
# resequencer_shift.sdc  Scan shift mode constraints of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_reg  -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_reg}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flip-flop takes its scan input and the clock gates
# are held open by their test enable.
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

# ----------------------------------------------------------------------------
# Ports from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

# Scan chains. Chain 3 holds the register-domain flip-flops, every other
# chain clk_core's.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay  {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs
set_input_delay  {*}$reg_edge  -max 2000 [get_ports {scan_in[3]}]
set_input_delay  {*}$reg_edge  -min 0    [get_ports {scan_in[3]}]
set_output_delay {*}$reg_edge  -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$reg_edge  -min 0    [get_ports {scan_out[3]}]

# Functional ports. They still toggle while the chains shift, and the tester
# drives and strobes them at the scan ports' times, so no endpoint is left
# open.
set core_inputs  [get_ports {plane_valid[*] plane_sop[*] plane_data[*] credit_return}]
set core_outputs [get_ports {out_valid out_data[*] out_source[*] out_lost}]
set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 2000 $register_inputs
set_input_delay  {*}$reg_edge -min 0    $register_inputs
set_output_delay {*}$reg_edge -max 2000 $register_outputs
set_output_delay {*}$reg_edge -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins clear the synchronizers' first stages asynchronously, and
# the release is resynchronized behind them. Each pin is referred to its own
# domain's clock, the bound replaces the recovery check at those stages and
# keeps their wire short, and the removal check is dropped.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge  0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------

# The two shift clocks come from separate pins and trees. No chain crosses
# between them, and the functional crossings keep the bound and reason of
# the functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
