// ============================================================================
// descriptor_access.sv  Record writes and register reads of descriptors
// ============================================================================

module descriptor_access
  import resequencer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Enqueue record, written one edge after the write edge
  input  logic                   enqueue,
  input  logic [SOURCE_BITS-1:0] enqueue_source,
  input  logic [46:0]            enqueue_record,

  // Dequeue or purge record, written at the edge of the update
  input  logic                   remove,
  input  logic [SOURCE_BITS-1:0] remove_source,
  input  logic [46:0]            remove_record,

  output logic                   write,
  output logic [SOURCE_BITS-1:0] write_address,
  output logic [63:0]            write_data,

  // Register read
  input  logic                   desc_word,
  input  logic [63:0]            read_data,
  output logic [31:0]            desc_data
);

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  assign write         = enqueue | remove;
  assign write_address = enqueue ? enqueue_source : remove_source;
  assign write_data    = {enqueue ? enqueue_record : remove_record, 17'd0};

  // Assertions are armed by the first reset, because the reset
  // synchronizer's plain flip-flops can read deasserted for the first
  // edges after power-up, before any state is defined.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_armed <= 1'b1;
  end

  one_write_an_edge: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    !(enqueue && remove));

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  // The register file samples the address straight from the pins, so the
  // word select trails it by one register.
  logic word_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_select <= 1'b0;
      desc_data   <= '0;
    end else begin
      word_select <= desc_word;
      desc_data   <= word_select ? read_data[63:32] : read_data[31:0];
    end
  end

endmodule
