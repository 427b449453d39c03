// ============================================================================
// free_map.sv  Free cell addresses of the cell buffer
// ============================================================================

module free_map
  import resequencer_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 allocate,
  input  logic [ADDR_BITS-1:0] allocate_address,
  input  logic                 deallocate,
  input  logic [ADDR_BITS-1:0] deallocate_address,

  output logic                 available,
  output logic [ADDR_BITS-1:0] lowest
);

  localparam int CELLS = 2 ** ADDR_BITS;

  logic [CELLS-1:0] free;
  logic [CELLS-1:0] allocate_mask;
  logic [CELLS-1:0] deallocate_mask;

  find_first #(.WIDTH(CELLS)) u_lowest (
    .bits  (free),
    .found (available),
    .index (lowest)
  );

  assign allocate_mask   = allocate ? CELLS'(1) << allocate_address : '0;
  assign deallocate_mask = deallocate ? CELLS'(1) << deallocate_address : '0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      free <= '1;
    else
      free <= (free | deallocate_mask) & ~allocate_mask;
  end

  // Map invariants
  allocate_only_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !allocate || free[allocate_address]);

  deallocate_only_used: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !deallocate || !free[deallocate_address]);

  never_both_on_one_cell: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(allocate && deallocate && allocate_address == deallocate_address));

endmodule
