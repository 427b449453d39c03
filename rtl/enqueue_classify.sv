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
  input  logic                   tail_in_step,
  input  logic                   free_available,

  output logic                   store,
  output logic                   store_as_head,
  output logic                   occupied,
  output logic                   dropped,
  output logic                   jump_seen,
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
  assign placeable   = (queue_empty | after_tail) & free_available;

  // Classification
  assign known_source  = {1'b0, cell_source} < (SOURCE_BITS + 1)'(SOURCES);
  assign late_drop     = in_sync & late;
  // The last cell stored is kept in the tail round after the queue empties.
  // Stored in step and ahead of the expected round, it shows a backward round
  // jump, and a cell that arrives ahead of the new position was sent before
  // the jump.
  assign held_drop     = in_sync & sync_held & queue_empty & tail_in_step & tail_ahead & accepted
                         & (expected_distance != '0);
  assign store         = staged_valid & known_source & placeable & !late_drop & !held_drop;
  assign store_as_head = queue_empty;
  assign occupied      = staged_valid & known_source & !queue_empty;
  assign dropped       = staged_valid & !store;
  assign jump_seen     = staged_valid & known_source & !in_sync & !queue_empty & !after_tail;
  assign event_valid   = staged_valid & known_source & !(in_sync & accepted);

  always_comb begin
    if (late_drop)
      event_kind = EVENT_LATE;
    else if (store)
      event_kind = EVENT_SYNC_STORED;
    else
      event_kind = EVENT_SYNC_DROPPED;
  end

endmodule
