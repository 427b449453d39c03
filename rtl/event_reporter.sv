// ============================================================================
// event_reporter.sv  Events and drop pulses to the merge
// ============================================================================

module event_reporter
  import resequencer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Enqueue outcome, taken at each write edge
  input  logic                   write_cycle,
  input  logic                   event_valid,
  input  logic [1:0]             event_kind,
  input  logic [SOURCE_BITS-1:0] event_source,
  input  logic [ROUND_BITS-1:0]  event_round,
  input  logic                   event_proof,

  // Drops seen at this edge
  input  logic                   receive_drop,
  input  logic                   enqueue_drop,
  input  logic                   purge_drop,

  output logic                   evt_valid,
  output logic [1:0]             evt_kind,
  output logic [SOURCE_BITS-1:0] evt_source,
  output logic [ROUND_BITS-1:0]  evt_round,
  output logic                   evt_proof,
  output logic                   drop
);

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_valid  <= 1'b0;
      evt_kind   <= '0;
      evt_source <= '0;
      evt_round  <= '0;
      evt_proof  <= 1'b0;
    end else if (write_cycle) begin
      evt_valid  <= event_valid;
      evt_kind   <= event_kind;
      evt_source <= event_source;
      evt_round  <= event_round;
      evt_proof  <= event_proof;
    end
  end

  // --------------------------------------------------------------------------
  // Drop pulses
  // --------------------------------------------------------------------------

  // Up to three cells can be dropped at one edge, so drops queue up here and
  // leave as one pulse a cycle. They arrive at under one a cycle on average.
  logic [2:0] pending;
  logic [2:0] total;

  assign total = pending + 3'(receive_drop) + 3'(enqueue_drop) + 3'(purge_drop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      drop    <= 1'b0;
    end else begin
      pending <= total - 3'(total != '0);
      drop    <= total != '0;
    end
  end

  // Assertions are armed by the first reset, because the reset
  // synchronizer's plain flip-flops can read deasserted for the first
  // edges after power-up, before any state is defined.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_armed <= 1'b1;
  end

  pending_within_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    pending <= 3'd2);

endmodule
