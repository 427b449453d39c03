// ============================================================================
// resequencer_model.sv  Reference model and output checker
// ============================================================================

package resequencer_model;

  import resequencer_pkg::*;
  import resequencer_cell_pkg::*;

  // ==========================================================================
  // Margins, in clk_core cycles
  // ==========================================================================

  // Cells whose first beat falls this close to a core reset edge may be lost
  localparam longint EDGE_MARGIN     = 16;
  // From the reset pin falling to out_valid held low
  localparam longint RESET_EFFECT    = 6;
  // From the reset pin rising to the earliest possible output
  localparam longint RELEASE_QUIET   = 4;
  // Cells sent after a reset that a synchronization may pass over
  localparam int     SYNC_LOSS_LIMIT = 2 * PLANES;
  // From a first beat to a head-ready bit that the merge is sure to see
  localparam longint READY_LATENCY   = 32;
  // Cells of a rejoining plane sent this soon after the source's first one
  // there may be passed before they arrive
  localparam longint REJOIN_WINDOW   = 64;
  // Cells passed over before they arrive are dropped as late, and this many
  // late drops before the next pick unsynchronize the source
  localparam int     LATE_LIMIT      = 4;
  // Largest skew between planes, from the sources' assumptions
  localparam longint SKEW_LIMIT      = 56;
  // Around the estimated plane failure
  localparam longint FAIL_MARGIN     = 8;
  // Failover timer beyond PLANE_TIMEOUT
  localparam longint FAILOVER_EXTRA  = 64;
  // Stripe position of a proof point not yet seen
  localparam longint NO_POSITION     = 64'h7FFF_FFFF_FFFF_FFFF;
  // Stripe positions before the round count wraps
  localparam longint POSITION_SPAN   = longint'(1 << ROUND_BITS) * PLANES;

  // The cell queues are sized by the 6-bit source field, not by SOURCES,
  // because in Verilator a queue held in an array whose size is not a power
  // of two is written through an empty temporary and keeps only its newest
  // record.
  localparam int SOURCE_SLOTS = 1 << SOURCE_BITS;

  typedef struct {
    int     seq;
    int     plane;
    int     round;
    int     fate;
    longint t_tx;
    bit     lossy;
    bit     deferred;
    bit     silent;
  } record_t;

  class delivery_model;

    // ========================================================================
    // State
    // ========================================================================

    cell_codec codec;
    longint    now;
    int        errors;
    int        trace_source;

    record_t   pending           [SOURCE_SLOTS][$];
    int        next_seq          [SOURCES];
    bit        sync_pending      [SOURCES];
    bit        resync_owed       [SOURCES];
    bit        owed_flag         [SOURCES];
    longint    owed_due          [SOURCES];
    int        spare_flags       [SOURCES];
    longint    late_until        [SOURCES];
    longint    last_out_time     [SOURCES];
    int        last_out_position [SOURCES];
    int        flags             [SOURCES];
    int        delivered         [SOURCES];
    bit        lossy_open        [SOURCES];
    longint    lossy_from        [SOURCES];
    longint    lossy_close_after [SOURCES];
    bit        mark_gone         [SOURCES][PLANES];
    bit        mark_maybe_gone   [SOURCES][PLANES];
    longint    proof_surely      [SOURCES][PLANES];
    longint    proof_perhaps     [SOURCES][PLANES];
    longint    proof_first       [SOURCES][PLANES][PLANES];
    longint    proof_since       [SOURCES][PLANES];
    bit        proof_stale       [SOURCES][PLANES];
    int        proof_follow      [SOURCES][PLANES];
    longint    proof_passed      [SOURCES][PLANES];
    longint    proof_reached     [SOURCES][PLANES];
    bit        rejoin_open       [SOURCES][PLANES];
    longint    rejoin_start      [SOURCES][PLANES];
    bit        flag_owed_plane   [SOURCES][PLANES];
    longint    fail_time         [PLANES];
    longint    failover_end      [PLANES];
    longint    recover_time      [PLANES];

    bit        in_reset;
    longint    reset_assert;
    longint    reset_release;
    int        delivered_total;
    int        flags_total;
    int        unflagged_losses;

    function new(input cell_codec run_codec);
      codec            = run_codec;
      now              = 0;
      errors           = 0;
      trace_source     = -1;
      in_reset         = 1'b0;
      reset_assert     = -1;
      reset_release    = -1;
      delivered_total  = 0;
      flags_total      = 0;
      unflagged_losses = 0;
      for (int s = 0; s < SOURCES; s++) begin
        next_seq[s]          = 0;
        sync_pending[s]      = 1'b1;
        resync_owed[s]       = 1'b0;
        owed_flag[s]         = 1'b0;
        owed_due[s]          = -1;
        spare_flags[s]       = 0;
        late_until[s]        = -1;
        last_out_time[s]     = -100;
        last_out_position[s] = -1;
        flags[s]             = 0;
        delivered[s]         = 0;
        lossy_open[s]        = 1'b0;
        lossy_from[s]        = 0;
        lossy_close_after[s] = -1;
        for (int q = 0; q < PLANES; q++) begin
          mark_gone[s][q]       = 1'b0;
          mark_maybe_gone[s][q] = 1'b0;
          proof_reset(s, q);
          rejoin_open[s][q]     = 1'b0;
          rejoin_start[s][q]    = -1;
          flag_owed_plane[s][q] = 1'b0;
        end
      end
      for (int q = 0; q < PLANES; q++) begin
        fail_time[q]    = -1;
        failover_end[q] = -1;
        recover_time[q] = -1;
      end
    endfunction

    function void fail(input string text);
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL cycle %0d model: %s", now, text);
    endfunction

    // ========================================================================
    // Events from the stimulus
    // ========================================================================

    function void created(input int s, input int seq, input int plane, input int round, input bit lossy);
      record_t record;
      if (seq != next_seq[s])
        fail($sformatf("source %0d created seq %0d, expected %0d", s, seq, next_seq[s]));
      next_seq[s] = seq + 1;

      // The first cell on a rejoining plane allows one flag with nothing
      // lost. The merge cannot tell a lost first cell from a source that
      // resumes a round later, so a pass of the plane while it rejoined
      // flags the source's next slot there.
      if (rejoin_open[s][plane]) begin
        rejoin_open[s][plane]  = 1'b0;
        rejoin_start[s][plane] = now;
        spare_flags[s]++;
      end
      record.seq       = seq;
      record.plane     = plane;
      record.round     = round;
      record.fate      = FATE_NONE;
      record.t_tx      = -1;
      record.lossy     = lossy;
      record.deferred  = rejoin_start[s][plane] >= 0 && now <= rejoin_start[s][plane] + REJOIN_WINDOW;
      record.silent    = 1'b0;
      pending[s].push_back(record);
      if (s == trace_source)
        $display("trace %0d: source %0d seq %0d plane %0d round %0d created, may be lost %0b, rejoin %0b",
                 now, s, seq, plane, round, lossy, record.deferred);
    endfunction

    // Every cell not yet delivered may be lost, with a flag if it falls after
    // the position at which the source synchronizes again. A plane that the
    // source may have left rejoins after the reset: one still rejoining,
    // failed, or with a failure-loss mark that may stand.
    function void core_reset_asserted();
      bit left [SOURCES][PLANES];
      in_reset     = 1'b1;
      reset_assert = now;
      if (trace_source >= 0)
        $display("trace %0d: core reset asserted", now);
      for (int s = 0; s < SOURCES; s++)
        for (int q = 0; q < PLANES; q++)
          left[s][q] = rejoin_open[s][q]
                       || (rejoin_start[s][q] >= 0 && now <= rejoin_start[s][q] + REJOIN_WINDOW)
                       || (fail_time[q] >= 0 && (!mark_gone[s][q] || recover_time[q] < fail_time[q]));
      for (int s = 0; s < SOURCES; s++) begin
        foreach (pending[s][i])
          pending[s][i].lossy = 1'b1;
        sync_pending[s] = 1'b1;
        resync_owed[s]  = 1'b0;
        owed_flag[s]    = 1'b0;
        spare_flags[s]  = 0;
        late_until[s]   = -1;
        flags[s]        = 0;
        for (int q = 0; q < PLANES; q++) begin
          mark_gone[s][q]       = 1'b0;
          mark_maybe_gone[s][q] = 1'b0;
          proof_reset(s, q);
          rejoin_open[s][q]     = left[s][q];
          rejoin_start[s][q]    = -1;
          flag_owed_plane[s][q] = 1'b0;
        end
      end
      for (int q = 0; q < PLANES; q++) begin
        fail_time[q]    = -1;
        failover_end[q] = -1;
        recover_time[q] = -1;
      end
    endfunction

    function void core_reset_released();
      in_reset      = 1'b0;
      reset_release = now;
      if (trace_source >= 0)
        $display("trace %0d: core reset released", now);
    endfunction

    // 'declared' is the bench's estimate of the cycle in which the design
    // raises link_failed: the last good beat plus PLANE_TIMEOUT. The failure
    // sets the failure-loss mark of every source, and the proof points of
    // the plane are found afresh after its new failover time.
    function void plane_failed(input int q, input longint declared, input int timeout);
      fail_time[q]    = declared;
      failover_end[q] = declared + timeout + FAILOVER_EXTRA;
      for (int s = 0; s < SOURCES; s++) begin
        mark_gone[s][q]       = 1'b0;
        mark_maybe_gone[s][q] = 1'b0;
        proof_reset(s, q);
        rejoin_open[s][q]     = 1'b0;
        for (int r = 0; r < PLANES; r++)
          if (proof_follow[s][r] == q)
            proof_follow[s][r] = -1;
      end
    endfunction

    // Two rounds of the source have drained since its last rejoin, which
    // took up any flag that a rejoin or a late drop owed
    function void rejoin_flags_spent(input int s);
      spare_flags[s] = 0;
    endfunction

    // Recovery leaves the failure-loss marks as they are
    function void plane_recovered(input int q);
      recover_time[q] = now;
      for (int s = 0; s < SOURCES; s++)
        rejoin_open[s][q] = 1'b1;
    endfunction

    // A skip of a disabled plane is never a loss, so the cells already
    // queued on a plane that is disabled may vanish without a flag
    function void plane_disabled(input int q);
      for (int s = 0; s < SOURCES; s++)
        foreach (pending[s][i])
          if (pending[s][i].plane == q)
            pending[s][i].silent = 1'b1;
    endfunction

    // The bench has made the design unsynchronize the source, so its next
    // delivered cell is a synchronization and carries the flag
    function void resync_expected(input int s);
      resync_owed[s] = 1'b1;
    endfunction

    // Every cell of the source sent from 'from' on may be lost, with a flag
    function void open_lossy(input int s, input longint from);
      lossy_open[s]        = 1'b1;
      lossy_from[s]        = from;
      lossy_close_after[s] = -1;
    endfunction

    // The window closes at the first flagged cell delivered after 'after'
    function void close_lossy_on_flag(input int s, input longint after);
      lossy_close_after[s] = after;
    endfunction

    // Two records in the queue of a source, and a field written in place,
    // must both be kept
    function bit storage_works(input int s);
      record_t record;
      bit      works;
      record.seq      = 0;
      record.plane    = 0;
      record.round    = 0;
      record.fate     = FATE_NONE;
      record.t_tx     = -1;
      record.lossy    = 1'b0;
      record.deferred = 1'b0;
      record.silent   = 1'b0;
      pending[s].push_back(record);
      record.seq = 1;
      pending[s].push_back(record);
      pending[s][0].fate = FATE_GOOD;
      works = pending[s].size() == 2 && pending[s][0].fate == FATE_GOOD
              && pending[s][1].seq == 1;
      pending[s].delete();
      return works;
    endfunction

    // ========================================================================
    // Queries
    // ========================================================================

    function bit must_deliver(input record_t record);
      if (record.silent)
        return 1'b0;
      if (record.fate == FATE_NONE)
        return 1'b1;
      return record.fate == FATE_GOOD && !record.lossy && !record.deferred;
    endfunction

    // Cells that the design still has to deliver
    function int outstanding();
      int count;
      count = 0;
      for (int s = 0; s < SOURCES; s++)
        foreach (pending[s][i])
          if (must_deliver(pending[s][i]))
            count++;
      return count;
    endfunction

    // The first few cells still owed, for messages
    function string owed_list();
      string text;
      int    listed;
      text   = "";
      listed = 0;
      for (int s = 0; s < SOURCES && listed < 4; s++)
        foreach (pending[s][i])
          if (listed < 4 && must_deliver(pending[s][i])) begin
            text = {text, $sformatf(" source %0d seq %0d (plane %0d round %0d, sent at %0d)", s,
                                    pending[s][i].seq, pending[s][i].plane, pending[s][i].round, pending[s][i].t_tx)};
            listed++;
          end
      return text;
    endfunction

    // ========================================================================
    // Loss rules
    // ========================================================================

    // A cell lost on a dead link may go unflagged once the source's
    // failure-loss mark of the plane may have cleared
    function bit dead_silent(input int s, input record_t record);
      return mark_gone[s][record.plane] || mark_maybe_gone[s][record.plane];
    endfunction

    // A cell passed over at this pick that had not surely arrived, and so will
    // be dropped as late
    function bit in_flight(input record_t record);
      if (record.fate == FATE_NONE)
        return 1'b1;
      return record.fate == FATE_GOOD && record.t_tx + READY_LATENCY > now - PICK_TO_OUTPUT;
    endfunction

    // Stripe positions count rounds modulo 2^ROUND_BITS, as the merge does,
    // so they are compared by their distance
    function longint lead(input longint position, input longint from);
      longint distance;
      distance = (position - from) % POSITION_SPAN;
      if (distance < 0)
        distance += POSITION_SPAN;
      if (distance >= POSITION_SPAN / 2)
        distance -= POSITION_SPAN;
      return distance;
    endfunction

    // A position with no point yet is earlier than any
    function bit earlier(input longint position, input longint point);
      if (point == NO_POSITION)
        return 1'b1;
      return lead(position, point) < 0;
    endfunction

    function bit reaches(input longint position, input longint point);
      return point != NO_POSITION && lead(position, point) >= 0;
    endfunction

    // The pick passed plane q at a position before 'limit'
    function bit passes_plane(input int from_position, input int to_position, input int q,
                              input longint limit);
      longint last;
      longint span;
      if (from_position < 0)
        return 1'b0;
      last = reaches(to_position, limit) ? limit : to_position;
      span = lead(last, from_position);
      if (span - 1 >= PLANES)
        return 1'b1;
      for (longint k = 1; k < span; k++)
        if ((from_position + k) % PLANES == q)
          return 1'b1;
      return 1'b0;
    endfunction

    // Skips of a failed plane, and gaps on it while it rejoins, are flagged
    // while the failure-loss mark stands, whether or not the source still
    // stripes onto the plane. Only a skip in a round before the latest
    // position at which the merge may keep the source's proof point may
    // carry a flag with nothing lost. The mark clears one edge after the
    // pick that reaches the point, so a pick of the source in the next cycle
    // may still count its skips.
    function bit failure_flag_allowed(input int s, input int position);
      bit lagging;
      for (int q = 0; q < PLANES; q++) begin
        lagging = proof_reached[s][q] >= 0 && now - proof_reached[s][q] <= 1;
        if (fail_time[q] < 0 || now < fail_time[q] - FAIL_MARGIN || (mark_gone[s][q] && !lagging))
          continue;
        if (passes_plane(last_out_position[s], position, q, lagging ? NO_POSITION : proof_latest(s, q)))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // ========================================================================
    // Failover proof points
    // ========================================================================

    function void proof_reset(input int s, input int q);
      proof_surely[s][q]  = NO_POSITION;
      proof_perhaps[s][q] = NO_POSITION;
      proof_since[s][q]   = -1;
      proof_stale[s][q]   = 1'b0;
      proof_follow[s][q]  = -1;
      proof_passed[s][q]  = -1;
      proof_reached[s][q] = -1;
      for (int p = 0; p < PLANES; p++)
        proof_first[s][q][p] = NO_POSITION;
    endfunction

    // A good cell that reaches its link once the failover timer of plane q
    // has run out is stored after the failover broadcast, so it was sent
    // after the source took the plane out of service, and so was every later
    // position. Each slice reports the first such cell of the source. Cells
    // that may still be lost or passed before they arrive count only towards
    // the earliest possible point.
    function void proof_candidate(input int s, input record_t record);
      longint position;
      position = longint'(record.round) * PLANES + record.plane;
      for (int q = 0; q < PLANES; q++) begin
        if (fail_time[q] < 0 || now < failover_end[q] - FAIL_MARGIN - READY_LATENCY)
          continue;
        if (proof_since[s][q] < 0)
          proof_since[s][q] = now;
        if (now <= failover_end[q] + FAIL_MARGIN || proof_since[s][q] == now)
          proof_check_stale(s, q);
        if (earlier(position, proof_perhaps[s][q]))
          proof_perhaps[s][q] = position;
        if (now >= failover_end[q] + FAIL_MARGIN && !record.lossy && !record.deferred) begin
          if (earlier(position, proof_surely[s][q]))
            proof_surely[s][q] = position;
          if (proof_first[s][q][record.plane] == NO_POSITION)
            proof_first[s][q][record.plane] = position;
        end
      end
    endfunction

    // The merge keeps one point for each source. A point reported after an
    // earlier failover and not yet reached when the timer of plane q runs out
    // goes stale. Plane q is then proved by the first report after q's
    // failover broadcast that is not earlier than the stale point, which can
    // be the first cell stored on any plane. A point that goes stale a second
    // time proves nothing, and its planes wait for the next point as well.
    function void proof_check_stale(input int s, input int q);
      bit pending [PLANES];
      bit twice;
      twice = 1'b0;
      for (int r = 0; r < PLANES; r++) begin
        pending[r] = r != q && failover_end[r] >= 0 && failover_end[r] <= failover_end[q] + FAIL_MARGIN
                     && proof_since[s][r] >= 0 && proof_since[s][r] < failover_end[q] + FAIL_MARGIN
                     && (proof_passed[s][r] < 0
                         || proof_passed[s][r] - PICK_TO_OUTPUT >= failover_end[q] - FAIL_MARGIN);
        if (pending[r])
          proof_stale[s][q] = 1'b1;
        if (pending[r] && proof_stale[s][r])
          twice = 1'b1;
      end
      if (twice)
        for (int r = 0; r < PLANES; r++)
          if (pending[r])
            proof_follow[s][r] = q;
    endfunction

    // Latest position at which the pick of the source may clear the mark of
    // plane q: its own point, or the latest first cell on a plane after the
    // failover where the point went stale
    function longint proof_latest(input int s, input int q);
      longint latest;
      int     other;
      latest = proof_surely[s][q];
      if (proof_stale[s][q])
        for (int p = 0; p < PLANES; p++)
          if (proof_first[s][q][p] != NO_POSITION
              && (latest == NO_POSITION || lead(proof_first[s][q][p], latest) > 0))
            latest = proof_first[s][q][p];
      other = proof_follow[s][q];
      if (other < 0 || latest == NO_POSITION)
        return latest;
      if (proof_surely[s][other] == NO_POSITION)
        return NO_POSITION;
      for (int p = 0; p < PLANES; p++)
        if (proof_first[s][other][p] != NO_POSITION && lead(proof_first[s][other][p], latest) > 0)
          latest = proof_first[s][other][p];
      return latest;
    endfunction

    // ========================================================================
    // Sampling, once each clk_core cycle
    // ========================================================================

    function void link_report(input int s, input int seq, input int fate);
      int index;
      if (s >= SOURCES || seq >= next_seq[s]) begin
        fail($sformatf("link report of source %0d seq %0d with no record", s, seq));
        return;
      end

      // Cells already passed over are reported for nothing
      if (pending[s].size() == 0 || seq < pending[s][0].seq)
        return;
      index = seq - pending[s][0].seq;
      pending[s][index].fate = fate;
      pending[s][index].t_tx = now;
      if (lossy_open[s] && now >= lossy_from[s])
        pending[s][index].lossy = 1'b1;
      if (in_reset || (reset_release >= 0 && now <= reset_release + EDGE_MARGIN))
        pending[s][index].lossy = 1'b1;
      if (fate == FATE_GOOD)
        proof_candidate(s, pending[s][index]);
      if (s == trace_source)
        $display("trace %0d: source %0d seq %0d on the link, fate %0d", now, s, seq, fate);
    endfunction

    function void output_cycle(input logic valid, input cell_t data, input logic [SOURCE_BITS-1:0] source,
                               input logic lost);
      if ($isunknown(valid)) begin
        fail("out_valid unknown");
        return;
      end
      if (valid === 1'b1 && $isunknown({data, source, lost}))
        fail("out_data, out_source or out_lost unknown with out_valid");
      if (valid === 1'b0 && {data, source, lost} !== '0)
        fail("out_data, out_source or out_lost not zero with out_valid low");
      if (valid === 1'b1 && reset_assert >= 0 && now >= reset_assert + RESET_EFFECT
          && (in_reset || now <= reset_release + RELEASE_QUIET))
        fail("out_valid during a core reset");
      if (valid === 1'b1)
        deliver(data, int'(source), lost);
    endfunction

    // ========================================================================
    // Delivered cell
    // ========================================================================

    function void deliver(input cell_t content, input int s, input bit lost);
      int      seq;
      int      index;
      int      position;
      int      sync_losses;
      int      late_passed;
      int      deferred_skips;
      longint  deferred_end;
      longint  late_end;
      longint  pick;
      bit      sync;
      bit      need_flag;
      bit      deferred_skip;
      record_t record;
      record_t skipped;
      cell_t   expected;

      if (cell_type(content) != TYPE_DATA)
        fail($sformatf("cell type %0d on the output", cell_type(content)));
      if (cell_source(content) != s)
        fail($sformatf("out_source %0d but header source %0d", s, cell_source(content)));
      if (s >= SOURCES) begin
        fail($sformatf("out_source %0d out of range", s));
        return;
      end
      delivered[s]++;
      delivered_total++;
      if (lost && !in_reset) begin
        flags[s]++;
        flags_total++;
      end

      seq = cell_seq(content);
      if (pending[s].size() == 0 || seq < pending[s][0].seq || seq >= pending[s][0].seq + pending[s].size()) begin
        fail($sformatf("source %0d seq %0d round %0d: not awaited (duplicate, out of order or never sent)",
                       s, seq, cell_round(content)));
        return;
      end
      index  = seq - pending[s][0].seq;
      record = pending[s][index];
      if (s == trace_source)
        $display("trace %0d: source %0d seq %0d plane %0d round %0d out, out_lost %0b, %0d passed over",
                 now, s, seq, record.plane, record.round, lost, index);

      expected = codec.data_cell(s, record.round, seq, record.plane);
      if (content !== expected)
        fail($sformatf("source %0d seq %0d: out_data differs from the cell sent", s, seq));
      if (record.fate != FATE_GOOD)
        fail($sformatf("source %0d seq %0d delivered although its fate was %0d", s, seq, record.fate));

      // Cells passed over. After a pick that passed over cells still in
      // flight, a flagged cell may be a synchronization through the late
      // count, until those cells have surely arrived.
      sync           = !in_reset && (sync_pending[s] || resync_owed[s] || (lost && late_until[s] >= 0));
      need_flag      = 1'b0;
      deferred_skip  = 1'b0;
      deferred_skips = 0;
      deferred_end   = now;
      sync_losses    = 0;
      late_passed    = 0;
      late_end       = -1;
      for (int i = 0; i < index; i++) begin
        skipped = pending[s][i];
        if (in_flight(skipped)) begin
          late_passed++;
          if ((skipped.fate == FATE_NONE ? now : skipped.t_tx) + SKEW_LIMIT + READY_LATENCY > late_end)
            late_end = (skipped.fate == FATE_NONE ? now : skipped.t_tx) + SKEW_LIMIT + READY_LATENCY;
        end
        if (sync) begin
          if (skipped.fate == FATE_NONE || skipped.t_tx > reset_release + EDGE_MARGIN)
            sync_losses++;
          continue;
        end
        if (skipped.silent)
          continue;

        // A cell lost on a rejoining plane may be flagged late, on the
        // source's next slot on that plane once the slice reports its first
        // new cell there, so the flag is owed until the next cell of the
        // source from that plane
        if (skipped.deferred && (skipped.lossy || skipped.fate == FATE_CORRUPT || skipped.fate == FATE_LOST
                                 || (skipped.fate == FATE_DEAD && !dead_silent(s, skipped)))) begin
          flag_owed_plane[s][skipped.plane] = 1'b1;
          continue;
        end
        if (skipped.lossy) begin
          need_flag = 1'b1;
          continue;
        end
        case (skipped.fate)
          FATE_CORRUPT, FATE_LOST:
            need_flag = 1'b1;
          FATE_DEAD:
            if (!dead_silent(s, skipped))
              need_flag = 1'b1;
          default:
            if (skipped.deferred) begin
              deferred_skip = 1'b1;
              deferred_skips++;
              if ((skipped.t_tx < 0 ? now : skipped.t_tx) + SKEW_LIMIT + READY_LATENCY > deferred_end)
                deferred_end = (skipped.t_tx < 0 ? now : skipped.t_tx) + SKEW_LIMIT + READY_LATENCY;
            end else begin
              fail($sformatf("source %0d seq %0d (plane %0d round %0d) lost; next delivered is seq %0d",
                             s, skipped.seq, skipped.plane, skipped.round, seq));
              need_flag = 1'b1;
            end
        endcase
      end

      // Flag
      position = record.round * PLANES + record.plane;
      if (sync) begin
        if (!lost)
          fail($sformatf("source %0d seq %0d: first cell after synchronization without out_lost", s, seq));
        if (sync_losses > SYNC_LOSS_LIMIT && !resync_owed[s])
          fail($sformatf("source %0d: synchronization passed over %0d cells sent after the reset",
                         s, sync_losses));
        if (sync_pending[s] && reset_assert > 0 && record.t_tx < reset_assert - EDGE_MARGIN)
          fail($sformatf("source %0d seq %0d sent before the core reset came out after it", s, seq));
        sync_pending[s] = 1'b0;
        resync_owed[s]  = 1'b0;
        late_until[s]   = -1;
        owed_flag[s]    = 1'b0;
        for (int q = 0; q < PLANES; q++)
          flag_owed_plane[s][q] = 1'b0;
      end else begin
        // A cell passed over on a rejoining plane needs a flag now or on a
        // cell after its late drop, and that drop may add one more flag
        if (owed_flag[s] && !lost && now > owed_due[s] + PICK_TO_OUTPUT + EDGE_MARGIN) begin
          fail($sformatf("source %0d seq %0d: a cell passed over on a rejoining plane was never flagged", s, seq));
          owed_flag[s] = 1'b0;
        end
        if (deferred_skip) begin
          owed_flag[s]   = 1'b1;
          owed_due[s]    = deferred_end;
          spare_flags[s] = spare_flags[s] + deferred_skips;
        end
        if (need_flag && !lost) begin
          fail($sformatf("source %0d seq %0d (plane %0d round %0d): cells before it lost but out_lost low",
                         s, seq, record.plane, record.round));
          unflagged_losses++;
        end
        if (flag_owed_plane[s][record.plane] && !lost) begin
          fail($sformatf("source %0d seq %0d (plane %0d round %0d): a cell lost before it on the rejoining plane was never flagged",
                         s, seq, record.plane, record.round));
          unflagged_losses++;
        end
        if (lost || flag_owed_plane[s][record.plane])
          for (int q = 0; q < PLANES; q++)
            flag_owed_plane[s][q] = 1'b0;
        if (lost && !need_flag && !owed_flag[s]) begin
          if (spare_flags[s] > 0)
            spare_flags[s]--;
          else if (!failure_flag_allowed(s, position))
            fail($sformatf("source %0d seq %0d (plane %0d round %0d): out_lost with no cell lost",
                           s, seq, record.plane, record.round));
        end
        if (lost)
          owed_flag[s] = 1'b0;
      end

      if (late_until[s] >= 0 && now > late_until[s])
        late_until[s] = -1;
      if (!sync && late_passed >= LATE_LIMIT && late_end > late_until[s])
        late_until[s] = late_end;

      // Failure-loss marks
      // The rejoin report of the source's first cell on the plane after its
      // recovery is served before the merge can read that cell. A pick at or
      // past the proof point clears the marks of every plane whose failover
      // timer has run out. A late drop of a cell passed over in flight may
      // clear the mark of its plane. A cell stored before the failure and a
      // resynchronization clear nothing.
      pick = now - PICK_TO_OUTPUT;
      for (int q = 0; q < PLANES; q++) begin
        if (fail_time[q] < 0 || now < fail_time[q] + PICK_TO_OUTPUT)
          continue;
        if (record.plane == q && recover_time[q] > fail_time[q] && record.t_tx >= recover_time[q])
          mark_gone[s][q] = 1'b1;
        if (pick >= failover_end[q] + FAIL_MARGIN && proof_passed[s][q] < 0
            && reaches(position, proof_latest(s, q))) begin
          proof_passed[s][q] = now;
          if (!mark_gone[s][q]) begin
            mark_gone[s][q]     = 1'b1;
            proof_reached[s][q] = now;
          end
        end
        if (pick >= failover_end[q] - FAIL_MARGIN && reaches(position, proof_perhaps[s][q]))
          mark_maybe_gone[s][q] = 1'b1;
        for (int i = 0; i < index; i++)
          if (pending[s][i].plane == q && in_flight(pending[s][i]))
            mark_maybe_gone[s][q] = 1'b1;
      end

      // A lossy window closes at the resynchronization
      if (lossy_open[s] && lossy_close_after[s] >= 0 && lost && now > lossy_close_after[s])
        lossy_open[s] = 1'b0;

      for (int i = 0; i <= index; i++)
        void'(pending[s].pop_front());
      last_out_time[s]     = now;
      last_out_position[s] = position;
    endfunction

    // ========================================================================
    // End of run
    // ========================================================================

    function void final_check();
      record_t record;
      for (int s = 0; s < SOURCES; s++) begin
        for (int i = 0; i < pending[s].size(); i++) begin
          record = pending[s][i];
          if (sync_pending[s] && (record.t_tx < 0 || record.t_tx <= reset_release + EDGE_MARGIN))
            continue;
          if (must_deliver(record)) begin
            fail($sformatf("source %0d seq %0d (plane %0d round %0d, fate %0d) never delivered",
                           s, record.seq, record.plane, record.round, record.fate));
            break;
          end
        end
      end
    endfunction

  endclass

endpackage
