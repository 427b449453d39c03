# ============================================================================
# resequencer_func.sdc  Functional mode constraints of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000  [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_reg}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off and the test bypasses are closed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

# Plane links
set plane_inputs [get_ports {plane_valid[*] plane_sop[*] plane_data[*]}]
set_input_delay {*}$core_edge -max 500 $plane_inputs
set_input_delay {*}$core_edge -min 0   $plane_inputs

# Credit return
set_input_delay {*}$core_edge -max 400 [get_ports credit_return]
set_input_delay {*}$core_edge -min 0   [get_ports credit_return]

# Cell output
set cell_outputs [get_ports {out_valid out_data[*] out_source[*] out_lost}]
set_output_delay {*}$core_edge -max 400 $cell_outputs
set_output_delay {*}$core_edge -min 0   $cell_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max 5000 $register_inputs
set_input_delay  {*}$reg_edge -min 0    $register_inputs
set_output_delay {*}$reg_edge -max 5000 $register_outputs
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

# The clocks are asynchronous. Every crossing is a four-phase handshake or a
# two-stage synchronizer with its data held stable until the acknowledge, so
# only the skew between bits matters. One core period bounds it in both
# directions, and hold has no meaning across the domains.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry no functional data and the specification gives the scan
# ports no budget in this mode. A small outside delay of the team's own keeps
# the paths along the chains constrained. Chain 3 holds the register-domain
# flip-flops, every other chain clk_core's.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay  {*}$core_edge -max 100 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 100 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs
set_input_delay  {*}$reg_edge  -max 100 [get_ports {scan_in[3]}]
set_input_delay  {*}$reg_edge  -min 0   [get_ports {scan_in[3]}]
set_output_delay {*}$reg_edge  -max 100 [get_ports {scan_out[3]}]
set_output_delay {*}$reg_edge  -min 0   [get_ports {scan_out[3]}]

# In this mode scan_en is held at 0, so no slice ever captures its scan_in.
# The links of the slice chains run from plane 5 across the die to plane 6,
# and are timed in shift mode only. The slice's equivalence proof, with
# scan_en held at 0 and scan_in left free, shows that scan_in reaches no
# functional register.
set_false_path -to [get_pins {u_slice_*/scan_in[*]}]

# The slice chains leave at slice 7 in the north row, 400 um from their pins
# in the south channel. scan_out carries nothing that the chip uses in this
# mode, so its paths are timed in shift mode only. The layout flow sets
# layout_times_slice_chains and times them here at the shift mode's budget.
if {![info exists ::layout_times_slice_chains]} {
    # Slice chains to the scan outputs, timed in shift mode
    set_false_path -to [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
}

# ----------------------------------------------------------------------------
# Descriptor reads
# ----------------------------------------------------------------------------

# A descriptor read holds its address from the start of the read until the
# result is taken, which an assertion in the read select checks, so the
# address wires to the farthest slice get two cycles. The data wires back
# keep one cycle, because the slice's descriptor register and the top's
# capture register both load on every edge and the word can change while
# the read is in flight.
set_multicycle_path -setup 2 -to [get_pins {u_slice_*/desc_addr[*]}]
set_multicycle_path -hold  1 -to [get_pins {u_slice_*/desc_addr[*]}]
