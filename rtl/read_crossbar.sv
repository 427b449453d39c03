// ============================================================================
// read_crossbar.sv  Eight-to-one read data select at the elbow
// ============================================================================

module read_crossbar
  import resequencer_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  // Grant of the slot now at the slices' read ports
  input  logic [PLANES-1:0]                grant,

  input  logic [PLANES-1:0]                rd_valid,
  input  logic [PLANES-1:0][CELL_BITS-1:0] rd_data,

  output logic                             cell_present,
  output logic [CELL_BITS-1:0]             cell_data
);

  logic [PLANES-1:0]    select;
  logic [CELL_BITS-1:0] merged;
  logic                 load;
  logic                 gated_clk;

  // A reset drops every grant and opens the gate, which clears the register
  assign select = grant & {PLANES{reset_n}};
  assign load   = (|grant) || !reset_n;

  always_comb begin
    merged = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      merged = merged | (rd_data[plane] & {CELL_BITS{select[plane]}});
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    cell_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_present <= 1'b0;
    end else begin
      cell_present <= |(rd_valid & grant);
    end
  end

endmodule
