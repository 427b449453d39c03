// ============================================================================
// output_stage.sv  Cell output register and lost-pending flags
// ============================================================================

module output_stage
  import resequencer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Slot leaving the pipeline
  input  logic                   slot_valid,
  input  logic                   slot_loss,
  input  logic                   slot_rejoin,
  input  logic                   slot_marked,
  input  logic [SOURCE_BITS-1:0] slot_source,

  // Crossbar register
  input  logic                   cell_present,
  input  logic [CELL_BITS-1:0]   cell_data,

  // To the credit counter and the merge
  output logic                   slot_refund,
  output logic                   slot_delivered,

  output logic                   out_valid,
  output logic [CELL_BITS-1:0]   out_data,
  output logic [SOURCE_BITS-1:0] out_source,
  output logic                   out_lost
);

  logic [SOURCES-1:0] lost_pending;
  logic               has_cell;
  logic               pending;
  logic               benign_gap;
  logic               data_load;
  logic               gated_clk;

  assign has_cell       = slot_valid && cell_present;
  assign pending        = lost_pending[slot_source];
  assign benign_gap     = slot_rejoin && !slot_marked;
  assign slot_refund    = slot_valid && !cell_present;
  assign slot_delivered = has_cell;

  // Lost-pending flags
  // A slot without a cell flags the next cell of its source, except a gap on
  // a rejoining plane without a failure mark, which is no loss and only
  // carries its own flag on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost_pending <= '0;
    end else if (slot_valid) begin
      if (has_cell) begin
        lost_pending[slot_source] <= 1'b0;
      end else if (benign_gap) begin
        lost_pending[slot_source] <= pending || slot_loss;
      end else begin
        lost_pending[slot_source] <= 1'b1;
      end
    end
  end

  // Output control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      out_source <= '0;
      out_lost   <= 1'b0;
    end else begin
      out_valid  <= has_cell;
      out_source <= has_cell ? slot_source : '0;
      out_lost   <= has_cell && (slot_loss || pending);
    end
  end

  // Output data, zero without a cell
  assign data_load = has_cell || out_valid || !reset_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= has_cell ? cell_data : '0;
    end
  end

endmodule
