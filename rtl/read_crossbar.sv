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
  (* keep *) logic [CELL_BITS-1:0] south_west;
  (* keep *) logic [CELL_BITS-1:0] south_east;
  (* keep *) logic [CELL_BITS-1:0] north;
  logic [CELL_BITS-1:0] merged;
  logic                 load;
  logic                 gated_clk;

  // A reset drops every grant and opens the gate, which clears the register
  assign select = grant & {PLANES{reset_n}};
  assign load   = (|grant) || !reset_n;

  // Planes are ORed by row before they meet at the elbow, so that the three
  // slices under the notch send one bus through the narrow band, not three
  always_comb begin
    south_west = '0;
    south_east = '0;
    north      = '0;
    for (int plane = 0; plane < 3; plane++) begin
      south_west = south_west | (rd_data[plane] & {CELL_BITS{select[plane]}});
    end
    for (int plane = 3; plane < 6; plane++) begin
      south_east = south_east | (rd_data[plane] & {CELL_BITS{select[plane]}});
    end
    for (int plane = 6; plane < PLANES; plane++) begin
      north = north | (rd_data[plane] & {CELL_BITS{select[plane]}});
    end
    merged = south_west | south_east | north;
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
