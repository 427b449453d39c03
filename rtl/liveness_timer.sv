// ============================================================================
// liveness_timer.sv  Plane link failure after a quiet period
// ============================================================================

module liveness_timer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        activity,
  input  logic [15:0] cfg_timeout,

  output logic        link_failed
);

  logic [15:0] timeout;
  logic [15:0] count;
  logic [15:0] count_next;

  always_ff @(posedge clk) begin
    if (!reset_n)
      timeout <= '0;
    else
      timeout <= cfg_timeout;
  end

  // Saturating count since the last good cell or keepalive
  always_comb begin
    if (activity)
      count_next = '0;
    else if (&count)
      count_next = count;
    else
      count_next = count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count       <= '0;
      link_failed <= 1'b0;
    end else begin
      count       <= count_next;
      link_failed <= (timeout != '0) & (count_next >= timeout);
    end
  end

endmodule
