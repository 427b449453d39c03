// ============================================================================
// merge.sv  Per-source position, events and the pick pipeline
// ============================================================================

module merge
  import resequencer_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               register_side_alive,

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
  output logic                               slot_forced,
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

  // Copies of slice flip-flops, which the slices clear in reset
  always_ff @(posedge clk) begin
    ready_matrix <= head_ready;
    event_kind   <= evt_kind;
    event_source <= evt_source;
    event_round  <= evt_round;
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
  logic [PLANES-1:0][SOURCES-1:0] late_held;

  assign serve_plane   = phase - PLANE_BITS'(3);
  assign serve_dropped = (event_kind[serve_plane] == EVENT_SYNC_DROPPED);

  // Only a late drop or a rejoin report holds its source back from the pick,
  // as both can set the lost-next flag. A request is taken only from a source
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
                                                         || event_kind[serve_plane] == EVENT_REJOIN))
                      << event_source[serve_plane];
    end
  end

  // New position: the cell itself if stored, the slot after it if dropped
  always_ff @(posedge clk) begin
    served_kind     <= event_kind[serve_plane];
    served_source   <= event_source[serve_plane];
    served_plane    <= PLANES'(1) << serve_plane;
    position_plane  <= serve_plane + PLANE_BITS'(serve_dropped);
    position_onward <= {PLANES{1'b1}} << (serve_plane + PLANE_BITS'(serve_dropped));
    position_round  <= event_round[serve_plane]
                       + ROUND_BITS'(serve_dropped && (serve_plane == PLANE_BITS'(PLANES - 1)));
  end

  // Late drops standing in the slices' event registers, whose sources show
  // no ready head there
  for (genvar plane = 0; plane < PLANES; plane++) begin : gen_late_held
    assign late_held[plane] = SOURCES'(event_valid[plane] && (event_kind[plane] == EVENT_LATE)) << event_source[plane];
  end

  assign event_resync = served_valid && ((served_kind == EVENT_SYNC_STORED) || (served_kind == EVENT_SYNC_DROPPED));
  assign event_late   = served_valid && (served_kind == EVENT_LATE);
  assign event_rejoin = served_valid && (served_kind == EVENT_REJOIN);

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
  logic [SOURCES-1:0][PLANES-1:0] seen_empty;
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

  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
    logic [ROUND_BITS-1:0] round_plus_one;
    logic                  drained;
    logic                  held;
    logic                  late;
    logic                  late_counted;
    logic                  late_on_rejoin;
    logic                  late_passed;
    logic [PLANES-1:0]     drain_clear;
    logic                  picked_before;
    logic                  at_output;
    logic [PLANES-1:0]     passed_rejoining;
    logic [PLANES-1:0]     gap_rejoining;
    logic                  restart_timer;
    logic [7:0]            wait_next;
    logic                  timer_zero;
    logic [PLANES-1:0]     late_plane;
    logic [PLANES-1:0]     rejoin_plane;
    logic                  rejoin_passed;
    logic [PLANES-1:0]     rejoin_clear;
    logic [PLANES-1:0]     mark_clear;
    logic [PLANES-1:0]     empty_now;
    logic [PLANES-1:0]     fresh_read;

    // Position after a pick
    assign round_plus_one          = current_round[source] + 1'b1;
    assign read_plane[source]      = effective[source] & {PLANES{ready[source]}};
    assign next_plane[source]      = {effective[source][PLANES-2:0], effective[source][PLANES-1]};
    assign next_onward[source]     = prefix_or(next_plane[source]);
    assign next_index[source]      = plane_index(next_plane[source]);
    assign effective_round[source] = wrapped[source] ? round_plus_one : current_round[source];
    assign advanced_round[source]  = (wrapped[source] || effective[source][PLANES-1]) ? round_plus_one
                                                                                       : current_round[source];
    assign passed_open[source]     = passed[source] & plane_enable[source / PICK_GROUP];

    // Slot flags
    // An enabled plane is only skipped when it is failed or rejoining, so the
    // enable alone keeps disabled planes out of the loss.
    assign loss_flag[source]   = lost_next[source]
                                 || |(passed[source] & failure_loss[source] & plane_enable[source / PICK_GROUP])
                                 || |(effective[source] & plane_loss[source]);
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
    assign take[source]        = event_hit[source] && event_resync && !held && (!synchronized[source] || drained);
    assign late                = event_hit[source] && event_late && synchronized[source];
    assign late_counted        = late && !held && !late_on_rejoin;
    assign late_unsync[source] = late_counted && (late_count[source] == 2'd3);
    assign late_plane          = served_plane & {PLANES{late}};
    assign late_on_rejoin      = |(rejoin[source] & late_plane);
    assign late_passed         = |(rejoin[source] & late_plane & (rejoin_skipped[source] | passed_rejoining));

    // A rejoin report shows that the source stores cells on the plane again,
    // and clears both marks of the plane. If a pick passed the plane while it
    // was rejoining, or read a gap there, a cell of the plane may have been
    // lost unseen, so the next slot of the source on the plane is flagged.
    // The pass of the last pick is recorded one edge late, so it is taken
    // here directly.
    assign rejoin_plane  = served_plane & {PLANES{event_hit[source] && event_rejoin}};
    assign rejoin_passed = |(rejoin[source] & rejoin_plane & (rejoin_skipped[source] | passed_rejoining)) && synchronized[source];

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
    assign rejoin_clear = rejoin[source] & (late_plane | rejoin_plane);
    assign mark_clear   = late_plane | rejoin_plane | drain_clear;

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
        rejoin_skipped[source] <= (rejoin_skipped[source] | passed_rejoining | (gap_rejoining & rejoin[source]))
                                  & rejoin_next[source] & ~fail_fall;
        plane_loss[source]     <= (plane_loss[source] & ~(slot_effective & {PLANES{picked_before}}))
                                  | (rejoin_plane & {PLANES{rejoin_passed}})
                                  | (gap_rejoining & ~rejoin[source] & {PLANES{synchronized[source]}});
      end
    end

    // Failure-loss drain
    // Once a failover timer has run out, every cell that the source sent
    // before it has arrived, and a plane's queue is in send order. A plane
    // seen once without a ready head and without a read of the source holds
    // no such cell any more, and the next cell read from it was sent after
    // the source stopped using the failed plane, so no later skip is a loss.
    // A late drop hides the head behind it, so the record starts again when
    // one is served. The record of the cycle in which a timer runs out still
    // predates it and is not used.
    always_comb begin
      for (int plane = 0; plane < PLANES; plane++) begin
        empty_now[plane] = !ready_matrix[plane][source] && !inflight[source][plane] && !late_held[plane][source];
      end
    end

    assign fresh_read  = slot_plane_pipe[0] & seen_empty[source] & ~rejoin[source] & {PLANES{picked_before}};
    assign drain_clear = failure_loss[source] & failover_done
                         & {PLANES{(&seen_empty[source] || |fresh_read) && !failover_ended}};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        seen_empty[source] <= '0;
      end else if (failover_ended || late) begin
        seen_empty[source] <= '0;
      end else begin
        seen_empty[source] <= seen_empty[source] | empty_now | ~plane_enable[source / PICK_GROUP];
      end
    end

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
  logic [SOURCES-1:0][PLANES-1:0] skippable;
  logic [SOURCES-1:0][PLANES-1:0] source_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skippable <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          skippable[source][plane] <= !head_ready[plane][source]
                                      && (plane_failed[plane] || rejoin_next[source][plane]);
        end
      end
    end
  end

  for (genvar source = 0; source < SOURCES; source++) begin : gen_enable
    assign source_enable[source] = plane_enable[source / PICK_GROUP];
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
  assign slot_forced = slot_valid_pipe[4] && !(|slot_plane_pipe[4]);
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_valid  <= 1'b0;
      sync_set    <= 1'b0;
      sync_source <= '0;
      sync_plane  <= '0;
      sync_round  <= '0;
    end else begin
      sync_valid  <= (|take) || (|late_unsync);
      sync_set    <= |take;
      sync_source <= served_source;
      sync_plane  <= position_plane;
      sync_round  <= position_round;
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
