// ============================================================================
// rejoin_tb.sv  Directed runs of the rejoin weak points
// ============================================================================

module rejoin_tb;

  import resequencer_pkg::*;
  import resequencer_cell_pkg::*;
  import resequencer_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] PLANE_ENABLE  = 16'h0000;
  localparam logic [15:0] PLANE_TIMEOUT = 16'h0001;
  localparam logic [15:0] RESEQ_TIMEOUT = 16'h0002;
  localparam logic [15:0] CREDIT_LIMIT  = 16'h0003;
  localparam logic [15:0] PLANE_STATUS  = 16'h0008;
  localparam logic [15:0] CREDIT_STATUS = 16'h0009;
  localparam logic [15:0] LOSS_COUNT    = 16'h0100;

  localparam logic [31:0] STATUS_RUNNING = 32'h0001_FF00;
  localparam int          DONE           = 0;
  localparam real         REG_PERIOD_NS  = 10.0;

  // ==========================================================================
  // Scenario settings
  // ==========================================================================

  // Slice 3 is served last once a resync hold runs out, so another slice's
  // report of the source is taken first
  localparam int REJOIN_PLANE = 3;
  localparam int SOURCE       = 40;

  localparam int LONG_TIMEOUT  = 400;
  localparam int SHORT_TIMEOUT = 24;
  localparam int WAIT_TICKS    = 4;

  // Cycles from a pick to the cell on out_valid
  localparam int OUT_DELAY = PICK_TO_OUTPUT + 1;

  // A round of one source from its send to the end of the drain: eight
  // cycles of sends, the output delay, 24 quiet cycles and two steps of 8,
  // plus half the resequencing timeout, which a wait for a plane that the
  // source has left would exceed
  localparam int ROUND_LIMIT = 8 + OUT_DELAY + 24 + 2 * 8 + WAIT_TICKS * 16 / 2;

  // Tick count at which the late cells go onto the links, so that the resync
  // hold that they start lasts close to its longest
  localparam int HOLD_ALIGN = 48;

  // Rounds on plane 3 alone before the late cells, and whole rounds inside
  // the hold
  localparam int PLANE_ONLY_ROUNDS = 30;
  localparam int PLANE_ONLY_LEAD   = 150;
  localparam int WHOLE_ROUNDS      = 3;

  // Fresh sources whose first cells keep slice 3's write cycles busy
  localparam int NOISE_FIRST = 0;
  localparam int NOISE_CELLS = 8;
  localparam int NOISE_LEAD  = 24;

  // Late-head trials, one source each, with plane 3 delayed by the trial's
  // own number of cycles
  localparam int TRIALS       = 16;
  localparam int TRIAL_FIRST  = 8;
  // Trials after these lose the first cell of plane 3 on its link
  localparam int LOSS_TRIALS  = 4;
  localparam int TRIAL_ROUNDS  = 24;
  localparam int TRIAL_CREDITS = 8;

  // ==========================================================================
  // Design and bench models
  // ==========================================================================

  logic                        clk_core;
  logic                        clk_reg;
  logic                        rst_core_n;
  logic                        rst_reg_n;
  logic [11:0]                 scan_out;
  logic [PLANES-1:0]           plane_valid;
  logic [PLANES-1:0]           plane_sop;
  logic [PLANES*BEAT_BITS-1:0] plane_data;
  logic                        out_valid;
  logic [CELL_BITS-1:0]        out_data;
  logic [SOURCE_BITS-1:0]      out_source;
  logic                        out_lost;
  logic                        credit_return;
  logic                        reg_req;
  logic                        reg_write;
  logic [15:0]                 reg_addr;
  logic [31:0]                 reg_wdata;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;

  logic [PLANES-1:0]                  tx_valid;
  logic [PLANES-1:0][SOURCE_BITS-1:0] tx_source;
  logic [PLANES-1:0][31:0]            tx_seq;
  logic [PLANES-1:0][2:0]             tx_fate;

  longint cycle;
  logic   model_checking;
  logic   host_checking;
  int     tm_return_percent;
  int     tm_limit;

  resequencer dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out),
    .plane_valid   (plane_valid),
    .plane_sop     (plane_sop),
    .plane_data    (plane_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_source    (out_source),
    .out_lost      (out_lost),
    .credit_return (credit_return),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  fabric_model u_fabric (
    .clk_core    (clk_core),
    .cycle       (cycle),
    .plane_valid (plane_valid),
    .plane_sop   (plane_sop),
    .plane_data  (plane_data),
    .tx_valid    (tx_valid),
    .tx_source   (tx_source),
    .tx_seq      (tx_seq),
    .tx_fate     (tx_fate)
  );

  traffic_manager_model u_tm (
    .clk_core       (clk_core),
    .cycle          (cycle),
    .checking       (model_checking),
    .out_valid      (out_valid),
    .credit_return  (credit_return),
    .return_percent (tm_return_percent),
    .limit          (tm_limit)
  );

  register_host u_host (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .checking  (host_checking),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Clocks and reference model
  // ==========================================================================

  // clk_reg starts 0.37 ns late, so its edges never meet those of clk_core
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5;
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #0.37;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  initial
    cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  cell_codec     codec;
  delivery_model model;
  int            plane_count;

  always @(posedge clk_core) begin
    model.now = cycle;
    for (int p = 0; p < plane_count; p++)
      if (tx_valid[p])
        model.link_report(int'(tx_source[p]), int'(tx_seq[p]), int'(tx_fate[p]));
    if (model_checking)
      model.output_cycle(out_valid, out_data, out_source, out_lost);
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  scenario;
  longint watchdog_cycles;
  int     bench_errors;
  string  reached_text;
  bit     reached;
  bit     keepalive_fill;
  int     keepalive_serial;
  int     cells_pushed;

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH FAIL cycle %0d %s: %s", cycle, scenario, text);
  endfunction

  function automatic void note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic int all_errors();
    return bench_errors + model.errors + u_tm.errors + u_host.errors;
  endfunction

  task automatic finish_run();
    int errors;
    model.final_check();
    if (!reached)
      fail("the situation was not reached");
    errors = all_errors();
    $display("cells sent %0d, delivered %0d, flagged %0d, flagged losses missed %0d",
             u_fabric.cells_sent, model.delivered_total, model.flags_total, model.unflagged_losses);
    $display("weak points: %s %s, %0d errors, %s", scenario, reached ? "reached" : "NOT reached",
             errors, errors == 0 ? "PASS" : "FAIL");
    if (errors != 0)
      $error("%s failed: %s", scenario, reached_text);
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (all_errors() >= 60) begin
      fail("too many errors");
      finish_run();
    end
  end

  // ==========================================================================
  // Probes in the merge and slice 3
  // ==========================================================================

  int                watched;
  bit                probing;
  bit                plane_unused;
  longint            take_cycle;
  int                take_plane;
  int                take_round;
  int                takes;
  longint            guard_end;
  int                stale_reports;
  int                forced_slots;
  longint            report_cycle;
  int                reports_after_take;
  int                rejoin_passes;
  longint            flag_due;
  int                resume_flags;
  int                left_purges;
  int                flags_at_take;
  int                forced_at_take;
  int                late_rejoin_drops;
  logic [PLANES-1:0] served;
  logic [PLANES-1:0] passed;
  longint            fail_rise_cycle;
  longint            fail_fall_cycle;
  bit                unsynchronized_at_rise;
  bit                unsynchronized_at_fall;
  bit                purge_through;
  int                late_head_purges;
  int                late_heads_through;
  int                purge_reads_through;
  longint            failover_cycle;
  longint            mark_clear_cycle;
  string             mark_clear_cause;
  string             clear_cause_next;
  int                proof_round_seen;
  int                proof_plane_seen;
  bit                judging;
  longint            round_sent [int];
  int                last_position;
  int                early_skips;
  int                early_flags;
  int                later_cells;
  int                later_flags;
  int                edge_rounds;
  int                last_edge_round;

  function automatic int plane_index(input logic [PLANES-1:0] onehot);
    for (int p = 0; p < PLANES; p++)
      if (onehot[p])
        return p;
    return -1;
  endfunction

  function automatic bit passes_plane(input int from_position, input int to_position, input int p);
    if (from_position < 0)
      return 1'b0;
    for (int x = from_position + 1; x < to_position; x++)
      if (x % PLANES == p)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void reset_probes(input int s);
    watched             = s;
    plane_unused        = 1'b0;
    take_cycle          = -1;
    take_plane          = -1;
    take_round          = -1;
    takes               = 0;
    guard_end           = -1;
    stale_reports       = 0;
    forced_slots        = 0;
    report_cycle        = -1;
    reports_after_take  = 0;
    rejoin_passes       = 0;
    flag_due            = -1;
    resume_flags        = 0;
    left_purges         = 0;
    flags_at_take       = 0;
    forced_at_take      = 0;
    late_rejoin_drops   = 0;
    fail_rise_cycle     = -1;
    fail_fall_cycle     = -1;
    mark_clear_cycle    = -1;
    mark_clear_cause    = "";
    clear_cause_next    = "";
    proof_round_seen    = -1;
    proof_plane_seen    = -1;
    judging             = 1'b0;
    last_position       = -1;
    early_skips         = 0;
    early_flags         = 0;
    later_cells         = 0;
    later_flags         = 0;
    edge_rounds         = 0;
    last_edge_round     = -1;
    round_sent.delete();
  endfunction

  // Merge events of the watched source
  always @(posedge clk_core) begin
    if (probing) begin

      // Take
      if (dut.u_merge.take[watched]) begin
        takes++;
        take_cycle = cycle;
        take_plane = plane_index(dut.u_merge.served_plane);
        take_round = int'(dut.u_merge.position_round);
        guard_end  = -1;
        flags_at_take  = model.flags[watched];
        forced_at_take = forced_slots;
        note($sformatf("source %0d taken at plane %0d round %0d", watched, take_plane, take_round));
      end
      if (take_cycle >= 0 && cycle > take_cycle && guard_end < 0 && !dut.u_merge.guarded[watched])
        guard_end = cycle;

      // Rejoin report served
      served = dut.u_merge.served_plane;
      if (dut.u_merge.event_rejoin && dut.u_merge.event_hit[watched]) begin
        if (served[REJOIN_PLANE] && |(dut.u_merge.rejoin[watched] & served)) begin
          report_cycle = cycle;
          if (take_cycle >= 0)
            reports_after_take++;
        end
        if (dut.u_merge.synchronized[watched] && |(dut.u_merge.rejoin[watched] & served) && plane_unused
            && served[REJOIN_PLANE])
          stale_reports++;
        note($sformatf("rejoin report of source %0d from plane %0d, guard %0d, mask %b%s", watched,
                       plane_index(served), dut.u_merge.sync_guard[watched], dut.u_merge.rejoin[watched],
                       plane_unused ? ", no cell of the source on plane 3 since its failure" : ""));
      end

      // Late drop on plane 3
      if (dut.u_merge.event_late && dut.u_merge.event_hit[watched] && served[REJOIN_PLANE]
          && dut.u_merge.synchronized[watched]) begin
        if (dut.u_merge.rejoin[watched][REJOIN_PLANE]) begin
          late_rejoin_drops++;
          note($sformatf("late drop of source %0d on rejoining plane %0d", watched, REJOIN_PLANE));
        end else begin
          note($sformatf("late drop of source %0d on plane %0d served after its rejoin mark cleared, late count %0d",
                         watched, REJOIN_PLANE, dut.u_merge.late_count[watched]));
        end
      end

      // Picks. A pick that passes plane 3 while it rejoins, or a forced
      // rejoin slot there, owes a flag on the source's output.
      if (dut.u_merge.pick && dut.u_merge.grant[watched]) begin
        passed = dut.u_merge.passed[watched];
        if (dut.u_merge.rejoin[watched][REJOIN_PLANE]
            && (passed[REJOIN_PLANE] || (!dut.u_merge.pick_ready && dut.u_merge.effective[watched][REJOIN_PLANE]))) begin
          rejoin_passes++;
          if (flag_due < 0)
            flag_due = cycle;
        end
        if (!dut.u_merge.pick_ready) begin
          forced_slots++;
          if (forced_slots <= 40)
            note($sformatf("forced slot of source %0d at plane %0d", watched,
                           plane_index(dut.u_merge.effective[watched])));
        end
      end

      // After such a pass the source's next cell from plane 3 carries
      // out_lost, unless an earlier cell after the pass did
      if (flag_due >= 0 && out_valid === 1'b1 && int'(out_source) == watched && cycle >= flag_due + OUT_DELAY) begin
        if (out_lost === 1'b1) begin
          resume_flags++;
          flag_due = -1;
        end else if (int'(out_data[PLANE_MSB:PLANE_LSB]) == REJOIN_PLANE) begin
          fail($sformatf("source %0d: plane 3 passed while rejoining at cycle %0d, and its next cell from plane 3 (round %0d) leaves without out_lost",
                         watched, flag_due, cell_round(out_data)));
          flag_due = -1;
        end
      end

      // Failure and recovery of plane 3
      if (dut.u_merge.fail_rise[REJOIN_PLANE]) begin
        fail_rise_cycle        = cycle;
        unsynchronized_at_rise = !dut.u_merge.synchronized[watched];
      end
      if (dut.u_merge.fail_fall[REJOIN_PLANE]) begin
        fail_fall_cycle        = cycle;
        unsynchronized_at_fall = !dut.u_merge.synchronized[watched];
      end
    end
  end

  // Failover timer of plane 3, the only plane that fails in these runs
  always @(posedge clk_core)
    if (dut.u_merge.failover_ended)
      failover_cycle = cycle;

  // What cleared the watched source's failure-loss mark of plane 3. The
  // inputs of the clear are sampled one edge before the mark is seen low.
  always @(posedge clk_core) begin
    if (probing) begin
      if (mark_clear_cycle < 0 && clear_cause_next != "" && dut.u_merge.failure_loss[watched][REJOIN_PLANE] === 1'b0) begin
        mark_clear_cycle = cycle;
        mark_clear_cause = clear_cause_next;
        note($sformatf("failure-loss mark of source %0d on plane 3 cleared by %s", watched, mark_clear_cause));
      end
      clear_cause_next = "";
      if (dut.u_merge.failure_loss[watched][REJOIN_PLANE] === 1'b1) begin
        if (dut.u_merge.take[watched])
          clear_cause_next = "the take";
        else if (dut.u_merge.proof_reached[watched]) begin
          clear_cause_next = $sformatf("a pick at its failover proof point, round %0d plane %0d",
                                       dut.u_merge.proof_round[watched], dut.u_merge.proof_plane[watched]);
          proof_round_seen = int'(dut.u_merge.proof_round[watched]);
          proof_plane_seen = int'(dut.u_merge.proof_plane[watched]);
        end else if (dut.u_merge.event_hit[watched] && dut.u_merge.served_plane[REJOIN_PLANE])
          clear_cause_next = dut.u_merge.event_rejoin ? "its rejoin report" : "an event on plane 3";
        else
          clear_cause_next = "no event of the source";
      end
    end
  end

  // Skips of plane 3 at the output. A cell whose gap from the source's last
  // cell passes plane 3 must carry out_lost if its round was stored before
  // the failover time, and no cell of a round sent after it may. Rounds
  // within 16 cycles of that time may be either.
  always @(posedge clk_core) begin
    int  position;
    bit  skips;
    if (judging && out_valid === 1'b1 && int'(out_source) == watched) begin
      position = cell_round(out_data) * PLANES + int'(out_data[PLANE_MSB:PLANE_LSB]);
      skips    = passes_plane(last_position, position, REJOIN_PLANE);
      if (!round_sent.exists(cell_round(out_data)) || failover_cycle < 0)
        fail($sformatf("round %0d of source %0d out with no send time or failover time", cell_round(out_data), watched));
      else if (round_sent[cell_round(out_data)] + 16 < failover_cycle) begin
        if (skips) begin
          early_skips++;
          if (out_lost === 1'b1)
            early_flags++;
          else
            fail($sformatf("source %0d round %0d plane %0d: skip of plane 3 in a round stored before the failover time without out_lost",
                           watched, cell_round(out_data), position % PLANES));
        end
      end else if (round_sent[cell_round(out_data)] > failover_cycle + 16) begin
        later_cells++;
        if (out_lost === 1'b1) begin
          later_flags++;
          fail($sformatf("source %0d round %0d plane %0d: out_lost in a round sent after the failover time",
                         watched, cell_round(out_data), position % PLANES));
        end
      end else if (cell_round(out_data) != last_edge_round) begin
        edge_rounds++;
        last_edge_round = cell_round(out_data);
      end
      last_position = position;
    end
  end

  // Purges of slice 3, against any source
  always @(posedge clk_core) begin
    if (probing) begin
      if (dut.u_slice_3.owed_taken && dut.u_slice_3.owed_late && int'(dut.u_slice_3.owed_source) == watched)
        note($sformatf("slice 3 loads the late report of source %0d", watched));
      if (dut.u_slice_3.u_purge_control.purge_read) begin
        purge_through = dut.u_slice_3.u_purge_control.advance_hits;
        if (purge_through)
          purge_reads_through++;
      end
      if (dut.u_slice_3.u_purge_control.purge_remove) begin
        purge_through = purge_through || dut.u_slice_3.u_purge_control.advance_hits;
        if (int'(dut.u_slice_3.remove_source) == watched && take_cycle >= 0)
          left_purges++;
        if (dut.u_slice_3.purge_late) begin
          late_head_purges++;
          if (purge_through)
            late_heads_through++;
          note($sformatf("late head of source %0d purged from slice 3%s", dut.u_slice_3.remove_source,
                         purge_through ? " through an advance" : ""));
        end
      end
    end
  end

  // ==========================================================================
  // Waiting and registers
  // ==========================================================================

  task automatic tick(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  // Every cell owed has come out and the output has been quiet for a while
  // Keepalives are left out, because a short PLANE_TIMEOUT keeps the links busy
  // with them
  task automatic drain(input int limit, input string what);
    longint deadline;
    int     quiet;
    deadline = cycle + limit;
    quiet    = 0;
    while (cycle < deadline) begin
      @(posedge clk_core);
      if (out_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
      if (quiet >= 24 && cycle % 8 == 0 && cells_pushed == u_fabric.cells_sent && model.outstanding() == 0)
        return;
    end
    fail($sformatf("%s: %0d cells still owed after %0d cycles:%s", what, model.outstanding(), limit,
                   model.owed_list()));
  endtask

  task automatic register_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int latency;
    int outcome;
    u_host.access(write, addr, wdata, 1'b0, 64, rdata, latency, outcome);
    if (outcome != DONE)
      fail($sformatf("%s of %04h not acknowledged", write ? "write" : "read", addr));
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    register_access(1'b1, addr, data, rdata);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    register_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic poll_register(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
    logic [31:0] value;
    for (int k = 0; k < 12; k++) begin
      read_register(addr, value);
      if ((value & mask) === (expected & mask))
        return;
    end
    fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
  endtask

  task automatic apply_settings(input int plane_timeout, input int reseq_timeout);
    write_register(PLANE_TIMEOUT, 32'(plane_timeout));
    write_register(RESEQ_TIMEOUT, 32'(reseq_timeout));
    write_register(PLANE_ENABLE, 32'hFF);
    poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_FF00, "settings applied");
    tick(64);
  endtask

  task automatic check_loss_count(input int s);
    logic [31:0] value;
    read_register(LOSS_COUNT + 16'(s), value);
    if (int'(value) != model.flags[s])
      fail($sformatf("LOSS_COUNT[%0d] reads %0d, the output carried %0d flags", s, value, model.flags[s]));
    else
      note($sformatf("LOSS_COUNT[%0d] reads %0d, as many as the flags on the output", s, value));
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    model.core_reset_asserted();
    #(4.0 * REG_PERIOD_NS + 0.2);
    model_checking = 1'b1;
    #(4.0 * REG_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    model.core_reset_released();
    host_checking = 1'b1;
    poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_0000, "start-up");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // With a short PLANE_TIMEOUT every live link that falls idle gets a
  // keepalive at once
  always @(posedge clk_core) begin
    if (keepalive_fill)
      for (int p = 0; p < plane_count; p++)
        if (!u_fabric.link_dead[p] && u_fabric.idle_cycles[p] >= 2) begin
          u_fabric.push_raw(p, codec.keepalive_cell(keepalive_serial), 8, 1'b1, 1'b1, cycle);
          keepalive_serial++;
        end
  end

  function automatic void send_cell(input int s, input longint not_before, input int fate, output int plane);
    int    round;
    int    seq;
    cell_t content;
    u_fabric.next_cell(s, plane, round, seq, content);
    model.created(s, seq, plane, round, 1'b0);
    u_fabric.push(plane, content, s, seq, not_before, fate);
    cells_pushed++;
    if (s == watched && !round_sent.exists(round))
      round_sent[round] = not_before;
    if (s == watched && plane == REJOIN_PLANE)
      plane_unused = 1'b0;
  endfunction

  // The rest of the source's round; the planes in 'lost' lose their cells on
  // the link and 'late_plane' goes 'delay' cycles after the others
  function automatic void send_round(input int s, input longint t, input logic [PLANES-1:0] lost,
                                     input int late_plane, input int delay);
    int plane;
    do begin
      plane = u_fabric.next_plane(s);
      send_cell(s, t + (plane == late_plane ? delay : 0), lost[plane] ? FATE_LOST : FATE_GOOD, plane);
    end while (!u_fabric.at_round_start(s));
  endfunction

  // Cells of a round the merge has passed, outside the model; each one is
  // dropped as late
  function automatic void send_late_cells(input int s, input int round, input logic [PLANES-1:0] planes,
                                          input longint t);
    for (int p = 0; p < plane_count; p++)
      if (planes[p])
        u_fabric.push_raw(p, codec.data_cell(s, round, 32'h7FFF_0000 + p, p), 8, 1'b1, 1'b1, t);
  endfunction

  // Two whole rounds synchronize a fresh source
  task automatic synchronize(input int s);
    model.resync_expected(s);
    for (int k = 0; k < 2; k++)
      send_round(s, cycle + 4 + 16 * k, '0, -1, 0);
  endtask

  task automatic kill_plane(input int p, input int timeout, output longint declared);
    u_fabric.set_dead(p, 1'b1);
    tick(12);
    declared = u_fabric.last_good_end[p] + timeout;
    model.plane_failed(p, declared, timeout);
  endtask

  task automatic revive_plane(input int p);
    u_fabric.set_dead(p, 1'b0);
    u_fabric.push_raw(p, codec.keepalive_cell(99000 + p), 8, 1'b1, 1'b1, cycle);
    tick(16);
    model.plane_recovered(p);
  endtask

  // Every source sat idle through the failover timer of the plane, so each
  // keeps its failure-loss mark until the merge reaches its first cell
  // stored after that time. The proof is armed with no point recorded.
  task automatic expect_marks_armed(input int p);
    int missing;
    missing = 0;
    for (int s = 0; s < SOURCES; s++)
      if (dut.u_merge.failure_loss[s][p] !== 1'b1 || dut.u_merge.proof_armed[s] !== 1'b1
          || dut.u_merge.proof_valid[s] !== 1'b0) begin
        if (missing == 0)
          fail($sformatf("source %0d idle through the failover of plane %0d: mark %b, proof armed %b, point recorded %b",
                         s, p, dut.u_merge.failure_loss[s][p], dut.u_merge.proof_armed[s],
                         dut.u_merge.proof_valid[s]));
        missing++;
      end
    if (missing == 0)
      note($sformatf("every source keeps its failure-loss mark of plane %0d past the failover time, proof armed", p));
    else
      fail($sformatf("%0d sources without the mark or the armed proof", missing));
  endtask

  // Once the merge has reached the source's first cell stored after the
  // failover time, its mark of the plane is gone, and the model then allows
  // no flag for a pass of the plane
  task automatic expect_mark_gone(input int s, input int p, input string what);
    if (model.failover_end[p] < 0 || cycle < model.failover_end[p])
      fail($sformatf("%s: checked before the failover timer of plane %0d ran out", what, p));
    if (dut.u_merge.failure_loss[s][p] !== 1'b0)
      fail($sformatf("%s: failure-loss mark of source %0d on plane %0d still set", what, s, p));
    model.mark_gone[s][p] = 1'b1;
  endtask

  // Four late cells go onto the links at a set tick count, so that the
  // resync hold that they start lasts close to its longest
  task automatic push_late_cells(input int s);
    while (int'(dut.u_merge.tick_count) != HOLD_ALIGN)
      @(posedge clk_core);
    model.resync_expected(s);
    send_late_cells(s, (int'(dut.u_merge.current_round[s]) + 1022) % 1024, 8'hF0, cycle);
  endtask

  // Returns the cycle of the first take that the hold allows
  task automatic wait_unsynchronized(input int s, output longint hold_end);
    longint start;
    int     ticks;
    start = cycle;
    while (dut.u_merge.synchronized[s] && cycle < start + 100)
      @(posedge clk_core);
    if (dut.u_merge.synchronized[s])
      fail($sformatf("source %0d still synchronized after four late cells", s));
    ticks    = int'(dut.u_merge.tick_count);
    hold_end = cycle + (63 - ticks) + 64 + 1;
    note($sformatf("source %0d unsynchronized, resync hold %0d, first take allowed at cycle %0d", s,
                   dut.u_merge.resync_hold[s], hold_end));
  endtask

  // ==========================================================================
  // Scenario 1: slice 3's queue left behind by a take after its rejoin
  // ==========================================================================

  // Plane 3 fails and recovers while the source is idle, so its failure-loss
  // mark stands past the failover time with the proof armed, beside its
  // rejoin mark. The source first stripes onto plane 3 alone, and late cells
  // then unsynchronize it before it stripes onto every plane. Slice 4 is
  // served first after the hold and the source lands on its head, which
  // leaves slice 3's queue behind. Fresh sources fill every write cycle of
  // slice 3 around the take. The rejoin report of plane 3 comes with the
  // source's first store there, long before the take, so no report is left
  // to arrive after the sync guard. That report is at the merge's round and
  // clears both marks of the plane, and the rounds after the take reach the
  // failover proof point, which disarms the proof. The
  // queue left behind is purged without a flag, and the rounds after the
  // take leave whole, unflagged and without a forced slot.
  task automatic late_report();
    longint declared;
    longint hold_end;
    longint start;
    int     noise;

    start_up();
    apply_settings(LONG_TIMEOUT, 64);
    synchronize(SOURCE);
    drain(1000, "rounds before plane 3 fails");
    tick(200);

    note("plane 3 fails and recovers while the source is idle");
    kill_plane(REJOIN_PLANE, LONG_TIMEOUT, declared);
    wait_until(declared + LONG_TIMEOUT + 64 + 32);
    revive_plane(REJOIN_PLANE);
    expect_marks_armed(REJOIN_PLANE);
    if (dut.u_merge.rejoin[SOURCE][REJOIN_PLANE] !== 1'b1)
      fail("plane 3 not in the source's rejoin mask after its recovery");

    // Plane 3's cells go first and are stored while the merge waits at
    // plane 0. The whole rounds reach the other slices only once the
    // source is unsynchronized, because a later head there would be read
    // as a gap.
    note("the source stripes onto plane 3 alone");
    reset_probes(SOURCE);
    probing = 1'b1;
    u_fabric.set_service(SOURCE, PLANES'(1) << REJOIN_PLANE);
    for (int k = 0; k < PLANE_ONLY_ROUNDS; k++)
      send_round(SOURCE, cycle + 2 + 8 * k, '0, -1, 0);
    u_fabric.set_service(SOURCE, '1);
    tick(PLANE_ONLY_LEAD);

    note("late cells unsynchronize the source");
    push_late_cells(SOURCE);
    wait_unsynchronized(SOURCE, hold_end);

    for (int k = 0; k < WHOLE_ROUNDS; k++)
      send_round(SOURCE, cycle + 8 * k, '0, -1, 0);

    for (int k = 0; k < NOISE_CELLS; k++) begin
      noise = NOISE_FIRST + k;
      u_fabric.start_source(noise, 100 + k, PLANES'(1) << REJOIN_PLANE);
      model.resync_expected(noise);
      send_round(noise, hold_end - NOISE_LEAD, '0, -1, 0);
    end

    wait_until(hold_end + 40);
    for (int k = 0; k < 4; k++)
      send_round(SOURCE, cycle + 8 * k, '0, -1, 0);
    drain(2000, "rounds after the take");
    check_loss_count(SOURCE);

    // The source's first store on plane 3 is at the merge's round, so its
    // report clears both marks of the plane, and its cells after the take
    // reach the failover proof point, which disarms the proof
    if (mark_clear_cycle < 0 || mark_clear_cycle > take_cycle + 1)
      fail($sformatf("failure-loss mark of plane 3 cleared at cycle %0d (%s), after the take at %0d",
                     mark_clear_cycle, mark_clear_cause, take_cycle));
    if (dut.u_merge.proof_armed[SOURCE] !== 1'b0 || dut.u_merge.proof_valid[SOURCE] !== 1'b0)
      fail("failover proof of the source still armed after its rounds after the take");
    expect_mark_gone(SOURCE, REJOIN_PLANE, "after the take");

    // Outputs after the take
    if (reports_after_take != 0)
      fail($sformatf("%0d rejoin reports of plane 3 served after the take", reports_after_take));
    if (model.flags[SOURCE] - flags_at_take != 1)
      fail($sformatf("%0d flags from the take on, expected the take's own", model.flags[SOURCE] - flags_at_take));
    if (forced_slots != forced_at_take)
      fail($sformatf("%0d forced slots after the take", forced_slots - forced_at_take));
    if (rejoin_passes != 0)
      fail($sformatf("plane 3 passed %0d times while rejoining", rejoin_passes));

    // The report that the old rules left until after the guard no longer
    // exists, so the run is reached when the take leaves slice 3's queue
    // behind after the report
    reached = takes == 1 && take_plane != REJOIN_PLANE && report_cycle >= 0 && report_cycle < take_cycle
              && left_purges >= 1 && mark_clear_cycle >= 0;
    reached_text = $sformatf("failure-loss mark of plane 3 kept past the failover time and cleared at cycle %0d by %s, rejoin report of plane 3 at cycle %0d, take at plane %0d cycle %0d, guard out at %0d, %0d cells left behind on slice 3 and purged, %0d flags from the take on (a report after the guard cannot arise)",
                             mark_clear_cycle, mark_clear_cause, report_cycle, take_plane, take_cycle, guard_end,
                             left_purges, model.flags[SOURCE] - flags_at_take);
    $display("late_report: %s", reached_text);
  endtask

  // ==========================================================================
  // Scenario 2: cells from before a failure left behind while unsynchronized
  // ==========================================================================

  // Late cells unsynchronize the source, and slice 3 stores cells of it
  // before plane 3 dies. The source takes plane 3 out of service once the
  // plane is declared failed, and the plane recovers inside the hold. Slice
  // 4's report is taken first, so slice 3's cells from before the failure
  // are left behind and purged. Slice 3 stores nothing of the source after
  // the recovery, so it sends no rejoin report, and plane 3 stays rejoining.
  // The take comes before the failover time, so the failure-loss mark
  // stands until a pick reaches the source's first cell stored after that
  // time. Each skip of plane 3 in a round stored before it is flagged, and
  // no later round is. Rounds without plane 3 must then leave at once and
  // unflagged, and the source's return to plane 3 costs exactly one flag,
  // at its first cell there at the latest.
  task automatic stale_report();
    longint declared;
    longint hold_end;
    longint start;
    longint round_start;
    int     flags_before;
    int     forced_before;
    int     slowest;

    start_up();
    keepalive_fill = 1'b1;
    apply_settings(SHORT_TIMEOUT, WAIT_TICKS);
    synchronize(SOURCE);
    drain(1000, "rounds before the hold");
    tick(200);

    note("late cells unsynchronize the source");
    reset_probes(SOURCE);
    probing = 1'b1;
    push_late_cells(SOURCE);
    wait_unsynchronized(SOURCE, hold_end);
    judging = 1'b1;

    // Whole rounds until the plane is declared failed, the rest without it
    start    = cycle;
    declared = hold_end;
    fork
      begin
        for (longint t = start; t < hold_end + 80; t += 8) begin
          wait_until(t - 2);
          if (t >= declared && u_fabric.source_service[SOURCE][REJOIN_PLANE]) begin
            u_fabric.set_service(SOURCE, ~(PLANES'(1) << REJOIN_PLANE));
            plane_unused = 1'b1;
          end
          send_round(SOURCE, t, '0, -1, 0);
        end
      end
      begin
        wait_until(start + 2 * 8 + 12);
        kill_plane(REJOIN_PLANE, SHORT_TIMEOUT, declared);
        wait_until(declared + 4);
        note("plane 3 declared failed, and back");
        revive_plane(REJOIN_PLANE);
      end
    join
    drain(4000, "backlog after the stale report");

    // The skip check covers the backlog and two more rounds. The source's
    // mark of plane 3 must then be gone, while every idle source keeps its
    // own, and each later round is timed. The drain measures a round from
    // its send to 24 quiet cycles after its last cell, so a round that
    // waited for plane 3 would show the resequencing timeout here.
    slowest       = 0;
    forced_before = forced_slots;
    for (int k = 0; k < 6; k++) begin
      if (k == 2) begin
        judging = 1'b0;
        expect_mark_gone(SOURCE, REJOIN_PLANE, "two rounds after the backlog");
        if (mark_clear_cause.substr(0, 5) != "a pick")
          fail($sformatf("failure-loss mark of plane 3 cleared by %s, not by a pick at the failover proof point",
                         mark_clear_cause == "" ? "nothing" : mark_clear_cause));
        for (int s = 0; s < SOURCES; s++)
          if (s != SOURCE && dut.u_merge.failure_loss[s][REJOIN_PLANE] !== 1'b1)
            fail($sformatf("failure-loss mark of plane 3 cleared for source %0d, which has sent nothing since", s));
        note($sformatf("rejoin mask of the source %b; plane 3 out of its service", dut.u_merge.rejoin[SOURCE]));
        forced_before = forced_slots;
      end
      flags_before = model.flags[SOURCE];
      round_start = cycle;
      send_round(SOURCE, cycle + 4, '0, -1, 0);
      drain(1000, "round without plane 3");
      if (k >= 2) begin
        note($sformatf("round without plane 3 out in %0d cycles, %0d flags", cycle - round_start,
                       model.flags[SOURCE] - flags_before));
        if (model.flags[SOURCE] != flags_before)
          fail("a round without plane 3 carries out_lost");
        if (cycle - round_start > slowest)
          slowest = int'(cycle - round_start);
      end
    end
    if (slowest > ROUND_LIMIT)
      fail($sformatf("a round without plane 3 took %0d cycles, more than %0d", slowest, ROUND_LIMIT));
    if (forced_slots != forced_before)
      fail($sformatf("%0d forced slots in rounds without plane 3", forced_slots - forced_before));
    if (stale_reports != 0)
      fail($sformatf("%0d rejoin reports of plane 3 with no cell of the source stored there since its failure",
                     stale_reports));

    note("the source stripes onto plane 3 again");
    flags_before = model.flags[SOURCE];
    u_fabric.set_service(SOURCE, '1);
    for (int k = 0; k < 4; k++)
      send_round(SOURCE, cycle + 4 + 8 * k, '0, -1, 0);
    drain(1000, "rounds with plane 3");
    check_loss_count(SOURCE);
    if (model.flags[SOURCE] - flags_before != 1 || resume_flags < 1)
      fail($sformatf("%0d flags when the source resumes plane 3, expected one", model.flags[SOURCE] - flags_before));

    // The stale report of the old rules no longer exists, so the run is
    // reached when the take leaves cells from before the failure behind on
    // slice 3 while plane 3 rejoins
    reached = unsynchronized_at_rise && unsynchronized_at_fall && takes == 1 && take_cycle > fail_fall_cycle
              && take_plane != REJOIN_PLANE && left_purges >= 1 && take_cycle < failover_cycle
              && early_skips >= 1 && later_cells >= 1 && mark_clear_cycle > failover_cycle;
    reached_text = $sformatf("plane 3 failed at %0d and recovered at %0d while unsynchronized %0b %0b, take at plane %0d cycle %0d before the failover time %0d, %0d cells from before the failure left behind on slice 3 and purged, %0d skips of plane 3 in rounds stored before the failover time and %0d of them flagged, %0d cells of later rounds and %0d flagged, %0d rounds at the failover time not judged, mark cleared at cycle %0d by %s, slowest round without plane 3 %0d cycles (stale report cannot arise)",
                             fail_rise_cycle, fail_fall_cycle, unsynchronized_at_rise, unsynchronized_at_fall,
                             take_plane, take_cycle, failover_cycle, left_purges, early_skips, early_flags,
                             later_cells, later_flags, edge_rounds, mark_clear_cycle, mark_clear_cause, slowest);
    $display("stale_report: %s", reached_text);
  endtask

  // ==========================================================================
  // Scenario 3: late head on a rejoining plane under a full-rate source
  // ==========================================================================

  // Plane 3 fails and recovers while every source is idle, and each source
  // keeps its failure-loss mark of the plane until its trial. Each trial
  // source then sends at full rate, first without plane 3 and then with it,
  // and plane 3's cell trails the rest of its round. A single source is picked
  // at fixed phases of the write cycles, which never lets a cell be stored
  // just before the advance that passes its plane, so the traffic manager
  // returns credits at a rate a little below the source's and its stalls
  // shift the picks. The merge passes plane 3 while it rejoins, and the
  // first cell there is either stored in time, purged as a late head, or
  // dropped as late. The last trials lose that cell on the link instead. In
  // every case the source's next cell from plane 3 carries out_lost at the
  // latest, the trial has that one flag and no other, its mark has cleared
  // at its first pick, and no trial waits for plane 3.
  task automatic late_head();
    longint declared;
    longint start;
    int     s;
    int     heads;
    int     warm_rounds;
    int     delay;
    int     passed_trials;
    int     flagged_trials;
    int     flags_before;
    int     trial_flags;
    int     expected_flags;
    int     total_flags;

    start_up();
    apply_settings(LONG_TIMEOUT, 64);
    write_register(CREDIT_LIMIT, TRIAL_CREDITS);
    poll_register(CREDIT_STATUS, TRIAL_CREDITS, 32'h3FF, "credit limit applied");
    tm_limit = TRIAL_CREDITS;
    reset_probes(TRIAL_FIRST);
    probing = 1'b1;

    for (int k = 0; k < TRIALS + LOSS_TRIALS; k++) begin
      synchronize(TRIAL_FIRST + k);
      drain(1000, "rounds before plane 3 fails");
    end
    tick(200);

    // Every source is idle through the failover timer and keeps its mark
    note("plane 3 fails and recovers while every source is idle");
    kill_plane(REJOIN_PLANE, LONG_TIMEOUT, declared);
    wait_until(declared + LONG_TIMEOUT + 64 + 32);
    revive_plane(REJOIN_PLANE);
    expect_marks_armed(REJOIN_PLANE);

    passed_trials  = 0;
    flagged_trials = 0;
    total_flags    = 0;
    for (int k = 0; k < TRIALS + LOSS_TRIALS; k++) begin
      s           = TRIAL_FIRST + k;
      warm_rounds = 4 + k % 4;
      delay       = 6 + 2 * (k / 4);
      reset_probes(s);
      heads = late_head_purges;
      flags_before = model.flags[s];
      if (dut.u_merge.rejoin[s][REJOIN_PLANE] !== 1'b1)
        fail($sformatf("plane 3 not in the rejoin mask of source %0d", s));
      if (dut.u_merge.failure_loss[s][REJOIN_PLANE] !== 1'b1 || dut.u_merge.proof_armed[s] !== 1'b1)
        fail($sformatf("source %0d idle since the failure: failure-loss mark of plane 3 %b, proof armed %b", s,
                       dut.u_merge.failure_loss[s][REJOIN_PLANE], dut.u_merge.proof_armed[s]));
      tm_return_percent = 84;
      u_fabric.set_service(s, ~(PLANES'(1) << REJOIN_PLANE));
      start = cycle + 4;
      for (int r = 0; r < warm_rounds + TRIAL_ROUNDS; r++) begin
        wait_until(start + 8 * r - 2);
        if (r == warm_rounds)
          u_fabric.set_service(s, '1);
        send_round(s, start + 8 * r, (k >= TRIALS && r == warm_rounds) ? PLANES'(1) << REJOIN_PLANE : '0,
                   REJOIN_PLANE, delay);
      end
      wait_until(start + 8 * (warm_rounds + TRIAL_ROUNDS) + 64);
      tm_return_percent = 100;
      drain(2000, $sformatf("trial with plane 3 %0d cycles late", delay));
      note($sformatf("trial %0d: source %0d, plane 3 %0d cycles late after %0d rounds%s, %0d late heads, %0d late drops on plane 3, %0d passes of rejoining plane 3, %0d flagged after them",
                     k, s, delay, warm_rounds, k >= TRIALS ? ", its first cell lost" : "",
                     late_head_purges - heads, late_rejoin_drops, rejoin_passes, resume_flags));
      check_loss_count(s);
      expect_mark_gone(s, REJOIN_PLANE, $sformatf("trial %0d", k));

      // One flag where plane 3 was passed while it rejoined or its first
      // cell was lost, and none otherwise
      expected_flags = (rejoin_passes != 0 || k >= TRIALS) ? 1 : 0;
      trial_flags    = model.flags[s] - flags_before;
      total_flags   += trial_flags;
      if (trial_flags != expected_flags)
        fail($sformatf("source %0d: %0d flags in its trial, expected %0d", s, trial_flags, expected_flags));
      if (flag_due >= 0)
        fail($sformatf("source %0d: plane 3 passed while rejoining at cycle %0d and nothing flagged afterwards",
                       s, flag_due));
      if (forced_slots != 0)
        fail($sformatf("source %0d: %0d forced slots", s, forced_slots));
      if (rejoin_passes != 0)
        passed_trials++;
      if (resume_flags != 0)
        flagged_trials++;
    end

    reached = late_heads_through >= 1 && passed_trials >= 1;
    reached_text = $sformatf("every source kept its failure-loss mark of plane 3 past the failover time until its trial, %0d late heads purged from slice 3, %0d of them through an advance of their source, %0d purge reads through an advance, %0d trials passed plane 3 while rejoining and %0d of them flagged, %0d flags in %0d trials",
                             late_head_purges, late_heads_through, purge_reads_through, passed_trials, flagged_trials,
                             total_flags, TRIALS + LOSS_TRIALS);
    $display("late_head: %s", reached_text);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    plane_count         = PLANES;
    bench_errors        = 0;
    model_checking      = 1'b0;
    host_checking       = 1'b0;
    tm_return_percent   = 100;
    tm_limit            = 32;
    rst_core_n          = 1'b0;
    rst_reg_n           = 1'b0;
    probing             = 1'b0;
    reached             = 1'b0;
    reached_text        = "";
    keepalive_fill      = 1'b0;
    keepalive_serial    = 0;
    cells_pushed        = 0;
    late_head_purges    = 0;
    late_heads_through  = 0;
    purge_reads_through = 0;
    purge_through       = 1'b0;
    reset_probes(SOURCE);
`ifdef WEAK_SCENARIO_stale_report
    scenario = "stale_report";
`elsif WEAK_SCENARIO_late_head
    scenario = "late_head";
`else
    scenario = "late_report";
`endif
    void'($value$plusargs("scenario=%s", scenario));
    codec = new(32'hC0DE_CE11);
    model = new(codec);
    if (!$value$plusargs("trace=%d", model.trace_source))
      model.trace_source = -1;
    u_fabric.reset_sources(32'hC0DE_CE11);
    $display("scenario %s", scenario);

    case (scenario)
      "late_report":  begin watchdog_cycles = 20000; late_report();  end
      "stale_report": begin watchdog_cycles = 30000; stale_report(); end
      "late_head":    begin watchdog_cycles = 30000; late_head();    end
      default: begin
        watchdog_cycles = 1000;
        fail($sformatf("unknown scenario %s", scenario));
      end
    endcase
    finish_run();
  end

endmodule
