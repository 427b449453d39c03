// ============================================================================
// source_state.sv  Queue and round state of one source
// ============================================================================

module source_state
  import resequencer_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Enqueue
  input  logic                  enqueue,
  input  logic                  enqueue_as_head,
  input  logic [ADDR_BITS-1:0]  cell_address,
  input  logic [ROUND_BITS-1:0] cell_round,
  input  logic [DEPTH_BITS-1:0] enqueue_depth,

  // Dequeue or purge of the head
  input  logic                  remove,
  input  logic                  remove_last,
  input  logic [ADDR_BITS-1:0]  next_address,
  input  logic [ROUND_BITS-1:0] next_round,
  input  logic [DEPTH_BITS-1:0] remove_depth,

  // Broadcasts
  input  logic                  advance,
  input  logic [ROUND_BITS-1:0] advance_expected,
  input  logic                  synchronize,
  input  logic                  synchronize_set,
  input  logic [ROUND_BITS-1:0] synchronize_expected,

  // A late drop not yet served, a head shown only at the expected round,
  // the last cell stored without an event, and the ends of a left queue
  input  logic                  late_unserved,
  input  logic                  head_exact,
  input  logic                  tail_in_step,
  input  logic                  jump_seen,
  input  logic                  left_end,
  input  logic                  leave,
  input  logic                  step_seen,
  input  logic                  settled,

  // State
  output logic [ADDR_BITS-1:0]  head_address,
  output logic [ADDR_BITS-1:0]  tail_address,
  output logic [ROUND_BITS-1:0] head_round,
  output logic [ROUND_BITS-1:0] tail_round,
  output logic [DEPTH_BITS-1:0] depth,
  output logic                  queue_valid,
  output logic                  in_sync,
  output logic [ROUND_BITS-1:0] expected_round,
  output logic                  old_sequence,

  // Registered every cycle
  output logic                  head_ready,
  output logic                  head_hidden,
  output logic                  purge_candidate,
  output logic                  head_far_behind,
  output logic                  head_far_ahead,
  output logic                  queue_left
);

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  // The gate opens only for an enqueue or a removal of this source, so the
  // depth and valid flag take the enqueue value, else the removal value.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (!reset_n | enqueue | remove),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      head_address <= '0;
      tail_address <= '0;
      head_round   <= '0;
      tail_round   <= '0;
      depth        <= '0;
      queue_valid  <= 1'b0;
    end else begin
      if (enqueue & enqueue_as_head) begin
        head_address <= cell_address;
        head_round   <= cell_round;
      end else if (remove && !remove_last) begin
        head_address <= next_address;
        head_round   <= next_round;
      end

      if (enqueue) begin
        tail_address <= cell_address;
        tail_round   <= cell_round;
      end

      depth       <= enqueue ? enqueue_depth : remove_depth;
      queue_valid <= enqueue | !remove_last;
    end
  end

  // --------------------------------------------------------------------------
  // Expected round and synchronization
  // --------------------------------------------------------------------------

  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (!reset_n | advance | synchronize),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!reset_n) begin
      in_sync        <= 1'b0;
      expected_round <= '0;
    end else if (synchronize) begin
      in_sync <= synchronize_set;
      if (synchronize_set)
        expected_round <= synchronize_expected;
    end else begin
      expected_round <= advance_expected;
    end
  end

  // Old sequence after a synchronization
  // Once the settle check has seen the new expected round, a tail 65 to 511
  // rounds behind it shows that the plane has carried only cells sent before
  // a forward round jump. One plane delivers a source's cells in send order,
  // so until a cell at or near the new position arrives, stored or dropped
  // as late, a cell that far behind continues the old sequence. Afterwards
  // such a cell was sent after a further backward jump.
  logic [ROUND_BITS-1:0] tail_lead;
  logic                  tail_far_behind;
  logic                  position_seen;

  assign tail_lead       = tail_round - expected_round;
  assign tail_far_behind = tail_lead[ROUND_BITS-1]
                           & (tail_lead < ROUND_BITS'(2 ** ROUND_BITS - LATE_SPAN))
                           & (tail_lead != ROUND_BITS'(2 ** (ROUND_BITS - 1)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position_seen <= 1'b1;
    end else if (synchronize && synchronize_set) begin
      position_seen <= 1'b0;
    end else if (step_seen || (settled && !tail_far_behind)) begin
      position_seen <= 1'b1;
    end
  end

  assign old_sequence = !position_seen;

  // --------------------------------------------------------------------------
  // Queue left by a backward jump
  // --------------------------------------------------------------------------

  // A synchronization that moves the expected round back, while the last
  // cell queued was stored in step, shows that the source's rounds jumped
  // back. The expected round is kept while the source is out of sync, so
  // this also holds for a synchronization after an unsynchronization. Every
  // queued cell was sent before the jump, so the whole queue is purged, also
  // cells ahead of the new position that the window would accept. A cell
  // linked behind a left queue with the jump mark starts the new sequence:
  // the removal that reads the mark ends the left cells. A left queue is
  // purged whether or not the source is synchronized.
  logic [ROUND_BITS-1:0] jump_back;

  assign jump_back = expected_round - synchronize_expected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_left <= 1'b0;
    end else if (synchronize) begin
      queue_left <= queue_valid & ((queue_left & !left_end) | jump_seen
                                   | (synchronize_set & tail_in_step & (jump_back != '0)
                                      & (jump_back <= ROUND_BITS'(2 ** ROUND_BITS - ACCEPT_SPAN))));
    end else if (jump_seen || leave) begin
      queue_left <= 1'b1;
    end else if (!queue_valid || left_end) begin
      queue_left <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Head ready and purge
  // --------------------------------------------------------------------------

  logic [ROUND_BITS-1:0] head_distance;
  logic                  head_accepted;
  logic                  head_shown;
  logic                  head_outside_behind;

  assign head_distance = head_round - expected_round;
  assign head_accepted = head_distance < ROUND_BITS'(ACCEPT_SPAN);
  assign head_shown    = head_exact ? (head_round == expected_round) : head_accepted;

  // 65 to 511 rounds behind, where a backward round jump puts a new cell
  assign head_outside_behind = head_distance[ROUND_BITS-1]
                               & (head_distance < ROUND_BITS'(2 ** ROUND_BITS - LATE_SPAN))
                               & (head_distance != ROUND_BITS'(2 ** (ROUND_BITS - 1)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_ready      <= 1'b0;
      head_hidden     <= 1'b0;
      purge_candidate <= 1'b0;
      head_far_behind <= 1'b0;
      head_far_ahead  <= 1'b0;
    end else begin
      head_ready      <= queue_valid & in_sync & head_shown & !late_unserved & !queue_left;
      head_hidden     <= queue_valid & in_sync & head_accepted & !head_shown & !late_unserved & !queue_left;
      purge_candidate <= queue_valid & ((in_sync & !head_accepted) | queue_left);
      head_far_behind <= queue_valid & in_sync & head_outside_behind & !queue_left;
      head_far_ahead  <= queue_valid & in_sync & head_accepted & (head_distance > ROUND_BITS'(LATE_SPAN))
                         & !queue_left;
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

  // Queue invariants
  valid_matches_depth: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    queue_valid == (depth != '0));

  depth_within_buffer: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    depth <= DEPTH_BITS'(2 ** ADDR_BITS));

  single_cell_at_head: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    depth != DEPTH_BITS'(1) || (head_address == tail_address && head_round == tail_round));

endmodule
