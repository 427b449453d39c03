// ============================================================================
// enqueue_classify.sv  Outcome of a staged cell in the write cycle
// ============================================================================

module enqueue_classify
  import resequencer_pkg::*;
(
  input  logic                   staged_valid,
  input  logic [SOURCE_BITS-1:0] cell_source,
  input  logic [ROUND_BITS-1:0]  cell_round,

  // State of the cell's source before the edge
  input  logic                   queue_valid,
  input  logic                   in_sync,
  input  logic [ROUND_BITS-1:0]  expected_round,
  input  logic [ROUND_BITS-1:0]  tail_round,
  input  logic                   drained_now,
  input  logic                   sync_held,
  input  logic                   old_sequence,
  input  logic                   tail_in_step,
  input  logic                   queue_left,
  input  logic                   free_available,

  output logic                   store,
  output logic                   store_as_head,
  output logic                   occupied,
  output logic                   dropped,
  output logic                   jump_seen,
  output logic                   jump_mark,
  output logic                   in_step,
  output logic                   event_valid,
  output logic [1:0]             event_kind
);

  localparam logic [ROUND_BITS-1:0] ACCEPT_LIMIT = ROUND_BITS'(ACCEPT_SPAN);
  localparam logic [ROUND_BITS-1:0] LATE_START   = ROUND_BITS'(2 ** ROUND_BITS - LATE_SPAN);

  logic [ROUND_BITS-1:0] expected_distance;
  logic [ROUND_BITS-1:0] tail_distance;
  logic [ROUND_BITS-1:0] tail_lead;
  logic                  tail_ahead;
  logic                  known_source;
  logic                  accepted;
  logic                  late;
  logic                  after_tail;
  logic                  queue_empty;
  logic                  placeable;
  logic                  late_drop;
  logic                  held_drop;
  logic                  stale_drop;
  logic                  jump_cell;
  logic                  far_behind;
  logic                  far_ahead;

  // Round windows
  assign expected_distance = cell_round - expected_round;
  assign tail_distance     = cell_round - tail_round;
  assign accepted          = expected_distance < ACCEPT_LIMIT;
  assign late              = expected_distance >= LATE_START;
  assign after_tail        = (tail_distance != '0) & (tail_distance < ACCEPT_LIMIT);
  assign tail_lead         = tail_round - expected_round;
  assign tail_ahead        = (tail_lead != '0) & (tail_lead < ACCEPT_LIMIT);

  // A removal of the last cell at this edge counts first
  assign queue_empty = !queue_valid | drained_now;
  assign placeable   = (queue_empty | after_tail | jump_cell) & free_available;

  // One plane delivers a source's cells in send order, so a cell that is not
  // after the tail was sent after every queued cell. It starts a new sequence
  // if the source is unsynchronized, if the queue is left, or inside the
  // synchronization hold if it is accepted or lies 65 to 511 rounds behind the
  // expected round. It is then linked behind the tail with a mark, which ends
  // the left cells. An unsynchronized source, or an accepted cell inside the
  // hold, leaves the queued cells.
  assign far_behind = expected_distance[ROUND_BITS-1] & !late
                      & (expected_distance != ROUND_BITS'(2 ** (ROUND_BITS - 1)));
  assign jump_cell  = !queue_empty & !after_tail
                      & (!in_sync | queue_left | (sync_held & (accepted | (far_behind & !old_sequence))));

  // Classification
  assign known_source  = {1'b0, cell_source} < (SOURCE_BITS + 1)'(SOURCES);
  assign late_drop     = in_sync & late;
  // The last cell stored is kept in the tail round after the queue empties.
  // Stored in step and ahead of the expected round, it shows a backward round
  // jump, and a cell that arrives ahead of the new position was sent before
  // the jump. Within the skew no cell sent after the synchronization's own
  // cell lies 65 or more rounds ahead, so such a cell was sent before a jump
  // whatever the tail.
  assign far_ahead     = accepted & (expected_distance > ROUND_BITS'(LATE_SPAN));
  assign held_drop     = in_sync & sync_held & queue_empty & accepted & (expected_distance != '0)
                         & ((tail_in_step & tail_ahead) | far_ahead);
  // Inside the hold, while the plane has carried only the sequence from
  // before a forward round jump, a cell 65 to 511 rounds behind belongs to
  // it, sent within the skew. It is dropped without a request, so that the
  // merge does not take the source back.
  assign stale_drop    = in_sync & sync_held & old_sequence & far_behind;
  assign store         = staged_valid & known_source & placeable & !late_drop & !held_drop & !stale_drop;
  assign store_as_head = queue_empty;
  assign occupied      = staged_valid & known_source & !queue_empty;
  assign dropped       = staged_valid & !store;
  assign jump_seen     = staged_valid & known_source & !queue_empty & !after_tail
                         & (!in_sync | (sync_held & accepted));
  assign jump_mark     = store & jump_cell;
  assign in_step       = staged_valid & known_source & in_sync & (accepted | late);
  assign event_valid   = staged_valid & known_source & !(in_sync & accepted) & !stale_drop;

  always_comb begin
    if (late_drop)
      event_kind = EVENT_LATE;
    else if (store)
      event_kind = EVENT_SYNC_STORED;
    else
      event_kind = EVENT_SYNC_DROPPED;
  end

endmodule
