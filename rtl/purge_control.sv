// ============================================================================
// purge_control.sv  Removal of heads outside the accepted window
// ============================================================================

module purge_control
  import resequencer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic [SOURCES-1:0]     candidates,
  input  logic                   head_behind,
  input  logic                   link_ram_free,

  // Anything else that touches a source
  input  logic                   request_valid,
  input  logic [SOURCE_BITS-1:0] request_source,
  input  logic                   dequeue_pending,
  input  logic [SOURCE_BITS-1:0] dequeue_source,
  input  logic                   advance_valid,
  input  logic [SOURCE_BITS-1:0] advance_source,
  input  logic                   sync_valid,
  input  logic [SOURCE_BITS-1:0] sync_source,

  output logic [SOURCE_BITS-1:0] purge_source_next,
  output logic                   purge_read,
  output logic                   purge_remove
);

  typedef enum logic [1:0] {
    SELECT,
    WAIT,
    READ
  } purge_state_t;

  purge_state_t              state;
  logic [SOURCE_BITS-1:0]    purge_source;
  logic                      any_candidate;
  logic [SOURCE_BITS-1:0]    first_candidate;
  logic [2**SOURCE_BITS-1:0] candidate_bits;
  logic                      still_candidate;
  logic                      advance_hits;
  logic                      sync_hits;
  logic                      read_behind;
  logic                      request_hits;

  assign candidate_bits = (2 ** SOURCE_BITS)'(candidates);

  find_first #(.WIDTH(2 ** SOURCE_BITS)) u_first (
    .bits  (candidate_bits),
    .found (any_candidate),
    .index (first_candidate)
  );

  assign still_candidate = candidate_bits[purge_source];
  assign advance_hits    = advance_valid & (advance_source == purge_source);
  assign sync_hits       = sync_valid & (sync_source == purge_source);
  assign request_hits    = request_valid & (request_source == purge_source);

  // The candidate bit lags the state by one edge. The head is read only when
  // nothing changes the source at that edge, and removed only when nothing
  // changes it at the next, so the bit is still exact at the removal.
  // An advance only moves the expected round on, which keeps a head behind
  // it a candidate. Such a head is purged through advances, so that a source
  // picked in nearly every cycle cannot hold its purge off for ever.
  assign purge_read   = (state == WAIT) & still_candidate & link_ram_free
                      & !(dequeue_pending & (dequeue_source == purge_source))
                      & !sync_hits & !(advance_hits & !head_behind);
  assign purge_remove = (state == READ) & still_candidate & !sync_hits
                      & !(advance_hits & !read_behind) & !request_hits;

  // The source selector is registered ahead, so it takes the next source
  assign purge_source_next = ((state == SELECT) & any_candidate) ? first_candidate : purge_source;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= SELECT;
      purge_source <= '0;
      read_behind  <= 1'b0;
    end else begin
      purge_source <= purge_source_next;
      if (purge_read)
        read_behind <= head_behind;
      case (state)
        SELECT: begin
          if (any_candidate)
            state <= WAIT;
        end
        WAIT: begin
          if (!still_candidate)
            state <= SELECT;
          else if (purge_read)
            state <= READ;
        end
        default: begin
          state <= SELECT;
        end
      endcase
    end
  end

endmodule
