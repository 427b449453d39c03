// ============================================================================
// drop_counters.sv  Saturating count of dropped cells per plane
// ============================================================================

module drop_counters
  import resequencer_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [PLANES-1:0]       drop,
  output logic [PLANES-1:0][31:0] count
);

  logic [PLANES-1:0] drop_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_seen <= '0;
    end else begin
      drop_seen <= drop;
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : gen_plane
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = !reset_n || (drop_seen[plane] && !(&value));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[plane] = value;
  end

endmodule
