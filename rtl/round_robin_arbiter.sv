// ============================================================================
// round_robin_arbiter.sv  Parallel-prefix round-robin arbiter
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last_grant,
  output logic [WIDTH-1:0] grant
);

  // Inclusive prefix OR from bit 0 upwards, in log2(WIDTH) levels
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic             masked_any;

  // Priority starts just above the last grant and wraps to bit 0
  assign after_last    = prefix_or(last_grant) << 1;
  assign masked        = request & after_last;
  assign masked_below  = prefix_or(masked) << 1;
  assign request_below = prefix_or(request) << 1;
  assign masked_any    = |masked;

  assign grant = masked_any ? (masked & ~masked_below) : (request & ~request_below);

endmodule
