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

  // Assertions are armed by the first reset, because the reset
  // synchronizer's plain flip-flops can read deasserted for the first
  // edges after power-up, before any state is defined.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_armed <= 1'b1;
  end

  // Map invariants
  allocate_only_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    !allocate || free[allocate_address]);

  deallocate_only_used: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    !deallocate || !free[deallocate_address]);

  never_both_on_one_cell: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    !(allocate && deallocate && allocate_address == deallocate_address));

endmodule
