// ============================================================================
// scan_shift_top_tb.sv  Scan shift of the top with its slices
// ============================================================================

module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks take the shift clock in phase
  resequencer dut (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .clk_reg       (clk),
    .rst_reg_n     (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .plane_valid   (8'b0),
    .plane_sop     (8'b0),
    .plane_data    (512'b0),
    .out_valid     (),
    .out_data      (),
    .out_source    (),
    .out_lost      (),
    .credit_return (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (),
    .reg_rdata     ()
  );

  scan_shift_check #(
    .LEVEL  ("resequencer"),
    .CHAINS (CHAINS)
  ) check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
