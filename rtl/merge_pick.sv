// ============================================================================
// merge_pick.sv  Skip rule, effective plane and pick of one source
// ============================================================================

module merge_pick
  import resequencer_pkg::*;
#(
  parameter int GROUP = 8,
  localparam int GROUPS = (SOURCES + GROUP - 1) / GROUP
) (
  input  logic [PLANES-1:0][SOURCES-1:0] head_ready,
  input  logic [SOURCES-1:0][PLANES-1:0] inflight,
  input  logic [SOURCES-1:0][PLANES-1:0] current_onward,
  input  logic [SOURCES-1:0][PLANES-1:0] skippable,
  input  logic [SOURCES-1:0][PLANES-1:0] plane_enable,
  input  logic [PLANES-1:0]              blocked,
  input  logic [SOURCES-1:0]             synchronized,
  input  logic [SOURCES-1:0]             held_back,
  input  logic [SOURCES-1:0]             timer_expired,
  input  logic [SOURCES-1:0]             force_step,
  input  logic [SOURCES-1:0]             resume_held,
  input  logic                           go,
  input  logic [SOURCES-1:0]             last_grant,

  output logic [SOURCES-1:0]             grant,
  output logic [SOURCES-1:0]             local_grant,
  output logic [GROUPS-1:0]              group_grant,
  output logic                           pick,
  output logic [SOURCES-1:0][PLANES-1:0] effective,
  output logic [SOURCES-1:0][PLANES-1:0] passed,
  output logic [SOURCES-1:0]             wrapped,
  output logic [SOURCES-1:0]             ready,
  output logic [SOURCES-1:0]             waiting
);

  // Inclusive prefix OR over the planes, from plane 0 upwards
  function automatic logic [PLANES-1:0] prefix_or(input logic [PLANES-1:0] value);
    logic [PLANES-1:0] result;
    result = value;
    for (int span = 1; span < PLANES; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  logic [SOURCES-1:0] candidate;

  // ==========================================================================
  // Per source
  // ==========================================================================

  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
    logic [PLANES-1:0] ready_head;
    logic [PLANES-1:0] skip;
    logic [PLANES-1:0] open_plane;
    logic [PLANES-1:0] at_or_after;
    logic [PLANES-1:0] open_high;
    logic [PLANES-1:0] first_high;
    logic [PLANES-1:0] first_any;
    logic [PLANES-1:0] before_effective;
    logic              high_found;
    logic [PLANES-1:0] available;
    logic [PLANES-1:0] empty_head;
    logic              free_head;
    logic [PLANES-1:0] eligible;
    logic              eligible_high;
    logic              eligible_any;

    for (genvar plane = 0; plane < PLANES; plane++) begin : gen_plane
      assign ready_head[plane] = head_ready[plane][source];
    end

    // Skip rule
    // A plane with a read of this source in flight is never skipped, so the
    // search stops there and the source waits for the head-ready update.
    assign skip = ~inflight[source] & (~plane_enable[source] | skippable[source]);

    // Effective plane: first plane not skipped, cyclic from the current one
    assign open_plane  = ~skip;
    assign at_or_after = current_onward[source];
    assign open_high   = open_plane & at_or_after;
    assign first_high  = open_high & ~(prefix_or(open_high) << 1);
    assign first_any   = open_plane & ~(prefix_or(open_plane) << 1);
    assign high_found  = |open_high;

    assign effective[source] = high_found ? first_high : first_any;
    assign wrapped[source]   = !high_found;

    // Planes passed over on the way, for the loss flag
    assign before_effective = ~prefix_or(effective[source]);
    assign passed[source]   = skip & (high_found ? (at_or_after & before_effective)
                                                 : (at_or_after | before_effective));

    // Ready and waiting
    // A waiting source has no ready head at its effective plane, so any
    // ready head without a read in flight is on another plane.
    assign available  = ready_head & ~inflight[source] & ~blocked;
    assign empty_head = ~ready_head & ~inflight[source];
    assign free_head  = |(ready_head & ~inflight[source]) || resume_held[source];

    assign waiting[source] = |(effective[source] & empty_head) && free_head;
    assign ready[source]   = synchronized[source] && |(effective[source] & available);

    // Candidate
    // The planes where a pick may land are found beside the search, so the
    // candidate needs only the first open plane.
    assign eligible      = available | (empty_head & {PLANES{(timer_expired[source] && free_head) || force_step[source]}});
    assign eligible_high = |(first_high & eligible);
    assign eligible_any  = |(first_any & eligible);

    assign candidate[source] = go && !held_back[source] && synchronized[source]
                               && (high_found ? eligible_high : eligible_any);
  end

  // ==========================================================================
  // Round robin over all sources
  // ==========================================================================

  round_robin_arbiter #(
    .WIDTH (SOURCES),
    .GROUP (GROUP)
  ) u_arbiter (
    .request     (candidate),
    .last_grant  (last_grant),
    .grant       (grant),
    .local_grant (local_grant),
    .group_grant (group_grant)
  );

  assign pick = |candidate;

endmodule
