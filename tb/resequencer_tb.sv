// ============================================================================
// resequencer_tb.sv  Self-checking top-level testbench
// ============================================================================

module resequencer_tb;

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
  localparam logic [15:0] DROP_COUNT    = 16'h0010;
  localparam logic [15:0] LOSS_COUNT    = 16'h0100;
  localparam logic [15:0] DESCRIPTOR    = 16'h1000;

  localparam logic [31:0] RESET_PLANE_ENABLE  = 32'h0000_00FF;
  localparam logic [31:0] RESET_PLANE_TIMEOUT = 32'h0000_0800;
  localparam logic [31:0] RESET_RESEQ_TIMEOUT = 32'h0000_0040;
  localparam logic [31:0] RESET_CREDIT_LIMIT  = 32'h0000_0020;
  localparam logic [31:0] STATUS_RUNNING      = 32'h0001_FF00;

  // Register access outcome, as the host reports it
  localparam int DONE = 0;

  localparam real REG_PERIOD_NS = 10.0;

  // Cells that each slice can buffer
  localparam int BUFFER_CELLS     = 1 << ADDR_BITS;
  localparam int HELD_ROUNDS      = 66;
  localparam int SWEEP_READ_SPACE = 120;

  // A cell held back this long is passed by forced skips before it arrives
  localparam int LATE_HOLD = 240;

  // Full-rate rounds that run through a resynchronization and its hold
  localparam int RESYNC_ROUNDS = 24;
  localparam int REJOIN_ROUNDS       = 40;
  localparam int REJOIN_LOSSY_ROUNDS = 7;

  // Sources that rejoin plane 0 in turn, each owing slice 0 a rejoin report
  localparam int REJOIN_SEARCH_SOURCES [3] = '{17, 22, 25};

  // Sources left with one queued cell after four late drops. Source 37 lies
  // in the upper half of slice 0's search for unsynchronized sources.
  localparam int LONE_CELL_SOURCES [2] = '{15, 37};
  localparam int LONE_CELL_DELAY       = 40;

  // Source 0 left with one queued cell in the same way, the first in slice
  // 0's search
  localparam int LONE_FIRST_SOURCE = 0;

  // Source that jumps back while its cell of plane 5 is held back, the
  // jump, and the hold of that cell after the first cell of the jump
  localparam int LATE_PLANE_SOURCE = 12;
  localparam int LATE_PLANE        = 5;
  localparam int LATE_PLANE_JUMP   = 100;
  localparam int LATE_PLANE_DELAY  = 40;

  // Source whose late cell of plane 6 reaches slice 6 while the slice owes
  // late drops of every other source
  localparam int DISPLACED_SOURCE = 45;

  // Address of slice 0 freed between queued cells of another source
  localparam int FREE_GAP_ADDRESS = 18;

  // Sources that leave queues behind on planes 6 and 0, and planes disabled
  // with a cell of each queued
  localparam int LEFT_BEHIND_SOURCES [2] = '{35, 20};
  localparam int PURGED_PLANES       [4] = '{0, 1, 2, 6};

  // Source that jumps rounds while a recovered plane 0 stays out of its
  // service
  localparam int JUMP_SOURCE = 15;
  localparam int ROUND_JUMP  = 400;

  // Source that jumps rounds onto plane 0 while the plane still rejoins for
  // it, the lead of its first cell on plane 0 and the lag of plane 0 in the
  // round after
  localparam int OWED_REJOIN_SOURCE = 22;
  localparam int OWED_REJOIN_LEAD   = 32;
  localparam int OWED_REJOIN_LAG    = 40;

  // Sources that rejoin plane 0 after a failure shorter than the failover
  // time, the lead of their first round on plane 0 and the lag of plane 0 in
  // a later round
  localparam int SHORT_FAILURE_SOURCES [2] = '{7, 38};
  localparam int SHORT_FAILURE_LEAD        = 32;
  localparam int SHORT_FAILURE_LAG         = 40;

  // Source whose first cell on plane 0 after a failover arrives late, and
  // the lag of plane 0 in that round
  localparam int LATE_FIRST_SOURCE = 30;
  localparam int LATE_FIRST_LAG    = 48;

  // Source whose failover proof point goes stale at a second failover, the
  // plane that fails while it is idle and the plane that fails while its
  // next round waits behind withheld credits
  localparam int STALE_POINT_SOURCE = 9;
  localparam int STALE_FIRST_PLANE  = 5;
  localparam int STALE_SECOND_PLANE = 2;

  // Source whose proof point is reached before a recovered plane reports
  // its first cell with the proof bit, and the lag of planes 0 and 1 in the
  // round that gives its next point
  localparam int REACHED_POINT_SOURCE = 32;
  localparam int REACHED_POINT_LAG    = 24;

  // Rounds of every source waiting on one plane for the turn check
  localparam int TURN_ROUNDS = 2;

  // Source read on planes 0 and 7 alone, back on plane 0 inside the
  // in-flight window
  localparam int RETURN_SOURCE = 27;

  // Cycles after which a quiet count of 16 bits would wrap
  localparam longint LIVENESS_WRAP = 65536;

  // Plane skew patterns
  localparam int SKEW_RANDOM = 0;
  localparam int SKEW_ZERO   = 1;
  localparam int SKEW_EQUAL  = 2;

  // ==========================================================================
  // Design and bench models
  // ==========================================================================

  logic                       clk_core;
  logic                       clk_reg;
  logic                       rst_core_n;
  logic                       rst_reg_n;
  logic [11:0]                scan_out;
  logic [PLANES-1:0]          plane_valid;
  logic [PLANES-1:0]          plane_sop;
  logic [PLANES*BEAT_BITS-1:0] plane_data;
  logic                       out_valid;
  logic [CELL_BITS-1:0]       out_data;
  logic [SOURCE_BITS-1:0]     out_source;
  logic                       out_lost;
  logic                       credit_return;
  logic                       reg_req;
  logic                       reg_write;
  logic [15:0]                reg_addr;
  logic [31:0]                reg_wdata;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;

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
  // Clocks
  // ==========================================================================

  real period_ns;

  // clk_reg starts 0.37 ns late, so its edges never meet those of clk_core
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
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

  // ==========================================================================
  // Reference model
  // ==========================================================================

  cell_codec     codec;
  delivery_model model;

  always @(posedge clk_core) begin
    model.now = cycle;
    for (int p = 0; p < plane_count; p++)
      if (tx_valid[p])
        model.link_report(int'(tx_source[p]), int'(tx_seq[p]), int'(tx_fate[p]));
    if (model_checking)
      model.output_cycle(out_valid, out_data, out_source, out_lost);
  end

  // Flags of one source's cells as they leave, by sequence number
  int watched_source;
  bit watched_flag [int];

  initial
    watched_source = -1;

  always @(posedge clk_core)
    if (out_valid === 1'b1 && int'(out_source) == watched_source)
      watched_flag[cell_seq(out_data)] = out_lost;

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name;
  int          seed;
  int          plane_count;
  int          source_count;
  longint      watchdog_cycles;
  int          bench_errors;
  logic [31:0] salt;

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, text);
  endfunction

  function automatic int all_errors();
    return bench_errors + model.errors + u_tm.errors + u_host.errors;
  endfunction

  task automatic finish_run();
    int errors;
    model.final_check();
    errors = all_errors();
    $display("cells sent %0d, delivered %0d, flagged %0d, flagged losses missed %0d",
             u_fabric.cells_sent, model.delivered_total, model.flags_total,
             model.unflagged_losses);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end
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
  // Bench procedures
  // ==========================================================================

  // Kept in a class so that each procedure is compiled once rather than
  // expanded at every call
  class bench;

    int skew      [PLANES];
    int corrupted [PLANES];
    int turn_left [SOURCES];
    bit traffic_stop;
    int generators;

    function new();
      traffic_stop = 1'b0;
      generators   = 0;
      for (int p = 0; p < PLANES; p++) begin
        skew[p]      = 0;
        corrupted[p] = 0;
      end
    endfunction

    function void note(input string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction

    // ==========================================================================
    // Waiting
    // ==========================================================================

    task tick(input int count);
      repeat (count) @(posedge clk_core);
    endtask

    task wait_until(input longint target);
      while (cycle < target)
        @(posedge clk_core);
    endtask

    // Every cell owed has come out and the output has been quiet for a while
    task drain(input int limit, input string what);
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
        if (quiet >= 24 && cycle % 8 == 0 && u_fabric.idle() && model.outstanding() == 0)
          return;
      end
      fail($sformatf("%s: %0d cells still owed after %0d cycles:%s", what, model.outstanding(), limit,
                     model.owed_list()));
    endtask

    task wait_fabric_idle(input int limit);
      longint deadline;
      deadline = cycle + limit;
      while (!u_fabric.idle() && cycle < deadline)
        @(posedge clk_core);
      if (!u_fabric.idle())
        fail("links still busy");
    endtask

    // ==========================================================================
    // Register port
    // ==========================================================================

    task register_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata);
      int latency;
      int outcome;
      u_host.access(write, addr, wdata, 1'b0, 64, rdata, latency, outcome);
      if (outcome != DONE)
        fail($sformatf("%s of %04h not acknowledged", write ? "write" : "read", addr));
    endtask

    task write_register(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      register_access(1'b1, addr, data, rdata);
    endtask

    task read_register(input logic [15:0] addr, output logic [31:0] data);
      register_access(1'b0, addr, 32'h0, data);
    endtask

    task expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read_register(addr, value);
      if (value !== expected)
        fail($sformatf("%s: %04h reads %08h, expected %08h", what, addr, value, expected));
    endtask

    // Polls a core-domain register until it shows the value
    task poll_register(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                       input int tries, input string what);
      logic [31:0] value;
      for (int k = 0; k < tries; k++) begin
        read_register(addr, value);
        if ((value & mask) === (expected & mask))
          return;
      end
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, addr, value, expected, mask));
    endtask

    // Idle credits are the applied limit less the cells that the traffic manager holds
    task apply_settings(input logic [7:0] enable, input int plane_timeout, input int reseq_timeout,
                        input int limit);
      write_register(PLANE_TIMEOUT, 32'(plane_timeout));
      write_register(RESEQ_TIMEOUT, 32'(reseq_timeout));
      write_register(PLANE_ENABLE, 32'(enable));
      write_register(CREDIT_LIMIT, 32'(limit));
      tm_limit = limit > tm_limit ? limit : tm_limit;
      poll_register(PLANE_STATUS, {15'h0, 1'b1, enable, 8'h0}, 32'h0001_FF00, 12, "settings applied");
      poll_register(CREDIT_STATUS, 32'((limit - u_tm.occupancy) & 32'h3FF), 32'h3FF, 12, "credit limit applied");
      tm_limit = limit;
    endtask

    task read_drops(output int drops[PLANES]);
      logic [31:0] value;
      for (int p = 0; p < plane_count; p++) begin
        read_register(DROP_COUNT + 16'(p), value);
        drops[p] = int'(value);
      end
    endtask

    task check_loss_count(input int s);
      logic [31:0] value;
      read_register(LOSS_COUNT + 16'(s), value);
      if (int'(value) != model.flags[s])
        fail($sformatf("LOSS_COUNT[%0d] reads %0d, the output carried %0d flags", s, value,
                       model.flags[s]));
    endtask

    // Sequence number of the round's first cell after plane q, -1 if none
    function int seq_after(input int seqs [PLANES], input int q);
      for (int p = q + 1; p < PLANES; p++)
        if (seqs[p] >= 0)
          return seqs[p];
      return -1;
    endfunction

    // The watched source's cell has left, with out_lost as given
    function void expect_flag(input int seq, input bit lost, input string what);
      if (seq < 0 || !watched_flag.exists(seq))
        fail($sformatf("%s: seq %0d of source %0d never left", what, seq, watched_source));
      else if (watched_flag[seq] !== lost)
        fail($sformatf("%s: seq %0d of source %0d left with out_lost %0b", what, seq, watched_source,
                       watched_flag[seq]));
    endfunction

    task check_credit_status(input int expected, input string what);
      logic [31:0] value;
      read_register(CREDIT_STATUS, value);
      if (value !== 32'(expected & 32'h3FF))
        fail($sformatf("%s: CREDIT_STATUS reads %08h, expected %0d", what, value, expected));
    endtask

    // Bit 18 of word 0 is the queue-valid flag
    task check_queue_valid(input int p, input int s, input bit expected);
      logic [31:0] value;
      read_register(DESCRIPTOR + 16'(128 * p + 2 * s), value);
      if (value[18] !== expected)
        fail($sformatf("DESCRIPTOR[%0d][%0d] queue valid %0b, expected %0b", p, s, value[18], expected));
    endtask

    // Both words of a synchronized source's record. Head round and addresses
    // are checked only while the queue holds cells.
    task check_descriptor(input int p, input int s, input bit valid, input int depth, input int head_round,
                          input int last_round, input int head_address, input int tail_address);
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] record;
      string       what;
      read_register(DESCRIPTOR + 16'(128 * p + 2 * s), low);
      read_register(DESCRIPTOR + 16'(128 * p + 2 * s + 1), high);
      record = {high, low};
      what   = $sformatf("DESCRIPTOR[%0d][%0d] reads %016h", p, s, record);
      if (record[18] !== valid)
        fail($sformatf("%s, queue valid %0b expected", what, valid));
      if (record[17] !== 1'b1)
        fail($sformatf("%s, source not synchronized", what));
      if (record[16:0] !== '0)
        fail($sformatf("%s, bits 16 to 0 not zero", what));
      if (record[28:19] !== ROUND_BITS'(last_round))
        fail($sformatf("%s, last arrival round %0d expected", what, last_round % 1024));
      if (record[47:39] !== 9'(depth))
        fail($sformatf("%s, depth %0d expected", what, depth));
      if (valid && record[38:29] !== ROUND_BITS'(head_round))
        fail($sformatf("%s, head round %0d expected", what, head_round % 1024));
      if (valid && (record[63:56] !== 8'(head_address) || record[55:48] !== 8'(tail_address)))
        fail($sformatf("%s, head address %0d and tail address %0d expected", what, head_address, tail_address));
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // With 'first' set to a source, that source's next round goes onto the
    // links so that its first beats are sampled at the first edge after the
    // release
    task core_reset(input int cycles_low, input int first);
      int plane;
      #(0.3 * period_ns);
      rst_core_n = 1'b0;
      model.core_reset_asserted();
      repeat (cycles_low - 1)
        @(posedge clk_core);
      if (first >= 0)
        do
          send_cell(first, cycle, FATE_GOOD, 1'b0, plane);
        while (!u_fabric.at_round_start(first));
      @(posedge clk_core);
      #(0.1 * period_ns);
      rst_core_n = 1'b1;
      model.core_reset_released();
    endtask

    task start_up();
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
      poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_0000, 12, "start-up");
    endtask

    // ==========================================================================
    // Traffic
    // ==========================================================================

    function void send_cell(input int s, input longint not_before, input int fate, input bit lossy,
                            output int plane);
      int    round;
      int    seq;
      cell_t content;
      u_fabric.next_cell(s, plane, round, seq, content);
      model.created(s, seq, plane, round, lossy);
      u_fabric.push(plane, content, s, seq, not_before, fate);
    endfunction

    // The rest of the source's round, one cell on each plane in service;
    // 'odd_plane' gets 'odd_fate' and is held back by 'odd_delay'
    function void send_round(input int s, input longint t, input int odd_plane, input int odd_fate,
                             input int odd_delay, input bit odd_lossy);
      int plane;
      int fate;
      int delay;
      bit lossy;
      if (u_fabric.source_service[s] == '0)
        return;
      do begin
        plane = u_fabric.next_plane(s);
        fate  = plane == odd_plane ? odd_fate  : FATE_GOOD;
        delay = plane == odd_plane ? odd_delay : 0;
        lossy = plane == odd_plane ? odd_lossy : 1'b0;
        send_cell(s, t + skew[plane] + delay, fate, lossy, plane);
      end while (!u_fabric.at_round_start(s));
    endfunction

    // As send_round, noting the sequence number of the cell on each plane
    // (-1 where the round has none)
    function void send_round_noted(input int s, input longint t, output int seqs [PLANES]);
      int plane;
      for (int p = 0; p < PLANES; p++)
        seqs[p] = -1;
      if (u_fabric.source_service[s] == '0)
        return;
      do begin
        plane       = u_fabric.next_plane(s);
        seqs[plane] = u_fabric.source_seq[s];
        send_cell(s, t + skew[plane], FATE_GOOD, 1'b0, plane);
      end while (!u_fabric.at_round_start(s));
    endfunction

    // The rest of the source's round, with the planes in 'lost' lost on the link
    function void send_round_losing(input int s, input longint t, input logic [PLANES-1:0] lost);
      int plane;
      do begin
        plane = u_fabric.next_plane(s);
        send_cell(s, t + skew[plane], lost[plane] ? FATE_LOST : FATE_GOOD, 1'b0, plane);
      end while (!u_fabric.at_round_start(s));
    endfunction

    // One round of one source every 'spacing' cycles, sources in turn. A
    // negative 'periods' runs until stopped. 'loss_percent' loses or corrupts
    // cells at random.
    task round_robin(input int sources[$], input int spacing, input int periods, input longint start,
                     input int loss_percent);
      longint t;
      int     s;
      int     odd_plane;
      int     odd_fate;
      generators++;
      for (int k = 0; periods < 0 || k < periods; k++) begin
        t = start + longint'(spacing) * k;
        wait_until(t - 2);
        if (traffic_stop)
          break;
        s         = sources[k % sources.size()];
        odd_plane = -1;
        odd_fate  = FATE_GOOD;
        if (loss_percent > 0 && int'($urandom_range(99)) < loss_percent) begin
          odd_plane = $urandom_range(PLANES - 1);
          odd_fate  = $urandom_range(1) == 1 ? FATE_LOST : FATE_CORRUPT;
          if (odd_fate == FATE_CORRUPT && u_fabric.source_service[s][odd_plane])
            corrupted[odd_plane]++;
        end
        send_round(s, t, odd_plane, odd_fate, 0, 1'b0);
      end
      generators--;
    endtask

    // One cell of one source every 'spacing' cycles
    task trickle(input int s, input int spacing, input int cells, input longint start);
      int plane;
      generators++;
      for (int k = 0; cells < 0 || k < cells; k++) begin
        wait_until(start + longint'(spacing) * k - 2);
        if (traffic_stop)
          break;
        if (u_fabric.source_service[s] != '0) begin
          plane = u_fabric.next_plane(s);
          send_cell(s, start + longint'(spacing) * k + skew[plane], FATE_GOOD, 1'b0, plane);
        end
      end
      generators--;
    endtask

    task stop_traffic();
      traffic_stop = 1'b1;
      while (generators != 0)
        @(posedge clk_core);
      traffic_stop = 1'b0;
    endtask

    function void all_sources(ref int sources[$]);
      sources.delete();
      for (int s = 0; s < source_count; s++)
        sources.push_back(s);
    endfunction

    function void start_all_sources(input bit random_rounds, input logic [PLANES-1:0] mask);
      for (int s = 0; s < source_count; s++)
        u_fabric.start_source(s, random_rounds ? int'($urandom_range(1023)) : 0, mask);
    endfunction

    function void set_skew(input int kind);
      for (int p = 0; p < plane_count; p++)
        case (kind)
          SKEW_RANDOM: skew[p] = $urandom_range(32);
          SKEW_ZERO:   skew[p] = 0;
          default:     skew[p] = 4 * p;
        endcase
    endfunction

    function void clear_corrupted();
      for (int p = 0; p < plane_count; p++)
        corrupted[p] = 0;
    endfunction

    // Cells that the source has created and the output has not yet carried
    function int backlog(input int s);
      return u_fabric.source_seq[s] - model.delivered[s];
    endfunction

    // A plane in the source's service that has recovered since the source
    // last sent a cell on it
    function bit rejoin_pending(input int s);
      for (int q = 0; q < plane_count; q++)
        if (u_fabric.source_service[s][q] && model.rejoin_open[s][q])
          return 1'b1;
      return 1'b0;
    endfunction

    // ==========================================================================
    // Plane failure
    // ==========================================================================

    // The design declares the plane failed PLANE_TIMEOUT cycles after the last
    // good beat. Cells keep going into the dead link until then.
    task kill_plane(input int p, input int timeout, output longint declared);
      u_fabric.set_dead(p, 1'b1);
      tick(12);
      declared = u_fabric.last_good_end[p] + timeout;
      model.plane_failed(p, declared, timeout);
    endtask

    task revive_plane(input int p);
      u_fabric.set_dead(p, 1'b0);
      u_fabric.push_raw(p, codec.keepalive_cell(99000 + p), 8, 1'b1, 1'b1, cycle);
      tick(16);
      model.plane_recovered(p);
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================

    // All sources at full load: one cell every eight cycles on each plane
    task test_workload(input int kind);
      int     sources[$];
      int     drops_before[PLANES];
      int     drops_after[PLANES];
      int     warm;
      int     window;
      int     count_start;
      int     count_end;
      longint start;
      longint window_start;
      longint window_end;
      real    gbps;

      start_up();
      set_skew(kind);
      start_all_sources(1'b1, '1);
      all_sources(sources);
      // The window starts once the drop counters have been read, which can run
      // past the warm-up, so it is shorter than the traffic that follows
      warm   = kind == SKEW_RANDOM ? 1200 : 1000;
      window = kind == SKEW_RANDOM ? 3600 : 2000;
      start  = cycle + 16;
      fork
        round_robin(sources, 8, (warm + window + 464) / 8, start, 0);
      join_none

      // Drops counted from after every source has synchronized. Under zero and
      // equal skew a drop shows as a cell that never comes out.
      wait_until(start + 700);
      if (kind == SKEW_RANDOM)
        read_drops(drops_before);
      wait_until(start + warm);
      count_start  = model.delivered_total;
      window_start = cycle;
      wait_until(window_start + window);
      count_end    = model.delivered_total;
      window_end   = cycle;
      stop_traffic();
      drain(1500, "workload");

      if (kind == SKEW_RANDOM) begin
        read_drops(drops_after);
        for (int p = 0; p < plane_count; p++)
          if (drops_after[p] != drops_before[p])
            fail($sformatf("plane %0d dropped %0d cells under load", p, drops_after[p] - drops_before[p]));
      end
      check_loss_count($urandom_range(SOURCES - 1));

      gbps = real'(count_end - count_start) * real'(CELL_BITS) / (real'(window_end - window_start) * period_ns);
      $display("skew %0d %0d %0d %0d %0d %0d %0d %0d: %0d cells in %0d cycles, %.1f Gb/s",
               skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], skew[6], skew[7],
               count_end - count_start, window_end - window_start, gbps);
      if (kind == SKEW_RANDOM)
        $display("FIGURE output_gbps %.1f", gbps);
      if (gbps < 500.0)
        fail($sformatf("output %.1f Gb/s under full load, below 500", gbps));
    endtask

    // One source at full rate, on eight planes and then on six
    task test_single_source();
      int     s;
      int     sources[$];
      int     first;
      int     second;
      int     growth;
      logic [7:0] enable;
      longint start;

      start_up();
      set_skew(SKEW_RANDOM);
      s = $urandom_range(SOURCES - 1);
      u_fabric.start_source(s, $urandom_range(1023), '1);

      // Eight planes
      note("eight planes");
      start = cycle + 16;
      fork
        round_robin('{s}, 8, 240, start, 0);
      join_none
      wait_until(start + 400);
      growth = backlog(s);
      wait_until(start + 1900);
      growth = backlog(s) - growth;
      if (growth > 16)
        fail($sformatf("single source on eight planes fell %0d cells behind in 1500 cycles", growth));
      stop_traffic();
      drain(1500, "single source, eight planes");

      // Six planes
      note("six planes");
      first  = $urandom_range(PLANES - 1);
      second = (first + 1 + $urandom_range(PLANES - 2)) % PLANES;
      enable = 8'hFF & ~(8'h01 << first) & ~(8'h01 << second);
      apply_settings(enable, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      u_fabric.set_service(s, enable);
      start = cycle + 16;
      fork
        round_robin('{s}, 8, 240, start, 0);
      join_none
      wait_until(start + 400);
      growth = backlog(s);
      wait_until(start + 1900);
      growth = backlog(s) - growth;
      if (growth > 16)
        fail($sformatf("single source on six planes fell %0d cells behind in 1500 cycles", growth));
      stop_traffic();
      drain(1500, "single source, six planes");
      check_loss_count(s);

      // Every source on the same six planes
      note("every source on six planes");
      for (int k = 0; k < source_count; k++)
        if (k != s)
          u_fabric.start_source(k, $urandom_range(1023), enable);
      all_sources(sources);
      start = cycle + 16;
      fork
        round_robin(sources, 8, 128, start, 0);
      join_none
      wait_until(start + 1024);
      stop_traffic();
      drain(1500, "all sources, six planes");
      check_loss_count(s);
    endtask

    // CRC errors at each plane position, then random losses and link junk
    task test_crc_errors();
      int     s;
      int     sources[$];
      int     drops_before[PLANES];
      int     drops_after[PLANES];
      int     expected[PLANES];
      int     odd_plane;
      int     p;
      int     flags_before;
      int     x;
      longint start;
      longint t;

      start_up();
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 16, RESET_CREDIT_LIMIT);
      set_skew(SKEW_RANDOM);
      start_all_sources(1'b1, '1);
      all_sources(sources);
      s = $urandom_range(SOURCES - 1);

      // Every source synchronizes first, because a synchronization may purge
      // cells, which the drop counters would count
      note("warm-up");
      start = cycle + 16;
      fork
        round_robin(sources, 8, SOURCES, start, 0);
      join_none
      wait_until(start + 8 * SOURCES);
      stop_traffic();
      drain(1500, "warm-up");
      read_drops(drops_before);
      flags_before = model.flags[s];

      // Single source at full rate; plane k's cell is corrupted in round 4 + 12k
      note("CRC error at each plane position");
      start = cycle + 16;
      for (int k = 0; k < 4 + 12 * PLANES + 16; k++) begin
        t = start + 8 * k;
        wait_until(t - 2);
        odd_plane = (k >= 4 && (k - 4) % 12 == 0) ? (k - 4) / 12 : -1;
        send_round(s, t, odd_plane, FATE_CORRUPT, 0, 1'b0);
      end
      drain(1500, "CRC errors");
      read_drops(drops_after);
      for (int q = 0; q < plane_count; q++)
        if (drops_after[q] - drops_before[q] != 1)
          fail($sformatf("plane %0d counted %0d drops for one CRC error", q, drops_after[q] - drops_before[q]));
      if (model.flags[s] - flags_before != PLANES)
        fail($sformatf("%0d flags for %0d CRC errors", model.flags[s] - flags_before, PLANES));
      check_loss_count(s);

      // Every source, with idle beats inside cells, lost and corrupted cells,
      // invalid types, bad keepalives, partial cells and stray beats
      note("random losses and link errors");
      clear_corrupted();
      for (int q = 0; q < plane_count; q++)
        expected[q] = 0;
      u_fabric.set_gaps(8);
      drops_before = drops_after;

      // Every invalid type on every plane, headed as the next round of the
      // source, so that a cell taken as data would come out in its place
      for (int q = 0; q < plane_count; q++)
        for (int kind = 2; kind < 16; kind++) begin
          u_fabric.push_raw(q, codec.bad_type_cell(s, u_fabric.next_round(s), 1000 + 16 * q + kind, 4'(kind)),
                            8, 1'b1, 1'b0, cycle);
          expected[q]++;
        end
      wait_fabric_idle(600);
      tick(64);

      start = cycle + 16;
      fork
        round_robin(sources, 11, 200, start, 4);
      join_none
      for (int k = 0; k < 16; k++) begin
        wait_until(start + 100 + 130 * k);
        p = $urandom_range(PLANES - 1);
        u_fabric.push_raw(p, cell_t'({$urandom, $urandom}), 2, 1'b0, 1'b0, cycle);
        u_fabric.push_raw(p, codec.bad_type_cell($urandom_range(SOURCES - 1), $urandom_range(1023), k),
                          8, 1'b1, 1'b0, cycle);
        u_fabric.push_raw(p, codec.keepalive_cell(k) ^ (cell_t'(1) << $urandom_range(CELL_BITS - 1)),
                          8, 1'b1, 1'b0, cycle);
        u_fabric.push_raw(p, codec.keepalive_cell(500 + k), 3, 1'b1, 1'b0, cycle);
        expected[p] += 2;
        if (SOURCES < 64) begin
          u_fabric.push_raw(p, codec.data_cell(SOURCES + k % (64 - SOURCES), 0, 0, p), 8, 1'b1, 1'b0, cycle);
          expected[p] += 1;
        end
      end
      wait_until(start + 11 * 200);
      stop_traffic();
      u_fabric.set_gaps(0);
      drain(2000, "random losses");
      read_drops(drops_after);
      for (int q = 0; q < plane_count; q++) begin
        expected[q] += corrupted[q];
        if (drops_after[q] - drops_before[q] != expected[q])
          fail($sformatf("plane %0d counted %0d drops, %0d bad cells were sent", q,
                         drops_after[q] - drops_before[q], expected[q]));
      end
      for (int k = 0; k < 3; k++)
        check_loss_count($urandom_range(SOURCES - 1));

      // Every source loses every other cell for 20 rounds, eight sources at a
      // time, which takes each loss counter past 64, then sends a whole round
      note("loss counters past 64");
      for (int group = 0; group < source_count; group += 8) begin
        start = cycle + 16;
        for (int k = 0; k < 8 * 21; k++) begin
          t = start + 8 * k;
          wait_until(t - 2);
          x = group + k % 8;
          if (x >= source_count)
            continue;
          if (k < 8 * 20)
            send_round_losing(x, t, (k / 8) % 2 == 0 ? 8'h55 : 8'hAA);
          else
            send_round(x, t, -1, FATE_GOOD, 0, 1'b0);
        end
      end
      drain(2000, "loss counters past 64");
      for (int k = 0; k < source_count; k++) begin
        check_loss_count(k);
        if (model.flags[k] < 64)
          fail($sformatf("source %0d carried only %0d flags", k, model.flags[k]));
      end
      jump_behind_queued_cell(QUEUED_JUMP_SOURCE);
    endtask

    // Source whose backward round jump meets its own queued cell on plane 0,
    // the jump, and the lead of the queued cell and of the jump over the late
    // cells
    localparam int QUEUED_JUMP_SOURCE = 26;
    localparam int QUEUED_JUMP_BACK   = 100;
    localparam int QUEUED_CELL_DELAY  = 24;
    localparam int JUMP_CELL_DELAY    = 32;

    // Four late drops unsynchronize the source, and its next cell of plane 0
    // is queued inside the merge's resync hold, which ignores its request.
    // The source then jumps back. Its first cell after the jump reaches
    // plane 0 behind the queued cell and is not after the tail, so the slice
    // must link it as a new sequence, and the merge takes its request at
    // once because it lies behind. That cell is the landing cell and must
    // come out, flagged, before the rest of its round.
    task jump_behind_queued_cell(input int s);
      int     plane;
      int     owed;
      int     jump_seq;
      longint start;
      longint late_arrival;

      note($sformatf("backward jump of source %0d behind its queued cell of plane 0", s));
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 1, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      if (!u_fabric.at_round_start(s))
        fail($sformatf("source %0d not at a round boundary", s));
      watched_source = s;
      watched_flag.delete();

      // Forced skips pass planes 0 to 3
      owed  = backlog(s);
      start = cycle + 4;
      do begin
        plane = u_fabric.next_plane(s);
        send_cell(s, start + (plane < 4 ? LATE_HOLD : 0), FATE_GOOD, plane < 4, plane);
      end while (!u_fabric.at_round_start(s));
      while (backlog(s) > owed + 4 && cycle < start + LATE_HOLD / 2)
        @(posedge clk_core);
      if (backlog(s) != owed + 4)
        fail($sformatf("source %0d: %0d cells still owed before the late ones arrive", s, backlog(s) - owed));
      write_register(RESEQ_TIMEOUT, RESET_RESEQ_TIMEOUT);

      // The queued cell, alone in its round, then the jump
      late_arrival = start + LATE_HOLD;
      wait_until(late_arrival);
      model.resync_expected(s);
      u_fabric.set_service(s, 8'h01);
      send_cell(s, late_arrival + QUEUED_CELL_DELAY, FATE_GOOD, 1'b0, plane);
      u_fabric.start_source(s, (u_fabric.next_round(s) + 1024 - QUEUED_JUMP_BACK) % 1024, '1);
      jump_seq = u_fabric.source_seq[s];
      send_cell(s, late_arrival + JUMP_CELL_DELAY, FATE_GOOD, 1'b0, plane);
      send_round(s, late_arrival + JUMP_CELL_DELAY + 48, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "backward jump behind a queued cell");
      expect_flag(jump_seq, 1'b1, "first cell after the backward jump");
      watched_source = -1;

      send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "round after the backward jump");
      check_loss_count(s);
    endtask

    // Enqueue against dequeue of one source, back-to-back cells, full buffer
    task test_races();
      int     s;
      int     other;
      int     extra;
      int     last;
      int     last_rounds;
      int     sources[$];
      int     drops_before[PLANES];
      int     drops_after[PLANES];
      int     plane;
      int     alignment;
      int     offset;
      int     first_round;
      int     held;
      int     held_round;
      int     other_rounds;
      int     round;
      int     seq;
      cell_t  content;
      cell_t  held_cells[$];
      int     held_seqs[$];
      logic [31:0] record_high;
      longint start;

      // The source of the back-to-back cells starts in the upper half of the
      // round space, so that the top bit of every round field is set
      start_up();
      set_skew(SKEW_ZERO);
      start_all_sources(1'b1, '1);
      all_sources(sources);
      s = $urandom_range(SOURCES - 1);
      u_fabric.start_source(s, 512 + $urandom_range(400), '1);

      // Every source synchronized first, so that later fills see no purge
      note("warm-up");
      start = cycle + 16;
      fork
        round_robin(sources, 8, SOURCES, start, 0);
      join_none
      wait_until(start + 8 * SOURCES);
      stop_traffic();
      drain(1500, "warm-up");
      read_drops(drops_before);

      // Sixteen cells of one source queued on every plane
      note("sixteen back-to-back cells");
      other = (s + 1) % SOURCES;
      fill_credits(other);
      first_round = u_fabric.next_round(s);
      start = cycle + 16;
      fork
        round_robin('{s}, 8, 16, start, 0);
      join_none
      wait_until(start + 8 * 16 + 64);
      stop_traffic();

      // The buffers were empty, so the cells took addresses 0 to 15
      for (int p = 0; p < plane_count; p++)
        check_descriptor(p, s, 1'b1, 16, first_round, first_round + 15, 0, 15);
      tm_return_percent = 100;
      drain(1500, "sixteen back-to-back cells");
      for (int p = 0; p < plane_count; p++)
        check_descriptor(p, s, 1'b0, 0, 0, first_round + 15, 0, 0);

      // 256 cells on every plane with the output blocked, then one more
      note("full buffer");
      fill_credits(other);
      last         = SOURCES - 1;
      last_rounds  = BUFFER_CELLS / SOURCES;
      other_rounds = (BUFFER_CELLS - 1 - other) / SOURCES + 1;
      start = cycle + 16;
      fork
        round_robin(sources, 8, BUFFER_CELLS, start, 0);
      join_none
      wait_until(start + 8 * BUFFER_CELLS);
      stop_traffic();
      wait_fabric_idle(200);
      tick(64);
      read_drops(drops_after);

      // Round k went to address k on every plane, so the last source's queue
      // starts above address 0
      for (int p = 0; p < plane_count; p++) begin
        read_register(DESCRIPTOR + 16'(128 * p + 2 * last + 1), record_high);
        if (record_high[31:24] !== 8'(last) || record_high[23:16] !== 8'(last + SOURCES * (last_rounds - 1))
            || record_high[15:7] !== 9'(last_rounds))
          fail($sformatf("full buffer: DESCRIPTOR[%0d][%0d] word 1 reads %08h, expected head address %0d, tail address %0d and depth %0d",
                         p, last, record_high, last, last + SOURCES * (last_rounds - 1), last_rounds));
      end

      // The fill of credits left every slice's last read on source 'other',
      // whose record each of its enqueues since must have rewritten
      for (int p = 0; p < plane_count; p++) begin
        read_register(DESCRIPTOR + 16'(128 * p + 2 * other + 1), record_high);
        if (record_high[31:24] !== 8'(other) || record_high[23:16] !== 8'(other + SOURCES * (other_rounds - 1))
            || record_high[15:7] !== 9'(other_rounds))
          fail($sformatf("full buffer: DESCRIPTOR[%0d][%0d] word 1 reads %08h, expected head address %0d, tail address %0d and depth %0d",
                         p, other, record_high, other, other + SOURCES * (other_rounds - 1), other_rounds));
      end
      for (int p = 0; p < plane_count; p++)
        if (drops_after[p] != drops_before[p])
          fail($sformatf("plane %0d dropped %0d of %0d cells", p, drops_after[p] - drops_before[p], BUFFER_CELLS));
      extra = (s + 2) % SOURCES;
      for (int p = 0; p < plane_count; p++)
        send_cell(extra, cycle + 4, FATE_GOOD, 1'b1, plane);
      wait_fabric_idle(200);
      tick(64);
      drops_before = drops_after;
      read_drops(drops_after);
      for (int p = 0; p < plane_count; p++)
        if (drops_after[p] - drops_before[p] != 1)
          fail($sformatf("plane %0d dropped %0d cells with a full buffer and one more, not 1", p,
                         drops_after[p] - drops_before[p]));
      tm_return_percent = 100;
      drain(3000, "full buffer");

      // The next round of that source carries the flag
      send_round(extra, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "after the full buffer");
      check_loss_count(extra);
      check_queue_valid(3, extra, 1'b0);

      // Planes 0 and 1 only. The cell of plane 1 waits alone in its queue, and
      // the source's next cell there arrives at a swept offset from its dequeue,
      // over all eight alignments to the write phase. This comes last, because
      // enabling planes again would leave sources short of a round.
      note("one-cell queue sweep");
      apply_settings(8'h03, RESET_PLANE_TIMEOUT, 0, RESET_CREDIT_LIMIT);
      u_fabric.set_service(s, 8'h03);

      // Cells of a second source fill plane 1's addresses 0 to 65 and wait
      // there, with the forced skip off, because that source's plane 0 cells
      // are only sent after the sweep. The swept queue then sits at addresses
      // 66 and 67, which sets bit 6 of its tail address.
      held = (s + 3) % SOURCES;
      if (!u_fabric.at_round_start(held))
        fail($sformatf("source %0d not at a round boundary before the sweep", held));
      u_fabric.set_service(held, 8'h03);
      held_round = u_fabric.next_round(held);
      held_cells.delete();
      for (int k = 0; k < HELD_ROUNDS; k++) begin
        u_fabric.next_cell(held, plane, round, seq, content);
        model.created(held, seq, plane, round, 1'b0);
        held_cells.push_back(content);
        held_seqs.push_back(seq);
        send_cell(held, cycle + 2, FATE_GOOD, 1'b0, plane);
      end
      wait_fabric_idle(8 * HELD_ROUNDS + 200);
      tick(32);
      check_descriptor(1, held, 1'b1, HELD_ROUNDS, held_round, held_round + HELD_ROUNDS - 1, 0, HELD_ROUNDS - 1);

      for (int trial = 0; trial < 24; trial++) begin
        alignment = trial % 8;
        offset    = -4 + 8 * (trial / 8);
        start     = cycle + 4;
        send_cell(s, start + 40 + alignment, FATE_GOOD, 1'b0, plane);
        send_cell(s, start, FATE_GOOD, 1'b0, plane);
        send_cell(s, start + 76 + SWEEP_READ_SPACE, FATE_GOOD, 1'b0, plane);
        send_cell(s, start + 40 + alignment + offset, FATE_GOOD, 1'b0, plane);

        // Plane 1 then holds only the trial's later cell, so its record must
        // give the same head and tail address, above the held cells
        wait_until(start + 100);
        read_register(DESCRIPTOR + 16'(128 + 2 * s + 1), record_high);
        if (cycle >= start + 76 + SWEEP_READ_SPACE)
          fail($sformatf("one-cell queue: descriptor read ended %0d cycles into the trial, after the next cell",
                         cycle - start));
        if (record_high[15:7] !== 9'd1 || record_high[31:24] !== record_high[23:16]
            || record_high[31:24] < 8'(HELD_ROUNDS))
          fail($sformatf("one-cell queue, offset %0d: DESCRIPTOR[1][%0d] word 1 reads %08h, expected depth 1 and equal head and tail addresses of at least %0d",
                         offset, s, record_high, HELD_ROUNDS));
        wait_until(start + 104 + SWEEP_READ_SPACE);
      end
      wait_fabric_idle(200);
      check_descriptor(1, held, 1'b1, HELD_ROUNDS, held_round, held_round + HELD_ROUNDS - 1, 0, HELD_ROUNDS - 1);

      // Two rounds of the held source released, which dequeues at plane 1
      // with the tail left at address 65
      for (int k = 0; k < 2; k++)
        u_fabric.push(0, held_cells[k], held, held_seqs[k], cycle + 2, FATE_GOOD);
      wait_fabric_idle(200);
      tick(64);
      check_queue_valid(0, held, 1'b0);
      check_descriptor(1, held, 1'b1, HELD_ROUNDS - 2, held_round + 2, held_round + HELD_ROUNDS - 1, 2,
                       HELD_ROUNDS - 1);
      for (int k = 2; k < HELD_ROUNDS; k++)
        u_fabric.push(0, held_cells[k], held, held_seqs[k], cycle + 2, FATE_GOOD);
      drain(8 * HELD_ROUNDS + 1000, "one-cell queue");
      free_gap(s, held);
    endtask

    // With planes 0 and 1 and no forced skip. Both sources wait for a held
    // cell of plane 1 while their later cells of plane 0 queue in slice 0:
    // b's at addresses 0 to 17 and 19, a's at 18. Once a's cell of plane 1
    // arrives, a's cell at 18 leaves, and a's next cell of plane 0 must take
    // address 18, the lowest free one.
    task free_gap(input int a, input int b);
      int          plane;
      int          round;
      int          seq;
      int          first_a;
      int          count;
      cell_t       content;
      cell_t       cells[$];
      int          sources[$];
      int          seqs[$];
      int          planes[$];
      logic [31:0] record_high;
      longint      deadline;

      note("free address between queued cells");
      if (!u_fabric.at_round_start(a) || !u_fabric.at_round_start(b))
        fail($sformatf("sources %0d and %0d not at a round boundary", a, b));

      // Cells in stripe order: FREE_GAP_ADDRESS + 2 rounds of b, then three
      // rounds of a
      first_a = 2 * (FREE_GAP_ADDRESS + 2);
      for (int k = 0; k < first_a + 6; k++) begin
        sources.push_back(k < first_a ? b : a);
        u_fabric.next_cell(sources[k], plane, round, seq, content);
        model.created(sources[k], seq, plane, round, 1'b0);
        cells.push_back(content);
        seqs.push_back(seq);
        planes.push_back(plane);
      end

      // The first cell of plane 0 of each source comes out
      count = model.delivered[a] + model.delivered[b];
      u_fabric.push(0, cells[0], b, seqs[0], cycle + 2, FATE_GOOD);
      u_fabric.push(0, cells[first_a], a, seqs[first_a], cycle + 2, FATE_GOOD);
      deadline = cycle + 300;
      while (model.delivered[a] + model.delivered[b] != count + 2 && cycle < deadline)
        @(posedge clk_core);

      // Slice 0 fills 0 to 17 with b, 18 with a and 19 with b
      for (int k = 1; k <= FREE_GAP_ADDRESS; k++)
        u_fabric.push(0, cells[2 * k], b, seqs[2 * k], cycle + 2, FATE_GOOD);
      u_fabric.push(0, cells[first_a + 2], a, seqs[first_a + 2], cycle + 2, FATE_GOOD);
      u_fabric.push(0, cells[first_a - 2], b, seqs[first_a - 2], cycle + 2, FATE_GOOD);
      wait_fabric_idle(8 * FREE_GAP_ADDRESS + 200);
      tick(32);

      // a's first cell of plane 1 lets its cell at 18 out
      count = model.delivered[a];
      u_fabric.push(1, cells[first_a + 1], a, seqs[first_a + 1], cycle + 2, FATE_GOOD);
      deadline = cycle + 300;
      while (model.delivered[a] != count + 2 && cycle < deadline)
        @(posedge clk_core);
      if (model.delivered[a] != count + 2)
        fail($sformatf("source %0d's cell at address %0d never came out", a, FREE_GAP_ADDRESS));

      u_fabric.push(0, cells[first_a + 4], a, seqs[first_a + 4], cycle + 2, FATE_GOOD);
      wait_fabric_idle(200);
      tick(32);
      read_register(DESCRIPTOR + 16'(2 * a + 1), record_high);
      if (record_high[31:24] !== 8'(FREE_GAP_ADDRESS) || record_high[23:16] !== 8'(FREE_GAP_ADDRESS)
          || record_high[15:7] !== 9'd1)
        fail($sformatf("free address: DESCRIPTOR[0][%0d] word 1 reads %08h, expected head and tail address %0d and depth 1",
                       a, record_high, FREE_GAP_ADDRESS));

      // The cells of plane 1 release both sources
      for (int k = 0; k < cells.size(); k++)
        if (planes[k] == 1 && k != first_a + 1)
          u_fabric.push(1, cells[k], sources[k], seqs[k], cycle + 2, FATE_GOOD);
      drain(8 * cells.size() + 1000, "free address between queued cells");
    endtask

    // Holds every credit in the traffic manager with exactly that many cells
    // of source 'other', which leaves nothing in the buffers
    task fill_credits(input int other);
      int     plane;
      longint deadline;

      // A source with no traffic since the last core reset synchronizes on
      // whichever of its cells is reported first, and drops the cells of that
      // round on lower planes as late. It sends one round with credits
      // flowing first, so that every cell of the fill comes out.
      if (model.sync_pending[other]) begin
        note($sformatf("synchronizing round of source %0d", other));
        tm_return_percent = 100;
        send_round(other, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
        drain(1500, "synchronizing round before the fill");
      end

      // The merge passes a plane still in the source's rejoin mask whenever
      // another plane shows a head of the source first, and a fill cell that
      // lands there afterwards is dropped as late and never takes its credit.
      // A cell of the source on each such plane, with credits flowing, clears
      // the mask first. Two rounds reach every plane from any position.
      if (rejoin_pending(other)) begin
        note($sformatf("rounds of source %0d over its rejoining planes", other));
        tm_return_percent = 100;
        for (int k = 0; k < 2 && rejoin_pending(other); k++)
          send_round(other, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
        drain(1500, "rounds over rejoining planes before the fill");
      end

      tm_return_percent = 0;
      for (int k = 0; k < tm_limit - u_tm.occupancy; k++)
        send_cell(other, cycle + 2, FATE_GOOD, 1'b0, plane);
      deadline = cycle + 400;
      while (u_tm.occupancy < tm_limit && cycle < deadline)
        @(posedge clk_core);
      tick(32);
      if (u_tm.occupancy != tm_limit)
        fail($sformatf("traffic manager holds %0d cells with credits stalled, limit %0d", u_tm.occupancy, tm_limit));
      check_credit_status(0, "credits all held");
    endtask

    // Plane failures and rejoins
    task test_failures();
      int     s;
      int     light;
      int     lagging;
      int     idle;
      int     sources[$];
      int     dead_early;
      longint declared;
      longint latest;
      longint start;
      longint killed;

      start_up();

      // One source at full rate; plane 3 dies with PLANE_TIMEOUT 800, shorter
      // than RESEQ_TIMEOUT. Every skipped round must be flagged.
      note("plane 3 dies under one source");
      apply_settings(8'hFF, 800, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      set_skew(SKEW_RANDOM);
      s = $urandom_range(SOURCES - 1);
      u_fabric.start_source(s, $urandom_range(1023), '1);
      start = cycle + 16;
      fork
        round_robin('{s}, 8, -1, start, 0);
      join_none
      wait_until(start + 400);
      killed = cycle;
      kill_plane(3, 800, declared);
      wait_until(declared + 16);
      u_fabric.set_service(s, 8'hF7);
      wait_until(declared + 240);
      stop_traffic();
      dead_early = int'((declared - 64 - killed) / 8);
      drain(2000, "plane 3 failed");
      expect_register(PLANE_STATUS, STATUS_RUNNING | 32'h08, "plane 3 failed");
      check_loss_count(s);
      if (model.flags[s] < dead_early)
        fail($sformatf("%0d flags for at least %0d rounds skipped behind buffered cells",
                       model.flags[s], dead_early));
      $display("plane 3 failed: %0d flags for about %0d rounds lost on the link", model.flags[s],
               (declared - killed) / 8);

      // Plane 3 back
      note("plane 3 back");
      revive_plane(3);
      expect_register(PLANE_STATUS, STATUS_RUNNING, "plane 3 restored");
      u_fabric.set_service(s, 8'hFF);
      start = cycle + 16;
      fork
        round_robin('{s}, 8, 60, start, 0);
      join_none
      wait_until(start + 480);
      stop_traffic();
      drain(1500, "plane 3 rejoined");
      check_loss_count(s);

      // Plane 5 fails while the traffic manager holds every credit
      note("plane 5 dies during a credit stall");
      apply_settings(8'hFF, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      for (int k = 0; k < source_count; k++)
        if (k != s)
          u_fabric.start_source(k, $urandom_range(1023), '1);
      all_sources(sources);
      start = cycle + 16;
      fork
        round_robin(sources, 8, -1, start, 0);
      join_none
      wait_until(start + 500);
      tm_return_percent = 0;
      wait_until(start + 600);
      kill_plane(5, 400, declared);
      wait_until(declared + 16);
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'hDF);
      wait_until(declared + 200);
      tm_return_percent = 100;
      wait_until(declared + 600);
      stop_traffic();
      drain(1500, "plane 5 failed during a stall");
      revive_plane(5);
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'hFF);
      check_loss_count(s);
      check_loss_count((s + 7) % SOURCES);

      // Plane 0 dies under every source with credits flowing. Each source has
      // at least one round on the dead link before the failure, and the skip
      // of plane 0 that passes it must be flagged.
      note("plane 0 dies under every source");
      start = cycle + 16;
      fork
        round_robin(sources, 8, -1, start, 0);
      join_none
      wait_until(start + 400);
      kill_plane(0, 400, declared);
      wait_until(declared + 16);
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'hFE);
      wait_until(declared + 8 * SOURCES);
      stop_traffic();
      drain(1500, "plane 0 failed under every source");
      expect_register(PLANE_STATUS, STATUS_RUNNING | 32'h01, "plane 0 failed");
      revive_plane(0);
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'hFF);
      check_loss_count((s + 5) % SOURCES);

      // Every plane fails, then all recover
      note("every plane fails");
      start = cycle + 16;
      fork
        round_robin(sources, 8, -1, start, 0);
      join_none
      wait_until(start + 600);
      latest = 0;
      for (int p = 0; p < plane_count; p++)
        u_fabric.set_dead(p, 1'b1);
      tick(12);
      for (int p = 0; p < plane_count; p++) begin
        declared = u_fabric.last_good_end[p] + 400;
        model.plane_failed(p, declared, 400);
        if (declared > latest)
          latest = declared;
      end
      wait_until(latest + 16);
      stop_traffic();
      tick(200);
      expect_register(PLANE_STATUS, STATUS_RUNNING | 32'hFF, "every plane failed");

      // The quiet count saturates, so a link dead for longer than the count
      // can hold stays failed. Plane 2's count would wrap at about 65,536
      // cycles, and the status is read inside the timeout that would follow.
      note("dead links past the longest count");
      wait_until(u_fabric.last_good_end[2] + LIVENESS_WRAP + 100);
      expect_register(PLANE_STATUS, STATUS_RUNNING | 32'hFF, "dead planes past the longest count");

      // A timeout of 8 has bit 3 alone set, and keeps every dead plane failed
      write_register(PLANE_TIMEOUT, 32'h8);
      tick(300);
      expect_register(PLANE_STATUS, STATUS_RUNNING | 32'hFF, "dead planes with PLANE_TIMEOUT 8");
      write_register(PLANE_TIMEOUT, 32'd400);

      // Plane 6 stays dead while the others come back. Every source has been
      // idle since its failover timer ran out, so its first cell after that is
      // its proof point and no skip of plane 6 after it may carry a flag. Two
      // rounds of each source take up the flags that the rejoins owe, and
      // nothing in the third may carry one.
      note("plane 6 still dead after an idle failover");
      for (int p = 0; p < plane_count; p++)
        if (p != 6)
          revive_plane(p);
      expect_register(PLANE_STATUS, STATUS_RUNNING | 32'h40, "every plane but 6 restored");
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'hBF);
      for (int pass = 0; pass < 3; pass++) begin
        if (pass == 2)
          for (int k = 0; k < source_count; k++)
            model.rejoin_flags_spent(k);
        start = cycle + 64;
        fork
          round_robin(sources, 8, SOURCES, start, 0);
        join_none
        wait_until(start + 8 * SOURCES);
        stop_traffic();
        drain(1500, "rounds without plane 6");
      end
      revive_plane(6);
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'hFF);
      expect_register(PLANE_STATUS, STATUS_RUNNING, "every plane restored");
      start = cycle + 64;
      fork
        round_robin(sources, 8, 100, start, 0);
      join_none
      wait_until(start + 800);
      stop_traffic();
      drain(1500, "every plane restored");
      check_loss_count(s);

      // Rejoin of plane 3, which lags by 30 cycles, seen by a source at one
      // cell every 100 cycles, a source at one round every 16 cycles and a
      // source that stays idle until after the rejoin
      note("rejoin of a lagging plane");
      light   = (s + 11) % SOURCES;
      lagging = (s + 12) % SOURCES;
      idle    = (s + 13) % SOURCES;
      set_skew(SKEW_ZERO);
      skew[3] = 30;
      start = cycle + 16;
      fork
        trickle(light, 100, -1, start);
        round_robin('{lagging}, 16, -1, start + 4, 0);
      join_none
      send_round(idle, start, -1, FATE_GOOD, 0, 1'b0);
      wait_until(start + 500);
      kill_plane(3, 400, declared);
      wait_until(declared + 16);
      u_fabric.set_service(light, 8'hF7);
      u_fabric.set_service(lagging, 8'hF7);
      u_fabric.set_service(idle, 8'hF7);
      wait_until(declared + 300);
      revive_plane(3);
      tick(64);
      u_fabric.set_service(light, 8'hFF);
      u_fabric.set_service(lagging, 8'hFF);
      u_fabric.set_service(idle, 8'hFF);
      wait_until(cycle + 1700);
      for (int k = 0; k < 3; k++)
        send_round(idle, cycle + 4 + 120 * k, -1, FATE_GOOD, 0, 1'b0);
      wait_until(cycle + 800);
      stop_traffic();
      drain(1500, "rejoin of plane 3");
      check_loss_count(light);
      check_loss_count(lagging);
      check_loss_count(idle);

      rejoin_resync((s + 20) % SOURCES, 7, 8'h0F);

      // Source 17 is the upper input of a leaf of slice 0's owed-report
      // search, and each later source's report waits behind any owed bit of
      // an earlier one that fails to clear
      foreach (REJOIN_SEARCH_SOURCES[k])
        rejoin_resync(REJOIN_SEARCH_SOURCES[k], 0, 8'h1E);

      // Sources 35 and 20 leave queues behind on planes 6 and 0, and later
      // each plane's purge of a cell passed over must still be reported
      rejoin_resync(LEFT_BEHIND_SOURCES[0], 6, 8'h0F);
      rejoin_resync(LEFT_BEHIND_SOURCES[1], 0, 8'h1E);
      late_purges_unsynchronize();
      resync_without_rejoin(JUMP_SOURCE, 0);
      owed_rejoin_after_jump(OWED_REJOIN_SOURCE);
      stale_proof_point(STALE_POINT_SOURCE, STALE_FIRST_PLANE, STALE_SECOND_PLANE);
      short_failure_rejoin();
      late_first_cell_rejoin(LATE_FIRST_SOURCE);
      proof_after_reach(REACHED_POINT_SOURCE, STALE_FIRST_PLANE, STALE_SECOND_PLANE);
    endtask

    // Plane 'first' fails while the source is idle, and a round after its
    // failover (R0) gives a proof point that the merge reaches, which
    // disarms the source. Behind withheld credits, plane 'first' recovers and
    // the source's next round (R1) goes onto it, so that slice 'first'
    // reports the source's first cell there with the proof bit, which the
    // disarmed source must not take. Plane 'second' then fails and its timer
    // runs out while R1 is still queued, and R2 follows with planes 0 and 1
    // lagging, so that the other slices report first. The proof point is the
    // earliest report of R2, on plane 0, and the skip of plane 'second' two
    // picks later carries no flag.
    task proof_after_reach(input int s, input int first, input int second);
      int                fill;
      int                seqs [PLANES];
      logic [PLANES-1:0] without_first;
      logic [PLANES-1:0] without_second;
      longint            declared;

      note($sformatf("proof bit of source %0d after its point was reached", s));
      apply_settings(8'hFF, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      fill           = (s + 1) % SOURCES;
      without_first  = ~(PLANES'(1) << first);
      without_second = ~(PLANES'(1) << second);
      for (int k = 0; k < 2; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds before the first failure");
      model.rejoin_flags_spent(s);

      // First failover while the source is idle, then R0 reaches its point
      kill_plane(first, 400, declared);
      wait_until(declared + 16);
      u_fabric.set_service(s, without_first);
      u_fabric.set_service(fill, without_first);
      wait_until(declared + 400 + 64 + 32);
      send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "round after the first failover");

      // R1 onto the recovered plane behind withheld credits
      fill_credits(fill);
      revive_plane(first);
      u_fabric.set_service(s, 8'hFF);
      u_fabric.set_service(fill, 8'hFF);
      send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      wait_fabric_idle(200);

      // Second failover with R1 queued, then R2 with planes 0 and 1 lagging
      kill_plane(second, 400, declared);
      wait_until(declared + 16);
      u_fabric.set_service(s, without_second);
      u_fabric.set_service(fill, without_second);
      wait_until(declared + 400 + 64 + 32);
      skew[0] = REACHED_POINT_LAG;
      skew[1] = REACHED_POINT_LAG;
      watched_source = s;
      watched_flag.delete();
      send_round_noted(s, cycle + 4, seqs);
      wait_fabric_idle(200);
      set_skew(SKEW_ZERO);
      tm_return_percent = 100;
      drain(1500, "rounds after the reached point");
      expect_flag(seq_after(seqs, second), 1'b0,
                  $sformatf("skip of plane %0d in R2 after the point on plane 0", second));
      watched_source = -1;

      revive_plane(second);
      expect_register(PLANE_STATUS, STATUS_RUNNING, "both planes restored after the reached point");
      u_fabric.set_service(s, 8'hFF);
      u_fabric.set_service(fill, 8'hFF);
      for (int k = 0; k < 3; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds after the reached point");
      check_loss_count(s);
    endtask

    // Plane 0 fails and recovers while the source is idle, and the source's
    // first cell on it after that arrives late and is dropped. Its next cell
    // of plane 0 is then the first stored, and ends the rejoin in slice 0,
    // which shows later heads ahead of the expected round again. With the
    // forced skip off, a corrupted cell of plane 0 must be read past as soon
    // as the next cell of plane 0 is stored, or the source stalls.
    task late_first_cell_rejoin(input int s);
      longint declared;
      longint start;

      note($sformatf("first cell of source %0d on plane 0 late after a failover", s));
      apply_settings(8'hFF, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      for (int k = 0; k < 2; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds before plane 0 fails");
      model.rejoin_flags_spent(s);

      kill_plane(0, 400, declared);
      wait_until(declared + 16);
      u_fabric.set_service(s, 8'hFE);
      wait_until(declared + 400 + 64 + 32);
      revive_plane(0);
      tick(64);
      u_fabric.set_service(s, 8'hFF);

      // First round with plane 0 lagging, then whole rounds
      skew[0] = LATE_FIRST_LAG;
      send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "plane 0 lagging in the first round after the failover");
      set_skew(SKEW_ZERO);
      for (int k = 0; k < 2; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds after the late first cell");
      tick(2 * REJOIN_WINDOW);
      model.rejoin_flags_spent(s);

      // Corrupted cell of plane 0 with the forced skip off
      apply_settings(8'hFF, 400, 0, RESET_CREDIT_LIMIT);
      start = cycle + 4;
      send_round(s, start, 0, FATE_CORRUPT, 0, 1'b0);
      send_round(s, start + 8, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "corrupted cell of plane 0 after the rejoin");
      apply_settings(8'hFF, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      check_loss_count(s);
    endtask

    // Plane 0 fails and recovers while the sources are idle and before its
    // failover timer runs out, so no failover broadcast follows and only the
    // first cell of each source on plane 0 can report the rejoin. That cell
    // arrives ahead of the rest of its round. Once the model's rejoin window
    // has passed, plane 0 lags, and the merge must wait for its cell rather
    // than pass the plane as still rejoining.
    task short_failure_rejoin();
      longint declared;

      note("plane 0 back before its failover time");
      apply_settings(8'hFF, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      foreach (SHORT_FAILURE_SOURCES[k])
        for (int j = 0; j < 2; j++)
          send_round(SHORT_FAILURE_SOURCES[k], cycle + 4 + 16 * j, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds before plane 0 fails");
      foreach (SHORT_FAILURE_SOURCES[k])
        model.rejoin_flags_spent(SHORT_FAILURE_SOURCES[k]);

      kill_plane(0, 400, declared);
      wait_until(declared + 50);
      revive_plane(0);
      tick(40);

      // First round with plane 0 ahead
      for (int p = 1; p < plane_count; p++)
        skew[p] = SHORT_FAILURE_LEAD;
      foreach (SHORT_FAILURE_SOURCES[k])
        send_round(SHORT_FAILURE_SOURCES[k], cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "first round on plane 0 after the short failure");

      // Plane 0 lagging
      set_skew(SKEW_ZERO);
      skew[0] = SHORT_FAILURE_LAG;
      tick(2 * REJOIN_WINDOW);
      foreach (SHORT_FAILURE_SOURCES[k])
        send_round(SHORT_FAILURE_SOURCES[k], cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "plane 0 lagging after the short failure");
      set_skew(SKEW_ZERO);
      foreach (SHORT_FAILURE_SOURCES[k])
        check_loss_count(SHORT_FAILURE_SOURCES[k]);
    endtask

    // Plane 'first' fails and its failover timer runs out while the source
    // is idle. A round of the source (R0) is then stored while the traffic
    // manager holds every credit, and its reports give the source a proof
    // point. Plane 'second' dies under the next round (R1), whose cell there
    // is lost, and its timer runs out before the merge reaches the point,
    // which leaves the point stale. The two rounds sent after that (R2, R3)
    // give the later point. Credits then flow again.
    //
    // The stale point clears the mark of plane 'first' alone, so the skips
    // of that plane carry no flag from R0 on, while the skip of the lost
    // cell in R1 must. The later point lies in R2, so no skip in R3 may
    // carry a flag. Whether the skip in R2 does depends on which report the
    // merge serves first, and the model allows both.
    task stale_proof_point(input int s, input int first, input int second);
      int                fill;
      int                seqs [4][PLANES];
      logic [PLANES-1:0] without_first;
      logic [PLANES-1:0] without_both;
      longint            declared;

      note($sformatf("proof point of source %0d left stale by the failovers of planes %0d and %0d",
                     s, first, second));
      apply_settings(8'hFF, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      fill          = (s + 1) % SOURCES;
      without_first = ~(PLANES'(1) << first);
      without_both  = without_first & ~(PLANES'(1) << second);

      // Two whole rounds first clear any rejoin mark that an earlier recovery
      // left
      for (int k = 0; k < 2; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds before the first failure");
      model.rejoin_flags_spent(s);
      watched_source = s;
      watched_flag.delete();

      // First failover while the source is idle
      kill_plane(first, 400, declared);
      wait_until(declared + 16);
      u_fabric.set_service(s, without_first);
      u_fabric.set_service(fill, without_first);
      wait_until(declared + 400 + 64 + 32);

      // R0 stored behind withheld credits
      fill_credits(fill);
      send_round_noted(s, cycle + 4, seqs[0]);
      wait_fabric_idle(200);

      // R1 while plane 'second' dies, then its failover
      kill_plane(second, 400, declared);
      send_round_noted(s, cycle + 4, seqs[1]);
      wait_until(declared + 16);
      u_fabric.set_service(s, without_both);
      u_fabric.set_service(fill, without_both);
      wait_until(declared + 400 + 64 + 32);

      // R2 and R3 after both timers
      send_round_noted(s, cycle + 4, seqs[2]);
      send_round_noted(s, cycle + 20, seqs[3]);
      wait_fabric_idle(200);
      tm_return_percent = 100;
      drain(1500, "rounds across the second failover");

      // Flags around the stale and the later point
      for (int k = 0; k < 4; k++)
        expect_flag(seq_after(seqs[k], first), 1'b0,
                    $sformatf("skip of plane %0d in R%0d after the stale point", first, k));
      expect_flag(seq_after(seqs[1], second), 1'b1,
                  $sformatf("cell of R1 lost on plane %0d before its failover", second));
      expect_flag(seq_after(seqs[3], second), 1'b0,
                  $sformatf("skip of plane %0d in R3 after the later point", second));
      watched_source = -1;

      // Both planes back
      revive_plane(first);
      revive_plane(second);
      expect_register(PLANE_STATUS, STATUS_RUNNING, "both planes restored after the stale proof point");
      u_fabric.set_service(s, 8'hFF);
      u_fabric.set_service(fill, 8'hFF);
      for (int k = 0; k < 3; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds after both planes recover");
      check_loss_count(s);
    endtask

    // A round of each source waits on every plane while the traffic manager
    // holds the credits, and planes 0, 1, 2 and 6 are then disabled. The
    // picks of planes 3, 4, 5 and 7 pass the disabled planes, whose slices
    // purge the cells and report four late drops after the source's last
    // pick, which unsynchronizes it.
    task late_purges_unsynchronize();
      int fill;

      note("late purges of disabled planes");
      foreach (LEFT_BEHIND_SOURCES[k])
        for (int j = 0; j < 2; j++)
          send_round(LEFT_BEHIND_SOURCES[k], cycle + 4 + 16 * j, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds before the late purges");

      fill = (LEFT_BEHIND_SOURCES[1] + 1) % SOURCES;
      fill_credits(fill);
      foreach (LEFT_BEHIND_SOURCES[k])
        send_round(LEFT_BEHIND_SOURCES[k], cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      wait_fabric_idle(200);
      tick(64);
      apply_settings(8'hB8, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      foreach (PURGED_PLANES[k])
        model.plane_disabled(PURGED_PLANES[k]);
      tm_return_percent = 100;
      drain(1000, "late purges of disabled planes");

      // The next round of each source synchronizes it again, flagged
      apply_settings(8'hFF, 400, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      foreach (LEFT_BEHIND_SOURCES[k]) begin
        model.resync_expected(LEFT_BEHIND_SOURCES[k]);
        send_round(LEFT_BEHIND_SOURCES[k], cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      end
      drain(1000, "rounds after the late purges");
      foreach (LEFT_BEHIND_SOURCES[k])
        check_loss_count(LEFT_BEHIND_SOURCES[k]);
    endtask

    // The source sat idle through the last failure of plane q, so it keeps
    // its mark of plane q until a pick reaches its proof point, and the
    // recovery left plane q in its rejoin mask. It then jumps rounds and
    // resynchronizes while it keeps plane q out of service. No slice holds
    // cells of it behind the new position, so no rejoin report may clear
    // the mask, and the merge must pass plane q in every round without loss.
    task resync_without_rejoin(input int s, input int q);
      longint start;

      note($sformatf("resynchronization of source %0d with plane %0d out of its service", s, q));
      apply_settings(8'hFF, 400, 8, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      model.resync_expected(s);
      u_fabric.start_source(s, (u_fabric.next_round(s) + ROUND_JUMP) % 1024, ~(PLANES'(1) << q));
      start = cycle + 4;
      fork
        round_robin('{s}, 16, 12, start, 0);
      join_none
      wait_until(start + 16 * 12);
      stop_traffic();
      drain(1500, $sformatf("resynchronization with plane %0d out of service", q));
      check_loss_count(s);
    endtask

    // Plane 0 still rejoins for the source, idle since the plane last
    // recovered. The source jumps rounds, and its first cell reaches slice 0
    // alone and is stored outside the window, so the slice owes the rejoin
    // report and the jump lands on plane 0. Once the report is served the
    // plane no longer rejoins, and the merge must wait for the lagging cell
    // of the next round rather than pass it.
    task owed_rejoin_after_jump(input int s);
      longint start;

      note($sformatf("rejoin report owed by a round jump of source %0d onto plane 0", s));
      if (!model.rejoin_open[s][0])
        fail($sformatf("plane 0 does not rejoin for source %0d", s));
      set_skew(SKEW_ZERO);
      for (int p = 1; p < plane_count; p++)
        skew[p] = OWED_REJOIN_LEAD;
      model.resync_expected(s);
      u_fabric.start_source(s, (u_fabric.next_round(s) + ROUND_JUMP) % 1024, '1);
      start = cycle + 4;
      send_round(s, start, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "round jump onto plane 0");

      // Outside the model's rejoin window, so the late cell may not be lost
      set_skew(SKEW_ZERO);
      skew[0] = OWED_REJOIN_LAG;
      wait_until(start + 2 * REJOIN_WINDOW);
      send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "plane 0 lagging after the owed rejoin report");
      set_skew(SKEW_ZERO);
      check_loss_count(s);
    endtask

    // Plane q fails and recovers while the source is idle. The first cells
    // of the source after that prove the failover, so that only the rejoin
    // mark stands. Four late drops then unsynchronize the source, and plane q
    // goes back into service with the full-rate rounds that follow. The
    // resynchronization lands on a later round, and plane q still holds
    // cells from before it.
    task rejoin_resync(input int s, input int q, input logic [PLANES-1:0] held_back);
      int                plane;
      int                owed;
      bit                late;
      logic [PLANES-1:0] others;
      longint            declared;
      longint            start;

      // Two whole rounds first clear any rejoin mark that an earlier recovery
      // left, so that every late drop below counts
      note($sformatf("resynchronization of source %0d while plane %0d rejoins", s, q));
      others = ~(PLANES'(1) << q);
      for (int k = 0; k < 2; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, $sformatf("rounds before plane %0d fails", q));
      kill_plane(q, 400, declared);
      wait_until(declared + 16);
      u_fabric.set_service(s, others);
      wait_until(declared + 400 + 64 + 32);
      revive_plane(q);
      apply_settings(8'hFF, 400, 1, RESET_CREDIT_LIMIT);

      // The planes in held_back are held back, and a later plane of the
      // round stays on time, so that forced skips pass them
      owed  = backlog(s);
      start = cycle + 4;
      do begin
        plane = u_fabric.next_plane(s);
        late  = held_back[plane];
        send_cell(s, start + (late ? LATE_HOLD : 0), FATE_GOOD, late, plane);
      end while (!u_fabric.at_round_start(s));
      while (backlog(s) > owed + 4 && cycle < start + LATE_HOLD / 2)
        @(posedge clk_core);
      if (backlog(s) != owed + 4)
        fail($sformatf("source %0d: %0d cells still owed before the late ones arrive", s, backlog(s) - owed));
      write_register(RESEQ_TIMEOUT, RESET_RESEQ_TIMEOUT);

      // Plane q comes back into service as the late cells arrive. Its first
      // rounds lose the cells of every other plane, so that plane q holds more
      // cells behind the new position than the plane the source lands on.
      wait_until(start + LATE_HOLD);
      model.resync_expected(s);
      u_fabric.set_service(s, 8'hFF);
      start = start + LATE_HOLD + 16;
      for (int k = 0; k < REJOIN_LOSSY_ROUNDS; k++) begin
        wait_until(start + 8 * k - 2);
        send_round_losing(s, start + 8 * k, others);
      end
      start = start + 8 * REJOIN_LOSSY_ROUNDS;
      fork
        round_robin('{s}, 8, REJOIN_ROUNDS, start, 0);
      join_none
      wait_until(start + 8 * REJOIN_ROUNDS);
      stop_traffic();
      drain(1000, $sformatf("resynchronization while plane %0d rejoins", q));
      check_loss_count(s);
    endtask

    // Core reset alone, in traffic and with cells held by the traffic manager
    task test_core_reset();
      int     sources[$];
      int     x;
      int     plane;
      int     latency;
      int     outcome;
      logic [31:0] value;
      longint start;
      longint deadline;

      // A core reset can take the cells of several planes in a row from a
      // source, and the merge passes each of them only when RESEQ_TIMEOUT
      // runs out, counted again from every pick. Eight ticks keep that under
      // 900 cycles for seven planes, inside the drains below.
      start_up();
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 8, RESET_CREDIT_LIMIT);
      set_skew(SKEW_RANDOM);
      start_all_sources(1'b1, '1);
      all_sources(sources);

      // Mid-traffic reset with sources at random rounds. The sources pause at
      // the reset, so that the links are free for a round that starts in the
      // first clk_core cycle after the release, and a read goes up in the
      // first clk_reg cycle after it.
      note("core reset in traffic");
      start = cycle + 16;
      fork
        round_robin(sources, 8, -1, start, 0);
      join_none
      wait_until(start + 800);
      traffic_stop = 1'b1;
      core_reset(48, $urandom_range(SOURCES - 1));
      u_host.access(1'b0, PLANE_STATUS, 32'h0, 1'b1, 400, value, latency, outcome);
      if (outcome != DONE || value !== STATUS_RUNNING)
        fail($sformatf("PLANE_STATUS read at the core reset release: outcome %0d, %08h", outcome, value));
      stop_traffic();
      start = cycle + 16;
      fork
        round_robin(sources, 8, -1, start, 0);
      join_none
      wait_until(cycle + 800);
      stop_traffic();
      drain(1500, "core reset in traffic");
      check_credit_status(RESET_CREDIT_LIMIT, "after a core reset in traffic");
      for (int k = 0; k < 3; k++)
        check_loss_count($urandom_range(SOURCES - 1));

      // Twenty cells held by the traffic manager through a core reset: at most
      // twelve more may follow, and all twelve must
      note("core reset with 20 cells held");
      tm_return_percent = 0;
      x = $urandom_range(SOURCES - 1);
      for (int k = 0; k < 20; k++)
        send_cell(x, cycle + 2, FATE_GOOD, 1'b0, plane);
      deadline = cycle + 600;
      while (u_tm.occupancy < 20 && cycle < deadline)
        @(posedge clk_core);
      tick(32);
      if (u_tm.occupancy != 20)
        fail($sformatf("traffic manager holds %0d cells, expected 20", u_tm.occupancy));
      start = cycle + 4;
      fork
        round_robin(sources, 8, 120, start, 0);
      join_none
      tick(6);
      core_reset(16, -1);
      wait_until(start + 8 * 120);
      stop_traffic();
      tick(200);
      if (u_tm.occupancy != 32)
        fail($sformatf("traffic manager holds %0d cells after the reset, expected 32", u_tm.occupancy));
      check_credit_status(0, "credits held through a core reset");
      tm_return_percent = 100;
      drain(1500, "core reset with credits held");
      check_credit_status(RESET_CREDIT_LIMIT, "credits returned after a core reset");

      // Resets at several offsets with picks in flight
      note("core resets with picks in flight");
      for (int k = 0; k < 4; k++) begin
        start = cycle + 8;
        fork
          round_robin(sources, 8, 40, start, 0);
        join_none
        deadline = cycle + 400;
        while (out_valid !== 1'b1 && cycle < deadline)
          @(posedge clk_core);
        tick(3 + 9 * k);
        core_reset(10 + k, -1);
        wait_until(start + 8 * 40);
        stop_traffic();
        drain(1500, "core reset with picks in flight");
        check_credit_status(RESET_CREDIT_LIMIT, $sformatf("credits after reset %0d", k));
      end
      fill_credits((x + 1) % SOURCES);
      tm_return_percent = 100;
      drain(1500, "credit check");
      check_loss_count(x);
    endtask

    // Sources whose heads are kept after a backward round jump inside the
    // synchronization hold, the jump, the lag of plane 7 and the rounds of
    // the new sequence. The source with no cell since the reset starts its
    // rounds outside the window of the reset's expected round.
    localparam int KEPT_HEAD_SOURCE  = 6;
    localparam int KEPT_OTHER_SOURCE = 16;
    localparam int FRESH_SOURCE      = 40;
    localparam int FRESH_ROUND       = 400;
    localparam int BACK_JUMP         = 100;
    localparam int KEPT_HEAD_LAG     = 20;
    localparam int KEPT_HEAD_ROUNDS  = 24;
    localparam int JUMP_PHASE        = 3;

    // The source jumps 400 rounds ahead and resynchronizes, and its next
    // rounds jump 100 rounds back while its slices still hold the
    // synchronization. Plane 7 lags, so slices 0 to 6 keep the first cells of
    // the new sequence as heads until the merge has drained the round before
    // the jump, and the merge then lands on one of them. Every later cell must
    // come out. The round before the jump goes out at the given write phase,
    // and the new sequence 'delay' cycles after it. A source 'fresh' with no
    // cell since the reset, if given, starts 'fresh_delay' cycles after that
    // round, while the heads are kept, and its synchronization may pass over
    // only the cells that the model allows.
    task kept_heads_after_jump(input int s, input int spacing, input int delay, input int phase,
                               input int fresh, input int fresh_delay);
      int     last_old;
      longint start;

      note($sformatf("source %0d jumps back inside its synchronization hold", s));
      set_skew(SKEW_ZERO);
      skew[7] = KEPT_HEAD_LAG;
      // A source already in use first jumps outside the window, so that it
      // resynchronizes
      if (model.sync_pending[s]) begin
        u_fabric.start_source(s, 100, '1);
      end else begin
        model.resync_expected(s);
        u_fabric.start_source(s, (u_fabric.next_round(s) + ROUND_JUMP) % 1024, '1);
      end
      for (int k = 0; k < 2; k++)
        send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds before the jumps");

      // The resync holds of that synchronization run out first
      tick(128);

      // The landing on the new sequence carries the flag once the round
      // before the backward jump is out
      watched_source = s;
      watched_flag.delete();
      while (cycle % 8 != (phase + 4) % 8)
        @(posedge clk_core);
      model.resync_expected(s);
      u_fabric.start_source(s, (u_fabric.next_round(s) + ROUND_JUMP) % 1024, '1);
      start = cycle + 4;
      send_round(s, start, -1, FATE_GOOD, 0, 1'b0);
      last_old = u_fabric.source_seq[s] - 1;
      u_fabric.start_source(s, (u_fabric.next_round(s) + 1024 - BACK_JUMP) % 1024, '1);
      fork
        begin
          while (!watched_flag.exists(last_old) && cycle < start + 400)
            @(posedge clk_core);
          model.resync_expected(s);
        end
        round_robin('{s}, spacing, KEPT_HEAD_ROUNDS, start + delay, 0);
        if (fresh >= 0) begin
          u_fabric.start_source(fresh, FRESH_ROUND, '1);
          round_robin('{fresh}, 8, KEPT_HEAD_ROUNDS, start + fresh_delay, 0);
        end
      join
      drain(1000, "backward jump inside the hold");
      if (!watched_flag.exists(last_old))
        fail($sformatf("source %0d: last cell before the backward jump never left", s));
      watched_source = -1;
      set_skew(SKEW_ZERO);
      check_loss_count(s);
      if (fresh >= 0)
        check_loss_count(fresh);
    endtask

    // Sources that jump rounds ahead while one plane lags, their jumps, the
    // round of a source with no cell yet, the lag of plane 7, the delays of the
    // first cell after the jump and of the rounds after it, and those rounds
    localparam int FORWARD_SOURCES [2] = '{6, 44};
    localparam int FORWARD_JUMPS   [2] = '{320, 509};
    localparam int FORWARD_START       = 700;
    localparam int FORWARD_LAG         = 56;
    localparam int FORWARD_DELAY       = 32;
    localparam int FORWARD_RESUME      = 200;
    localparam int FORWARD_ROUNDS      = 4;

    // Sources that jump ahead while plane 0 lags. Slice 0 selects the
    // old-sequence bit of each source by its own term.
    localparam int PLANE_ZERO_SOURCES [2] = '{6, 18};

    // After a jump of 510 rounds the cell that slice 5 stored last lies 512
    // rounds behind the new position, which is not far behind. The lag brings
    // the lagging cell to slice 5 in the write cycle of the synchronization
    // broadcast, so that it is stored against the old position and is the tail
    // at the settle check. A lag one write cycle longer or shorter misses that
    // edge, and the case then fails on this design too.
    localparam int EDGE_JUMP  = 510;
    localparam int EDGE_PLANE = 5;
    localparam int EDGE_LAG   = 44;

    // The source jumps 'jump' rounds ahead after a round whose cell on plane
    // 'lagging' lags and whose cells on later planes are lost. The merge drains
    // the cells before the lagging one and synchronizes on the first cell after
    // the jump, which comes alone. The lagging cell reaches its slice inside
    // the hold, and must be dropped or purged without a request, or the merge
    // takes the source back to it while it has nothing else to read.
    task forward_jump_on_lag(input int s, input int jump, input int lagging, input int lag);
      int     plane;
      int     seqs [PLANES];
      int     first_new;
      longint start;

      note($sformatf("source %0d jumps %0d rounds ahead while plane %0d lags", s, jump, lagging));
      set_skew(SKEW_ZERO);
      if (model.sync_pending[s]) begin
        u_fabric.start_source(s, FORWARD_START, '1);
        for (int k = 0; k < 2; k++)
          send_round(s, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
        drain(1000, "rounds before the forward jump");
      end
      if (!u_fabric.at_round_start(s))
        fail($sformatf("source %0d not at a round boundary", s));

      // Holds of earlier synchronizations run out first
      tick(128);

      // Last round before the jump
      skew[lagging]  = lag;
      watched_source = s;
      watched_flag.delete();
      while (cycle % 8 != (JUMP_PHASE + 4) % 8)
        @(posedge clk_core);
      start = cycle + 4;
      do begin
        plane       = u_fabric.next_plane(s);
        seqs[plane] = u_fabric.source_seq[s];
        send_cell(s, start + skew[plane], plane > lagging ? FATE_LOST : FATE_GOOD, 1'b0, plane);
      end while (!u_fabric.at_round_start(s));

      // First cell after the jump, and the rest once the holds are over. With
      // plane 0 lagging, the new round's plane-0 cell is lost, so that the
      // first new cell does not queue behind the lagging one on its link.
      u_fabric.start_source(s, (u_fabric.next_round(s) + jump) % 1024, '1);
      if (lagging == 0)
        send_cell(s, start + FORWARD_DELAY, FATE_LOST, 1'b1, plane);
      first_new = u_fabric.source_seq[s];
      send_cell(s, start + FORWARD_DELAY, FATE_GOOD, 1'b0, plane);
      fork
        begin
          if (lagging > 0)
            while (!watched_flag.exists(seqs[lagging - 1]) && cycle < start + FORWARD_RESUME)
              @(posedge clk_core);
          model.resync_expected(s);
        end
        round_robin('{s}, 8, FORWARD_ROUNDS, start + FORWARD_RESUME, 0);
      join
      drain(1000, "forward jump on a lagging plane");
      expect_flag(first_new, 1'b1, "first cell after the forward jump");
      if (watched_flag.exists(seqs[lagging]))
        fail($sformatf("source %0d: seq %0d, sent on plane %0d before the jump, left after it", s,
                       seqs[lagging], lagging));
      watched_source = -1;
      set_skew(SKEW_ZERO);
      check_loss_count(s);
    endtask

    // Credit stall of 4,800 cycles under one source at full rate
    task test_long_stall();
      int     s;
      longint start;
      longint stall_start;
      longint stall_end;

      start_up();

      // The stalled source is one not used by the kept-head cases below
      set_skew(SKEW_RANDOM);
      s = $urandom_range(SOURCES - 1);
      while (s == KEPT_HEAD_SOURCE || s == KEPT_OTHER_SOURCE || s == FRESH_SOURCE)
        s = (s + 1) % SOURCES;
      u_fabric.start_source(s, $urandom_range(1023), '1);
      start = cycle + 16;
      fork
        round_robin('{s}, 8, -1, start, 0);
      join_none
      wait_until(start + 240);

      // Buffers hold 256 rounds, so rounds from about 250 into the stall on
      // may be lost. Every loss must be flagged, and the source resynchronized.
      note("credit stall");
      stall_start = cycle;
      tm_return_percent = 0;
      model.open_lossy(s, stall_start + 1800);
      wait_until(stall_start + 1000);
      for (int p = 0; p < plane_count; p += 2)
        check_queue_valid(p, s, 1'b1);
      wait_until(stall_start + 4800);
      stall_end = cycle;
      tm_return_percent = 100;
      model.close_lossy_on_flag(s, stall_end);
      wait_until(stall_end + 2800);
      if (model.lossy_open[s])
        fail("no resynchronization within 2,800 cycles of the stall");
      tick(200);
      stop_traffic();
      drain(1500, "long stall");
      note($sformatf("%0d cells flagged", model.flags[s]));
      check_loss_count(s);
      check_credit_status(RESET_CREDIT_LIMIT, "after the long stall");

      // Kept heads after a backward jump, and a source with no cell since the
      // reset that starts while source 16's heads are kept
      kept_heads_after_jump(KEPT_HEAD_SOURCE, 8, 20, JUMP_PHASE, -1, 0);
      kept_heads_after_jump(KEPT_OTHER_SOURCE, 16, 16, JUMP_PHASE, FRESH_SOURCE, 28);

      // Forward jumps whose last cell before the jump arrives inside the hold
      for (int k = 0; k < 2; k++) begin
        forward_jump_on_lag(FORWARD_SOURCES[k], FORWARD_JUMPS[k], 7, FORWARD_LAG);
        forward_jump_on_lag(FORWARD_SOURCES[k], EDGE_JUMP, EDGE_PLANE, EDGE_LAG);
      end
      foreach (PLANE_ZERO_SOURCES[k])
        forward_jump_on_lag(PLANE_ZERO_SOURCES[k], FORWARD_JUMPS[0], 0, FORWARD_LAG);

    endtask

    // Starved credits, limit 8, a limit change with cells held, resets
    task test_credits();
      int     sources[$];
      int     plane;
      int     x;
      longint start;
      longint deadline;
      longint write_done;

      start_up();
      set_skew(SKEW_RANDOM);
      start_all_sources(1'b1, '1);
      all_sources(sources);

      // Credits returned at random, 40% of cycles
      note("starved credits");
      start = cycle + 16;
      fork
        round_robin(sources, 8, 100, start, 0);
      join_none
      tm_return_percent = 40;
      wait_until(start + 800);
      stop_traffic();
      tm_return_percent = 100;
      drain(1500, "starved credits");
      check_credit_status(RESET_CREDIT_LIMIT, "after starved credits");

      // Limit 8
      note("limit 8");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, 8);
      start = cycle + 16;
      fork
        round_robin(sources, 8, 60, start, 0);
      join_none
      wait_until(start + 480);
      stop_traffic();
      drain(1500, "limit 8");
      x = $urandom_range(SOURCES - 1);
      fill_credits(x);
      tm_return_percent = 100;
      drain(1000, "limit 8 filled");
      check_credit_status(8, "limit 8");

      // Limit cut from 32 to 8 while 20 cells are held
      note("limit cut with cells held");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      tm_return_percent = 0;
      for (int k = 0; k < 20; k++)
        send_cell(x, cycle + 2, FATE_GOOD, 1'b0, plane);
      deadline = cycle + 600;
      while (u_tm.occupancy < 20 && cycle < deadline)
        @(posedge clk_core);
      start = cycle + 4;
      fork
        round_robin(sources, 8, 90, start, 0);
      join_none
      write_register(CREDIT_LIMIT, 8);
      write_done = cycle;
      tm_return_percent = 5;
      wait_until(write_done + 400);
      tm_limit = 8;
      wait_until(start + 8 * 90);
      stop_traffic();
      tm_return_percent = 100;
      drain(1500, "limit cut with cells held");
      check_credit_status(8, "after the limit cut");

      // Register reset alone restores the default limit
      note("register reset in traffic");
      start = cycle + 16;
      fork
        round_robin(sources, 8, 70, start, 0);
      join_none
      wait_until(start + 300);
      tm_limit = RESET_CREDIT_LIMIT;
      #3.1;
      rst_reg_n = 1'b0;
      #(3.0 * REG_PERIOD_NS);
      rst_reg_n = 1'b1;
      wait_until(start + 560);
      stop_traffic();
      drain(1500, "register reset");
      check_credit_status(RESET_CREDIT_LIMIT, "default limit after a register reset");

      // Both resets together set counter and limit to 32
      note("both resets");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, 8);
      #1.3;
      rst_core_n = 1'b0;
      rst_reg_n  = 1'b0;
      model.core_reset_asserted();
      #(3.0 * REG_PERIOD_NS);
      rst_core_n = 1'b1;
      rst_reg_n  = 1'b1;
      model.core_reset_released();
      tm_limit = RESET_CREDIT_LIMIT;
      poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_0000, 12, "both resets");
      check_credit_status(RESET_CREDIT_LIMIT, "after both resets");
      expect_register(CREDIT_LIMIT, RESET_CREDIT_LIMIT, "limit after both resets");
      start = cycle + 16;
      fork
        round_robin(sources, 8, 60, start, 0);
      join_none
      wait_until(start + 480);
      stop_traffic();
      drain(1500, "after both resets");
      fill_credits(x);
      tm_return_percent = 100;
      drain(1000, "after both resets, filled");
      check_loss_count(x);
      turns_on_one_plane();
      two_planes_one_source();
      hidden_head_turn(HIDDEN_HEAD_SOURCE, HIDDEN_HEAD_RIVAL, HIDDEN_HEAD_FILL);
      hidden_head_turn(HIDDEN_HEAD_SECOND, HIDDEN_HEAD_RIVAL, HIDDEN_HEAD_FILL);
    endtask

    // Smallest source above 'previous' with a cell left, else the smallest
    function int next_turn(input int previous);
      for (int k = previous + 1; k < source_count; k++)
        if (turn_left[k] > 0)
          return k;
      for (int k = 0; k <= previous && k < source_count; k++)
        if (turn_left[k] > 0)
          return k;
      return -1;
    endfunction

    // Limit 1 and plane 7 alone. Every source's cells wait in slice 7 before
    // the first credit returns, and then each pick sees every source with a
    // cell left on the one plane, so the round robin must serve them in turn.
    task turns_on_one_plane();
      int     delivered_before[SOURCES];
      int     previous;
      int     expected;
      int     source;
      int     served;
      int     remaining;
      longint start;
      longint deadline;

      // Sources not yet synchronized since the last core reset send a round
      // first, so that no synchronization holds a source back from its turn
      note("limit 1 on plane 7 alone");
      tm_return_percent = 100;
      for (int k = 0; k < source_count; k++)
        if (model.sync_pending[k])
          send_round(k, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1500, "rounds before the turns");

      apply_settings(8'h80, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, 1);
      for (int k = 0; k < source_count; k++) begin
        u_fabric.set_service(k, 8'h80);
        delivered_before[k] = model.delivered[k];
        turn_left[k]        = TURN_ROUNDS;
      end
      tm_return_percent = 0;
      start = cycle + 4;
      for (int round = 0; round < TURN_ROUNDS; round++)
        for (int k = 0; k < source_count; k++)
          send_round(k, start, -1, FATE_GOOD, 0, 1'b0);
      wait_fabric_idle(8 * TURN_ROUNDS * SOURCES + 200);
      tick(64);

      // The one credit has taken the first cell to arrive
      previous = -1;
      served   = 0;
      for (int k = 0; k < source_count; k++)
        if (model.delivered[k] != delivered_before[k]) begin
          previous     = k;
          served      += model.delivered[k] - delivered_before[k];
          turn_left[k] -= model.delivered[k] - delivered_before[k];
        end
      if (served != 1 || u_tm.occupancy != 1)
        fail($sformatf("limit 1: %0d cells out and %0d held before credits returned, expected 1", served,
                       u_tm.occupancy));

      remaining         = TURN_ROUNDS * source_count - served;
      deadline          = cycle + 16 * remaining + 400;
      tm_return_percent = 100;
      while (remaining > 0 && cycle < deadline) begin
        @(posedge clk_core);
        if (out_valid === 1'b1) begin
          source   = int'(out_source);
          expected = next_turn(previous);
          if (source != expected)
            fail($sformatf("limit 1: source %0d came out after source %0d, source %0d was next in turn", source,
                           previous, expected));
          if (source < source_count && turn_left[source] > 0)
            turn_left[source]--;
          previous = source;
          remaining--;
        end
      end
      if (remaining != 0)
        fail($sformatf("limit 1: %0d cells not out in turn", remaining));
      drain(1000, "turns on plane 7");
    endtask

    // Source 27 alone on planes 0 and 7. Its cells fill the traffic manager,
    // and one more round waits in slices 0 and 7. As the credits come back,
    // the merge reads plane 0, then plane 7, and is back on plane 0 before
    // it sees plane 0's head-ready bit fall. The read still in flight there
    // must hold the source until the next cell of plane 0 arrives.
    task two_planes_one_source();
      longint start;

      note("planes 0 and 7 under one source");
      apply_settings(8'h81, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      u_fabric.set_service(RETURN_SOURCE, 8'h81);
      tm_return_percent = 0;
      for (int k = 0; k < tm_limit / 2 + 1; k++)
        send_round(RETURN_SOURCE, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      wait_fabric_idle(8 * tm_limit + 200);
      tick(64);
      if (u_tm.occupancy != tm_limit)
        fail($sformatf("traffic manager holds %0d cells of source %0d, limit %0d", u_tm.occupancy, RETURN_SOURCE,
                       tm_limit));
      tm_return_percent = 100;
      start = cycle + 16;
      fork
        round_robin('{RETURN_SOURCE}, 8, 16, start, 0);
      join_none
      wait_until(start + 8 * 16);
      stop_traffic();
      drain(1000, "planes 0 and 7 under one source");
      check_loss_count(RETURN_SOURCE);
    endtask

    // Source whose first cell on plane 6 after a failure lies a round ahead
    // of the merge, a source that competes for the same credit, and the
    // source that fills the traffic manager
    localparam int HIDDEN_HEAD_SOURCE = 4;
    localparam int HIDDEN_HEAD_RIVAL  = 5;
    localparam int HIDDEN_HEAD_FILL   = 6;
    localparam int HIDDEN_HEAD_SECOND = 9;

    // Planes 6 and 7 only, every credit held, and credits then given one or
    // two at a time by raising CREDIT_LIMIT. Source 'a' queues round R0,
    // loses its cell of R1 on the dead plane 6, and stores R2 on plane 6
    // after the recovery, linked behind its old cell of R0. Its cells of
    // plane 7 in R1 and R2 are held back. The removal of R0 on plane 6 owes
    // the rejoin report, and the head of R2, a round ahead of the merge, must
    // stay hidden, so the merge skips plane 6 in R1. Source 'b' is read on
    // plane 6 while 'a' has nothing to show. With both on plane 7, 'a' is
    // next in turn and must take the next credit with its cell of R1, not
    // spend it on a read of plane 6 that finds no cell.
    task hidden_head_turn(input int a, input int b, input int f);
      int     plane;
      int     round;
      int     seq;
      int     turn_seq;
      int     limit;
      cell_t  content;
      cell_t  held_cells[$];
      int     held_sources[$];
      int     held_seqs[$];
      longint declared;

      note($sformatf("hidden head of source %0d on plane 6 and the next credit", a));
      apply_settings(8'hC0, 400, 0, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      tm_return_percent = 100;
      u_fabric.set_service(a, 8'hC0);
      u_fabric.set_service(b, 8'hC0);
      u_fabric.set_service(f, 8'hC0);
      if (!u_fabric.at_round_start(a) || !u_fabric.at_round_start(b) || !u_fabric.at_round_start(f))
        fail($sformatf("sources %0d, %0d and %0d not at a round boundary", a, b, f));
      for (int k = 0; k < 2; k++) begin
        send_round(a, cycle + 4 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
        send_round(b, cycle + 8 + 16 * k, -1, FATE_GOOD, 0, 1'b0);
      end
      drain(1000, "rounds before the hidden head");
      model.rejoin_flags_spent(a);
      model.rejoin_flags_spent(b);
      fill_credits(f);
      limit = tm_limit;

      // R0, then R1 with its cell of plane 6 lost on the dead link
      send_round(a, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      wait_fabric_idle(200);
      tick(32);
      kill_plane(6, 400, declared);
      u_fabric.next_cell(a, plane, round, seq, content);
      model.created(a, seq, plane, round, 1'b0);
      u_fabric.push(plane, content, a, seq, cycle + 2, FATE_GOOD);
      hold_next_cell(a, held_cells, held_sources, held_seqs);
      turn_seq = held_seqs[0];
      wait_until(declared + 50);
      revive_plane(6);
      tick(64);

      // R2, its cell of plane 6 behind the old one
      u_fabric.next_cell(a, plane, round, seq, content);
      model.created(a, seq, plane, round, 1'b0);
      u_fabric.push(plane, content, a, seq, cycle + 2, FATE_GOOD);
      hold_next_cell(a, held_cells, held_sources, held_seqs);
      wait_fabric_idle(200);
      tick(32);

      // Two credits read R0
      give_credits(limit, 2, a);

      // One credit reads b on plane 6
      u_fabric.next_cell(b, plane, round, seq, content);
      model.created(b, seq, plane, round, 1'b0);
      u_fabric.push(plane, content, b, seq, cycle + 2, FATE_GOOD);
      hold_next_cell(b, held_cells, held_sources, held_seqs);
      wait_fabric_idle(200);
      tick(32);
      give_credits(limit, 1, b);

      // Both on plane 7, and a next in turn
      foreach (held_cells[k])
        u_fabric.push(7, held_cells[k], held_sources[k], held_seqs[k], cycle + 2, FATE_GOOD);
      wait_fabric_idle(200);
      tick(32);
      watched_source = a;
      watched_flag.delete();
      give_credits(limit, 1, -1);
      if (!watched_flag.exists(turn_seq))
        fail($sformatf("the next credit did not carry source %0d's cell of R1 on plane 7, the next in turn", a));
      watched_source = -1;

      tm_return_percent = 100;
      drain(1000, "hidden head and the next credit");
      check_loss_count(a);
      check_loss_count(b);
    endtask

    // The source's next cell, created and kept for later
    function void hold_next_cell(input int s, ref cell_t cells[$], ref int sources[$], ref int seqs[$]);
      int    plane;
      int    round;
      int    seq;
      cell_t content;
      u_fabric.next_cell(s, plane, round, seq, content);
      model.created(s, seq, plane, round, 1'b0);
      cells.push_back(content);
      sources.push_back(s);
      seqs.push_back(seq);
    endfunction

    // Raises CREDIT_LIMIT by 'count' and waits for that many cells, all of
    // source 's' unless it is negative
    task give_credits(inout int limit, input int count, input int s);
      int     total;
      int     own;
      longint deadline;
      total    = model.delivered_total;
      own      = s >= 0 ? model.delivered[s] : 0;
      limit   += count;
      tm_limit = limit;
      write_register(CREDIT_LIMIT, 32'(limit));
      deadline = cycle + 600;
      while (model.delivered_total < total + count && cycle < deadline)
        @(posedge clk_core);
      tick(16);
      if (model.delivered_total != total + count || (s >= 0 && model.delivered[s] != own + count))
        fail($sformatf("%0d more credits: %0d cells out, expected %0d%s", count, model.delivered_total - total,
                       count, s >= 0 ? $sformatf(" of source %0d", s) : ""));
    endtask

    // Resequencing timeout and a gap meeting a forced skip
    task test_timeout();
      int     s;
      int     partner;
      int     other;
      int     plane;
      int     owed;
      int     sources[$];
      int     drops_before[PLANES];
      int     drops_after[PLANES];
      int     gap_plane;
      int     lost_plane;
      int     flags_before;
      longint start;

      start_up();
      set_skew(SKEW_ZERO);
      start_all_sources(1'b1, '1);
      all_sources(sources);
      start = cycle + 16;
      fork
        round_robin(sources, 8, SOURCES, start, 0);
      join_none
      wait_until(start + 8 * SOURCES);
      stop_traffic();
      drain(1500, "warm-up");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 4, RESET_CREDIT_LIMIT);
      read_drops(drops_before);

      // The cell of plane q is held 200 cycles while later heads wait, so the
      // merge must skip it, flag the next cell, and drop it as late
      note("forced skips");
      s = $urandom_range(SOURCES - 1);
      flags_before = model.flags[s];
      for (int q = 0; q < plane_count; q++) begin
        start = cycle + 4;
        send_round(s, start, q, FATE_GOOD, 200, 1'b1);
        if (q == PLANES - 1) begin
          send_round(s, start + 40, -1, FATE_GOOD, 0, 1'b0);
          wait_until(start + 360);
        end else begin
          wait_until(start + 230);
          send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
          wait_until(cycle + 70);
        end
      end
      drain(1000, "forced skips");
      read_drops(drops_after);
      for (int q = 0; q < plane_count; q++)
        if (drops_after[q] - drops_before[q] != 1)
          fail($sformatf("plane %0d dropped %0d late cells, expected 1", q, drops_after[q] - drops_before[q]));
      if (model.flags[s] - flags_before != PLANES)
        fail($sformatf("%0d flags for %0d forced skips", model.flags[s] - flags_before, PLANES));
      check_loss_count(s);

      // A gap of one source, its next plane at once, and a forced skip of a
      // partner source, swept over 16 offsets. A timeout of two ticks waits
      // 16 to 32 cycles, longer than the write phases stagger a round.
      note("gap meets forced skip");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 2, RESET_CREDIT_LIMIT);
      for (int trial = 0; trial < 16; trial++) begin
        s          = (2 * trial) % SOURCES;
        partner    = (2 * trial + 1) % SOURCES;
        gap_plane  = trial % 7;
        lost_plane = (gap_plane + 2) % 7;
        start      = cycle + 4;
        send_round(partner, start, lost_plane, FATE_LOST, 0, 1'b0);
        send_round(s, start + 2 * trial, gap_plane, FATE_CORRUPT, 0, 1'b0);
        send_round(s, start + 2 * trial, -1, FATE_GOOD, 0, 1'b0);
        wait_until(start + 120);
        send_round(partner, cycle, -1, FATE_GOOD, 0, 1'b0);
        wait_until(cycle + 40);
      end
      drain(1000, "gap and forced skip");
      for (int trial = 0; trial < 2; trial++) begin
        check_loss_count(2 * trial);
        check_loss_count(2 * trial + 1);
      end

      // The cells of planes 0 to 3 arrive after forced skips have passed all
      // four, and the source sends nothing more. Four late drops without a
      // pick unsynchronize it.
      note("four late drops");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 1, RESET_CREDIT_LIMIT);
      s = SOURCES - 1;
      read_drops(drops_before);
      owed  = backlog(s);
      start = cycle + 4;
      do begin
        plane = u_fabric.next_plane(s);
        send_cell(s, start + (plane < 4 ? LATE_HOLD : 0), FATE_GOOD, plane < 4, plane);
      end while (!u_fabric.at_round_start(s));

      // The default timeout is back before the late cells arrive, because a
      // timeout of one tick can also skip a cell of a round that arrives whole
      while (backlog(s) > owed + 4 && cycle < start + LATE_HOLD / 2)
        @(posedge clk_core);
      if (backlog(s) != owed + 4)
        fail($sformatf("source %0d: %0d cells still owed before the late ones arrive", s, backlog(s) - owed));
      write_register(RESEQ_TIMEOUT, RESET_RESEQ_TIMEOUT);

      // Full-rate rounds follow from the late arrivals on. The first are
      // stored while the source is unsynchronized and in its resync hold, and
      // the synchronization lands on a later round. The cells left behind it
      // are purged without a report, so a last round after a pause comes out
      // unflagged.
      wait_until(start + LATE_HOLD);
      model.resync_expected(s);
      fork
        round_robin('{s}, 8, RESYNC_ROUNDS, start + LATE_HOLD + 16, 0);
      join_none
      wait_until(start + LATE_HOLD + 16 + 8 * RESYNC_ROUNDS);
      stop_traffic();
      drain(1000, "four late drops");
      tick(400);
      send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "round after the resynchronization");
      read_drops(drops_after);
      for (int q = 0; q < 4; q++)
        if (drops_after[q] == drops_before[q])
          fail($sformatf("plane %0d counted no drop for its late cell", q));
      check_loss_count(s);
      lone_cells_in_hold('{LONE_CELL_SOURCES[0], LONE_CELL_SOURCES[1]});
      lone_cells_in_hold('{LONE_FIRST_SOURCE});
      backward_jump_on_late_plane(LATE_PLANE_SOURCE);

      // Plane 1 disabled while it holds a cell of every source. The merge
      // passes it without loss, and slice 1 purges every cell and reports
      // each as a late drop, lowest source first. This comes last, because
      // plane 1 stays disabled.
      note("plane disabled with cells queued");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 0, RESET_CREDIT_LIMIT);
      other = SOURCES / 2;
      fill_credits(other);
      for (int k = 0; k < source_count; k++)
        if (!u_fabric.at_round_start(k))
          fail($sformatf("source %0d not at a round boundary", k));
      start = cycle + 4;
      for (int k = 0; k < source_count; k++)
        send_round(k, start, -1, FATE_GOOD, 0, 1'b0);
      wait_fabric_idle(8 * SOURCES + 400);
      tick(64);
      read_drops(drops_before);
      model.plane_disabled(1);
      apply_settings(8'hFD, RESET_PLANE_TIMEOUT, 0, RESET_CREDIT_LIMIT);
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'hFD);
      tm_return_percent = 100;
      drain(2000, "plane 1 disabled");
      tick(8 * SOURCES + 100);
      read_drops(drops_after);
      for (int q = 0; q < plane_count; q++)
        if (drops_after[q] - drops_before[q] != (q == 1 ? source_count : 0))
          fail($sformatf("plane %0d counted %0d drops after plane 1 was disabled, expected %0d", q,
                         drops_after[q] - drops_before[q], q == 1 ? source_count : 0));

      // Every source again, on the seven planes left
      start = cycle + 16;
      fork
        round_robin(sources, 8, SOURCES, start, 0);
      join_none
      wait_until(start + 8 * SOURCES);
      stop_traffic();
      drain(1500, "after plane 1 was disabled");
      check_loss_count(other);

      // Plane 7 disabled as well. A source read at plane 6 then has no
      // enabled plane from its current one onwards, and must wrap to plane 0
      // of its next round.
      note("planes 1 and 7 disabled");
      apply_settings(8'h7D, RESET_PLANE_TIMEOUT, 0, RESET_CREDIT_LIMIT);
      for (int k = 0; k < source_count; k++)
        u_fabric.set_service(k, 8'h7D);
      start = cycle + 16;
      fork
        round_robin(sources, 8, 2 * SOURCES, start, 0);
      join_none
      wait_until(start + 16 * SOURCES);
      stop_traffic();
      drain(1500, "planes 1 and 7 disabled");
      check_loss_count(other);
      late_arrival_displaced(DISPLACED_SOURCE, other);
    endtask

    // Every source but x and the fill source 'other' waits at plane 6 with
    // its cell of plane 6 and the next cell of plane 0 queued, and plane 6 is
    // then disabled. The picks of plane 0 pass plane 6, so slice 6 owes a
    // late drop of each source and reports one in each write cycle. Source x
    // has its cells of planes 2, 3, 4 and 6 held back until forced skips have
    // passed them and its last pick has passed plane 6. Its late cell of
    // plane 6 then reaches slice 6 behind the owed drops, and must still be
    // reported, so that its four late drops unsynchronize it. The cell of
    // plane 6 is held back across the change of PLANE_ENABLE on purpose.
    task late_arrival_displaced(input int x, input int other);
      int     plane;
      int     round;
      int     seq;
      int     owed;
      int     held_planes[$];
      int     held_seqs[$];
      cell_t  held_cells[$];
      cell_t  content;
      longint start;

      note($sformatf("late cell of source %0d on plane 6 behind owed late drops", x));
      for (int k = 0; k < source_count; k++)
        if (!u_fabric.at_round_start(k))
          fail($sformatf("source %0d not at a round boundary", k));

      // Every other source up to plane 6
      start = cycle + 4;
      for (int k = 0; k < source_count; k++)
        if (k != x && k != other)
          while (u_fabric.next_plane(k) != 6)
            send_cell(k, start, FATE_GOOD, 1'b0, plane);
      drain(2000, "rounds up to plane 6");

      // Plane 6 and the next plane-0 cell queued behind withheld credits. The
      // rounds after this one leave plane 6 out.
      fill_credits(other);
      for (int k = 0; k < source_count; k++)
        if (k != x)
          u_fabric.set_service(k, 8'h3D);
      start = cycle + 4;
      for (int k = 0; k < source_count; k++)
        if (k != x && k != other)
          for (int j = 0; j < 2; j++)
            send_cell(k, start, FATE_GOOD, 1'b0, plane);
      owed = backlog(x);
      do begin
        if (u_fabric.next_plane(x) inside {2, 3, 4, 6}) begin
          u_fabric.next_cell(x, plane, round, seq, content);
          model.created(x, seq, plane, round, 1'b1);
          held_planes.push_back(plane);
          held_seqs.push_back(seq);
          held_cells.push_back(content);
        end else begin
          send_cell(x, start, FATE_GOOD, 1'b0, plane);
        end
      end while (!u_fabric.at_round_start(x));
      u_fabric.set_service(x, 8'h3D);
      send_cell(x, start, FATE_GOOD, 1'b0, plane);
      wait_fabric_idle(8 * SOURCES + 400);
      tick(64);

      // Plane 6 disabled, credits flowing
      model.plane_disabled(6);
      apply_settings(8'h3D, RESET_PLANE_TIMEOUT, 1, RESET_CREDIT_LIMIT);
      tm_return_percent = 100;
      start = cycle;
      while (backlog(x) > owed + held_cells.size() && cycle < start + 400)
        @(posedge clk_core);
      if (backlog(x) != owed + held_cells.size())
        fail($sformatf("source %0d: %0d cells still owed before the late ones arrive", x, backlog(x) - owed));

      // The late cells, then two rounds that synchronize the source again
      foreach (held_cells[k])
        u_fabric.push(held_planes[k], held_cells[k], x, held_seqs[k], cycle + 4, FATE_GOOD);
      write_register(RESEQ_TIMEOUT, RESET_RESEQ_TIMEOUT);
      drain(1500, "late cells behind owed late drops");
      tick(8 * SOURCES + 100);
      model.resync_expected(x);
      send_round(x, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      send_round(x, cycle + 20, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds after the late cell on plane 6");
      check_loss_count(x);
    endtask

    // Four late drops unsynchronize each source, which then sends only its
    // next cell of plane 0. The cell is stored inside the resync hold, while
    // the merge ignores the slice's request, so afterwards only slice 0's
    // search for queued cells of unsynchronized sources can report it.
    task lone_cells_in_hold(input int lone_sources[$]);
      int     x;
      int     plane;
      int     owed[$];
      bit     passed;
      longint start;

      note("lone cells inside the resync hold");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, 1, RESET_CREDIT_LIMIT);
      start = cycle + 4;
      foreach (lone_sources[k]) begin
        x = lone_sources[k];
        if (!u_fabric.at_round_start(x))
          fail($sformatf("source %0d not at a round boundary", x));
        owed.push_back(backlog(x));
        do begin
          plane = u_fabric.next_plane(x);
          send_cell(x, start + (plane < 4 ? LATE_HOLD : 0), FATE_GOOD, plane < 4, plane);
        end while (!u_fabric.at_round_start(x));
      end

      // Forced skips pass planes 0 to 3 of both sources
      do begin
        @(posedge clk_core);
        passed = 1'b1;
        foreach (lone_sources[k])
          if (backlog(lone_sources[k]) > owed[k] + 4)
            passed = 1'b0;
      end while (!passed && cycle < start + LATE_HOLD / 2);
      foreach (lone_sources[k])
        if (backlog(lone_sources[k]) != owed[k] + 4)
          fail($sformatf("source %0d: %0d cells still owed before the late ones arrive", lone_sources[k],
                         backlog(lone_sources[k]) - owed[k]));
      write_register(RESEQ_TIMEOUT, RESET_RESEQ_TIMEOUT);

      // The lone cells reach plane 0's link 40 cycles after the late cells,
      // once the fourth drop of each source has been served and before its
      // resync hold of at least 64 cycles runs out
      wait_until(start + LATE_HOLD);
      foreach (lone_sources[k]) begin
        x = lone_sources[k];
        model.resync_expected(x);
        send_cell(x, start + LATE_HOLD + LONE_CELL_DELAY, FATE_GOOD, 1'b0, plane);
      end
      drain(1000, "lone cells inside the resync hold");

      // The rest of each source's round
      foreach (lone_sources[k])
        send_round(lone_sources[k], cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "rounds after the lone cells");
      foreach (lone_sources[k])
        check_loss_count(lone_sources[k]);
    endtask

    // The source sends planes 0 to 4 of a round and then jumps back. Its
    // cell of plane 5 in that round is held back until the merge has taken
    // slice 0's request for the first cell after the jump. It then reaches
    // slice 5 inside the synchronization hold, ahead of the new position with
    // the queue empty, and must be dropped so that the new sequence on plane
    // 5 is kept.
    task backward_jump_on_late_plane(input int s);
      int     plane;
      int     round;
      int     seq;
      int     owed;
      cell_t  content;
      longint start;

      note($sformatf("backward jump of source %0d with its cell of plane %0d held back", s, LATE_PLANE));
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);
      set_skew(SKEW_ZERO);
      if (!u_fabric.at_round_start(s))
        fail($sformatf("source %0d not at a round boundary", s));
      tm_return_percent = 100;

      // Last round before the jump, planes 0 to 5
      u_fabric.set_service(s, 8'h3F);
      owed  = backlog(s);
      start = cycle + 4;
      while (u_fabric.next_plane(s) != LATE_PLANE)
        send_cell(s, start, FATE_GOOD, 1'b0, plane);
      u_fabric.next_cell(s, plane, round, seq, content);
      model.created(s, seq, plane, round, 1'b1);
      while (backlog(s) > owed + 1 && cycle < start + 200)
        @(posedge clk_core);
      if (backlog(s) != owed + 1)
        fail($sformatf("source %0d: %0d cells still owed before the jump", s, backlog(s) - owed));

      // First cell after the jump, the held cell, then whole rounds
      model.resync_expected(s);
      u_fabric.start_source(s, (u_fabric.next_round(s) + 1024 - LATE_PLANE_JUMP) % 1024, '1);
      start = cycle + 4;
      send_cell(s, start, FATE_GOOD, 1'b0, plane);
      u_fabric.push(LATE_PLANE, content, s, seq, start + LATE_PLANE_DELAY, FATE_GOOD);
      send_round(s, start + LATE_PLANE_DELAY + 8, -1, FATE_GOOD, 0, 1'b0);
      send_round(s, start + LATE_PLANE_DELAY + 24, -1, FATE_GOOD, 0, 1'b0);
      drain(1500, "backward jump with a cell of plane 5 held back");

      send_round(s, cycle + 4, -1, FATE_GOOD, 0, 1'b0);
      drain(1000, "round after the backward jump");
      check_loss_count(s);
    endtask

    // Register map, register reset in traffic, resets at every phase of a transfer
    task test_reg_reset();
      int          sources[$];
      int          latency;
      int          outcome;
      int          p;
      logic [31:0] value;
      logic [31:0] written;
      logic [15:0] unused[$];
      int          known[PLANES];
      longint      start;

      start_up();

      // Defaults
      note("register map");
      expect_register(PLANE_ENABLE, RESET_PLANE_ENABLE, "default");
      expect_register(PLANE_TIMEOUT, RESET_PLANE_TIMEOUT, "default");
      expect_register(RESEQ_TIMEOUT, RESET_RESEQ_TIMEOUT, "default");
      expect_register(CREDIT_LIMIT, RESET_CREDIT_LIMIT, "default");
      expect_register(PLANE_STATUS, STATUS_RUNNING, "default");
      expect_register(CREDIT_STATUS, RESET_CREDIT_LIMIT, "default");
      expect_register(DROP_COUNT + 16'(PLANES - 1), 32'h0, "default");
      expect_register(LOSS_COUNT, 32'h0, "default");
      expect_register(LOSS_COUNT + 16'(SOURCES - 1), 32'h0, "default");

      // Read-write fields
      write_register(PLANE_ENABLE, 32'hFFFF_FF5A);
      expect_register(PLANE_ENABLE, 32'h5A, "PLANE_ENABLE field");
      write_register(PLANE_TIMEOUT, 32'hA5A5_1234);
      expect_register(PLANE_TIMEOUT, 32'h1234, "PLANE_TIMEOUT field");
      write_register(RESEQ_TIMEOUT, 32'h1234_56C3);
      expect_register(RESEQ_TIMEOUT, 32'hC3, "RESEQ_TIMEOUT field");
      write_register(CREDIT_LIMIT, 32'hFFFF_FFA5);
      expect_register(CREDIT_LIMIT, 32'hA5, "CREDIT_LIMIT field");
      poll_register(PLANE_STATUS, 32'h0001_5A00, 32'h0001_FF00, 12, "enables applied");
      poll_register(CREDIT_STATUS, 32'hA5, 32'hFFFF_FFFF, 12, "limit 165 applied");

      // Read-only registers and unused addresses
      write_register(PLANE_STATUS, 32'hFFFF_FFFF);
      write_register(CREDIT_STATUS, 32'h0000_0001);
      write_register(DROP_COUNT + 16'd2, 32'h1234_5678);
      write_register(LOSS_COUNT + 16'd5, 32'h8765_4321);
      write_register(DESCRIPTOR + 16'd7, 32'hFFFF_FFFF);
      expect_register(PLANE_STATUS, 32'h0001_5A00, "PLANE_STATUS after a write");
      expect_register(CREDIT_STATUS, 32'hA5, "CREDIT_STATUS after a write");
      expect_register(DROP_COUNT + 16'd2, 32'h0, "DROP_COUNT after a write");
      expect_register(LOSS_COUNT + 16'd5, 32'h0, "LOSS_COUNT after a write");
      unused = '{16'h0004, 16'h000A, 16'h0018, 16'h0100 + 16'(SOURCES), 16'h0FFF,
                 16'h1000 + 16'(128 * PLANES), 16'h7FFF, 16'hFFFF};
      foreach (unused[k]) begin
        write_register(unused[k], 32'hFFFF_FFFF);
        expect_register(unused[k], 32'h0, "unused address");
      end
      expect_register(PLANE_ENABLE, 32'h5A, "PLANE_ENABLE after unused writes");
      expect_register(PLANE_TIMEOUT, 32'h1234, "PLANE_TIMEOUT after unused writes");
      expect_register(RESEQ_TIMEOUT, 32'hC3, "RESEQ_TIMEOUT after unused writes");
      expect_register(CREDIT_LIMIT, 32'hA5, "CREDIT_LIMIT after unused writes");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, RESET_CREDIT_LIMIT);

      // Register reset alone in traffic, with limit 16 before it. A read goes
      // up in the first clk_reg cycle after the release.
      note("register reset in traffic");
      apply_settings(8'hFF, RESET_PLANE_TIMEOUT, RESET_RESEQ_TIMEOUT, 16);
      set_skew(SKEW_RANDOM);
      start_all_sources(1'b1, '1);
      all_sources(sources);
      start = cycle + 16;
      fork
        round_robin(sources, 8, 100, start, 0);
      join_none
      wait_until(start + 500);
      tm_limit = RESET_CREDIT_LIMIT;
      #2.9;
      rst_reg_n = 1'b0;
      #(3.0 * REG_PERIOD_NS);
      rst_reg_n = 1'b1;
      u_host.access(1'b0, PLANE_TIMEOUT, 32'h0, 1'b1, 20, value, latency, outcome);
      if (outcome != DONE || value !== RESET_PLANE_TIMEOUT)
        fail($sformatf("read at the register reset release: outcome %0d, %08h", outcome, value));
      wait_until(start + 8 * 100);
      stop_traffic();
      drain(1500, "register reset in traffic");
      check_credit_status(RESET_CREDIT_LIMIT, "after a register reset in traffic");
      for (int k = 0; k < 2; k++)
        check_loss_count($urandom_range(SOURCES - 1));

      // Three bad keepalives on each plane give every drop counter a value
      for (int q = 0; q < plane_count; q++)
        for (int k = 0; k < 3; k++)
          u_fabric.push_raw(q, codec.keepalive_cell(k) ^ 1, 8, 1'b1, 1'b0, cycle);
      wait_fabric_idle(200);
      tick(32);
      read_drops(known);

      // Register reset at each clk_reg edge of a settings write
      note("register reset during a write");
      for (int k = 0; k < 8; k++) begin
        written = k % 2 == 0 ? 32'h0F : 32'h08;
        fork
          begin
            u_host.access(1'b1, k % 2 == 0 ? PLANE_ENABLE : CREDIT_LIMIT, written, 1'b0, 40, value,
                          latency, outcome);
          end
          begin
            @(posedge clk_reg);
            #(REG_PERIOD_NS * k + 3.3);
            rst_reg_n = 1'b0;
          end
        join
        #(3.0 * REG_PERIOD_NS + 1.9);
        rst_reg_n = 1'b1;
        u_host.access(1'b0, k % 2 == 0 ? PLANE_ENABLE : CREDIT_LIMIT, 32'h0, 1'b1, 20, value, latency, outcome);
        if (outcome != DONE || value !== (k % 2 == 0 ? RESET_PLANE_ENABLE : RESET_CREDIT_LIMIT))
          fail($sformatf("register reset at edge %0d of a write: outcome %0d, reads %08h", k, outcome, value));
        poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_FF00, 12, $sformatf("enables after reset at edge %0d", k));
      end
      poll_register(CREDIT_STATUS, RESET_CREDIT_LIMIT, 32'hFFFF_FFFF, 12, "credits after the register resets");

      // Register reset at each clk_reg edge of a core-domain read
      note("register reset during a read");
      for (int k = 0; k < 8; k++) begin
        p = k % PLANES;
        fork
          begin
            u_host.access(1'b0, DROP_COUNT + 16'(p), 32'h0, 1'b0, 40, value, latency, outcome);
            if (outcome == DONE && value !== 32'(known[p]))
              fail($sformatf("DROP_COUNT[%0d] read as %08h under a register reset, not %0d", p, value, known[p]));
          end
          begin
            @(posedge clk_reg);
            #(REG_PERIOD_NS * k + 6.1);
            rst_reg_n = 1'b0;
          end
        join
        #(3.0 * REG_PERIOD_NS + 0.7);
        rst_reg_n = 1'b1;
        u_host.access(1'b0, DROP_COUNT + 16'(p), 32'h0, 1'b1, 40, value, latency, outcome);
        if (outcome != DONE || value !== 32'(known[p]))
          fail($sformatf("register reset at edge %0d of a read: outcome %0d, DROP_COUNT[%0d] %08h, not %0d",
                         k, outcome, p, value, known[p]));
      end

      // Core reset at each clk_reg edge of a core-domain read. The read gives
      // either the count before the reset or zero, never a mix.
      note("core reset during a read");
      for (int k = 0; k < 8; k++) begin
        p = k % PLANES;
        fork
          begin
            u_host.access(1'b0, DROP_COUNT + 16'(p), 32'h0, 1'b0, 200, value, latency, outcome);
            if (outcome != DONE || (value !== 32'(known[p]) && value !== 32'd0))
              fail($sformatf("core reset at edge %0d of a read: outcome %0d, DROP_COUNT[%0d] %08h, not %0d or 0",
                             k, outcome, p, value, known[p]));
          end
          begin
            @(posedge clk_reg);
            #(REG_PERIOD_NS * k + 4.7);
            core_reset(20 + k, -1);
          end
        join
        poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_FF00, 12, "after a core reset");
        for (int q = 0; q < plane_count; q++) begin
          known[q] = 3;
          for (int j = 0; j < 3; j++)
            u_fabric.push_raw(q, codec.keepalive_cell(j) ^ 2, 8, 1'b1, 1'b0, cycle);
        end
        wait_fabric_idle(200);
        tick(32);
      end
      expect_register(DROP_COUNT + 16'd5, 32'd3, "drops counted again after core resets");

      // Core reset at each clk_reg edge of a settings write
      note("core reset during a write");
      for (int k = 0; k < 8; k++) begin
        written = k % 2 == 0 ? 32'd24 : 32'd32;
        fork
          begin
            u_host.access(1'b1, CREDIT_LIMIT, written, 1'b0, 40, value, latency, outcome);
            if (outcome != DONE)
              fail($sformatf("write not acknowledged under a core reset at edge %0d", k));
          end
          begin
            @(posedge clk_reg);
            #(REG_PERIOD_NS * k + 2.3);
            core_reset(15 + 2 * k, -1);
          end
        join
        tm_limit = 32;
        poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_FF00, 12, "after a core reset");
        poll_register(CREDIT_STATUS, written, 32'hFFFF_FFFF, 12, $sformatf("credits after core reset at edge %0d", k));
      end

      // Traffic still flows
      start = cycle + 16;
      fork
        round_robin(sources, 8, 64, start, 0);
      join_none
      wait_until(start + 512);
      stop_traffic();
      drain(1500, "after the reset sweeps");
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  // Loop bounds are variables, so that the loops stay rolled where the bench
  // tasks are expanded
  bench runs;

  initial begin
    plane_count       = PLANES;
    source_count      = SOURCES;
    bench_errors      = 0;
    model_checking    = 1'b0;
    host_checking     = 1'b0;
    tm_return_percent = 100;
    tm_limit          = RESET_CREDIT_LIMIT;
    rst_core_n        = 1'b0;
    rst_reg_n         = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    salt  = 32'(seed) * 32'h9E37_79B9 ^ 32'hC0DE_CE11;
    codec = new(salt);
    model = new(codec);
    if (!$value$plusargs("trace=%d", model.trace_source))
      model.trace_source = -1;
    u_fabric.reset_sources(salt);

    // CRC-32/MPEG-2 check value of "123456789"
    if (codec.crc32_mpeg2(cell_t'({"123456789", 440'h0}), 72) !== 32'h0376_E6E7)
      fail("CRC-32/MPEG-2 check value");
    if (!model.storage_works(source_count - 1))
      fail("the model's cell queues lose records in this simulator");

    case (test_name)
      "workload":      watchdog_cycles = 9000;
      "zero_skew":     watchdog_cycles = 5000;
      "equal_skew":    watchdog_cycles = 5000;
      "single_source": watchdog_cycles = 8500;
      "crc_errors":    watchdog_cycles = 28000;
      "races":         watchdog_cycles = 29500;
      "failures":      watchdog_cycles = 135000;
      "core_reset":    watchdog_cycles = 15000;
      "long_stall":    watchdog_cycles = 15000;
      "credits":       watchdog_cycles = 19500;
      "timeout":       watchdog_cycles = 25500;
      "reg_reset":     watchdog_cycles = 19000;
      default:         watchdog_cycles = 1000;
    endcase
    $display("test %s seed %0d clk_core %.3f ns", test_name, seed, period_ns);

    runs = new();
    case (test_name)
      "workload", "zero_skew", "equal_skew":
        runs.test_workload(test_name == "zero_skew" ? SKEW_ZERO : test_name == "equal_skew" ? SKEW_EQUAL : SKEW_RANDOM);
      "single_source": runs.test_single_source();
      "crc_errors":    runs.test_crc_errors();
      "races":         runs.test_races();
      "failures":      runs.test_failures();
      "core_reset":    runs.test_core_reset();
      "long_stall":    runs.test_long_stall();
      "credits":       runs.test_credits();
      "timeout":       runs.test_timeout();
      "reg_reset":     runs.test_reg_reset();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
