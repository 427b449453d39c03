// ============================================================================
// four_state_tb.sv  No unknown top output after reset
// ============================================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import resequencer_pkg::*;

  localparam int CHECK_CYCLES = 200;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                        clk_core;
  logic                        clk_reg;
  logic                        rst_core_n;
  logic                        rst_reg_n;
  logic [11:0]                 scan_out;
  logic [PLANES-1:0]           plane_valid;
  logic [PLANES-1:0]           plane_sop;
  logic [PLANES*BEAT_BITS-1:0] plane_data;
  logic                        out_valid;
  logic [CELL_BITS-1:0]        out_data;
  logic [SOURCE_BITS-1:0]      out_source;
  logic                        out_lost;
  logic                        credit_return;
  logic                        reg_req;
  logic                        reg_write;
  logic [15:0]                 reg_addr;
  logic [31:0]                 reg_wdata;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;

  resequencer dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'b0),
    .scan_out      (scan_out),
    .plane_valid   (plane_valid),
    .plane_sop     (plane_sop),
    .plane_data    (plane_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_source    (out_source),
    .out_lost      (out_lost),
    .credit_return (credit_return),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5;
      clk_core = ~clk_core;
    end
  end

  // clk_reg starts 0.37 ns late, so its edges never meet those of clk_core
  initial begin
    clk_reg = 1'b0;
    #0.37;
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  // ==========================================================================
  // Reset, idle links and the check
  // ==========================================================================

  int errors;

  task automatic check_known(input int cycle, input string name, input logic [CELL_BITS-1:0] value);
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $display("four-state: %s unknown (%0h) in cycle %0d after reset", name, value, cycle);
      end
      errors++;
    end
  endtask

  initial begin
    errors        = 0;
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    plane_valid   = '0;
    plane_sop     = '0;
    plane_data    = '0;
    credit_return = 1'b0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;

    repeat (6) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    // The register outputs are widened to the cell width for the check
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_known(cycle, "out_valid", CELL_BITS'(out_valid));
      check_known(cycle, "out_lost", CELL_BITS'(out_lost));
      check_known(cycle, "out_source", CELL_BITS'(out_source));
      check_known(cycle, "out_data", out_data);
      check_known(cycle, "reg_ack", CELL_BITS'(reg_ack));
      check_known(cycle, "reg_rdata", CELL_BITS'(reg_rdata));
      check_known(cycle, "scan_out", CELL_BITS'(scan_out));
    end

    if (errors != 0) begin
      $fatal(1, "four-state: FAIL, %0d unknown output samples in %0d cycles", errors, CHECK_CYCLES);
    end
    $display("four-state: outputs checked in %0d cycles after reset", CHECK_CYCLES);
    $display("four-state: no unknown output after reset");
    $finish;
  end

endmodule
