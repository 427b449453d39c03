// ============================================================================
// traffic_manager_model.sv  Credit returns and buffer occupancy check
// ============================================================================

module traffic_manager_model (
  input  logic   clk_core,
  input  longint cycle,
  input  logic   checking,
  input  logic   out_valid,
  output logic   credit_return,

  // Percent of cycles with a return while any cell is held: 0 holds them all
  input  int     return_percent,
  input  int     limit
);

  timeunit 1ns;
  timeprecision 1ps;

  int     occupancy;
  int     errors;

  initial begin
    occupancy     = 0;
    errors        = 0;
    credit_return = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL cycle %0d traffic manager: %s", cycle, text);
  endfunction

  // A place is freed in the cycle that its credit goes out
  always @(posedge clk_core) begin
    logic give;

    if (checking && out_valid === 1'b1) begin
      occupancy++;
      if (occupancy > limit)
        fail($sformatf("occupancy %0d above the credit limit %0d", occupancy, limit));
    end

    give = 1'b0;
    if (occupancy > 0 && return_percent > 0)
      give = return_percent >= 100 || int'($urandom_range(99)) < return_percent;
    if (give)
      occupancy--;
    credit_return <= give;
  end

endmodule
