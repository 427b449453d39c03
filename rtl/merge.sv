// ============================================================================
// merge.sv  Per-source position, events and the pick pipeline
// ============================================================================

module merge
  import resequencer_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               register_side_alive,
  input  logic                               scan_en,

  // Settings and credits
  input  logic [PLANES-1:0]                  bundle_enable,
  input  logic [7:0]                         bundle_reseq_timeout,
  input  logic [15:0]                        plane_timeout,
  input  logic [7:0]                         reseq_timeout,
  input  logic                               apply,
  input  logic                               credit_ok,

  // From the slices
  input  logic [PLANES-1:0][SOURCES-1:0]     head_ready,
  input  logic [PLANES-1:0]                  link_failed,
  input  logic [PLANES-1:0]                  evt_valid,
  input  logic [PLANES-1:0][1:0]             evt_kind,
  input  logic [PLANES-1:0][SOURCE_BITS-1:0] evt_source,
  input  logic [PLANES-1:0][ROUND_BITS-1:0]  evt_round,
  input  logic [PLANES-1:0]                  evt_proof,

  // To the slices
  output logic [PLANE_BITS-1:0]              phase,
  output logic [PLANES-1:0]                  req_valid,
  output logic [SOURCE_BITS-1:0]             req_source,
  output logic [ROUND_BITS-1:0]              req_round,
  output logic                               adv_valid,
  output logic [SOURCE_BITS-1:0]             adv_source,
  output logic [PLANE_BITS-1:0]              adv_plane,
  output logic [ROUND_BITS-1:0]              adv_round,
  output logic                               sync_valid,
  output logic                               sync_set,
  output logic [SOURCE_BITS-1:0]             sync_source,
  output logic [PLANE_BITS-1:0]              sync_plane,
  output logic [ROUND_BITS-1:0]              sync_round,

  // Slot pipeline
  output logic                               pick,
  output logic [4:0]                         slots_in_flight,
  output logic [PLANES-1:0]                  crossbar_grant,
  output logic                               slot_valid,
  output logic                               slot_loss,
  output logic                               slot_rejoin,
  output logic                               slot_marked,
  output logic [SOURCE_BITS-1:0]             slot_source,
  input  logic                               slot_delivered,

  // Status
  output logic [PLANES-1:0]                  plane_failed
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

  function automatic logic [PLANE_BITS-1:0] plane_index(input logic [PLANES-1:0] onehot);
    logic [PLANE_BITS-1:0] index;
    index = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      index = index | (PLANE_BITS'(plane) & {PLANE_BITS{onehot[plane]}});
    end
    return index;
  endfunction

  // ==========================================================================
  // Slice outputs registered at the band edge
  // ==========================================================================

  logic [PLANES-1:0][SOURCES-1:0]     ready_matrix;
  logic [PLANES-1:0]                  failed_before;
  logic [PLANES-1:0]                  fail_rise;
  logic [PLANES-1:0]                  fail_fall;
  logic                               both_in_reset;
  logic [PLANES-1:0]                  event_valid;
  logic [PLANES-1:0][1:0]             event_kind;
  logic [PLANES-1:0][SOURCE_BITS-1:0] event_source;
  logic [PLANES-1:0][ROUND_BITS-1:0]  event_round;
  logic [PLANES-1:0]                  event_proof;

  // Copies of slice flip-flops, which the slices clear in reset
  always_ff @(posedge clk) begin
    ready_matrix <= head_ready;
    event_kind   <= evt_kind;
    event_source <= evt_source;
    event_round  <= evt_round;
    event_proof  <= evt_proof;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plane_failed  <= '0;
      failed_before <= '0;
      event_valid   <= '0;
    end else begin
      plane_failed  <= link_failed;
      failed_before <= plane_failed;
      event_valid   <= evt_valid;
    end
  end

  assign both_in_reset = !reset_n && !register_side_alive;
  assign fail_rise     = plane_failed & ~failed_before;
  assign fail_fall = ~plane_failed & failed_before;

  // ==========================================================================
  // Settings read by the pick
  // ==========================================================================

  // The pick works on groups of eight sources
  localparam int PICK_GROUP  = 8;
  localparam int PICK_GROUPS = (SOURCES + PICK_GROUP - 1) / PICK_GROUP;

  logic [PLANES-1:0] plane_enable [PICK_GROUPS];
  logic [7:0]        timeout_copy;
  logic              timeout_on;
  logic              settings_applied;

  // The settings crossing stands at the output, far from the pick. The merge
  // loads its own copies from the bundle with the same apply strobe, so they
  // equal the crossing's applied settings in every cycle. The enables are
  // copied once for each group of sources to keep their fan-out small.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int group = 0; group < PICK_GROUPS; group++) begin
        plane_enable[group] <= '0;
      end
      timeout_copy     <= '0;
      settings_applied <= 1'b0;
    end else if (apply) begin
      for (int group = 0; group < PICK_GROUPS; group++) begin
        plane_enable[group] <= bundle_enable;
      end
      timeout_copy     <= bundle_reseq_timeout;
      settings_applied <= 1'b1;
    end
  end

  assign timeout_on = (timeout_copy != '0);

  // ==========================================================================
  // Phase, write-phase block and ticks
  // ==========================================================================

  logic [PLANES-1:0] blocked;
  logic [5:0]        tick_count;
  logic              wait_tick;
  logic              hold_tick;
  logic              guard_tick;

  // Plane phase + 1 would read the SRAMs in its own write cycle. The blocked
  // plane is kept one-hot beside the count to keep the decode off the pick.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase      <= '0;
      blocked    <= PLANES'(2);
      tick_count <= '0;
    end else begin
      phase      <= phase + 1'b1;
      blocked    <= {blocked[PLANES-2:0], blocked[PLANES-1]};
      tick_count <= tick_count + 1'b1;
    end
  end

  assign wait_tick  = &tick_count[3:0];
  assign hold_tick  = &tick_count;
  assign guard_tick = &tick_count[2:0];

  // ==========================================================================
  // Failover timers
  // ==========================================================================

  // Each runs for PLANE_TIMEOUT + 64 cycles from its plane's failure, the
  // time after which no cell sent to the plane can still arrive
  logic [PLANES-1:0] failover_done;
  logic [PLANES-1:0] failover_done_before;
  logic              failover_ended;

  for (genvar plane = 0; plane < PLANES; plane++) begin : gen_failover
    logic [16:0] remaining;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        remaining <= '0;
      end else if (fail_rise[plane]) begin
        remaining <= {1'b0, plane_timeout} + 17'd64;
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
      end
    end

    assign failover_done[plane] = (remaining == '0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      failover_done_before <= '1;
    end else begin
      failover_done_before <= failover_done;
    end
  end

  assign failover_ended = |(failover_done & ~failover_done_before);

  // Planes whose timers ran out at the last such edge
  logic [PLANES-1:0] latest_ended;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latest_ended <= '0;
    end else if (failover_ended) begin
      latest_ended <= failover_done & ~failover_done_before;
    end
  end

  // ==========================================================================
  // Event service
  // ==========================================================================

  // Slice p loads its event at the edge that ends merge phase p + 1, and the
  // copy above has it from phase p + 3 on. Each slice is taken once in eight
  // cycles, at phase p + 3, and served in the cycle after.
  logic [PLANE_BITS-1:0]  serve_plane;
  logic                   serve_dropped;
  logic                   served_valid;
  logic [1:0]             served_kind;
  logic                   served_proof;
  logic [SOURCE_BITS-1:0] served_source;
  logic [PLANES-1:0]      served_plane;
  logic [PLANE_BITS-1:0]  position_plane;
  logic [PLANES-1:0]      position_onward;
  logic [ROUND_BITS-1:0]  position_round;
  logic [SOURCES-1:0]     event_hit;
  logic [SOURCES-1:0]     late_hit;
  logic                   event_resync;
  logic                   event_late;
  logic                   event_rejoin;
  logic                   proof_report;

  assign serve_plane   = phase - PLANE_BITS'(3);
  assign serve_dropped = (event_kind[serve_plane] == EVENT_SYNC_DROPPED);

  // Only a late drop, a rejoin report or a proof report holds its source back
  // from the pick, as the first two can set the lost-next flag and the last
  // moves the proof point, which the pick reads. A request is taken only from a source
  // that is unsynchronized or drained, so it never meets a pick, and after a
  // long stall a full-rate source has one in every slice.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      served_valid <= 1'b0;
      event_hit    <= '0;
      late_hit     <= '0;
    end else begin
      served_valid <= event_valid[serve_plane];
      event_hit    <= SOURCES'(event_valid[serve_plane]) << event_source[serve_plane];
      late_hit     <= SOURCES'(event_valid[serve_plane] && (event_kind[serve_plane] == EVENT_LATE
                                                         || event_kind[serve_plane] == EVENT_REJOIN
                                                         || event_proof[serve_plane]))
                      << event_source[serve_plane];
    end
  end

  // New position: the cell itself if stored, the slot after it if dropped
  always_ff @(posedge clk) begin
    served_kind     <= event_kind[serve_plane];
    served_proof    <= event_proof[serve_plane];
    served_source   <= event_source[serve_plane];
    served_plane    <= PLANES'(1) << serve_plane;
    position_plane  <= serve_plane + PLANE_BITS'(serve_dropped);
    position_onward <= {PLANES{1'b1}} << (serve_plane + PLANE_BITS'(serve_dropped));
    position_round  <= event_round[serve_plane]
                       + ROUND_BITS'(serve_dropped && (serve_plane == PLANE_BITS'(PLANES - 1)));
  end

  assign event_resync = served_valid && !served_proof
                        && ((served_kind == EVENT_SYNC_STORED) || (served_kind == EVENT_SYNC_DROPPED));
  assign event_late   = served_valid && (served_kind == EVENT_LATE);
  assign event_rejoin = served_valid && (served_kind == EVENT_REJOIN);
  assign proof_report = served_valid && served_proof;

  // ==========================================================================
  // Per-source state
  // ==========================================================================

  // The current plane is held as the set of planes from it onwards, which is
  // what the effective-plane search needs first
  logic [SOURCES-1:0][PLANES-1:0] current_onward;
  logic [ROUND_BITS-1:0]          current_round [SOURCES];
  logic [SOURCES-1:0]             synchronized;
  logic [SOURCES-1:0]             lost_next;
  logic [SOURCES-1:0][PLANES-1:0] rejoin;
  logic [SOURCES-1:0][PLANES-1:0] rejoin_next;
  logic [SOURCES-1:0][PLANES-1:0] failure_loss;
  logic [SOURCES-1:0][PLANES-1:0] rejoin_skipped;
  logic [SOURCES-1:0][PLANES-1:0] plane_loss;
  logic [SOURCES-1:0][PLANES-1:0] resume_ahead;
  logic [SOURCES-1:0]             proof_armed;
  logic [SOURCES-1:0]             proof_valid;
  logic [PLANE_BITS-1:0]          proof_plane [SOURCES];
  logic [ROUND_BITS-1:0]          proof_round [SOURCES];
  logic [SOURCES-1:0]             proof_reached;
  logic [1:0]                     proof_stale [SOURCES];
  logic [SOURCES-1:0]             later_valid;
  logic [ROUND_BITS-1:0]          later_round [SOURCES];
  logic [PLANE_BITS-1:0]          later_plane [SOURCES];
  logic [1:0]                     late_count [SOURCES];
  logic [1:0]                     resync_hold [SOURCES];
  logic [1:0]                     sync_guard [SOURCES];
  logic [SOURCES-1:0]             guarded;
  logic [7:0]                     wait_timer [SOURCES];
  logic [SOURCES-1:0]             timer_expired;
  logic                           reload_timers;

  // Pick results
  logic [SOURCES-1:0]             grant;
  logic [SOURCES-1:0]             local_grant;
  logic [PICK_GROUPS-1:0]         group_grant;
  logic [SOURCES-1:0][PLANES-1:0] effective;
  logic [SOURCES-1:0][PLANES-1:0] passed;
  logic [SOURCES-1:0][PLANES-1:0] passed_open;
  logic [SOURCES-1:0]             wrapped;
  logic [SOURCES-1:0]             ready;
  logic [SOURCES-1:0]             waiting;
  logic [SOURCES-1:0][PLANES-1:0] inflight;
  logic [SOURCES-1:0]             last_grant;
  logic [SOURCES-1:0]             just_picked;
  logic                           go;

  // Derived per source
  logic [SOURCES-1:0][PLANES-1:0] read_plane;
  logic [SOURCES-1:0][PLANES-1:0] next_plane;
  logic [SOURCES-1:0][PLANES-1:0] next_onward;
  logic [PLANE_BITS-1:0]          next_index [SOURCES];
  logic [ROUND_BITS-1:0]          effective_round [SOURCES];
  logic [ROUND_BITS-1:0]          advanced_round [SOURCES];
  logic [SOURCES-1:0]             loss_flag;
  logic [SOURCES-1:0]             rejoin_flag;
  logic [SOURCES-1:0]             marked_flag;
  logic [SOURCES-1:0]             take;
  logic [SOURCES-1:0]             late_unsync;

  // Slot pipeline
  logic [4:0]                     slot_valid_pipe;
  logic [SOURCES-1:0]             loss_held;
  logic [SOURCES-1:0]             rejoin_held;
  logic [SOURCES-1:0]             marked_held;
  logic [4:1]                     slot_loss_pipe;
  logic [4:1]                     slot_rejoin_pipe;
  logic [4:1]                     slot_marked_pipe;
  logic [4:1][PLANES-1:0]         slot_passed_pipe;
  logic [4:0][SOURCE_BITS-1:0]    slot_source_pipe;
  logic [4:0][PLANES-1:0]         slot_plane_pipe;
  logic [PLANES-1:0]              slot_effective;
  logic [PLANES-1:0]              slot_passed_now;
  logic [PLANES-1:0]              rejoin_gap;

  // Timers restart whenever a new bundle has been applied
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reload_timers <= 1'b0;
    end else begin
      reload_timers <= apply;
    end
  end

  // Rejoin report against the merge's position
  // A report of a cell ahead of the round that the merge expects next on
  // the plane shows that the source resumed the plane later. The served
  // source is held back from the pick in this cycle, so its position holds.
  logic [ROUND_BITS-1:0] served_round_now;
  logic [PLANES-1:0]     served_onward_now;
  logic [ROUND_BITS-1:0] report_expected;
  logic [ROUND_BITS-1:0] report_distance;
  logic                  report_ahead;

  always_comb begin
    served_round_now  = '0;
    served_onward_now = '0;
    for (int source = 0; source < SOURCES; source++) begin
      served_round_now  |= current_round[source] & {ROUND_BITS{event_hit[source]}};
      served_onward_now |= current_onward[source] & {PLANES{event_hit[source]}};
    end
  end

  assign report_expected = served_round_now + ROUND_BITS'(!(|(served_onward_now & served_plane)));

  // A report before the proof point already kept for its source replaces it
  logic [ROUND_BITS-1:0] served_proof_round;
  logic [PLANE_BITS-1:0] served_proof_plane;
  logic [ROUND_BITS-1:0] report_lead;
  logic                  report_earlier;

  always_comb begin
    served_proof_round = '0;
    served_proof_plane = '0;
    for (int source = 0; source < SOURCES; source++) begin
      served_proof_round |= proof_round[source] & {ROUND_BITS{event_hit[source]}};
      served_proof_plane |= proof_plane[source] & {PLANE_BITS{event_hit[source]}};
    end
  end

  assign report_lead    = position_round - served_proof_round;
  assign report_earlier = report_lead[ROUND_BITS-1] || ((report_lead == '0) && (position_plane < served_proof_plane));
  assign report_distance = position_round - report_expected;
  assign report_ahead    = (report_distance != '0) && !report_distance[ROUND_BITS-1];

  // Request behind the position, past the late window
  // Such a request comes from a cell sent after a backward round jump, while
  // a cell sent before the jump lies ahead of the new position. It is taken
  // inside the resync hold. A distance of exactly half the modulus reads
  // both ways and waits for the hold.
  logic request_behind;

  assign request_behind = report_distance[ROUND_BITS-1]
                          && (report_distance < ROUND_BITS'(2 ** ROUND_BITS - LATE_SPAN))
                          && (report_distance != ROUND_BITS'(2 ** (ROUND_BITS - 1)));

  // Failover proof of the last pick
  // The slot's position is compared with the first cell of the source
  // reported after a failover timer ran out, one edge after the pick.
  logic [ROUND_BITS-1:0] picked_proof_round;
  logic [PLANE_BITS-1:0] picked_proof_plane;
  logic [ROUND_BITS-1:0] proof_distance;
  logic                  proof_passed;

  always_comb begin
    picked_proof_round = '0;
    picked_proof_plane = '0;
    for (int source = 0; source < SOURCES; source++) begin
      picked_proof_round |= proof_round[source] & {ROUND_BITS{last_grant[source]}};
      picked_proof_plane |= proof_plane[source] & {PLANE_BITS{last_grant[source]}};
    end
  end

  assign proof_distance = req_round - picked_proof_round;
  assign proof_passed   = (proof_distance == '0) ? (plane_index(slot_effective) >= picked_proof_plane)
                                                 : !proof_distance[ROUND_BITS-1];

  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
    logic [ROUND_BITS-1:0] round_plus_one;
    logic                  drained;
    logic                  held;
    logic                  late;
    logic                  late_counted;
    logic                  late_on_rejoin;
    logic                  late_passed;
    logic [PLANES-1:0]     settled_clear;
    logic                  picked_before;
    logic                  at_output;
    logic [PLANES-1:0]     passed_rejoining;
    logic [PLANES-1:0]     gap_rejoining;
    logic                  restart_timer;
    logic [7:0]            wait_next;
    logic                  timer_zero;
    logic [PLANES-1:0]     late_plane;
    logic [PLANES-1:0]     rejoin_plane;
    logic [PLANES-1:0]     report_later;
    logic [PLANES-1:0]     report_now;
    logic [PLANES-1:0]     resume_read;
    logic [PLANES-1:0]     resume_taken;
    logic                  rejoin_passed;
    logic [PLANES-1:0]     rejoin_clear;
    logic [PLANES-1:0]     mark_clear;
    logic                  proof_record;
    logic                  later_record;
    logic [PLANES-1:0]     proof_planes;

    // Position after a pick
    assign round_plus_one          = current_round[source] + 1'b1;
    assign read_plane[source]      = effective[source] & {PLANES{ready[source]}};
    assign next_plane[source]      = {effective[source][PLANES-2:0], effective[source][PLANES-1]};
    assign next_onward[source]     = prefix_or(next_plane[source]);
    assign next_index[source]      = plane_index(next_plane[source]);
    assign effective_round[source] = wrapped[source] ? round_plus_one : current_round[source];
    assign advanced_round[source]  = (wrapped[source] || effective[source][PLANES-1]) ? round_plus_one
                                                                                       : current_round[source];
    assign passed_open[source]     = (passed[source] | (effective[source] & {PLANES{!ready[source]}}))
                                     & plane_enable[source / PICK_GROUP];

    // Slot flags
    // An enabled plane is only skipped when it is failed, rejoining or
    // waiting for a reported round, so the enable alone keeps disabled planes
    // out of the loss. A plane that waits for a reported round without
    // rejoining has lost the cells before that round.
    // The first cell read from a rejoining plane after the merge passed it
    // is flagged, because its first cell may have been lost there.
    assign loss_flag[source]   = lost_next[source]
                                 || |(passed[source] & (failure_loss[source] | (resume_ahead[source] & ~rejoin[source]))
                                      & plane_enable[source / PICK_GROUP])
                                 || |(effective[source] & (plane_loss[source] | (rejoin[source] & rejoin_skipped[source])));
    assign rejoin_flag[source] = |(effective[source] & rejoin[source]);
    assign marked_flag[source] = |(effective[source] & failure_loss[source]);

    // Events
    // A late drop on a rejoining plane clears the mark. If a pick passed the
    // plane while it was rejoining, the drop is the cell that the merge
    // passed before it arrived, and it is flagged. Otherwise it lies behind
    // a synchronization and is no loss. Neither counts towards
    // unsynchronizing the source, because several planes can rejoin together
    // and each may cost one such drop after the last pick.
    always_comb begin
      drained = !(|inflight[source]);
      for (int plane = 0; plane < PLANES; plane++) begin
        drained = drained && !ready_matrix[plane][source];
      end
    end

    assign held                = (resync_hold[source] != '0);
    assign take[source]        = event_hit[source] && event_resync && (!held || request_behind)
                                 && (!synchronized[source] || drained);
    assign late                = event_hit[source] && event_late && synchronized[source];
    assign late_counted        = late && !held && !late_on_rejoin;
    assign late_unsync[source] = late_counted && (late_count[source] == 2'd3);
    assign late_plane          = served_plane & {PLANES{late}};
    assign late_on_rejoin      = |(rejoin[source] & late_plane);
    assign late_passed         = |(rejoin[source] & late_plane & (rejoin_skipped[source] | passed_rejoining));

    // A rejoin report at or behind the merge's position shows that the
    // source stores cells on the plane again, and clears both marks of the
    // plane. If a pick passed the plane while it was rejoining, a cell of the
    // plane may have been lost unseen, so the next slot of the source on the
    // plane is flagged. The pass of the last pick is recorded one edge late,
    // so it is taken here directly. A report ahead of the position sets the
    // plane in the resume-ahead mask until the pick reads the reported cell,
    // which its slice shows only at its own round, and a rejoining plane
    // stays rejoining. The report names the head of the slice's queue, so on
    // a plane that is not rejoining, which the source never left, the cells
    // before it are lost and each pass of the plane until then is a loss.
    assign rejoin_plane  = served_plane & {PLANES{event_hit[source] && event_rejoin}};
    assign report_later  = rejoin_plane & {PLANES{report_ahead && synchronized[source]}};
    assign report_now    = rejoin_plane & ~report_later;
    assign resume_read   = slot_plane_pipe[0] & resume_ahead[source] & {PLANES{picked_before}};
    assign rejoin_passed = |(rejoin[source] & report_now & (rejoin_skipped[source] | passed_rejoining)) && synchronized[source];

    // Position, flags and late count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        current_onward[source] <= '1;
        current_round[source]  <= '0;
        synchronized[source]   <= 1'b0;
        late_count[source]     <= '0;
      end else if (grant[source]) begin
        current_onward[source] <= next_onward[source];
        current_round[source]  <= advanced_round[source];
        late_count[source]     <= '0;
      end else if (take[source]) begin
        current_onward[source] <= position_onward;
        current_round[source]  <= position_round;
        synchronized[source]   <= 1'b1;
        late_count[source]     <= '0;
      end else if (late_counted) begin
        late_count[source] <= late_count[source] + 1'b1;
        if (late_unsync[source]) begin
          synchronized[source] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lost_next[source] <= 1'b0;
      end else if (take[source] || late_passed) begin
        lost_next[source] <= 1'b1;
      end else if (grant[source]) begin
        lost_next[source] <= 1'b0;
      end
    end

    // Resync hold, in ticks of 64 cycles
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        resync_hold[source] <= '0;
      end else if (take[source] || late_unsync[source]) begin
        resync_hold[source] <= 2'd2;
      end else if (hold_tick && held) begin
        resync_hold[source] <= resync_hold[source] - 1'b1;
      end
    end

    // Synchronization guard, in ticks of 8 cycles
    // The source is not picked for 17 to 24 cycles after it is taken. Every
    // slice has reported by then whether it holds cells behind the new
    // position, so a rejoining plane that the source uses again is never
    // skipped on the first visits.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sync_guard[source] <= '0;
      end else if (take[source]) begin
        sync_guard[source] <= 2'd3;
      end else if (guard_tick && guarded[source]) begin
        sync_guard[source] <= sync_guard[source] - 1'b1;
      end
    end

    assign guarded[source] = (sync_guard[source] != '0);

    // Rejoin and failure-loss masks
    // A taken resynchronization ends the resume-ahead wait, because the
    // slices show the hidden heads again at the new position or purge them
    // behind it. The take flags the next slot of the source.
    assign resume_taken  = resume_ahead[source] & {PLANES{take[source]}};
    assign rejoin_clear  = rejoin[source] & (late_plane | report_now | resume_read | resume_taken);
    assign settled_clear = failure_loss[source] & failover_done_before & {PLANES{proof_reached[source]}} & proof_planes;
    assign mark_clear    = report_now | resume_read | settled_clear;

    assign rejoin_next[source] = (rejoin[source] & ~rejoin_clear) | fail_fall;

    // A core reset alone keeps every plane that the source may have left since
    // it last used it, because the merge cannot see which planes each source
    // has taken out of service. Only both resets together clear the masks.
    always_ff @(posedge clk) begin
      if (both_in_reset) begin
        rejoin[source]       <= '0;
        failure_loss[source] <= '0;
      end else if (!reset_n) begin
        rejoin[source]       <= rejoin[source] | failure_loss[source] | plane_failed;
        failure_loss[source] <= '0;
      end else begin
        rejoin[source]       <= rejoin_next[source];
        failure_loss[source] <= (failure_loss[source] & ~mark_clear) | (fail_rise & plane_enable[source / PICK_GROUP]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        resume_ahead[source] <= '0;
      end else begin
        resume_ahead[source] <= (resume_ahead[source] | report_later)
                                & ~(late_plane | report_now | resume_read | resume_taken | fail_rise | fail_fall);
      end
    end

    // Rejoining planes that a pick of the source passed, taken from the slot
    // one edge after the pick, or on which it read a gap, and flags owed to
    // the next slot of the source on a plane. A gap that reaches the output
    // after the report has cleared the mark is flagged at once.
    assign picked_before    = slot_valid_pipe[0] && (slot_source_pipe[0] == SOURCE_BITS'(source));
    assign at_output        = (slot_source == SOURCE_BITS'(source));
    assign passed_rejoining = slot_passed_now & rejoin[source] & {PLANES{picked_before}};
    assign gap_rejoining    = rejoin_gap & {PLANES{at_output}};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        rejoin_skipped[source] <= '0;
        plane_loss[source]     <= '0;
      end else begin
        rejoin_skipped[source] <= ((rejoin_skipped[source] & ~(slot_effective & {PLANES{picked_before}}))
                                   | passed_rejoining | (gap_rejoining & rejoin[source]))
                                  & rejoin_next[source];
        plane_loss[source]     <= (plane_loss[source] & ~(slot_effective & {PLANES{picked_before}}))
                                  | (rejoin_plane & {PLANES{rejoin_passed}})
                                  | (gap_rejoining & ~rejoin[source] & {PLANES{synchronized[source]}});
      end
    end

    // Failover proof
    // When a failover timer runs out, every cell that the source sent before
    // it stopped using the failed plane has arrived. The slices then report
    // the next cell of the source that each stores, which was sent later.
    // Only those reports carry the proof bit. An owed rejoin report can name
    // a cell stored before the broadcast and is never taken here.
    // The earliest reported position is kept, and once a pick reaches it no
    // later skip of a plane whose timer has run out is a loss. The pick that
    // reaches it still counts the skips that it makes.
    //
    // A timer that runs out while a point is kept leaves the point stale: it
    // still proves the planes whose timers ran out before, but not the new
    // ones. The first report after that edge is kept beside it, and becomes
    // the point once the stale point is reached.
    // A point two edges stale proves nothing.
    assign proof_record = event_hit[source] && proof_report && proof_armed[source]
                          && (!proof_valid[source] || report_earlier);
    assign later_record = event_hit[source] && proof_report && proof_valid[source] && !report_earlier
                          && (proof_stale[source] != 2'd0) && !later_valid[source];
    assign proof_planes = (proof_stale[source] == 2'd0) ? {PLANES{1'b1}}
                        : (proof_stale[source] == 2'd1) ? ~latest_ended : {PLANES{1'b0}};

    assign proof_reached[source] = just_picked[source] && proof_valid[source] && proof_passed;

    // A timer that runs out at the edge of a reach first lets the reach take
    // effect and then ages what is left, so a second point becomes stale and
    // a source without one is armed again. A report served at either edge
    // is not kept, and the slices report again after the next broadcast.
    logic                  record_taken;
    logic                  later_taken;
    logic                  armed_reached;
    logic                  valid_reached;
    logic [1:0]            stale_reached;
    logic                  later_reached;

    assign record_taken = proof_record && !proof_reached[source] && !failover_ended;
    assign later_taken  = later_record && !proof_reached[source] && !failover_ended;

    always_comb begin
      if (proof_reached[source]) begin
        armed_reached = later_valid[source] || (proof_stale[source] != 2'd0);
        valid_reached = later_valid[source];
        stale_reached = '0;
        later_reached = 1'b0;
      end else begin
        armed_reached = proof_armed[source];
        valid_reached = proof_valid[source];
        stale_reached = proof_stale[source];
        later_reached = later_valid[source];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        proof_armed[source] <= 1'b0;
        proof_valid[source] <= 1'b0;
        proof_stale[source] <= '0;
        later_valid[source] <= 1'b0;
      end else if (failover_ended) begin
        proof_valid[source] <= valid_reached;
        if (valid_reached) begin
          proof_armed[source] <= armed_reached;
          proof_stale[source] <= (stale_reached == 2'd0) ? 2'd1 : 2'd2;
          later_valid[source] <= 1'b0;
        end else begin
          proof_armed[source] <= |(failure_loss[source] & ~mark_clear);
          proof_stale[source] <= '0;
          later_valid[source] <= 1'b0;
        end
      end else if (proof_reached[source]) begin
        proof_armed[source] <= armed_reached;
        proof_valid[source] <= valid_reached;
        proof_stale[source] <= stale_reached;
        later_valid[source] <= later_reached;
      end else if (record_taken) begin
        proof_valid[source] <= 1'b1;
        proof_stale[source] <= '0;
        later_valid[source] <= 1'b0;
      end else if (later_taken) begin
        later_valid[source] <= 1'b1;
      end
    end

    // The points are not reset; the flags above qualify them
    logic                  point_clk;
    logic                  later_clk;
    logic [PLANE_BITS-1:0] point_plane;
    logic [ROUND_BITS-1:0] point_round;
    logic [PLANE_BITS-1:0] second_plane;
    logic [ROUND_BITS-1:0] second_round;

    clock_gate u_point_gate (
      .clk         (clk),
      .enable      (record_taken || proof_reached[source]),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    clock_gate u_later_gate (
      .clk         (clk),
      .enable      (later_taken),
      .test_enable (scan_en),
      .gated_clk   (later_clk)
    );

    always_ff @(posedge point_clk) begin
      point_plane <= record_taken ? position_plane : second_plane;
      point_round <= record_taken ? position_round : second_round;
    end

    always_ff @(posedge later_clk) begin
      second_plane <= position_plane;
      second_round <= position_round;
    end

    assign proof_plane[source] = point_plane;
    assign proof_round[source] = point_round;
    assign later_plane[source] = second_plane;
    assign later_round[source] = second_round;

    // Wait timer, counting down in ticks of 16 cycles
    // It restarts in the cycle after a pick, when the grant is registered,
    // and the source cannot be due in that cycle.
    assign restart_timer = just_picked[source] || take[source] || !waiting[source] || reload_timers;

    always_comb begin
      if (restart_timer) begin
        wait_next = reseq_timeout;
      end else if (wait_tick && (wait_timer[source] != '0)) begin
        wait_next = wait_timer[source] - 1'b1;
      end else begin
        wait_next = wait_timer[source];
      end
    end

    // The zero test is registered beside the timer to keep it off the pick
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        wait_timer[source] <= '0;
        timer_zero         <= 1'b1;
      end else begin
        wait_timer[source] <= wait_next;
        timer_zero         <= (wait_next == '0);
      end
    end

    assign timer_expired[source] = timer_zero && timeout_on && !just_picked[source];
  end

  // ==========================================================================
  // Skip terms, registered ahead of the pick
  // ==========================================================================

  // The failed and rejoining part of the skip rule is registered here, from
  // the next values of the registers that it reads, which keeps the wide
  // fan-out of the failures out of the pick cycle.
  // A source whose every enabled plane is skipped while a plane waits for a
  // reported round ahead would never be picked. It is then stepped over
  // those planes by forced slots, one plane a pick, until the merge reaches
  // a reported round. The test is two cycles late, which only costs a forced
  // slot in place of a skip.
  logic [SOURCES-1:0][PLANES-1:0] skippable;
  logic [SOURCES-1:0]             force_step;
  logic [SOURCES-1:0]             resume_held;
  logic [SOURCES-1:0][PLANES-1:0] source_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skippable  <= '0;
      force_step <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          skippable[source][plane]  <= !head_ready[plane][source]
                                       && (plane_failed[plane] || rejoin_next[source][plane]
                                           || resume_ahead[source][plane])
                                       && !(resume_ahead[source][plane] && force_step[source]);
        end
        force_step[source] <= (&(skippable[source] | (resume_ahead[source] & {PLANES{force_step[source]}})
                                 | ~source_enable[source]))
                              && |(resume_ahead[source] & source_enable[source]);
      end
    end
  end

  // A plane in the resume-ahead mask holds a later cell of the source, which
  // its slice hides, so it counts as a ready head elsewhere for the wait
  // timer.
  for (genvar source = 0; source < SOURCES; source++) begin : gen_enable
    assign source_enable[source] = plane_enable[source / PICK_GROUP];
    assign resume_held[source]   = |resume_ahead[source];
  end

  // ==========================================================================
  // Pick and advance
  // ==========================================================================

  assign go = reset_n && settings_applied && credit_ok;

  // The pick takes a failure or recovery one cycle after it is registered,
  // together with the failure-loss or rejoin mark that it sets
  merge_pick #(
    .GROUP (PICK_GROUP)
  ) u_pick (
    .head_ready     (ready_matrix),
    .inflight       (inflight),
    .current_onward (current_onward),
    .skippable      (skippable),
    .plane_enable   (source_enable),
    .blocked        (blocked),
    .synchronized   (synchronized),
    .held_back      (late_hit | guarded),
    .timer_expired  (timer_expired),
    .force_step     (force_step),
    .resume_held    (resume_held),
    .go             (go),
    .last_grant     (last_grant),
    .grant          (grant),
    .local_grant    (local_grant),
    .group_grant    (group_grant),
    .pick           (pick),
    .effective      (effective),
    .passed         (passed),
    .wrapped        (wrapped),
    .ready          (ready),
    .waiting        (waiting)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant <= '0;
    end else if (pick) begin
      last_grant <= grant;
    end
  end

  assign just_picked = last_grant & {SOURCES{slot_valid_pipe[0]}};

  // Picked source's values
  // Each group selects by its own member's grant while the groups are still
  // compared, and the group grant then picks one group's values.
  logic [SOURCE_BITS-1:0] group_source          [PICK_GROUPS];
  logic [PLANES-1:0]      group_passed          [PICK_GROUPS];
  logic [PLANES-1:0]      group_plane           [PICK_GROUPS];
  logic [PLANE_BITS-1:0]  group_next_index      [PICK_GROUPS];
  logic [ROUND_BITS-1:0]  group_effective_round [PICK_GROUPS];
  logic [ROUND_BITS-1:0]  group_advanced_round  [PICK_GROUPS];
  logic [PICK_GROUPS-1:0] group_ready;
  logic [SOURCE_BITS-1:0] pick_source;
  logic [PLANES-1:0]      pick_plane;
  logic [PLANES-1:0]      pick_read_plane;
  logic [PLANE_BITS-1:0]  pick_next_index;
  logic [ROUND_BITS-1:0]  pick_effective_round;
  logic [ROUND_BITS-1:0]  pick_advanced_round;
  logic                   pick_ready;

  always_comb begin
    for (int group = 0; group < PICK_GROUPS; group++) begin
      group_source[group]          = '0;
      group_passed[group]          = '0;
      group_plane[group]           = '0;
      group_next_index[group]      = '0;
      group_effective_round[group] = '0;
      group_advanced_round[group]  = '0;
      group_ready[group]           = 1'b0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      group_source[source / PICK_GROUP]          |= SOURCE_BITS'(source) & {SOURCE_BITS{local_grant[source]}};
      group_passed[source / PICK_GROUP]          |= passed_open[source] & {PLANES{local_grant[source]}};
      group_plane[source / PICK_GROUP]           |= effective[source] & {PLANES{local_grant[source]}};
      group_next_index[source / PICK_GROUP]      |= next_index[source] & {PLANE_BITS{local_grant[source]}};
      group_effective_round[source / PICK_GROUP] |= effective_round[source] & {ROUND_BITS{local_grant[source]}};
      group_advanced_round[source / PICK_GROUP]  |= advanced_round[source] & {ROUND_BITS{local_grant[source]}};
      group_ready[source / PICK_GROUP]           |= ready[source] && local_grant[source];
    end
  end

  always_comb begin
    pick_source          = '0;
    pick_plane           = '0;
    pick_next_index      = '0;
    pick_effective_round = '0;
    pick_advanced_round  = '0;
    pick_ready           = 1'b0;
    for (int group = 0; group < PICK_GROUPS; group++) begin
      pick_source          = pick_source          | (group_source[group] & {SOURCE_BITS{group_grant[group]}});
      pick_plane           = pick_plane           | (group_plane[group] & {PLANES{group_grant[group]}});
      pick_next_index      = pick_next_index      | (group_next_index[group] & {PLANE_BITS{group_grant[group]}});
      pick_effective_round = pick_effective_round | (group_effective_round[group] & {ROUND_BITS{group_grant[group]}});
      pick_advanced_round  = pick_advanced_round  | (group_advanced_round[group] & {ROUND_BITS{group_grant[group]}});
      pick_ready           = pick_ready           | (group_ready[group] && group_grant[group]);
    end
  end

  // A forced slot sends no read
  assign pick_read_plane = pick_plane & {PLANES{pick_ready}};

  inflight_mask u_inflight (
    .clk           (clk),
    .reset_n       (reset_n),
    .grant         (grant),
    .read_plane    (read_plane),
    .passed_plane  (passed_open),
    .expire_source (slot_source_pipe[4]),
    .expire_plane  (slot_plane_pipe[4] | slot_passed_pipe[4]),
    .inflight      (inflight)
  );

  // ==========================================================================
  // Slot pipeline, edges 0 to 4
  // ==========================================================================

  // Stage 0 holds the read request and the advance broadcast, stage 3 is at
  // the slices' read ports and stage 4 at the crossbar register. The plane of
  // a slot is its read plane, zero for a forced slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_pipe  <= '0;
      slot_source_pipe <= '0;
      slot_plane_pipe  <= '0;
    end else begin
      slot_valid_pipe  <= {slot_valid_pipe[3:0], pick};
      slot_source_pipe <= {slot_source_pipe[3:0], pick_source};
      slot_plane_pipe  <= {slot_plane_pipe[3:0], pick_read_plane};
    end
  end

  // The loss, rejoin and failure-mark flags are first read at the output, so
  // they are kept out of the pick cycle. Every source's flags are registered
  // at the pick edge and the registered grant selects the picked source's
  // flags into stage 1.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loss_held   <= '0;
      rejoin_held <= '0;
      marked_held <= '0;
    end else begin
      loss_held   <= loss_flag;
      rejoin_held <= rejoin_flag;
      marked_held <= marked_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_loss_pipe   <= '0;
      slot_rejoin_pipe <= '0;
      slot_marked_pipe <= '0;
    end else begin
      slot_loss_pipe   <= {slot_loss_pipe[3:1], |(just_picked & loss_held)};
      slot_rejoin_pipe <= {slot_rejoin_pipe[3:1], |(just_picked & rejoin_held)};
      slot_marked_pipe <= {slot_marked_pipe[3:1], |(just_picked & marked_held)};
    end
  end

  // Planes passed over by the pick, kept to clear their in-flight bits. The
  // group values are registered at the pick edge and the registered group
  // grant selects one in stage 1, to keep this select off the pick.
  logic [PLANES-1:0]      group_passed_held [PICK_GROUPS];
  logic [PICK_GROUPS-1:0] group_grant_held;
  logic [PLANES-1:0]      pick_passed_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int group = 0; group < PICK_GROUPS; group++) begin
        group_passed_held[group] <= '0;
      end
      group_grant_held <= '0;
    end else begin
      for (int group = 0; group < PICK_GROUPS; group++) begin
        group_passed_held[group] <= group_passed[group];
      end
      group_grant_held <= group_grant;
    end
  end

  always_comb begin
    pick_passed_held = '0;
    for (int group = 0; group < PICK_GROUPS; group++) begin
      pick_passed_held = pick_passed_held | (group_passed_held[group] & {PLANES{group_grant_held[group]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_passed_pipe <= '0;
    end else begin
      slot_passed_pipe <= {slot_passed_pipe[3:1], pick_passed_held & {PLANES{slot_valid_pipe[0]}}};
    end
  end

  // Effective plane of the last pick, which a forced slot does not read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_effective <= '0;
    end else begin
      slot_effective <= pick_plane;
    end
  end

  assign slot_passed_now = pick_passed_held & {PLANES{slot_valid_pipe[0]}};

  // A rejoin slot whose read found no cell
  assign rejoin_gap = slot_plane_pipe[4] & {PLANES{slot_valid_pipe[4] && !slot_delivered && slot_rejoin_pipe[4]}};

  assign req_valid       = slot_plane_pipe[0];
  assign req_source      = slot_source_pipe[0];
  assign adv_valid       = slot_valid_pipe[0];
  assign adv_source      = slot_source_pipe[0];
  assign crossbar_grant  = slot_plane_pipe[3];
  assign slots_in_flight = slot_valid_pipe;

  assign slot_valid  = slot_valid_pipe[4];
  assign slot_loss   = slot_loss_pipe[4];
  assign slot_rejoin = slot_rejoin_pipe[4];
  assign slot_marked = slot_marked_pipe[4];
  assign slot_source = slot_source_pipe[4];


  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_round <= '0;
      adv_plane <= '0;
      adv_round <= '0;
    end else begin
      req_round <= pick_effective_round;
      adv_plane <= pick_next_index;
      adv_round <= pick_advanced_round;
    end
  end

  // ==========================================================================
  // Synchronization broadcast
  // ==========================================================================

  // A failover broadcast names no source (all ones) and has the set flag
  // low. It waits for a cycle without a synchronization of a source.
  logic failover_owed;
  logic failover_send;

  assign failover_send = (failover_owed || failover_ended) && !(|take) && !(|late_unsync);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      failover_owed <= 1'b0;
      sync_valid    <= 1'b0;
      sync_set      <= 1'b0;
      sync_source   <= '0;
      sync_plane    <= '0;
      sync_round    <= '0;
    end else begin
      failover_owed <= (failover_owed || failover_ended) && !failover_send;
      sync_valid    <= (|take) || (|late_unsync) || failover_send;
      sync_set      <= |take;
      sync_source   <= failover_send ? '1 : served_source;
      sync_plane    <= position_plane;
      sync_round    <= position_round;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are armed by the first reset, because the reset
  // synchronizer's plain flip-flops can read deasserted for the first
  // edges after power-up, before any state is defined.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_armed <= 1'b1;
  end

  request_never_meets_pick: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    !(|(take & grant)));

endmodule
