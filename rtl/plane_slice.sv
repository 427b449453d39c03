// ============================================================================
// plane_slice.sv  Cell buffer and queues of one fabric plane
// ============================================================================

module plane_slice
  import resequencer_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic [PLANE_BITS-1:0]  plane_id,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  input  logic                   link_valid,
  input  logic                   link_sop,
  input  logic [BEAT_BITS-1:0]   link_data,
  input  logic [15:0]            cfg_timeout,

  input  logic [PLANE_BITS-1:0]  phase,
  input  logic                   req_valid,
  input  logic [SOURCE_BITS-1:0] req_source,
  input  logic [ROUND_BITS-1:0]  req_round,
  input  logic                   adv_valid,
  input  logic [SOURCE_BITS-1:0] adv_source,
  input  logic [PLANE_BITS-1:0]  adv_plane,
  input  logic [ROUND_BITS-1:0]  adv_round,
  input  logic                   sync_valid,
  input  logic                   sync_set,
  input  logic [SOURCE_BITS-1:0] sync_source,
  input  logic [PLANE_BITS-1:0]  sync_plane,
  input  logic [ROUND_BITS-1:0]  sync_round,

  input  logic [6:0]             desc_addr,
  output logic [31:0]            desc_data,

  output logic [SOURCES-1:0]     head_ready,
  output logic                   rd_valid,
  output logic                   rd_gap,
  output logic [CELL_BITS-1:0]   rd_data,
  output logic                   evt_valid,
  output logic [1:0]             evt_kind,
  output logic [SOURCE_BITS-1:0] evt_source,
  output logic [ROUND_BITS-1:0]  evt_round,
  output logic                   evt_proof,
  output logic                   link_failed,
  output logic                   drop
);

  localparam int SOURCE_LSB  = CELL_BITS - 4 - SOURCE_BITS;
  localparam int ROUND_LSB   = SOURCE_LSB - ROUND_BITS;
  localparam int RAM_BITS    = 128;
  localparam int LINK_BITS   = 32;
  localparam int RECORD_BITS = 2 * ADDR_BITS + DEPTH_BITS + 2 * ROUND_BITS + 2;

  localparam logic [ROUND_BITS-1:0] LATE_START = ROUND_BITS'(2 ** ROUND_BITS - LATE_SPAN);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset and pin registers
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  logic                   write_next;
  logic                   write_cycle;
  logic [PLANE_BITS-1:0]  plane;
  logic                   request_valid;
  logic [SOURCE_BITS-1:0] request_source;
  logic [ROUND_BITS-1:0]  request_round;
  logic                   advance_valid;
  logic [SOURCE_BITS-1:0] advance_source;
  logic [PLANE_BITS-1:0]  advance_plane;
  logic [ROUND_BITS-1:0]  advance_round;
  logic                   sync_pending;
  logic                   sync_to_set;
  logic [SOURCE_BITS-1:0] sync_target;
  logic [PLANE_BITS-1:0]  sync_position_plane;
  logic [ROUND_BITS-1:0]  sync_position_round;

  // The registered phase is kept only as its match with the plane. The slice
  // writes at the edge that ends a cycle with write_cycle high.
  //
  // The phase reaches the pins late in the cycle, and the match drives every
  // source select. The merge's phase counts up by one in every cycle, so the
  // match is taken one cycle ahead from the phase at the pins. The two differ
  // only in the cycle before the slice enters a reset that the merge entered
  // one cycle earlier, when no read is made and the slice's state is about
  // to be cleared.
  logic write_soon;

  always_ff @(posedge clk_core) begin
    write_soon <= (phase == plane_id - 1'b1);
  end

  assign write_next = write_soon;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_cycle         <= 1'b0;
      plane               <= '0;
      request_valid       <= 1'b0;
      request_source      <= '0;
      request_round       <= '0;
      advance_valid       <= 1'b0;
      advance_source      <= '0;
      advance_plane       <= '0;
      advance_round       <= '0;
      sync_pending        <= 1'b0;
      sync_to_set         <= 1'b0;
      sync_target         <= '0;
      sync_position_plane <= '0;
      sync_position_round <= '0;
    end else begin
      write_cycle         <= write_next;
      plane               <= plane_id;
      request_valid       <= req_valid;
      request_source      <= req_source;
      request_round       <= req_round;
      advance_valid       <= adv_valid;
      advance_source      <= adv_source;
      advance_plane       <= adv_plane;
      advance_round       <= adv_round;
      sync_pending        <= sync_valid;
      sync_to_set         <= sync_set;
      sync_target         <= sync_source;
      sync_position_plane <= sync_plane;
      sync_position_round <= sync_round;
    end
  end

  // ==========================================================================
  // Link receiver, liveness and staging
  // ==========================================================================

  logic                 cell_complete;
  logic                 cell_good;
  logic                 cell_is_data;
  logic [CELL_BITS-1:0] cell_data;

  link_receiver u_link_receiver (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .link_valid    (link_valid),
    .link_sop      (link_sop),
    .link_data     (link_data),
    .cell_complete (cell_complete),
    .cell_good     (cell_good),
    .cell_is_data  (cell_is_data),
    .cell_data     (cell_data)
  );

  liveness_timer u_liveness_timer (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .activity    (cell_complete & cell_good),
    .cfg_timeout (cfg_timeout),
    .link_failed (link_failed)
  );

  logic                   staged_valid;
  logic [CELL_BITS-1:0]   staged_cell;
  logic [SOURCE_BITS-1:0] staged_source;
  logic [ROUND_BITS-1:0]  staged_round;

  cell_staging u_staging (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .load         (cell_complete),
    .load_valid   (cell_good & cell_is_data),
    .cell_in      (cell_data),
    .write_cycle  (write_cycle),
    .staged_valid (staged_valid),
    .staged_cell  (staged_cell)
  );

  assign staged_source = staged_cell[SOURCE_LSB +: SOURCE_BITS];
  assign staged_round  = staged_cell[ROUND_LSB +: ROUND_BITS];

  // ==========================================================================
  // Per-source state
  // ==========================================================================

  logic [ADDR_BITS-1:0]  head_address   [SOURCES];
  logic [ADDR_BITS-1:0]  tail_address   [SOURCES];
  logic [ROUND_BITS-1:0] head_round     [SOURCES];
  logic [ROUND_BITS-1:0] tail_round     [SOURCES];
  logic [DEPTH_BITS-1:0] depth          [SOURCES];
  logic                  queue_valid    [SOURCES];
  logic                  in_sync        [SOURCES];
  logic [ROUND_BITS-1:0] expected_round [SOURCES];
  logic [SOURCES-1:0]    old_sequence;
  logic [SOURCES-1:0]    settling;
  logic                  staged_in_step;
  logic                  fresh_link;
  logic [SOURCES-1:0]    purge_candidate;
  logic [SOURCES-1:0]    head_far_behind;
  logic [SOURCES-1:0]    head_far_ahead;
  logic [SOURCES-1:0]    head_kept;
  logic [SOURCES-1:0]    late_unserved;
  logic [SOURCES-1:0]    sync_held;
  logic [SOURCES-1:0]    tail_in_step;
  logic [SOURCES-1:0]    queue_left;
  logic                  jump_seen;
  logic                  jump_mark;
  logic                  left_end;
  logic [SOURCES-1:0]    fresh_pending;
  logic [SOURCES-1:0]    failure_pending;
  logic [SOURCES-1:0]    resume_wait;
  logic [SOURCES-1:0]    epoch_pending;
  logic [SOURCES-1:0]    head_hidden;
  logic [SOURCES-1:0]    old_queued;
  logic                  fresh_end;
  logic                  rejoin_taken;
  logic [SOURCE_BITS-1:0] owed_source;
  logic                   settle_valid;
  logic [SOURCE_BITS-1:0] settle_source;
  logic                   settled_valid;
  logic [SOURCE_BITS-1:0] settled_source;

  // Update values shared by all sources, driven further down
  logic                   enqueue;
  logic [SOURCE_BITS-1:0] enqueue_source;
  logic                   enqueue_as_head;
  logic [ADDR_BITS-1:0]   enqueue_address;
  logic [ROUND_BITS-1:0]  enqueue_round;
  logic [DEPTH_BITS-1:0]  enqueue_depth;
  logic                   remove;
  logic [SOURCE_BITS-1:0] remove_source;
  logic                   remove_last;
  logic [ADDR_BITS-1:0]   next_address;
  logic [ROUND_BITS-1:0]  next_round;
  logic [DEPTH_BITS-1:0]  remove_depth;
  logic [ROUND_BITS-1:0]  advance_expected;
  logic [ROUND_BITS-1:0]  sync_expected;

  // A slice before the new plane has passed the new round already
  assign advance_expected = advance_round + ROUND_BITS'(plane < advance_plane);
  assign sync_expected    = sync_position_round + ROUND_BITS'(plane < sync_position_plane);

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    source_state u_source_state (
      .clk                  (clk_core),
      .reset_n              (reset_n),
      .scan_en              (scan_en),
      .enqueue              (enqueue & (enqueue_source == SOURCE_BITS'(s))),
      .enqueue_as_head      (enqueue_as_head),
      .cell_address         (enqueue_address),
      .cell_round           (enqueue_round),
      .enqueue_depth        (enqueue_depth),
      .remove               (remove & (remove_source == SOURCE_BITS'(s))),
      .remove_last          (remove_last),
      .next_address         (next_address),
      .next_round           (next_round),
      .remove_depth         (remove_depth),
      .advance              (advance_valid & (advance_source == SOURCE_BITS'(s))),
      .advance_expected     (advance_expected),
      .synchronize          (sync_pending & (sync_target == SOURCE_BITS'(s))),
      .synchronize_set      (sync_to_set),
      .synchronize_expected (sync_expected),
      .late_unserved        (late_unserved[s]),
      .head_exact           ((failure_pending[s] & !old_queued[s]) | resume_wait[s]),
      .tail_in_step         (tail_in_step[s]),
      .jump_seen            (write_cycle & jump_seen & (staged_source == SOURCE_BITS'(s))),
      .left_end             (left_end & (remove_source == SOURCE_BITS'(s))),
      .leave                (settled_valid & (settled_source == SOURCE_BITS'(s)) & head_far_ahead[s]),
      .step_seen            (write_cycle & staged_in_step & (staged_source == SOURCE_BITS'(s))),
      .settled              (settled_valid & (settled_source == SOURCE_BITS'(s))),
      .head_address         (head_address[s]),
      .tail_address         (tail_address[s]),
      .head_round           (head_round[s]),
      .tail_round           (tail_round[s]),
      .depth                (depth[s]),
      .queue_valid          (queue_valid[s]),
      .in_sync              (in_sync[s]),
      .expected_round       (expected_round[s]),
      .old_sequence         (old_sequence[s]),
      .head_ready           (head_ready[s]),
      .head_hidden          (head_hidden[s]),
      .purge_candidate      (purge_candidate[s]),
      .head_far_behind      (head_far_behind[s]),
      .head_far_ahead       (head_far_ahead[s]),
      .queue_left           (queue_left[s])
    );
  end

  // Hold after a synchronization, in ticks of 32 cycles
  // For 65 to 96 cycles after a synchronization sets a source, a cell that
  // finds the source's queue empty and lies ahead of the expected round is
  // dropped. It can be a cell sent before a backward round jump and delayed
  // on this plane, which must not be kept ahead of the new position.
  logic [4:0] hold_ticks;
  logic [1:0] hold_count [SOURCES];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      hold_ticks <= '0;
    end else begin
      hold_ticks <= hold_ticks + 1'b1;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : gen_sync_hold
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        hold_count[s] <= '0;
      end else if (sync_pending && sync_to_set && sync_target == SOURCE_BITS'(s)) begin
        hold_count[s] <= 2'd3;
      end else if ((&hold_ticks) && hold_count[s] != '0) begin
        hold_count[s] <= hold_count[s] - 1'b1;
      end
    end

    assign sync_held[s] = (hold_count[s] != '0);
  end

  // ==========================================================================
  // Source selection
  // ==========================================================================

  // One selector serves the enqueue in the write cycle, and the read request
  // or the purge in every other cycle. Its select is registered one cycle
  // ahead, from the pins and the staging and purge registers' next values, so
  // that no decode sits between the state and the classification.
  logic [SOURCE_BITS-1:0] purge_source_next;
  logic [SOURCE_BITS-1:0] staged_source_next;
  logic [SOURCE_BITS-1:0] select_next;
  logic [SOURCE_BITS-1:0] select_source;
  logic [SOURCES-1:0]     select_onehot;

  assign staged_source_next = cell_complete ? cell_data[SOURCE_LSB +: SOURCE_BITS] : staged_source;

  always_comb begin
    if (write_next)
      select_next = staged_source_next;
    else if (req_valid)
      select_next = req_source;
    else
      select_next = purge_source_next;
  end

  // The one-hot select decodes each candidate on its own and picks among
  // them last, so that the phase match from the pins drives only the final
  // mux ahead of the register.
  logic [SOURCES-1:0] staged_onehot_next;
  logic [SOURCES-1:0] request_onehot_next;
  logic [SOURCES-1:0] purge_onehot_next;
  logic [SOURCES-1:0] select_onehot_next;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      staged_onehot_next[s]  = staged_source_next == SOURCE_BITS'(s);
      request_onehot_next[s] = req_source == SOURCE_BITS'(s);
      purge_onehot_next[s]   = purge_source_next == SOURCE_BITS'(s);
    end
  end

  always_comb begin
    if (write_next)
      select_onehot_next = staged_onehot_next;
    else if (req_valid)
      select_onehot_next = request_onehot_next;
    else
      select_onehot_next = purge_onehot_next;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      select_source <= '0;
      select_onehot <= '0;
    end else begin
      select_source <= select_next;
      select_onehot <= select_onehot_next;
    end
  end

  logic [ADDR_BITS-1:0]  selected_head;
  logic [ADDR_BITS-1:0]  selected_tail;
  logic [ROUND_BITS-1:0] selected_head_round;
  logic [ROUND_BITS-1:0] selected_tail_round;
  logic [DEPTH_BITS-1:0] selected_depth;
  logic                  selected_valid;
  logic                  selected_in_sync;
  logic [ROUND_BITS-1:0] selected_expected;
  logic                  selected_held;
  logic                  selected_old_sequence;
  logic                  selected_tail_in_step;
  logic                  selected_left;
  logic                  selected_kept;
  logic                  selected_fresh;
  logic                  selected_old;
  logic                  selected_epoch;

  always_comb begin
    selected_head       = '0;
    selected_tail       = '0;
    selected_head_round = '0;
    selected_tail_round = '0;
    selected_depth      = '0;
    selected_valid      = 1'b0;
    selected_in_sync    = 1'b0;
    selected_expected   = '0;
    selected_held       = 1'b0;
    selected_old_sequence = 1'b0;
    selected_tail_in_step = 1'b0;
    selected_left       = 1'b0;
    selected_kept       = 1'b0;
    selected_fresh      = 1'b0;
    selected_old        = 1'b0;
    selected_epoch      = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      selected_head       |= head_address[s] & {ADDR_BITS{select_onehot[s]}};
      selected_tail       |= tail_address[s] & {ADDR_BITS{select_onehot[s]}};
      selected_head_round |= head_round[s] & {ROUND_BITS{select_onehot[s]}};
      selected_tail_round |= tail_round[s] & {ROUND_BITS{select_onehot[s]}};
      selected_depth      |= depth[s] & {DEPTH_BITS{select_onehot[s]}};
      selected_valid      |= queue_valid[s] & select_onehot[s];
      selected_in_sync    |= in_sync[s] & select_onehot[s];
      selected_expected   |= expected_round[s] & {ROUND_BITS{select_onehot[s]}};
      selected_held       |= sync_held[s] & select_onehot[s];
      selected_old_sequence |= old_sequence[s] & ~settling[s] & select_onehot[s];
      selected_tail_in_step |= tail_in_step[s] & select_onehot[s];
      selected_left       |= queue_left[s] & select_onehot[s];
      selected_kept       |= head_kept[s] & select_onehot[s];
      selected_fresh      |= fresh_pending[s] & select_onehot[s];
      selected_old        |= old_queued[s] & select_onehot[s];
      selected_epoch      |= epoch_pending[s] & select_onehot[s];
    end
  end

  // ==========================================================================
  // Dequeue and purge
  // ==========================================================================

  logic                  purge_read;
  logic                  purge_remove;
  logic                  link_read;
  logic                  enqueue_same_source;
  logic [ROUND_BITS-1:0] selected_distance;

  assign link_read           = request_valid | purge_read;
  assign selected_distance   = selected_head_round - selected_expected;
  assign enqueue_same_source = enqueue & (enqueue_source == select_source);

  // Snapshot of the source whose head is read, taken at the read edge. An
  // enqueue of the same source can update it at that edge, so it is folded in.
  logic                  answer_pending;
  logic                  answer_hit;
  logic                  purge_late;
  logic [SOURCES-1:0]    left_behind;
  logic [ADDR_BITS-1:0]  snapshot_head;
  logic [ADDR_BITS-1:0]  snapshot_tail;
  logic [ROUND_BITS-1:0] snapshot_tail_round;
  logic [DEPTH_BITS-1:0] snapshot_depth;
  logic                  snapshot_in_sync;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      answer_pending      <= 1'b0;
      answer_hit          <= 1'b0;
      purge_late          <= 1'b0;
      remove_source       <= '0;
      snapshot_head       <= '0;
      snapshot_tail       <= '0;
      snapshot_tail_round <= '0;
      snapshot_depth      <= '0;
      snapshot_in_sync    <= 1'b0;
    end else begin
      answer_pending <= request_valid;
      answer_hit     <= request_valid & selected_valid & (selected_head_round == request_round);
      purge_late     <= (selected_distance >= LATE_START) & !selected_left & !(|(left_behind & select_onehot));
      if (link_read) begin
        remove_source       <= select_source;
        snapshot_head       <= selected_head;
        snapshot_tail       <= enqueue_same_source ? enqueue_address : selected_tail;
        snapshot_tail_round <= enqueue_same_source ? enqueue_round : selected_tail_round;
        snapshot_depth      <= enqueue_same_source ? enqueue_depth : selected_depth;
        snapshot_in_sync    <= selected_in_sync;
      end
    end
  end

  purge_control u_purge_control (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .candidates        (purge_candidate & ~head_kept),
    .head_behind       (selected_distance[ROUND_BITS-1] | selected_left),
    .link_ram_free     (!write_cycle & !request_valid),
    .request_valid     (request_valid),
    .request_source    (request_source),
    .dequeue_pending   (answer_pending),
    .dequeue_source    (remove_source),
    .advance_valid     (advance_valid),
    .advance_source    (advance_source),
    .sync_valid        (sync_pending),
    .sync_source       (sync_target),
    .purge_source_next (purge_source_next),
    .purge_read        (purge_read),
    .purge_remove      (purge_remove)
  );

  logic                 dequeue;
  logic [LINK_BITS-1:0] link_read_data;

  assign dequeue      = answer_pending & answer_hit;
  assign remove       = dequeue | purge_remove;
  assign remove_last  = snapshot_depth == DEPTH_BITS'(1);
  assign remove_depth = snapshot_depth - DEPTH_BITS'(1);
  assign next_address = link_read_data[16 +: ADDR_BITS];
  assign next_round   = link_read_data[6 +: ROUND_BITS];
  assign left_end     = remove & !remove_last & link_read_data[24];
  assign fresh_end    = remove & !remove_last & link_read_data[25];

  // ==========================================================================
  // Enqueue
  // ==========================================================================

  // The cell is classified in the write cycle, and the SRAMs and the event
  // register take it at the write edge. The queue, the free map and the
  // record take it one edge later, where no dequeue or purge can land. This
  // keeps the classification off the paths into the 64 sources.
  logic                   free_available;
  logic [ADDR_BITS-1:0]   free_lowest;
  logic                   same_source_remove;
  logic                   drained_now;
  logic                   store;
  logic                   store_as_head;
  logic                   occupied;
  logic                   enqueue_dropped;
  logic                   event_valid;
  logic [1:0]             event_kind;

  assign same_source_remove = remove & (remove_source == staged_source);
  assign drained_now        = same_source_remove & remove_last;

  enqueue_classify u_enqueue_classify (
    .staged_valid   (staged_valid),
    .cell_source    (staged_source),
    .cell_round     (staged_round),
    .queue_valid    (selected_valid),
    .in_sync        (selected_in_sync),
    .expected_round (selected_expected),
    .tail_round     (selected_tail_round),
    .drained_now    (drained_now),
    .sync_held      (selected_held),
    .old_sequence   (selected_old_sequence),
    .tail_in_step   (selected_tail_in_step),
    .queue_left     (selected_left),
    .free_available (free_available),
    .store          (store),
    .store_as_head  (store_as_head),
    .occupied       (occupied),
    .dropped        (enqueue_dropped),
    .jump_seen      (jump_seen),
    .jump_mark      (jump_mark),
    .in_step        (staged_in_step),
    .event_valid    (event_valid),
    .event_kind     (event_kind)
  );

  // Last cell stored in step, without an event of its own. Only such a tail
  // round can show a backward jump, because a cell stored outside the window
  // may lie anywhere.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      tail_in_step <= '0;
    end else if (write_cycle && store) begin
      tail_in_step <= (tail_in_step & ~select_onehot) | (select_onehot & {SOURCES{!event_valid}});
    end
  end

  logic [ADDR_BITS-1:0]  head_after;
  logic [ROUND_BITS-1:0] head_round_after;
  logic [ADDR_BITS-1:0]  enqueue_head;
  logic [ROUND_BITS-1:0] enqueue_head_round;
  logic                  enqueue_in_sync;
  logic                  enqueue_drop;

  // Head of the cell's queue once the edge has passed, for the record
  always_comb begin
    if (store_as_head) begin
      head_after       = free_lowest;
      head_round_after = staged_round;
    end else if (same_source_remove) begin
      head_after       = next_address;
      head_round_after = next_round;
    end else begin
      head_after       = selected_head;
      head_round_after = selected_head_round;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      enqueue            <= 1'b0;
      enqueue_source     <= '0;
      enqueue_as_head    <= 1'b0;
      enqueue_address    <= '0;
      enqueue_round      <= '0;
      enqueue_depth      <= '0;
      enqueue_head       <= '0;
      enqueue_head_round <= '0;
      enqueue_in_sync    <= 1'b0;
      enqueue_drop       <= 1'b0;
    end else begin
      enqueue      <= write_cycle & store;
      enqueue_drop <= write_cycle & enqueue_dropped;
      if (write_cycle) begin
        enqueue_source     <= staged_source;
        enqueue_as_head    <= store_as_head;
        enqueue_address    <= free_lowest;
        enqueue_round      <= staged_round;
        enqueue_depth      <= selected_depth + DEPTH_BITS'(1) - DEPTH_BITS'(same_source_remove);
        enqueue_head       <= head_after;
        enqueue_head_round <= head_round_after;
        enqueue_in_sync    <= selected_in_sync;
      end
    end
  end

  free_map u_free_map (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .allocate           (enqueue),
    .allocate_address   (enqueue_address),
    .deallocate         (remove),
    .deallocate_address (snapshot_head),
    .available          (free_available),
    .lowest             (free_lowest)
  );

  // ==========================================================================
  // Cell buffer and link RAM
  // ==========================================================================

  // The cell goes into the lowest free address whether or not it is kept,
  // because an unused address stays free.
  logic                 cell_write;
  logic                 cell_enable;
  logic [ADDR_BITS-1:0] cell_address;
  logic [CELL_BITS-1:0] cell_read_data;

  assign cell_write   = write_cycle & staged_valid & free_available;
  assign cell_enable  = cell_write | request_valid;
  assign cell_address = write_cycle ? free_lowest : selected_head;

  cell_buffer_ram u_cell_buffer_0 (
    .clk        (clk_core),
    .enable     (cell_enable),
    .write      (cell_write),
    .address    (cell_address),
    .write_data (staged_cell[0*RAM_BITS +: RAM_BITS]),
    .read_data  (cell_read_data[0*RAM_BITS +: RAM_BITS])
  );

  cell_buffer_ram u_cell_buffer_1 (
    .clk        (clk_core),
    .enable     (cell_enable),
    .write      (cell_write),
    .address    (cell_address),
    .write_data (staged_cell[1*RAM_BITS +: RAM_BITS]),
    .read_data  (cell_read_data[1*RAM_BITS +: RAM_BITS])
  );

  cell_buffer_ram u_cell_buffer_2 (
    .clk        (clk_core),
    .enable     (cell_enable),
    .write      (cell_write),
    .address    (cell_address),
    .write_data (staged_cell[2*RAM_BITS +: RAM_BITS]),
    .read_data  (cell_read_data[2*RAM_BITS +: RAM_BITS])
  );

  cell_buffer_ram u_cell_buffer_3 (
    .clk        (clk_core),
    .enable     (cell_enable),
    .write      (cell_write),
    .address    (cell_address),
    .write_data (staged_cell[3*RAM_BITS +: RAM_BITS]),
    .read_data  (cell_read_data[3*RAM_BITS +: RAM_BITS])
  );

  // The tail's link word is written whenever the queue stays occupied. If the
  // cell is then dropped, the word is rewritten before it is ever read,
  // because a tail's link word is read only after a later cell is linked.
  logic                 link_write;
  logic [ADDR_BITS-1:0] link_address;
  logic [LINK_BITS-1:0] link_write_data;

  assign link_write      = cell_write & occupied;
  assign link_address    = write_cycle ? selected_tail : selected_head;
  assign link_write_data = {6'd0, fresh_link, jump_mark, free_lowest, staged_round, staged_source};

  link_ram u_link_ram (
    .clk        (clk_core),
    .enable     (link_write | link_read),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  // ==========================================================================
  // Read port
  // ==========================================================================

  read_port u_read_port (
    .clk      (clk_core),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .answer   (answer_pending),
    .hit      (answer_hit),
    .cell_in  (cell_read_data),
    .rd_valid (rd_valid),
    .rd_gap   (rd_gap),
    .rd_data  (rd_data)
  );

  // ==========================================================================
  // Events and drops
  // ==========================================================================

  // A write cycle without an outcome to report names instead the lowest
  // unsynchronized source with a queued cell, so that the merge can take the
  // source back. Such a head cannot move until the source is synchronized, so
  // the cycle that this search lags costs nothing. A queue left by a round
  // jump is not named, because its cells predate the source's position. A
  // kept head is named as well, so that the merge lands on the oldest cell
  // after the jump rather than on the last one to arrive.
  logic [2**SOURCE_BITS-1:0] unsynchronized_queued;
  logic                      unsynchronized_found;
  logic [SOURCE_BITS-1:0]    unsynchronized_first;
  logic                      resync_report;
  logic [SOURCE_BITS-1:0]    resync_source;

  always_comb begin
    unsynchronized_queued = '0;
    for (int s = 0; s < SOURCES; s++)
      unsynchronized_queued[s] = (queue_valid[s] & !in_sync[s] & !queue_left[s]) | head_kept[s];
  end

  find_first #(.WIDTH(2 ** SOURCE_BITS)) u_unsynchronized_first (
    .bits  (unsynchronized_queued),
    .found (unsynchronized_found),
    .index (unsynchronized_first)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      resync_report <= 1'b0;
      resync_source <= '0;
    end else begin
      resync_report <= unsynchronized_found;
      resync_source <= unsynchronized_first;
    end
  end

  // Heads left behind by a synchronization
  // The head of a source is checked two edges after a synchronization that
  // sets it, once the purge-candidate bit has followed the new expected
  // round. A head behind the new position is left behind: it and the cells
  // after it up to the new position are purged silently. The bit clears
  // when the source shows a ready head or its queue empties, so a cell that
  // the merge passes later is still reported. A head 65 to 319 rounds ahead
  // of the new position was sent before a backward round jump, and its
  // queue is left.

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      settle_valid   <= 1'b0;
      settle_source  <= '0;
      settled_valid  <= 1'b0;
      settled_source <= '0;
    end else begin
      settle_valid   <= sync_pending & sync_to_set;
      settle_source  <= sync_target;
      settled_valid  <= settle_valid;
      settled_source <= settle_source;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      left_behind <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (settled_valid && settled_source == SOURCE_BITS'(s))
          left_behind[s] <= purge_candidate[s];
        else if (head_ready[s] || (remove && remove_last && remove_source == SOURCE_BITS'(s)))
          left_behind[s] <= 1'b0;
      end
    end
  end

  // Heads kept after a backward jump
  // Inside the synchronization hold a head 65 to 511 rounds behind the
  // expected round is kept rather than purged, unless a synchronization left
  // it behind. It was sent after a backward round jump, and the merge takes
  // its request once the source has drained. Nothing is kept from the
  // broadcast until the left-behind bit has been loaded, because the bits
  // that decide it lag the new expected round.
  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      settling[s] = (sync_pending && sync_target == SOURCE_BITS'(s))
                    || (settle_valid && settle_source == SOURCE_BITS'(s))
                    || (settled_valid && settled_source == SOURCE_BITS'(s));
  end

  // While the plane has carried only the sequence from before a forward
  // round jump, such a head belongs to it and is not kept.
  assign head_kept = head_far_behind & sync_held & ~left_behind & ~settling & ~old_sequence;

  // First store after a failure, reset or failover
  // Each source holds a bit that is set by the core reset and while the link
  // is failed. The first cell of the source that then becomes the head of an
  // empty queue is reported as a rejoin with its round: the source stores
  // cells on this plane again from that round on. The report is loaded at
  // the store's own write edge, so the merge serves it before it can see the
  // new head. A store with an event of its own owes the report instead.
  //
  // Cells queued when the link failed were stored before the failure. The
  // first cell stored behind them is marked in the link word, and the removal
  // that reads the mark owes the report, with the round of the new head, so
  // the merge first delivers the older cells.
  //
  // Until the report, heads stored after the failure are shown only at the
  // expected round, and so is a reported head ahead of it until it is
  // removed. A rejoining plane is then skipped in the rounds that the source
  // left out rather than read as gaps. Heads stored before the failure are
  // shown as usual.
  //
  // The merge's failover broadcast sets a second bit for every source. The
  // next cell of the source stored after it is reported with its round and
  // the proof bit, because it was sent after the source stopped using the
  // failed plane. Only such a report may serve the merge as a failover
  // proof. An owed report can name a cell stored before the broadcast, and a
  // store with an event of its own leaves the bit set for the next store. A
  // first store carries the proof bit on its rejoin report. Any other store
  // is reported as a proof alone, which tells nothing of the head.
  logic rejoin_store;
  logic epoch_store;
  logic report_store;
  logic rejoin_loaded;
  logic rejoin_displaced;
  logic store_ahead;
  logic failover_mark;
  logic late_first;

  assign rejoin_store     = store & store_as_head & selected_fresh & !link_failed;
  assign fresh_link       = store & !store_as_head & selected_fresh & selected_old & !link_failed;
  assign epoch_store      = store & selected_epoch & !selected_fresh;
  assign report_store     = (rejoin_store | epoch_store) & !event_valid & !late_first;
  assign rejoin_loaded    = rejoin_store & !event_valid & !late_first;
  assign rejoin_displaced = rejoin_store & !event_valid & late_first;
  assign store_ahead      = staged_round != selected_expected;
  assign failover_mark    = sync_pending & !sync_to_set & (sync_target == '1);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      fresh_pending   <= '1;
      failure_pending <= '0;
    end else if (link_failed) begin
      fresh_pending   <= '1;
      failure_pending <= '1;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (write_cycle && select_onehot[s] && (rejoin_loaded || fresh_link))
          fresh_pending[s] <= 1'b0;
        else if (rejoin_taken && owed_source == SOURCE_BITS'(s))
          fresh_pending[s] <= 1'b0;

        if ((write_cycle && rejoin_loaded && select_onehot[s])
            || (rejoin_taken && owed_source == SOURCE_BITS'(s)))
          failure_pending[s] <= 1'b0;
      end
    end
  end

  // Queues that hold cells stored before the link failed
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      old_queued <= '0;
    end else if (link_failed) begin
      for (int s = 0; s < SOURCES; s++)
        old_queued[s] <= queue_valid[s];
    end else begin
      for (int s = 0; s < SOURCES; s++)
        if (!queue_valid[s] || (remove && remove_source == SOURCE_BITS'(s) && (remove_last || fresh_end)))
          old_queued[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n || link_failed) begin
      resume_wait <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if ((write_cycle && rejoin_loaded && store_ahead && select_onehot[s])
            || (rejoin_taken && owed_source == SOURCE_BITS'(s) && head_hidden[s]))
          resume_wait[s] <= 1'b1;
        else if ((remove && remove_source == SOURCE_BITS'(s)) || (sync_pending && sync_target == SOURCE_BITS'(s)))
          resume_wait[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      epoch_pending <= '0;
    end else if (failover_mark) begin
      epoch_pending <= '1;
    end else if (write_cycle && report_store) begin
      epoch_pending <= epoch_pending & ~select_onehot;
    end
  end

  // Owed reports
  // A head can be stored just before the advance that passes its plane
  // reaches the slice, after the merge has skipped the plane. The head then
  // falls behind the expected round and is purged, and it is reported as a
  // late drop so that the merge flags the loss and clears a rejoin mark.
  // Late purges wait in a bit each for the next write cycle, where the
  // lowest one goes ahead of the cycle's own outcome. The source's heads are
  // hidden until the merge has served the drop, so the wait must stay short
  // however busy the plane is. A late arrival displaced by it is owed in
  // turn, a displaced first-store report is owed as a rejoin report, and a
  // displaced request is made again by the search below or by the source's
  // next cell.
  //
  // A first store with an event of its own owes the rejoin report, and so
  // does the removal that reaches a cell marked as the first stored after a
  // failure. Owed rejoin reports wait for a write cycle without an outcome
  // of its own and without a late drop owed. The owed report carries the
  // head's round at the time it is loaded, and the merge skips the plane
  // until that round if it lies ahead.
  logic [SOURCES-1:0]        late_owed;
  logic [SOURCES-1:0]        store_owed;
  logic [SOURCES-1:0]        rejoin_owed;
  logic                      owed_found;
  logic [SOURCE_BITS-1:0]    owed_first;
  logic                      owed_report;
  logic                      owed_late;
  logic [ROUND_BITS-1:0]     search_round;
  logic                      owed_taken;
  logic                      late_displaced;

  assign rejoin_owed    = store_owed & {SOURCES{!link_failed}};
  assign late_first     = owed_report & owed_late;
  assign owed_taken     = write_cycle & owed_report & (late_first | (!event_valid & !report_store));
  assign rejoin_taken   = owed_taken & !owed_late;
  assign late_displaced = write_cycle & late_first & event_valid & (event_kind == EVENT_LATE);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      late_owed  <= '0;
      store_owed <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if ((purge_remove && purge_late && remove_source == SOURCE_BITS'(s))
            || (late_displaced && select_onehot[s]))
          late_owed[s] <= 1'b1;
        else if (owed_taken && owed_late && owed_source == SOURCE_BITS'(s))
          late_owed[s] <= 1'b0;

        if (link_failed || (rejoin_taken && owed_source == SOURCE_BITS'(s)))
          store_owed[s] <= 1'b0;
        else if ((write_cycle && select_onehot[s]
                  && ((store && event_valid && selected_fresh && !selected_old) || rejoin_displaced))
                 || (fresh_end && remove_source == SOURCE_BITS'(s)))
          store_owed[s] <= 1'b1;
      end
    end
  end

  find_first #(.WIDTH(2 ** SOURCE_BITS)) u_owed_first (
    .bits  ((2 ** SOURCE_BITS)'((|late_owed) ? late_owed : rejoin_owed)),
    .found (owed_found),
    .index (owed_first)
  );

  // One head-round select serves both searches, the owed report first
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      owed_report <= 1'b0;
      owed_late   <= 1'b0;
      owed_source <= '0;
      search_round <= '0;
    end else begin
      owed_report <= owed_found;
      owed_late   <= |late_owed;
      owed_source <= owed_first;
      search_round <= head_round[owed_found ? owed_first : unsynchronized_first];
    end
  end

  logic                   report_valid;
  logic [1:0]             report_kind;
  logic [SOURCE_BITS-1:0] report_source;
  logic [ROUND_BITS-1:0]  report_round;
  logic                   report_proof;

  always_comb begin
    if (late_first) begin
      report_kind   = EVENT_LATE;
      report_source = owed_source;
      report_round  = search_round;
    end else if (event_valid) begin
      report_kind   = event_kind;
      report_source = staged_source;
      // A cell stored behind a kept head names the head
      report_round  = (store & selected_kept) ? selected_head_round : staged_round;
    end else if (report_store) begin
      report_kind   = rejoin_store ? EVENT_REJOIN : EVENT_PROOF;
      report_source = staged_source;
      report_round  = staged_round;
    end else if (owed_report) begin
      report_kind   = owed_late ? EVENT_LATE : EVENT_REJOIN;
      report_source = owed_source;
      report_round  = search_round;
    end else begin
      report_kind   = EVENT_SYNC_STORED;
      report_source = resync_source;
      report_round  = search_round;
    end
  end

  assign report_valid = event_valid | report_store | owed_report | resync_report;
  assign report_proof = report_store & selected_epoch;

  // Late drops not yet served
  // A source shows no ready head while a late drop of it is owed or stands
  // in the event register. The merge acts on the event at the third edge
  // after the load, and the register holds it for eight, so the drop clears
  // a rejoin mark before the merge can read the next head on this plane,
  // whose delivery would clear the mark without a flag.
  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      late_unserved[s] = late_owed[s] | (evt_valid & (evt_kind == EVENT_LATE) & (evt_source == SOURCE_BITS'(s)));
  end

  event_reporter u_event_reporter (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .write_cycle  (write_cycle),
    .event_valid  (report_valid),
    .event_kind   (report_kind),
    .event_source (report_source),
    .event_round  (report_round),
    .event_proof  (report_proof),
    .receive_drop (cell_complete & !cell_good),
    .enqueue_drop (enqueue_drop),
    .purge_drop   (purge_remove),
    .evt_valid    (evt_valid),
    .evt_kind     (evt_kind),
    .evt_source   (evt_source),
    .evt_round    (evt_round),
    .evt_proof    (evt_proof),
    .drop         (drop)
  );

  // ==========================================================================
  // Descriptor records
  // ==========================================================================

  logic [RECORD_BITS-1:0] enqueue_record;
  logic [RECORD_BITS-1:0] remove_record;
  logic                   descriptor_write;
  logic [SOURCE_BITS-1:0] descriptor_write_address;
  logic [63:0]            descriptor_write_data;
  logic [63:0]            descriptor_read_data;

  assign enqueue_record = {enqueue_head, enqueue_address, enqueue_depth, enqueue_head_round,
                           enqueue_round, 1'b1, enqueue_in_sync};
  assign remove_record  = {next_address, snapshot_tail, remove_depth, next_round,
                           snapshot_tail_round, !remove_last, snapshot_in_sync};

  descriptor_access u_descriptor_access (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .enqueue        (enqueue),
    .enqueue_source (enqueue_source),
    .enqueue_record (enqueue_record),
    .remove         (remove),
    .remove_source  (remove_source),
    .remove_record  (remove_record),
    .write          (descriptor_write),
    .write_address  (descriptor_write_address),
    .write_data     (descriptor_write_data),
    .desc_word      (desc_addr[0]),
    .read_data      (descriptor_read_data),
    .desc_data      (desc_data)
  );

  descriptor_ram u_descriptor_ram (
    .clk           (clk_core),
    .write         (descriptor_write),
    .write_address (descriptor_write_address),
    .write_data    (descriptor_write_data),
    .read_address  (desc_addr[6:1]),
    .read_data     (descriptor_read_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Assertions are armed by the first reset, because the reset
  // synchronizer's plain flip-flops can read deasserted for the first
  // edges after power-up, before any state is defined.
  logic check_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      check_armed <= 1'b1;
  end

  write_phase_predicted: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !check_armed)
    (phase == $past(phase) + 1'b1) |-> (write_next == (phase == plane_id)));

  no_read_in_write_cycle: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !check_armed)
    !(write_cycle && request_valid));

  selector_follows_its_user: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !check_armed)
    write_cycle ? select_source == staged_source
                : (!request_valid || select_source == request_source));

  one_request_per_source_in_flight: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !check_armed)
    !(request_valid && answer_pending && request_source == remove_source));

  one_removal_an_edge: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !check_armed)
    !(dequeue && purge_remove));

  no_removal_at_enqueue_update: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !check_armed)
    !(enqueue && remove));

  link_word_names_source: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !check_armed)
    !remove || remove_last
    || (link_read_data[SOURCE_BITS-1:0] == remove_source && link_read_data[LINK_BITS-1:26] == '0));

endmodule
