// ============================================================================
// failover_tb.sv  Directed runs of plane failure, rejoin and resync
// ============================================================================

module failover_tb;

  import resequencer_pkg::*;
  import resequencer_cell_pkg::*;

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

  localparam logic [31:0] STATUS_RUNNING = 32'h0001_0000;
  localparam int          DONE           = 0;
  localparam real         REG_PERIOD_NS  = 10.0;

  // ==========================================================================
  // Scenario settings
  // ==========================================================================

  localparam int TIMEOUT_DEFAULT = 300;
  localparam int RESEQ_DEFAULT   = 64;
  localparam int CREDITS         = 32;

  // A source takes a failed plane out of service this long after it is
  // declared failed
  localparam int OUT_OF_SERVICE_DELAY = 20;

  // Rounds sent after a recovery or reset, one every ROUND_PERIOD cycles.
  // Each must be out within ROUND_BOUND cycles of its first cell, far below
  // the default resequencing timeout of 1,024 cycles.
  localparam int ROUND_PERIOD = 250;
  localparam int ROUND_BOUND  = 150;

  // Cycles from a pick to the cell on out_valid
  localparam int OUT_DELAY = PICK_TO_OUTPUT + 1;

  // Fault 1: plane 4 rejoins with its first cell corrupted
  localparam int F1_SOURCE        = 14;
  localparam int F1_PLANE         = 4;
  localparam int F1_FIRST_ROUND   = 960;
  localparam int F1_DOWN_CYCLES   = 1000;
  localparam int F1_RESUME_DELAY  = 50;
  localparam int F1_OTHER_DELAY   = 30;

  // Fault 2: a stored cell of the failing plane leaves after the failure
  localparam int F2_SOURCE      = 19;
  localparam int F2_PLANE       = 2;
  localparam int F2_TIMEOUT     = 400;
  localparam int F2_FIRST_ROUND = 495;
  localparam int F2_SILENT_GAP  = 80;

  // Fault 3: the plane recovers once the failover timer has run out and the
  // source has left it, well inside the hold of round 61
  localparam int F3_SOURCE         = 5;
  localparam int F3_PLANE          = 6;
  localparam int F3_FIRST_ROUND    = 59;
  localparam int F3_SILENT_GAP     = 80;
  localparam int F3_RECOVERY_DELAY = 500;
  localparam int F3_CREDIT_DELAY   = 100;

  // Fault 4: core reset while the plane is still silent
  localparam int F4_SOURCE       = 39;
  localparam int F4_PLANE        = 1;
  localparam int F4_FIRST_ROUND  = 251;
  localparam int F4_RESET_DELAY  = 600;
  localparam int F4_RESET_CYCLES = 30;

  // Faults 5 and 5b: backward round jumps with plane 7 lagging
  localparam int F5_SOURCE       = 19;
  localparam int F5_LATE_PLANE   = 7;
  localparam int F5_LATE_DELAY   = 34;
  localparam int F5_FIRST_ROUND  = 264;
  localparam int F5_OLD_ROUNDS   = 4;
  localparam int F5_PAUSE        = 12;
  localparam int F5_JUMP         = 82;
  localparam int F5_NEW_ROUNDS   = 90;
  // Offset from the 64-cycle tick at which the old rounds start, chosen so
  // that the merge takes the resynchronization while (267, 7) is on its link
  localparam int F5_PHASE        = 29;
  // New rounds in which the resynchronization may drop cells
  localparam int F5_SETTLE       = 3;

  // Fault 5b: three whole rounds, a fourth after a pause, a jump back by 64,
  // a few rounds and a jump back by 386, for six sources in turn
  localparam int F5B_RUNS         = 6;
  localparam int F5B_WHOLE_ROUNDS = 3;
  localparam int F5B_FOURTH_DELAY = 300;
  localparam int F5B_JUMP         = 64;
  localparam int F5B_SECOND_JUMP  = 386;
  localparam int F5B_NEW_ROUNDS   = 40;
  // Rounds after the second jump in which cells may be dropped
  localparam int F5B_SETTLE       = 1;

  // Fault 6: a source that keeps sending over seven planes
  localparam int F6_SOURCE        = 30;
  localparam int F6_PLANE         = 7;
  localparam int F6_TIMEOUT       = 800;
  localparam int F6_LOAD_PERCENT  = 78;
  localparam int F6_MAX_DELAY     = 8;
  localparam int F6_LEAD          = 2000;
  localparam int F6_RECOVERY      = 12000;
  localparam int F6_TAIL          = 500;
  // Failover timer beyond PLANE_TIMEOUT
  localparam int FAILOVER_EXTRA   = 64;

  // Open round: the failover timer runs out while round 703, which used the
  // failed plane 3, is still to be passed
  localparam int OR_SOURCE      = 23;
  localparam int OR_PLANE       = 3;
  localparam int OR_FIRST_ROUND = 700;
  localparam int OR_OPEN_DELAY  = 200;
  localparam int OR_SILENT_GAP  = 100;
  localparam int OR_SEND_DELAY  = 150;
  localparam int OR_REST_DELAY  = 300;

  // Resume gap: plane 2 is resumed after plane 5 has failed, while the
  // merge is held by credits at round 403
  localparam int RG_SOURCE       = 33;
  localparam int RG_OLD_PLANE    = 2;
  localparam int RG_PLANE        = 5;
  localparam int RG_FIRST_ROUND  = 400;
  localparam int RG_DOWN_CYCLES  = 200;
  localparam int RG_RESUME_DELAY = 100;
  localparam int RG_CREDIT_DELAY = 100;

  // Resume behind: plane 6 is resumed at round 129 while the merge is some
  // rounds behind, because the other planes lag by 48 cycles
  localparam int RB_SOURCE         = 41;
  localparam int RB_PLANE          = 6;
  localparam int RB_FIRST_ROUND    = 120;
  localparam int RB_RECOVERY_DELAY = 20;
  localparam int RB_DELAY_CHANGE   = 100;
  localparam int RB_OTHER_DELAY    = 48;
  localparam int RB_LEAD_ROUNDS    = 4;
  localparam int RB_ROUNDS         = 12;

  // Second failure: plane 4 is resumed at round 513 with its first cell
  // corrupted, then fails and recovers before the source leaves it
  localparam int SF_SOURCE         = 9;
  localparam int SF_PLANE          = 4;
  localparam int SF_FIRST_ROUND    = 510;
  localparam int SF_DOWN_CYCLES    = 100;
  localparam int SF_RESUME_DELAY   = 50;
  localparam int SF_SILENT_DELAY   = 100;
  localparam int SF_RECOVERY_DELAY = 20;
  localparam int SF_SEND_DELAY     = 50;

  // Fault 7: a disabled plane fails under all sources at half load
  localparam int F7_PLANE         = 5;
  localparam int F7_FIRST_ROUND   = 100;
  localparam int F7_LOAD_PERCENT  = 50;
  localparam int F7_LEAD          = 500;
  localparam int F7_SILENT_CYCLES = 3000;
  localparam int F7_TRAFFIC       = 4500;

  // Reset hidden head: four sources not seen since power-up send their first
  // two rounds into full slices, and three more rounds once the slices have
  // drained
  localparam int HH_FILLERS      = 40;
  localparam int HH_FILL_ROUND   = 100;
  localparam int HH_FILL_ROUNDS  = 7;
  localparam int HH_FIRST_SOURCE = 40;
  localparam int HH_SOURCES      = 4;
  localparam int HH_FIRST_ROUNDS = 2;
  localparam int HH_QUIET        = 300;
  localparam int HH_CREDIT_DELAY = 400;
  localparam int HH_RESUME_DELAY = 3000;
  localparam int HH_LATER_ROUNDS = 3;
  localparam int HH_LATER_STEP   = 3;

  // Reset gap: after power-up a source loses its cell on plane q to a bad
  // CRC in its first round, for q from 1 to 6, each on a source not seen
  // before
  localparam int RS_FIRST_SOURCE = 11;
  localparam int RS_FIRST_ROUND  = 620;
  localparam int RS_ROUNDS       = 4;
  // The cell after the gap must leave within 160 cycles of the send of the
  // next round's cell on plane q, which proves the loss. That covers the
  // link, the write cycle, the head-ready path and a few picks with a wide
  // margin, and lies far below the 1,024 cycles (RESEQ_TIMEOUT 64 ticks of
  // 16 cycles) after which a due source is forced past the gap.
  localparam int RS_GAP_BOUND    = 160;

  // Owed late drop: the 48 sources start in turn, a whole round every 8
  // cycles, and every link goes silent while their second rounds arrive
  localparam int OL_TIMEOUT     = 400;
  localparam int OL_SPACING     = 8;
  localparam int OL_FIRST_ROUND = 271;
  localparam int OL_SILENT      = 600;
  localparam int OL_SOURCE      = 25;
  localparam int OL_PLANE       = 3;

  // Proof at the timer's edge: source 39 reaches its proof point for plane
  // 7's failure in the cycle in which plane 5's failover timer runs out
  localparam int PE_SOURCE      = 39;
  localparam int PE_TIMEOUT     = 384;
  localparam int PE_FIRST_ROUND = 425;
  localparam int PE_OLD_PLANE   = 7;
  localparam int PE_PLANE       = 5;
  localparam int PE_SEND_DELAY  = 50;
  localparam int PE_LEAVE_DELAY = 100;
  // Merge phase at which (429, 5) is sent, so that slice 5 is not blocked by
  // its write phase in the cycle of the pick, and the value of plane 5's
  // failover timer at which one credit is returned. The credit takes four
  // cycles to reach the pick, which then falls in the last cycle before the
  // timer reads zero.
  localparam int PE_PHASE       = 2;
  localparam int PE_CREDIT_LEAD = 5;

  // Forward jump: four sources at half load, two of which jump their rounds
  // ahead while a cell sent before the jump lags on a slow plane
  localparam int FJ_LOAD_PERCENT = 50;
  localparam int FJ_LEAD         = 1500;
  localparam int FJ_SPACING      = 1000;
  localparam int FJ_TAIL         = 1000;
  localparam int FJ_BURST        = 4;
  localparam int FJ_STEP         = 8;
  localparam int FJ_NEW_CELLS    = 4;
  localparam int FJ_SETTLE       = 500;
  localparam int FJ_QUIET        = 100;
  localparam int FJ_PHASE        = 3;

  // Queues are sized by the 6-bit source field, as in the reference model,
  // because Verilator mishandles queues in arrays of other sizes
  localparam int SOURCE_SLOTS = 1 << SOURCE_BITS;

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
  logic   tm_checking;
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
    .checking       (tm_checking),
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

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  scenario;
  longint watchdog_cycles;
  int     bench_errors;
  string  reached_text;
  bit     reached;
  bit     verbose;
  int     cells_pushed;
  int     delivered_total;
  int     flags_total;

  function automatic void fail(input string text);
    bench_errors++;
    if (bench_errors <= 30)
      $display("BENCH FAIL cycle %0d %s: %s", cycle, scenario, text);
  endfunction

  function automatic void note(input string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic int all_errors();
    return bench_errors + u_tm.errors + u_host.errors;
  endfunction

  task automatic finish_run();
    int errors;
    if (!reached)
      fail($sformatf("the situation was not reached: %s", reached_text));
    errors = all_errors();
    $display("cells sent %0d, delivered %0d, flagged %0d", cells_pushed, delivered_total, flags_total);
    $display("failover runs: %s %s, %0d errors, %s", scenario, reached ? "reached" : "NOT reached",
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
  end

  // ==========================================================================
  // Failure probe
  // ==========================================================================

  // link_failed is read at the slices' pins, because a failure that ends
  // within a few cycles of its declaration is too short for a register read
  logic [PLANES-1:0] link_failed;
  logic [PLANES-1:0] link_failed_before;
  int                failures    [PLANES];
  longint            failed_rise [PLANES];
  longint            failed_fall [PLANES];

`define SLICE_FAILED(n) \
  assign link_failed[n] = dut.u_slice_``n``.link_failed;

  `SLICE_FAILED(0)
  `SLICE_FAILED(1)
  `SLICE_FAILED(2)
  `SLICE_FAILED(3)
  `SLICE_FAILED(4)
  `SLICE_FAILED(5)
  `SLICE_FAILED(6)
  `SLICE_FAILED(7)

`undef SLICE_FAILED

  initial begin
    link_failed_before = '0;
    for (int p = 0; p < PLANES; p++) begin
      failures[p]    = 0;
      failed_rise[p] = -1;
      failed_fall[p] = -1;
    end
  end

  always @(posedge clk_core) begin
    for (int p = 0; p < PLANES; p++) begin
      if (link_failed[p] === 1'b1 && link_failed_before[p] !== 1'b1) begin
        failures[p]++;
        failed_rise[p] = cycle;
      end
      if (link_failed[p] !== 1'b1 && link_failed_before[p] === 1'b1)
        failed_fall[p] = cycle;
    end
    link_failed_before = link_failed;
  end

  // ==========================================================================
  // Synchronization and failover timer probes
  // ==========================================================================

  // Broadcasts that set a source, and the cycle in which each failover timer
  // last read zero again. Their processes stand after the main block, so
  // that the random streams of the older runs keep their seeds.
  longint                  sync_cycles  [SOURCE_SLOTS][$];
  logic [PLANES-1:0][16:0] failover_left;
  longint                  failover_out [PLANES];

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    int     plane;
    int     round;
    int     fate;
    longint created;
    longint on_link;
    bit     out;
    bit     lost;
    longint out_cycle;
    bit     may_drop;
    bit     flag_ok;
  } cell_record_t;

  cell_codec    codec;
  cell_record_t cells       [SOURCE_SLOTS][$];
  int           seq_at      [SOURCE_SLOTS][int];
  int           out_order   [SOURCE_SLOTS][$];
  int           last_seq    [SOURCE_SLOTS];
  int           flags       [SOURCE_SLOTS];
  logic         check_output;

  function automatic int position_key(input int round, input int plane);
    return (round % 1024) * PLANES + plane;
  endfunction

  function automatic void reset_scoreboard();
    for (int s = 0; s < SOURCE_SLOTS; s++) begin
      cells[s].delete();
      seq_at[s].delete();
      out_order[s].delete();
      last_seq[s] = -1;
      flags[s]    = 0;
    end
    cells_pushed    = 0;
    delivered_total = 0;
    flags_total     = 0;
  endfunction

  // Fate of each cell as its link takes it
  always @(posedge clk_core) begin
    int s;
    int seq;
    for (int p = 0; p < PLANES; p++)
      if (tx_valid[p]) begin
        s   = int'(tx_source[p]);
        seq = int'(tx_seq[p]);
        if (seq >= cells[s].size()) begin
          fail($sformatf("link report of source %0d seq %0d with no record", s, seq));
        end else begin
          cells[s][seq].fate    = int'(tx_fate[p]);
          cells[s][seq].on_link = cycle;
        end
      end
  end

  // Every cell delivered was sent, is whole, and comes after the source's
  // previous one
  function automatic void deliver(input cell_t content, input int s, input bit lost);
    int           seq;
    cell_record_t record;

    if (cell_type(content) != TYPE_DATA)
      fail($sformatf("cell type %0d on the output", cell_type(content)));
    if (cell_source(content) != s)
      fail($sformatf("out_source %0d but header source %0d", s, cell_source(content)));
    if (s >= SOURCES) begin
      fail($sformatf("out_source %0d out of range", s));
      return;
    end
    seq = cell_seq(content);
    if (seq < 0 || seq >= cells[s].size()) begin
      fail($sformatf("source %0d seq %0d round %0d delivered but never sent", s, seq, cell_round(content)));
      return;
    end
    record = cells[s][seq];
    if (content !== codec.data_cell(s, record.round, seq, record.plane))
      fail($sformatf("source %0d seq %0d: out_data differs from the cell sent", s, seq));
    if (record.fate != FATE_GOOD)
      fail($sformatf("source %0d seq %0d (round %0d plane %0d) delivered although its fate was %0d",
                     s, seq, record.round, record.plane, record.fate));
    if (record.out)
      fail($sformatf("source %0d seq %0d delivered twice", s, seq));
    else if (seq < last_seq[s])
      fail($sformatf("source %0d seq %0d (round %0d plane %0d) delivered after seq %0d: per-source order broken",
                     s, seq, record.round, record.plane, last_seq[s]));

    cells[s][seq].out       = 1'b1;
    cells[s][seq].lost      = lost;
    cells[s][seq].out_cycle = cycle;
    out_order[s].push_back(seq);
    if (seq > last_seq[s])
      last_seq[s] = seq;
    delivered_total++;
    if (lost) begin
      flags[s]++;
      flags_total++;
    end
    if (verbose)
      note($sformatf("out source %0d seq %0d round %0d plane %0d%s", s, seq, record.round, record.plane,
                     lost ? " out_lost" : ""));
  endfunction

  always @(posedge clk_core) begin
    if (check_output) begin
      if ($isunknown(out_valid))
        fail("out_valid unknown");
      else if (out_valid === 1'b1) begin
        if ($isunknown({out_data, out_source, out_lost}))
          fail("out_data, out_source or out_lost unknown with out_valid");
        else
          deliver(out_data, int'(out_source), out_lost);
      end else if ({out_data, out_source, out_lost} !== '0)
        fail("out_data, out_source or out_lost not zero with out_valid low");
    end
  end

  // Cells sent and not yet out, apart from those that may be dropped
  function automatic int owed();
    int count;
    count = 0;
    for (int s = 0; s < SOURCES; s++)
      foreach (cells[s][i])
        if (!cells[s][i].out && !cells[s][i].may_drop
            && (cells[s][i].fate == FATE_NONE || cells[s][i].fate == FATE_GOOD))
          count++;
    return count;
  endfunction

  function automatic string owed_list();
    string text;
    int    listed;
    text   = "";
    listed = 0;
    for (int s = 0; s < SOURCES && listed < 4; s++)
      foreach (cells[s][i])
        if (listed < 4 && !cells[s][i].out && !cells[s][i].may_drop
            && (cells[s][i].fate == FATE_NONE || cells[s][i].fate == FATE_GOOD)) begin
          text = {text, $sformatf(" (source %0d round %0d plane %0d)", s, cells[s][i].round, cells[s][i].plane)};
          listed++;
        end
    return text;
  endfunction

  // ==========================================================================
  // Cell checks
  // ==========================================================================

  function automatic int find_seq(input int s, input int round, input int plane);
    int key;
    key = position_key(round, plane);
    if (!seq_at[s].exists(key))
      return -1;
    return seq_at[s][key];
  endfunction

  function automatic void expect_out(input int s, input int round, input int plane, input int flag);
    int seq;
    seq = find_seq(s, round, plane);
    if (seq < 0)
      fail($sformatf("source %0d round %0d plane %0d was never sent", s, round, plane));
    else if (!cells[s][seq].out)
      fail($sformatf("source %0d (%0d, %0d) never delivered", s, round, plane));
    else if (flag >= 0 && int'(cells[s][seq].lost) != flag)
      fail($sformatf("source %0d (%0d, %0d) left with out_lost %0b, expected %0d", s, round, plane,
                     cells[s][seq].lost, flag));
  endfunction

  function automatic void expect_missing(input int s, input int round, input int plane);
    int seq;
    seq = find_seq(s, round, plane);
    if (seq >= 0 && cells[s][seq].out)
      fail($sformatf("source %0d (%0d, %0d) delivered, although it must be dropped", s, round, plane));
  endfunction

  function automatic bit flagged(input int s, input int round, input int plane);
    int seq;
    seq = find_seq(s, round, plane);
    return seq >= 0 && cells[s][seq].out && cells[s][seq].lost;
  endfunction

  // The round's cells on the planes in 'planes' all leave, with no flag
  // unless 'flag_ok' names the plane, and the last leaves within the bound
  function automatic void expect_round(input int s, input int round, input logic [PLANES-1:0] planes,
                                       input logic [PLANES-1:0] flag_ok, input int bound);
    int     seq;
    longint first;
    longint last;
    first = -1;
    last  = -1;
    for (int p = 0; p < PLANES; p++)
      if (planes[p]) begin
        seq = find_seq(s, round, p);
        if (seq < 0 || !cells[s][seq].out) begin
          fail($sformatf("source %0d (%0d, %0d) never delivered", s, round, p));
          return;
        end
        if (cells[s][seq].lost && !flag_ok[p])
          fail($sformatf("source %0d (%0d, %0d) left with out_lost, and nothing was lost", s, round, p));
        if (first < 0 || cells[s][seq].created < first)
          first = cells[s][seq].created;
        if (cells[s][seq].out_cycle > last)
          last = cells[s][seq].out_cycle;
      end
    if (bound > 0 && last - first > bound)
      fail($sformatf("source %0d round %0d out %0d cycles after its first cell was sent, bound %0d",
                     s, round, last - first, bound));
    else if (bound > 0)
      note($sformatf("source %0d round %0d out in %0d cycles", s, round, last - first));
  endfunction

  function automatic void allow_flag(input int s, input int round, input int plane);
    int seq;
    seq = find_seq(s, round, plane);
    if (seq >= 0)
      cells[s][seq].flag_ok = 1'b1;
  endfunction

  // The source's first cell out after start-up carries the flag of its
  // synchronization, and cells of its round sent ahead of it may be dropped
  // as late
  function automatic void allow_synchronization(input int s);
    int first;
    if (out_order[s].size() == 0)
      return;
    first = out_order[s][0];
    cells[s][first].flag_ok = 1'b1;
    for (int i = 0; i < first; i++)
      cells[s][i].may_drop = 1'b1;
  endfunction

  function automatic int flags_between(input int s, input int from_seq, input int to_seq);
    int count;
    count = 0;
    for (int i = from_seq; i <= to_seq && i < cells[s].size(); i++)
      if (i >= 0 && cells[s][i].out && cells[s][i].lost)
        count++;
    return count;
  endfunction

  // A flagged cell follows a cell of the source that never left, after the
  // previous flag, unless the run allows its flag
  function automatic void check_flags(input int s);
    int count;
    int seq;
    int previous;
    bit loss_open;
    count     = 0;
    previous  = -1;
    loss_open = 1'b0;
    foreach (out_order[s][i]) begin
      seq = out_order[s][i];
      if (seq > previous + 1)
        loss_open = 1'b1;
      if (cells[s][seq].lost) begin
        if (!loss_open && !cells[s][seq].flag_ok) begin
          count++;
          if (count <= 4)
            fail($sformatf("source %0d (%0d, %0d) left with out_lost, and no cell since the previous flag is lost",
                           s, cells[s][seq].round, cells[s][seq].plane));
        end
        loss_open = 1'b0;
      end
      if (seq > previous)
        previous = seq;
    end
    if (count > 4)
      fail($sformatf("source %0d: %0d cells flagged with nothing lost in all", s, count));
  endfunction

  // Every cell that its link carried whole has left, apart from those that
  // may be dropped
  function automatic void check_all_out(input int s);
    int missing;
    missing = 0;
    foreach (cells[s][i])
      if (!cells[s][i].out && !cells[s][i].may_drop
          && (cells[s][i].fate == FATE_GOOD || cells[s][i].fate == FATE_NONE)) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("source %0d (%0d, %0d) sent and never delivered", s, cells[s][i].round, cells[s][i].plane));
      end
    if (missing > 4)
      fail($sformatf("source %0d: %0d cells never delivered in all", s, missing));
  endfunction

  // A cell lost on its link is flagged no later than the source's next cell
  // from the same plane
  function automatic void check_losses_flagged(input int s);
    int last;
    foreach (cells[s][i])
      if (cells[s][i].fate == FATE_DEAD || cells[s][i].fate == FATE_CORRUPT || cells[s][i].fate == FATE_LOST) begin
        last = cells[s].size() - 1;
        for (int j = cells[s].size() - 1; j > i; j--)
          if (cells[s][j].plane == cells[s][i].plane)
            last = j;
        if (flags_between(s, i + 1, last) == 0)
          fail($sformatf("source %0d (%0d, %0d) lost on its link, and no cell up to (%0d, %0d) carries out_lost",
                         s, cells[s][i].round, cells[s][i].plane, cells[s][last].round, cells[s][last].plane));
      end
  endfunction

  // From the source's first cell out on, a cell that follows a cell of the
  // source that never left carries out_lost
  function automatic void check_skips_flagged(input int s);
    int count;
    int seq;
    int previous;
    count    = 0;
    previous = -1;
    foreach (out_order[s][i]) begin
      seq = out_order[s][i];
      if (i > 0 && seq > previous + 1 && !cells[s][seq].lost) begin
        count++;
        if (count <= 4)
          fail($sformatf("source %0d (%0d, %0d) left without out_lost after (%0d, %0d) was skipped",
                         s, cells[s][seq].round, cells[s][seq].plane, cells[s][previous + 1].round,
                         cells[s][previous + 1].plane));
      end
      if (seq > previous)
        previous = seq;
    end
  endfunction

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
      if (quiet >= 24 && cycle % 8 == 0 && cells_pushed == u_fabric.cells_sent && owed() == 0)
        return;
    end
    fail($sformatf("%s: %0d cells still owed after %0d cycles:%s", what, owed(), limit, owed_list()));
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

  task automatic apply_settings(input int plane_timeout, input logic [PLANES-1:0] enable);
    write_register(PLANE_TIMEOUT, 32'(plane_timeout));
    write_register(RESEQ_TIMEOUT, 32'(RESEQ_DEFAULT));
    write_register(PLANE_ENABLE, 32'(enable));
    poll_register(PLANE_STATUS, STATUS_RUNNING | (32'(enable) << 8), 32'h0001_FF00, "settings applied");
    tick(64);
  endtask

  task automatic set_credit_limit(input int limit);
    write_register(CREDIT_LIMIT, 32'(limit));
  endtask

  // Returns whether PLANE_STATUS shows the plane as failed (or not) within
  // a few reads
  task automatic check_plane_status(input int p, input bit failed, input string what, output bit seen);
    logic [31:0] value;
    seen = 1'b0;
    for (int k = 0; k < 6 && !seen; k++) begin
      read_register(PLANE_STATUS, value);
      seen = value[p] == failed;
    end
    if (!seen)
      fail($sformatf("%s: PLANE_STATUS reads %08h, plane %0d %s", what, value, p,
                     failed ? "not failed" : "still failed"));
    else
      note($sformatf("%s: PLANE_STATUS reads %08h", what, value));
  endtask

  task automatic read_loss_count(input int s, output int count);
    logic [31:0] value;
    read_register(LOSS_COUNT + 16'(s), value);
    count = int'(value);
  endtask

  // LOSS_COUNT against the flags that the output carried since the start
  // or the last core reset
  task automatic check_loss_count(input int s, input int flags_before);
    int count;
    read_loss_count(s, count);
    if (count != flags[s] - flags_before)
      fail($sformatf("LOSS_COUNT[%0d] reads %0d, the output carried %0d flags", s, count,
                     flags[s] - flags_before));
    else
      note($sformatf("LOSS_COUNT[%0d] reads %0d, as many as the flags on the output", s, count));
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(4.0 * REG_PERIOD_NS + 0.2);
    tm_checking  = 1'b1;
    check_output = 1'b1;
    #(4.0 * REG_PERIOD_NS);
    rst_core_n    = 1'b1;
    rst_reg_n     = 1'b1;
    host_checking = 1'b1;
    poll_register(PLANE_STATUS, STATUS_RUNNING, 32'h0001_0000, "start-up");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int plane_delay [PLANES];

  function automatic void clear_delays();
    for (int p = 0; p < PLANES; p++)
      plane_delay[p] = 0;
  endfunction

  // The source's next cell goes onto its link no earlier than 'send' plus
  // the plane's delay
  function automatic void send_cell(input int s, input longint send, input int fate, input int extra_delay,
                                    output int plane, output int round);
    int    seq;
    cell_t content;
    cell_record_t record;
    u_fabric.next_cell(s, plane, round, seq, content);
    if (seq != cells[s].size())
      fail($sformatf("source %0d seq %0d out of step with its %0d records", s, seq, cells[s].size()));
    record.plane     = plane;
    record.round     = round;
    record.fate      = FATE_NONE;
    record.created   = send;
    record.on_link   = -1;
    record.out       = 1'b0;
    record.lost      = 1'b0;
    record.out_cycle = -1;
    record.may_drop  = 1'b0;
    record.flag_ok   = 1'b0;
    cells[s].push_back(record);
    seq_at[s][position_key(round, plane)] = seq;
    u_fabric.push(plane, content, s, seq, send + plane_delay[plane] + extra_delay, fate);
    cells_pushed++;
  endfunction

  // The rest of the source's round, one cell a cycle from 'start'; the cell
  // on 'corrupt_plane' carries a bad CRC. Returns the cycle after the last.
  function automatic longint send_round(input int s, input longint start, input int corrupt_plane);
    int     plane;
    int     round;
    longint t;
    t = start;
    do begin
      plane = u_fabric.next_plane(s);
      send_cell(s, t, plane == corrupt_plane ? FATE_CORRUPT : FATE_GOOD, 0, plane, round);
      t++;
    end while (!u_fabric.at_round_start(s));
    return t;
  endfunction

  function automatic longint send_rounds(input int s, input longint start, input int count, input int pause);
    longint t;
    t = start;
    for (int k = 0; k < count; k++)
      t = send_round(s, t, -1) + pause;
    return t;
  endfunction

  // Returns the bench's estimate of the cycle in which the plane is declared
  // failed: the end of the last good cell or keepalive plus PLANE_TIMEOUT
  task automatic kill_plane(input int p, input int timeout, output longint declared);
    u_fabric.set_dead(p, 1'b1);
    tick(12);
    declared = u_fabric.last_good_end[p] + timeout;
    note($sformatf("plane %0d silent, declared failed at about cycle %0d", p, declared));
  endtask

  task automatic revive_plane(input int p, output longint recovered);
    u_fabric.set_dead(p, 1'b0);
    u_fabric.push_raw(p, codec.keepalive_cell(99000 + p), 8, 1'b1, 1'b1, cycle);
    recovered = cycle + 12;
    note($sformatf("plane %0d carries keepalives again", p));
  endtask

  function automatic logic [PLANES-1:0] without(input int p);
    return ~(PLANES'(1) << p);
  endfunction

  // ==========================================================================
  // Fault 1: a cell lost on a plane that its source is rejoining
  // ==========================================================================

  task automatic fault1();
    localparam int S = F1_SOURCE;
    localparam int P = F1_PLANE;
    longint declared;
    longint recovered;
    longint t;
    bit     failed_seen;
    bit     back_seen;
    bit     allowed_flag;
    int     loss_before;
    int     loss_after;
    int     flags_before;
    int     resume_flags;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    u_fabric.start_source(S, F1_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 3, 0));
    drain(1000, "rounds 960 to 962");

    kill_plane(P, TIMEOUT_DEFAULT, declared);
    wait_until(declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(P));
    t = send_rounds(S, cycle + 1, 2, 0);
    check_plane_status(P, 1'b1, "plane 4 after its declaration", failed_seen);
    drain(1000, "rounds 963 and 964 over seven planes");

    wait_until(t + F1_DOWN_CYCLES);
    revive_plane(P, recovered);
    wait_until(recovered);
    check_plane_status(P, 1'b0, "plane 4 after its keepalives", back_seen);
    read_register(DROP_COUNT + 16'(P), drops_before);
    read_loss_count(S, loss_before);
    flags_before = flags[S];

    // Round 965 over seven planes, then plane 4 back at the boundary and
    // ahead of the others
    wait_until(recovered + F1_RESUME_DELAY);
    t = send_round(S, cycle, -1);
    u_fabric.set_service(S, '1);
    for (int p = 0; p < PLANES; p++)
      plane_delay[p] = p == P ? 0 : F1_OTHER_DELAY;
    t = send_round(S, t, P);
    t = send_rounds(S, t, 2, 0);
    drain(2000, "rounds 965 to 968");
    read_register(DROP_COUNT + 16'(P), drops_after);

    // (966, 4) is gone, and its gap is flagged at (966, 5) or, deferred, at
    // (967, 4), the source's next cell from plane 4. The cells between them
    // carry no flag either way.
    expect_missing(S, 966, P);
    for (int p = 0; p < P; p++)
      expect_out(S, 966, p, 0);
    expect_out(S, 966, P + 1, -1);
    for (int p = P + 2; p < PLANES; p++)
      expect_out(S, 966, p, 0);
    for (int p = 0; p < P; p++)
      expect_out(S, 967, p, 0);
    for (int p = P; p < PLANES; p++)
      expect_out(S, 967, p, -1);
    for (int p = 0; p < PLANES; p++)
      expect_out(S, 968, p, -1);
    allowed_flag = flagged(S, 966, P + 1) || flagged(S, 967, P);
    if (!allowed_flag)
      fail("neither (966, 5) nor (967, 4) carries out_lost: the cell lost on the rejoining plane is never flagged");

    read_loss_count(S, loss_after);
    if (loss_after - loss_before != flags[S] - flags_before)
      fail($sformatf("LOSS_COUNT[14] rose by %0d, the output carried %0d flags", loss_after - loss_before,
                     flags[S] - flags_before));
    // Round 965 may carry the flag of the failover drain
    resume_flags = 0;
    for (int p = 0; p < PLANES; p++)
      if (p != P && flagged(S, 965, p))
        resume_flags++;
    if (loss_after - loss_before - resume_flags < 1)
      fail($sformatf("LOSS_COUNT[14] rose by %0d, %0d of them in round 965: the gap at (966, 4) is not counted",
                     loss_after - loss_before, resume_flags));
    check_loss_count(S, 0);

    reached = failed_seen && back_seen && drops_after == drops_before + 1;
    reached_text = $sformatf("plane 4 failed %0b, recovered %0b, %0d drops on plane 4 at the rejoin",
                             failed_seen, back_seen, drops_after - drops_before);
  endtask

  // ==========================================================================
  // Fault 2: a cell stored before its plane failed leaves after the failure
  // ==========================================================================

  task automatic fault2();
    localparam int S = F2_SOURCE;
    localparam int P = F2_PLANE;
    longint declared;
    bit     failed_seen;
    int     lost_seq;

    start_up();
    apply_settings(F2_TIMEOUT, '1);
    u_fabric.start_source(S, F2_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 2, 0));
    drain(1000, "rounds 495 and 496");

    set_credit_limit(0);
    poll_register(CREDIT_STATUS, 0, 32'h3FF, "credit limit 0 applied");
    void'(send_round(S, cycle + 2, -1));
    tick(F2_SILENT_GAP);

    // Round 498's plane-2 cell dies with the link
    kill_plane(P, F2_TIMEOUT, declared);
    void'(send_round(S, cycle, -1));
    wait_until(declared + OUT_OF_SERVICE_DELAY);
    check_plane_status(P, 1'b1, "plane 2 after its declaration", failed_seen);
    set_credit_limit(CREDITS);
    drain(1000, "rounds 497 and 498");

    for (int p = 0; p < PLANES; p++)
      expect_out(S, 497, p, 0);
    expect_out(S, 498, 0, 0);
    expect_out(S, 498, 1, 0);
    expect_missing(S, 498, P);
    expect_out(S, 498, 3, 1);
    for (int p = 4; p < PLANES; p++)
      expect_out(S, 498, p, -1);
    check_loss_count(S, 0);

    lost_seq = find_seq(S, 498, P);
    reached = failed_seen && lost_seq >= 0 && cells[S][lost_seq].fate == FATE_DEAD
              && cells[S][find_seq(S, 497, P)].out_cycle > declared;
    reached_text = $sformatf("plane 2 failed %0b, (498, 2) fate %0d, (497, 2) out at %0d after the declaration at %0d",
                             failed_seen, lost_seq >= 0 ? cells[S][lost_seq].fate : -1,
                             cells[S][find_seq(S, 497, P)].out_cycle, declared);
  endtask

  // ==========================================================================
  // Fault 3: a cell stored before its plane failed leaves on a rejoin slot
  // ==========================================================================

  task automatic fault3();
    localparam int S = F3_SOURCE;
    localparam int P = F3_PLANE;
    longint declared;
    longint recovered;
    longint start;
    bit     failed_seen;
    bit     back_seen;
    int     held_seq;
    logic [PLANES-1:0] first_flag;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    u_fabric.start_source(S, F3_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 2, 0));
    drain(1000, "rounds 59 and 60");

    set_credit_limit(0);
    poll_register(CREDIT_STATUS, 0, 32'h3FF, "credit limit 0 applied");
    void'(send_round(S, cycle + 2, -1));
    tick(F3_SILENT_GAP);

    kill_plane(P, TIMEOUT_DEFAULT, declared);
    wait_until(declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(P));
    check_plane_status(P, 1'b1, "plane 6 after its declaration", failed_seen);
    wait_until(declared + F3_RECOVERY_DELAY);
    revive_plane(P, recovered);
    wait_until(recovered);
    check_plane_status(P, 1'b0, "plane 6 after its keepalives", back_seen);

    wait_until(recovered + F3_CREDIT_DELAY);
    held_seq = find_seq(S, 61, P);
    set_credit_limit(CREDITS);
    drain(1000, "round 61");

    start = cycle + 4;
    for (int k = 0; k < 4; k++) begin
      wait_until(start + k * ROUND_PERIOD);
      void'(send_round(S, cycle, -1));
    end
    drain(6000, "rounds 62 to 65 over seven planes");

    for (int p = 0; p < PLANES; p++)
      expect_out(S, 61, p, 0);

    // The drain clear at the end of the failover timer may flag the first
    // cell after the backlog, once for the failure
    first_flag = PLANES'(1);
    for (int k = 0; k < 4; k++)
      expect_round(S, 62 + k, without(P), k == 0 ? first_flag : '0, ROUND_BOUND);
    check_loss_count(S, 0);

    reached = failed_seen && back_seen && held_seq >= 0 && cells[S][held_seq].out_cycle > recovered;
    reached_text = $sformatf("plane 6 failed %0b, recovered %0b at %0d, (61, 6) out at %0d",
                             failed_seen, back_seen, recovered, held_seq >= 0 ? cells[S][held_seq].out_cycle : -1);
  endtask

  // ==========================================================================
  // Fault 4: core reset while a source has a plane out of service
  // ==========================================================================

  task automatic fault4();
    localparam int S = F4_SOURCE;
    localparam int P = F4_PLANE;
    longint declared;
    longint recovered;
    longint start;
    longint t;
    bit     failed_seen;
    bit     back_seen;
    int     flags_before;
    int     out_before;
    int     sync_seq;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    u_fabric.start_source(S, F4_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 2, 0));
    drain(1000, "rounds 251 and 252");

    kill_plane(P, TIMEOUT_DEFAULT, declared);
    wait_until(declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(P));
    t = send_rounds(S, cycle + 1, 2, 0);
    check_plane_status(P, 1'b1, "plane 1 after its declaration", failed_seen);
    drain(1000, "rounds 253 and 254 over seven planes");

    // Core reset alone; plane 1 carries keepalives from the release
    wait_until(t + F4_RESET_DELAY);
    note("core reset");
    rst_core_n = 1'b0;
    tick(F4_RESET_CYCLES);
    rst_core_n = 1'b1;
    revive_plane(P, recovered);
    flags_before = flags[S];
    poll_register(PLANE_STATUS, STATUS_RUNNING | 32'h0000_FF00, 32'h0001_FF00, "settings applied after the reset");
    check_plane_status(P, 1'b0, "plane 1 after the reset", back_seen);

    out_before = out_order[S].size();
    start = cycle + 4;
    for (int k = 0; k < 4; k++) begin
      wait_until(start + k * ROUND_PERIOD);
      void'(send_round(S, cycle, -1));
      if (k == 0)
        foreach (cells[S][i])
          if (cells[S][i].round == 255)
            cells[S][i].may_drop = 1'b1;
    end
    drain(6000, "rounds 255 to 258 over seven planes");

    // The first cell after the reset is a synchronization and carries the
    // flag. Cells of round 255 ahead of it may be dropped as late.
    if (out_order[S].size() <= out_before) begin
      fail("nothing delivered after the core reset");
    end else begin
      sync_seq = out_order[S][out_before];
      if (cells[S][sync_seq].round != 255 || !cells[S][sync_seq].lost)
        fail($sformatf("first cell after the reset (%0d, %0d) out_lost %0b, expected a flagged cell of round 255",
                       cells[S][sync_seq].round, cells[S][sync_seq].plane, cells[S][sync_seq].lost));
      for (int p = cells[S][sync_seq].plane + 1; p < PLANES; p++)
        if (p != P)
          expect_out(S, 255, p, 0);
    end
    for (int k = 1; k < 4; k++)
      expect_round(S, 255 + k, without(P), '0, ROUND_BOUND);
    check_loss_count(S, flags_before);

    reached = failed_seen && back_seen;
    reached_text = $sformatf("plane 1 failed %0b before the reset, healthy %0b after it", failed_seen, back_seen);
  endtask

  // ==========================================================================
  // Fault 5: a backward round jump with plane 7 lagging
  // ==========================================================================

  // Rounds 264 to 267 go out whole with plane 7 lagging, and the source's
  // round counter then jumps back. Cells of the rounds before the jump, and
  // of the first new rounds, may be dropped.
  task automatic round_jump();
    localparam int S = F5_SOURCE;
    longint t;
    int     old_seq;
    int     first_new;
    int     last_round;
    int     settle_seq;
    int     jump_seq;
    int     phase;
    longint first_out;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    clear_delays();
    plane_delay[F5_LATE_PLANE] = F5_LATE_DELAY;
    u_fabric.start_source(S, F5_FIRST_ROUND, '1);
    if (!$value$plusargs("phase=%d", phase))
      phase = F5_PHASE;
    wait_until((cycle / 64 + 1) * 64 + phase);
    t = send_rounds(S, cycle, F5_OLD_ROUNDS, F5_PAUSE);
    old_seq = find_seq(S, F5_FIRST_ROUND + F5_OLD_ROUNDS - 1, F5_LATE_PLANE);

    jump_seq   = cells[S].size();
    last_round = F5_FIRST_ROUND + F5_OLD_ROUNDS - F5_JUMP;
    note($sformatf("the source jumps back by %0d to round %0d", F5_JUMP, last_round));
    u_fabric.start_source(S, last_round, '1);
    first_new = cells[S].size();
    t = send_rounds(S, t, F5_NEW_ROUNDS, F5_PAUSE);
    settle_seq = first_new + F5_SETTLE * PLANES;
    for (int i = 0; i < settle_seq; i++)
      cells[S][i].may_drop = 1'b1;
    drain(8000, "rounds after the jump");

    // The old cell leaves ahead of every new one or not at all, and every
    // new cell after the first rounds leaves in time
    first_out = -1;
    for (int i = jump_seq; i < cells[S].size(); i++)
      if (cells[S][i].out && (first_out < 0 || cells[S][i].out_cycle < first_out))
        first_out = cells[S][i].out_cycle;
    if (cells[S][old_seq].out && first_out >= 0 && cells[S][old_seq].out_cycle > first_out)
      fail($sformatf("(%0d, 7) sent before the jump delivered at cycle %0d, after cells sent after the jump",
                     F5_FIRST_ROUND + F5_OLD_ROUNDS - 1, cells[S][old_seq].out_cycle));
    if (!cells[S][old_seq].out)
      note($sformatf("(%0d, 7) sent before the jump was dropped", F5_FIRST_ROUND + F5_OLD_ROUNDS - 1));
    for (int k = F5_SETTLE; k < F5_NEW_ROUNDS; k++)
      expect_round(S, (last_round + k) % 1024, '1, '0, ROUND_BOUND);
    check_loss_count(S, 0);

    // The source's last old cell was picked before the old cell's last beat
    // was on its link, so the source could count as drained
    reached = cells[S][old_seq - 1].out
              && cells[S][old_seq - 1].out_cycle - OUT_DELAY < cells[S][old_seq].on_link + 8;
    reached_text = $sformatf("(267, 7) on its link at %0d, (267, 6) out at %0d, first cell after the jump on its link at %0d",
                             cells[S][old_seq].on_link, cells[S][old_seq - 1].out_cycle, cells[S][jump_seq].on_link);
  endtask

  // ==========================================================================
  // Fault 5b: two backward round jumps with plane 7 lagging
  // ==========================================================================

  // Each source sends rounds 264 to 266 whole and, after a pause, round 267
  // at its own offset from the 64-cycle tick. It then jumps back by 64,
  // sends 2 to 6 rounds and jumps back by 386. Cells from round 267 to the
  // first round after the second jump may be dropped, and every later cell
  // must leave. From the second round after the jump on, a flag needs a lost
  // cell before it, except on the first cell out after the jump, which may
  // carry the flag of its synchronization.
  task automatic two_jumps();
    int     sources [F5B_RUNS];
    int     middle  [F5B_RUNS];
    int     phases  [F5B_RUNS];
    int     s;
    int     fourth;
    int     old_seq;
    int     jump_seq;
    int     first_new;
    int     settle_seq;
    int     round;
    int     first_out_seq;
    int     delivered;
    int     lagging;
    longint t;

    sources = '{19, 3, 27, 40, 8, 46};
    middle  = '{4, 2, 3, 5, 6, 4};
    phases  = '{39, 5, 16, 27, 50, 61};

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    clear_delays();
    plane_delay[F5_LATE_PLANE] = F5_LATE_DELAY;
    lagging = 0;

    for (int k = 0; k < F5B_RUNS; k++) begin
      s = sources[k];
      note($sformatf("source %0d: %0d rounds between the jumps, round %0d at %0d cycles past the tick",
                     s, middle[k], F5_FIRST_ROUND + F5B_WHOLE_ROUNDS, phases[k]));
      u_fabric.start_source(s, F5_FIRST_ROUND, '1);
      t = send_rounds(s, cycle + 4, F5B_WHOLE_ROUNDS, 0);
      drain(1000, "the whole rounds");
      allow_synchronization(s);

      // Fourth round and the rounds between the jumps
      fourth = F5_FIRST_ROUND + F5B_WHOLE_ROUNDS;
      wait_until(((t + F5B_FOURTH_DELAY) / 64 + 1) * 64 + phases[k]);
      t = send_rounds(s, cycle, 1, F5_PAUSE);
      old_seq  = find_seq(s, fourth, F5_LATE_PLANE);
      jump_seq = cells[s].size();
      round    = fourth + 1 - F5B_JUMP;
      u_fabric.start_source(s, round, '1);
      t = send_rounds(s, t, middle[k], F5_PAUSE);

      round = (round + middle[k] - F5B_SECOND_JUMP + 1024) % 1024;
      note($sformatf("source %0d jumps back by %0d to round %0d and then by %0d to round %0d", s, F5B_JUMP,
                     fourth + 1 - F5B_JUMP, F5B_SECOND_JUMP, round));
      u_fabric.start_source(s, round, '1);
      first_new = cells[s].size();
      t = send_rounds(s, t, F5B_NEW_ROUNDS, F5_PAUSE);
      settle_seq = first_new + F5B_SETTLE * PLANES;
      for (int i = find_seq(s, fourth, 0); i < settle_seq; i++) begin
        cells[s][i].may_drop = 1'b1;
        cells[s][i].flag_ok  = 1'b1;
      end
      drain(4000, $sformatf("source %0d after the second jump", s));

      first_out_seq = -1;
      for (int i = first_new; i < cells[s].size(); i++)
        if (cells[s][i].out && (first_out_seq < 0 || cells[s][i].out_cycle < cells[s][first_out_seq].out_cycle))
          first_out_seq = i;
      if (first_out_seq >= 0)
        cells[s][first_out_seq].flag_ok = 1'b1;

      for (int n = 1; n < F5B_WHOLE_ROUNDS; n++)
        expect_round(s, F5_FIRST_ROUND + n, '1, '0, 0);
      check_all_out(s);
      check_flags(s);
      check_loss_count(s, 0);
      delivered = 0;
      for (int i = settle_seq; i < cells[s].size(); i++)
        if (cells[s][i].out)
          delivered++;
      note($sformatf("source %0d: %0d of %0d cells from round %0d on delivered", s, delivered,
                     cells[s].size() - settle_seq, (round + F5B_SETTLE) % 1024));

      // Cells still missing have been reported, and must not fail the
      // drains of the sources that follow
      foreach (cells[s][i])
        if (!cells[s][i].out)
          cells[s][i].may_drop = 1'b1;

      // (267, 7) reaches its link after the first cell of the middle rounds
      if (cells[s][old_seq].on_link > cells[s][jump_seq].on_link)
        lagging++;
      tick(200);
    end

    reached = lagging == F5B_RUNS;
    reached_text = $sformatf("(267, 7) on its link after the first cell after the first jump for %0d of %0d sources",
                             lagging, F5B_RUNS);
  endtask

  // ==========================================================================
  // Fault 6: a source keeps sending after a plane fails
  // ==========================================================================

  task automatic fault6();
    localparam int S = F6_SOURCE;
    localparam int P = F6_PLANE;
    longint declared;
    longint recovered;
    longint service_cycle;
    longint failover_end;
    longint stop;
    longint backlog_done;
    longint first_late_flag;
    longint last_late_flag;
    int     late_flags;
    int     plane;
    int     round;
    bit     failed_seen;
    bit     back_seen;
    bit     running;

    start_up();
    apply_settings(F6_TIMEOUT, '1);
    u_fabric.start_source(S, 0, '1);
    stop     = cycle + F6_LEAD + F6_RECOVERY + 2 * F6_TIMEOUT + F6_TAIL;
    declared = -1;
    running  = 1'b1;

    fork
      begin
        while (cycle < stop) begin
          @(posedge clk_core);
          if (int'($urandom_range(99)) < F6_LOAD_PERCENT)
            send_cell(S, cycle, FATE_GOOD, int'($urandom_range(F6_MAX_DELAY)), plane, round);
        end
        running = 1'b0;
      end
      begin
        tick(F6_LEAD);
        kill_plane(P, F6_TIMEOUT, declared);
        service_cycle = declared + $urandom_range(F6_TIMEOUT);
        wait_until(service_cycle);
        u_fabric.set_service(S, without(P));
        note("the source takes plane 7 out of service");
        check_plane_status(P, 1'b1, "plane 7 after its declaration", failed_seen);
        wait_until(declared + F6_RECOVERY);
        revive_plane(P, recovered);
        wait_until(recovered);
        check_plane_status(P, 1'b0, "plane 7 after its keepalives", back_seen);
      end
    join
    drain(4000, "cells over seven planes");

    // Cells sent before the failover timer ran out
    failover_end = (failed_rise[P] >= 0 ? failed_rise[P] : declared) + F6_TIMEOUT + FAILOVER_EXTRA;
    backlog_done = -1;
    foreach (cells[S][i])
      if (cells[S][i].created < failover_end && cells[S][i].out && cells[S][i].out_cycle > backlog_done)
        backlog_done = cells[S][i].out_cycle;
    note($sformatf("failover timer out at %0d, cells sent before it out by %0d (%0d cycles after the failure)",
                   failover_end, backlog_done, backlog_done - declared));

    late_flags      = 0;
    first_late_flag = -1;
    last_late_flag  = -1;
    foreach (out_order[S][i])
      if (cells[S][out_order[S][i]].lost && cells[S][out_order[S][i]].out_cycle > backlog_done) begin
        late_flags++;
        if (first_late_flag < 0)
          first_late_flag = cells[S][out_order[S][i]].out_cycle;
        last_late_flag = cells[S][out_order[S][i]].out_cycle;
      end
    if (late_flags > 1)
      fail($sformatf("%0d cells left with out_lost after the backlog had drained, from %0d to %0d cycles after the failure",
                     late_flags, first_late_flag - declared, last_late_flag - declared));
    else
      note($sformatf("%0d flagged cells after the backlog had drained", late_flags));
    check_all_out(S);
    check_losses_flagged(S);
    check_loss_count(S, 0);

    reached = failed_seen && back_seen && service_cycle >= declared && backlog_done > failover_end;
    reached_text = $sformatf("plane 7 failed %0b, recovered %0b, out of service %0d cycles after the declaration, backlog out %0d cycles after it",
                             failed_seen, back_seen, service_cycle - declared, backlog_done - declared);
  endtask

  // ==========================================================================
  // Fault 7: a disabled plane fails
  // ==========================================================================

  task automatic fault7();
    localparam int P = F7_PLANE;
    longint declared;
    longint recovered;
    longint stop;
    int     plane;
    int     round;
    int     s;
    int     count;
    int     extra_flags;
    bit     failed_seen;
    bit     back_seen;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, without(P));
    for (int k = 0; k < SOURCES; k++)
      u_fabric.start_source(k, F7_FIRST_ROUND + 5 * k, without(P));
    stop = cycle + F7_TRAFFIC;

    fork
      begin
        while (cycle < stop) begin
          @(posedge clk_core);
          if (int'($urandom_range(99)) < F7_LOAD_PERCENT) begin
            s = $urandom_range(SOURCES - 1);
            send_cell(s, cycle, FATE_GOOD, 0, plane, round);
          end
        end
      end
      begin
        tick(F7_LEAD);
        kill_plane(P, TIMEOUT_DEFAULT, declared);
        wait_until(declared + OUT_OF_SERVICE_DELAY);
        check_plane_status(P, 1'b1, "plane 5 after its declaration", failed_seen);
        wait_until(declared - TIMEOUT_DEFAULT + F7_SILENT_CYCLES);
        revive_plane(P, recovered);
        wait_until(recovered);
        check_plane_status(P, 1'b0, "plane 5 after its keepalives", back_seen);
      end
    join

    // The synchronization of each source may drop cells of its first round
    // ahead of the cell it lands on
    for (int k = 0; k < SOURCES; k++)
      foreach (cells[k][i])
        if (cells[k][i].round == F7_FIRST_ROUND + 5 * k)
          cells[k][i].may_drop = 1'b1;
    drain(4000, "cells of every source");

    // Each source's first cell carries the synchronization's flag, and no
    // other cell is flagged
    extra_flags = 0;
    for (int k = 0; k < SOURCES; k++) begin
      if (out_order[k].size() == 0) begin
        fail($sformatf("source %0d delivered nothing", k));
        continue;
      end
      if (!cells[k][out_order[k][0]].lost)
        fail($sformatf("source %0d: first cell without the synchronization's out_lost", k));
      foreach (out_order[k][i])
        if (i > 0 && cells[k][out_order[k][i]].lost) begin
          extra_flags++;
          if (extra_flags <= 4)
            fail($sformatf("source %0d (%0d, %0d) left with out_lost at cycle %0d, %0d cycles after plane 5 failed, and nothing was lost",
                           k, cells[k][out_order[k][i]].round, cells[k][out_order[k][i]].plane,
                           cells[k][out_order[k][i]].out_cycle, cells[k][out_order[k][i]].out_cycle - declared));
        end
    end
    if (extra_flags > 0)
      fail($sformatf("%0d cells flagged beyond the synchronizations", extra_flags));
    for (int k = 0; k < SOURCES; k++) begin
      read_loss_count(k, count);
      if (count != 1)
        fail($sformatf("LOSS_COUNT[%0d] reads %0d, expected 1 (the synchronization)", k, count));
    end

    reached = failed_seen && back_seen;
    reached_text = $sformatf("disabled plane 5 failed %0b, recovered %0b", failed_seen, back_seen);
  endtask

  // ==========================================================================
  // Open round: the failover timer runs out inside a round that used the
  // failed plane
  // ==========================================================================

  task automatic open_round();
    localparam int S = OR_SOURCE;
    localparam int P = OR_PLANE;
    localparam int R = OR_FIRST_ROUND + 3;
    longint declared;
    longint failover_end;
    longint t;
    int     plane;
    int     round;
    int     lost_seq;
    int     next_seq;
    bit     failed_seen;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    u_fabric.start_source(S, OR_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 3, 0));
    drain(1000, "rounds 700 to 702");
    allow_synchronization(S);

    // (703, 0) to (703, 2)
    wait_until(cycle + OR_OPEN_DELAY);
    t = cycle;
    for (int p = 0; p < P; p++)
      send_cell(S, t + p, FATE_GOOD, 0, plane, round);
    drain(1000, "the first cells of round 703");

    // (703, 3) goes to the dead link, and the source leaves plane 3 from
    // round 704
    tick(OR_SILENT_GAP);
    kill_plane(P, TIMEOUT_DEFAULT, declared);
    wait_until(declared + OR_SEND_DELAY);
    send_cell(S, cycle, FATE_GOOD, 0, plane, round);
    lost_seq = cells[S].size() - 1;
    u_fabric.set_service(S, without(P));
    check_plane_status(P, 1'b1, "plane 3 after its declaration", failed_seen);

    failover_end = (failed_rise[P] >= 0 ? failed_rise[P] : declared) + TIMEOUT_DEFAULT + FAILOVER_EXTRA;
    wait_until(failover_end + OR_REST_DELAY);
    t = send_round(S, cycle, -1);
    void'(send_round(S, t, -1));
    drain(2000, "the rest of round 703 and round 704");

    for (int k = 1; k < 3; k++)
      expect_round(S, OR_FIRST_ROUND + k, '1, '0, 0);
    expect_missing(S, R, P);
    allow_flag(S, R, P + 1);
    expect_out(S, R, P + 1, 1);
    check_all_out(S);
    check_flags(S);
    check_losses_flagged(S);
    check_loss_count(S, 0);

    next_seq = find_seq(S, R, P + 1);
    reached = failed_seen && failed_rise[P] >= 0 && cells[S][lost_seq].fate == FATE_DEAD
              && cells[S][lost_seq].round == R && cells[S][lost_seq].plane == P
              && cells[S][next_seq].created > failover_end;
    reached_text = $sformatf("plane 3 failed %0b at %0d, (703, 3) fate %0d, (703, 4) sent %0d cycles after the failover timer ran out",
                             failed_seen, failed_rise[P], cells[S][lost_seq].fate, cells[S][next_seq].created - failover_end);
  endtask

  // ==========================================================================
  // Resume gap: a resumed plane is read in a round that the source sent
  // before resuming it, ahead of the failed plane
  // ==========================================================================

  task automatic resume_gap();
    localparam int S   = RG_SOURCE;
    localparam int OLD = RG_OLD_PLANE;
    localparam int P   = RG_PLANE;
    localparam int R   = RG_FIRST_ROUND + 3;
    longint old_declared;
    longint declared;
    longint recovered;
    longint failover_end;
    longint credit_cycle;
    longint t;
    bit     old_failed_seen;
    bit     back_seen;
    bit     failed_seen;
    int     span_first;
    int     span_last;
    int     resume_seq;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    u_fabric.start_source(S, RG_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 3, 0));
    drain(1000, "rounds 400 to 402");
    allow_synchronization(S);

    // Plane 2 fails, is left and recovers, and the source stays off it
    kill_plane(OLD, TIMEOUT_DEFAULT, old_declared);
    wait_until(old_declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(OLD));
    check_plane_status(OLD, 1'b1, "plane 2 after its declaration", old_failed_seen);
    wait_until(old_declared + TIMEOUT_DEFAULT + FAILOVER_EXTRA + RG_DOWN_CYCLES);
    revive_plane(OLD, recovered);
    wait_until(recovered);
    check_plane_status(OLD, 1'b0, "plane 2 after its keepalives", back_seen);

    set_credit_limit(0);
    poll_register(CREDIT_STATUS, 0, 32'h3FF, "credit limit 0 applied");

    // Rounds 403 and 404 over planes other than 2; plane 5's cells die
    kill_plane(P, TIMEOUT_DEFAULT, declared);
    t = send_rounds(S, cycle, 2, 0);
    wait_until(declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(OLD) & without(P));
    check_plane_status(P, 1'b1, "plane 5 after its declaration", failed_seen);

    // Plane 2 back from round 405, then the credits
    failover_end = (failed_rise[P] >= 0 ? failed_rise[P] : declared) + TIMEOUT_DEFAULT + FAILOVER_EXTRA;
    wait_until(failover_end + RG_RESUME_DELAY);
    u_fabric.set_service(S, without(P));
    t = send_rounds(S, cycle, 2, 0);
    wait_until(t + RG_CREDIT_DELAY);
    credit_cycle = cycle;
    set_credit_limit(CREDITS);
    drain(2000, "rounds 403 to 406");

    // Both cells of plane 5 are lost, each behind a flag. Resuming plane 2
    // may cost one flag with no cell lost, from (403, 3) to (405, 2).
    for (int k = 1; k < 3; k++)
      expect_round(S, RG_FIRST_ROUND + k, '1, '0, 0);
    expect_missing(S, R, P);
    expect_missing(S, R + 1, P);
    expect_out(S, R, P + 1, 1);
    expect_out(S, R + 1, P + 1, 1);
    span_first = find_seq(S, R, OLD + 1);
    span_last  = find_seq(S, R + 2, OLD);
    for (int i = span_first; i <= span_last; i++)
      cells[S][i].flag_ok = 1'b1;
    if (flags_between(S, span_first, span_last) - int'(flagged(S, R, P + 1)) - int'(flagged(S, R + 1, P + 1)) > 1)
      fail($sformatf("%0d flagged cells from (403, 3) to (405, 2), where plane 5 explains two and the resumed plane one",
                     flags_between(S, span_first, span_last)));
    check_all_out(S);
    check_flags(S);
    check_losses_flagged(S);
    check_loss_count(S, 0);

    resume_seq = find_seq(S, R + 2, OLD);
    reached = old_failed_seen && back_seen && failed_seen && failed_fall[OLD] >= 0 && failed_fall[P] < 0
              && cells[S][find_seq(S, R, P)].fate == FATE_DEAD && resume_seq >= 0
              && cells[S][resume_seq].created > failover_end && cells[S][resume_seq].on_link < credit_cycle;
    reached_text = $sformatf("plane 2 failed %0b and recovered %0b, plane 5 failed %0b, (405, 2) on its link %0d cycles before the credits",
                             old_failed_seen, back_seen, failed_seen,
                             resume_seq >= 0 ? credit_cycle - cells[S][resume_seq].on_link : -1);
  endtask

  // ==========================================================================
  // Resume behind: a plane is resumed while the merge is some rounds behind
  // ==========================================================================

  task automatic resume_behind();
    localparam int S = RB_SOURCE;
    localparam int P = RB_PLANE;
    longint declared;
    longint recovered;
    longint t;
    bit     failed_seen;
    bit     back_seen;
    int     resume_round;
    int     resume_seq;
    int     behind_seq;
    int     lead_seq;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    u_fabric.start_source(S, RB_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 3, 0));
    drain(1000, "rounds 120 to 122");
    allow_synchronization(S);

    kill_plane(P, TIMEOUT_DEFAULT, declared);
    wait_until(declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(P));
    void'(send_rounds(S, cycle + 1, 2, 0));
    check_plane_status(P, 1'b1, "plane 6 after its declaration", failed_seen);
    drain(1000, "rounds 123 and 124 over seven planes");

    wait_until((failed_rise[P] >= 0 ? failed_rise[P] : declared) + TIMEOUT_DEFAULT + FAILOVER_EXTRA
               + RB_RECOVERY_DELAY);
    revive_plane(P, recovered);
    wait_until(recovered);
    check_plane_status(P, 1'b0, "plane 6 after its keepalives", back_seen);

    // The other planes lag by 48 cycles, so the resumed plane's first cell
    // is stored while the merge is still on earlier rounds
    wait_until(recovered + RB_DELAY_CHANGE);
    for (int p = 0; p < PLANES; p++)
      plane_delay[p] = p == P ? 0 : RB_OTHER_DELAY;
    t = send_rounds(S, cycle, RB_LEAD_ROUNDS, 0);
    u_fabric.set_service(S, '1);
    resume_round = u_fabric.next_round(S);
    void'(send_rounds(S, t, RB_ROUNDS, 0));
    drain(3000, "rounds 125 to 140");

    // Rounds 123 and 124 were sent before the failover time, so each skip
    // of plane 6 there may be flagged. Nothing is lost from round 125 on,
    // and resuming plane 6 may cost one flag.
    foreach (out_order[S][i])
      if (cells[S][out_order[S][i]].lost)
        note($sformatf("(%0d, %0d) left with out_lost", cells[S][out_order[S][i]].round, cells[S][out_order[S][i]].plane));
    allow_flag(S, RB_FIRST_ROUND + 3, P + 1);
    allow_flag(S, RB_FIRST_ROUND + 4, P + 1);
    lead_seq = find_seq(S, RB_FIRST_ROUND + 5, 0);
    if (flags_between(S, lead_seq, cells[S].size() - 1) > 1)
      fail($sformatf("%0d cells from round 125 on left with out_lost, and nothing was lost",
                     flags_between(S, lead_seq, cells[S].size() - 1)));
    for (int i = lead_seq; i < cells[S].size(); i++)
      cells[S][i].flag_ok = 1'b1;
    check_all_out(S);
    check_flags(S);
    check_loss_count(S, 0);

    resume_seq = find_seq(S, resume_round, P);
    behind_seq = find_seq(S, resume_round - 1, PLANES - 1);
    reached = failed_seen && back_seen && resume_seq >= 0 && behind_seq >= 0 && cells[S][behind_seq].out
              && cells[S][resume_seq].on_link < cells[S][behind_seq].out_cycle;
    reached_text = $sformatf("plane 6 failed %0b, recovered %0b, (%0d, 6) on its link %0d cycles before (%0d, 7) left",
                             failed_seen, back_seen, resume_round,
                             behind_seq >= 0 && resume_seq >= 0 ? cells[S][behind_seq].out_cycle - cells[S][resume_seq].on_link : 0,
                             resume_round - 1);
  endtask

  // ==========================================================================
  // Second failure: the first cell of a resumed plane is lost, and the plane
  // fails and recovers again before the source's next round
  // ==========================================================================

  task automatic second_failure();
    localparam int S = SF_SOURCE;
    localparam int P = SF_PLANE;
    longint declared;
    longint recovered;
    longint t;
    bit     failed_seen;
    bit     back_seen;
    int     resume_round;
    int     span_first;
    int     span_last;
    int     lost_seq;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    u_fabric.start_source(S, SF_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 3, 0));
    drain(1000, "rounds 510 to 512");
    allow_synchronization(S);

    // First failure; the source sends nothing while plane 4 is down
    kill_plane(P, TIMEOUT_DEFAULT, declared);
    wait_until(declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(P));
    check_plane_status(P, 1'b1, "plane 4 after its declaration", failed_seen);
    wait_until(declared + TIMEOUT_DEFAULT + FAILOVER_EXTRA + SF_DOWN_CYCLES);
    revive_plane(P, recovered);
    wait_until(recovered);
    check_plane_status(P, 1'b0, "plane 4 after its keepalives", back_seen);
    read_register(DROP_COUNT + 16'(P), drops_before);

    // Plane 4 back at round 513 with a bad CRC on its first cell
    wait_until(recovered + SF_RESUME_DELAY);
    u_fabric.set_service(S, '1);
    resume_round = u_fabric.next_round(S);
    t = send_round(S, cycle, P);
    lost_seq = find_seq(S, resume_round, P);

    // Second failure, short enough that the source keeps plane 4
    wait_until(t + SF_SILENT_DELAY);
    kill_plane(P, TIMEOUT_DEFAULT, declared);
    while (failures[P] < 2 && cycle < declared + 100)
      @(posedge clk_core);
    wait_until(cycle + SF_RECOVERY_DELAY);
    revive_plane(P, recovered);
    wait_until(recovered);
    read_register(DROP_COUNT + 16'(P), drops_after);

    wait_until(recovered + SF_SEND_DELAY);
    void'(send_rounds(S, cycle, 2, 0));
    drain(2000, "rounds 513 to 515");

    // The gap at (513, 4) is flagged once, from (513, 5) to (514, 4)
    for (int k = 1; k < 3; k++)
      expect_round(S, SF_FIRST_ROUND + k, '1, '0, 0);
    for (int p = 0; p < P; p++)
      expect_out(S, resume_round, p, 0);
    expect_missing(S, resume_round, P);
    span_first = lost_seq + 1;
    span_last  = find_seq(S, resume_round + 1, P);
    for (int i = span_first; i <= span_last; i++)
      cells[S][i].flag_ok = 1'b1;
    if (flags_between(S, span_first, span_last) == 0)
      fail("no cell from (513, 5) to (514, 4) carries out_lost: the cell lost on the resumed plane is never flagged");
    else if (flags_between(S, span_first, span_last) > 1)
      fail($sformatf("%0d cells from (513, 5) to (514, 4) carry out_lost for one lost cell",
                     flags_between(S, span_first, span_last)));
    check_all_out(S);
    check_flags(S);
    check_losses_flagged(S);
    check_loss_count(S, 0);

    reached = failed_seen && back_seen && failures[P] == 2 && failed_fall[P] > failed_rise[P]
              && cells[S][lost_seq].fate == FATE_CORRUPT && drops_after == drops_before + 1
              && cells[S][lost_seq + 1].out && cells[S][lost_seq + 1].out_cycle < failed_rise[P];
    reached_text = $sformatf("plane 4 failed %0d times, the second for %0d cycles, %0d drops on plane 4, (513, 5) out %0d cycles before the second failure",
                             failures[P], failed_fall[P] - failed_rise[P], drops_after - drops_before,
                             failed_rise[P] - cells[S][lost_seq + 1].out_cycle);
  endtask

  // ==========================================================================
  // Reset hidden head: first rounds of new sources dropped by full slices
  // ==========================================================================

  // The slices are filled while no credit is given. Four sources not seen
  // since power-up send their first two rounds, which the full slices drop,
  // and the merge synchronizes each on a dropped cell. Once the slices have
  // drained, each sends three rounds, whose first cell out carries the flag.
  task automatic reset_hidden_head();
    int     starts [HH_SOURCES][2];
    int     s;
    int     plane;
    int     round;
    int     first_seq [HH_SOURCES];
    int     synced;
    int     delivered;
    longint t;
    longint credit_cycle;
    logic [31:0] value;
    longint drops_before;
    longint drops_after;

    starts = '{'{940, 4}, '{233, 1}, '{517, 6}, '{88, 2}};

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    set_credit_limit(0);
    poll_register(CREDIT_STATUS, 0, 32'h3FF, "credit limit 0 applied");

    // More whole rounds than the slices hold
    for (int k = 0; k < HH_FILLERS; k++)
      u_fabric.start_source(k, HH_FILL_ROUND + 3 * k, '1);
    t = cycle + 4;
    for (int j = 0; j < HH_FILL_ROUNDS; j++)
      for (int k = 0; k < HH_FILLERS; k++)
        t = send_round(k, t, -1);
    for (int k = 0; k < HH_FILLERS; k++)
      foreach (cells[k][i])
        cells[k][i].may_drop = 1'b1;
    wait_until(t);
    while (!u_fabric.idle())
      @(posedge clk_core);
    wait_until(cycle + HH_QUIET);

    // First two rounds of the new sources, one cell a cycle in turn
    drops_before = 0;
    for (int p = 0; p < PLANES; p++) begin
      read_register(DROP_COUNT + 16'(p), value);
      drops_before += value;
    end
    for (int j = 0; j < HH_SOURCES; j++) begin
      s = HH_FIRST_SOURCE + j;
      u_fabric.start_source(s, starts[j][0], '1);
      u_fabric.source_plane[s] = starts[j][1];
      first_seq[j] = cells[s].size();
    end
    t = cycle + 4;
    for (int k = 0; k < HH_FIRST_ROUNDS * PLANES; k++)
      for (int j = 0; j < HH_SOURCES; j++) begin
        send_cell(HH_FIRST_SOURCE + j, t, FATE_GOOD, 0, plane, round);
        t++;
      end
    for (int j = 0; j < HH_SOURCES; j++)
      foreach (cells[HH_FIRST_SOURCE + j][i])
        cells[HH_FIRST_SOURCE + j][i].may_drop = 1'b1;
    wait_until(t + HH_CREDIT_DELAY);
    drops_after = 0;
    for (int p = 0; p < PLANES; p++) begin
      read_register(DROP_COUNT + 16'(p), value);
      drops_after += value;
    end
    synced = 0;
    for (int j = 0; j < HH_SOURCES; j++)
      if (sync_cycles[HH_FIRST_SOURCE + j].size() != 0)
        synced++;
    credit_cycle = cycle;
    set_credit_limit(CREDITS);

    // Three rounds of each, a cell every three cycles in turn
    wait_until(credit_cycle + HH_RESUME_DELAY);
    for (int j = 0; j < HH_SOURCES; j++)
      first_seq[j] = cells[HH_FIRST_SOURCE + j].size();
    t = cycle + 4;
    for (int k = 0; k < HH_LATER_ROUNDS * PLANES; k++)
      for (int j = 0; j < HH_SOURCES; j++) begin
        send_cell(HH_FIRST_SOURCE + j, t, FATE_GOOD, 0, plane, round);
        t += HH_LATER_STEP;
      end
    drain(4000, "the later rounds of the new sources");

    // Every later cell leaves, the first one out with the flag
    for (int j = 0; j < HH_SOURCES; j++) begin
      s = HH_FIRST_SOURCE + j;
      delivered = 0;
      for (int i = first_seq[j]; i < cells[s].size(); i++)
        if (cells[s][i].out)
          delivered++;
      if (delivered == 0)
        fail($sformatf("source %0d delivered none of its %0d cells from (%0d, %0d) on, sent after the slices drained",
                       s, cells[s].size() - first_seq[j], cells[s][first_seq[j]].round, cells[s][first_seq[j]].plane));
      else if (!cells[s][out_order[s][0]].lost)
        fail($sformatf("source %0d: first cell out (%0d, %0d) without out_lost, after its first rounds were dropped",
                       s, cells[s][out_order[s][0]].round, cells[s][out_order[s][0]].plane));
      else
        note($sformatf("source %0d: %0d cells out, the first (%0d, %0d) with out_lost", s, delivered,
                       cells[s][out_order[s][0]].round, cells[s][out_order[s][0]].plane));
      check_all_out(s);
      check_flags(s);
      check_loss_count(s, 0);
    end

    reached = drops_after - drops_before == HH_SOURCES * HH_FIRST_ROUNDS * PLANES && synced == HH_SOURCES;
    reached_text = $sformatf("%0d of the %0d cells of the first rounds dropped by the full slices, %0d of %0d new sources synchronized before the credits",
                             drops_after - drops_before, HH_SOURCES * HH_FIRST_ROUNDS * PLANES, synced, HH_SOURCES);
  endtask

  // ==========================================================================
  // Reset gap: a cell lost in a source's first round after power-up
  // ==========================================================================

  // Each source sends its first round one cell a cycle with a bad CRC on
  // plane q, then four more rounds. The next round's cell on plane q proves
  // the loss, so the merge reads the gap and flags the cell after it.
  task automatic reset_gap();
    int     s;
    int     r;
    int     gap_seq;
    int     next_seq;
    int     proof_seq;
    int     before_seq;
    int     caught;
    longint t;
    longint waited;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    caught = 0;

    for (int q = 1; q < PLANES - 1; q++) begin
      s = RS_FIRST_SOURCE + q - 1;
      r = RS_FIRST_ROUND + 10 * q;
      read_register(DROP_COUNT + 16'(q), drops_before);
      u_fabric.start_source(s, r, '1);
      t = send_round(s, cycle + 4, q);
      void'(send_rounds(s, t, RS_ROUNDS, 0));
      drain(3000, $sformatf("source %0d with a gap on plane %0d", s, q));
      read_register(DROP_COUNT + 16'(q), drops_after);

      gap_seq    = find_seq(s, r, q);
      next_seq   = find_seq(s, r, q + 1);
      proof_seq  = find_seq(s, r + 1, q);
      before_seq = find_seq(s, r, q - 1);
      allow_synchronization(s);
      expect_missing(s, r, q);
      expect_out(s, r, q + 1, 1);
      if (cells[s][next_seq].out) begin
        waited = cells[s][next_seq].out_cycle - cells[s][proof_seq].created;
        if (waited > RS_GAP_BOUND)
          fail($sformatf("source %0d (%0d, %0d) after the gap left %0d cycles after (%0d, %0d) was sent, bound %0d: the merge waited for the resequencing timeout",
                         s, r, q + 1, waited, r + 1, q, RS_GAP_BOUND));
        else
          note($sformatf("source %0d (%0d, %0d) after the gap left %0d cycles after (%0d, %0d) was sent",
                         s, r, q + 1, waited, r + 1, q));
      end
      check_all_out(s);
      check_flags(s);
      check_losses_flagged(s);
      check_loss_count(s, 0);

      // The merge reached the gap, and the cell that proves it arrived whole
      if (drops_after == drops_before + 1 && cells[s][gap_seq].fate == FATE_CORRUPT && cells[s][before_seq].out
          && cells[s][proof_seq].fate == FATE_GOOD)
        caught++;
    end

    reached = caught == PLANES - 2;
    reached_text = $sformatf("%0d of %0d first-round cells dropped for their CRC and reached by the merge, with the next round's cell on the plane whole",
                             caught, PLANES - 2);
  endtask

  // ==========================================================================
  // Owed late drop: a head stored before the failure behind an owed report
  // ==========================================================================

  // The sources start in turn with whole rounds, every cell of a round sent
  // at once, and each is synchronized on its cell of plane 6, which has no
  // delay. Every link goes silent while the second rounds arrive. Each head
  // stored before the failure leaves in order, and each cell that the merge
  // skips is flagged on the next cell out.
  task automatic owed_late_drop();
    localparam int S = OL_SOURCE;
    localparam int P = OL_PLANE;
    localparam int R = OL_FIRST_ROUND + OL_SOURCE;
    int     delays [PLANES];
    int     plane;
    int     round;
    int     failed_planes;
    int     early_seq;
    int     head_seq;
    int     before_seq;
    longint start;
    longint silent;

    delays = '{17, 35, 5, 4, 8, 38, 0, 35};

    start_up();
    apply_settings(OL_TIMEOUT, '1);
    for (int p = 0; p < PLANES; p++)
      plane_delay[p] = delays[p];
    for (int k = 0; k < SOURCES; k++)
      u_fabric.start_source(k, OL_FIRST_ROUND + k, '1);

    // Two rounds of each source
    start  = cycle + OL_SPACING;
    silent = start + OL_SILENT;
    for (int j = 0; j < 2; j++)
      for (int k = 0; k < SOURCES; k++)
        for (int p = 0; p < PLANES; p++)
          send_cell(k, start + (j * SOURCES + k) * OL_SPACING, FATE_GOOD, 0, plane, round);

    wait_until(silent);
    for (int p = 0; p < PLANES; p++)
      u_fabric.set_dead(p, 1'b1);
    note("every link silent");
    wait_until(silent + OL_TIMEOUT);
    for (int k = 0; k < SOURCES; k++)
      allow_synchronization(k);
    drain(3000, "the cells stored before the failure");

    failed_planes = 0;
    for (int p = 0; p < PLANES; p++)
      if (failures[p] != 0)
        failed_planes++;

    early_seq  = find_seq(S, R, P);
    head_seq   = find_seq(S, R + 1, P);
    before_seq = find_seq(S, R + 1, P - 1);
    expect_out(S, R + 1, P, -1);
    if (cells[S][head_seq].out && cells[S][before_seq].out
        && cells[S][head_seq].out_cycle < cells[S][before_seq].out_cycle)
      fail($sformatf("source %0d (%0d, %0d) left before (%0d, %0d)", S, R + 1, P, R + 1, P - 1));
    for (int k = 0; k < SOURCES; k++) begin
      check_all_out(k);
      check_skips_flagged(k);
    end
    for (int k = 0; k < SOURCES; k++)
      check_loss_count(k, 0);

    reached = failed_planes == PLANES && cells[S][early_seq].fate == FATE_GOOD && !cells[S][early_seq].out
              && cells[S][head_seq].fate == FATE_GOOD && cells[S][head_seq].on_link + 8 < failed_rise[P]
              && cells[S][find_seq(S, R + 1, 0)].fate == FATE_DEAD && cells[S][find_seq(S, R + 1, 1)].fate == FATE_DEAD;
    reached_text = $sformatf("%0d planes failed, source %0d (%0d, %0d) fate %0d out %0b, (%0d, %0d) arrived %0d cycles before plane %0d failed, (%0d, 0) and (%0d, 1) fates %0d and %0d",
                             failed_planes, S, R, P, cells[S][early_seq].fate, cells[S][early_seq].out, R + 1, P,
                             failed_rise[P] - cells[S][head_seq].on_link - 8, P, R + 1, R + 1,
                             cells[S][find_seq(S, R + 1, 0)].fate, cells[S][find_seq(S, R + 1, 1)].fate);
  endtask

  // ==========================================================================
  // Proof at the timer's edge: a failover proof point reached in the cycle
  // in which another plane's failover timer runs out
  // ==========================================================================

  // Plane 7 fails and the source leaves it. (429, 5) is stored after plane
  // 7's failover time and is the source's proof point. Plane 5 then fails,
  // the source sends round 430 on it inside PLANE_TIMEOUT, and (430, 5) dies
  // with the link. The traffic manager holds every credit, and returns one
  // so that the pick of (429, 5) falls in the cycle before plane 5's timer
  // reads zero. Plane 5's mark must outlive that edge, so (430, 6) carries
  // the flag.
  task automatic proof_timer_edge();
    localparam int S   = PE_SOURCE;
    localparam int OLD = PE_OLD_PLANE;
    localparam int P   = PE_PLANE;
    localparam int R   = PE_FIRST_ROUND + 4;
    longint old_declared;
    longint declared;
    longint t;
    longint pick_cycle;
    bit     old_failed_seen;
    bit     failed_seen;
    int     plane;
    int     round;
    int     point_seq;
    int     before_seq;
    int     lost_seq;

    start_up();
    apply_settings(PE_TIMEOUT, '1);
    u_fabric.start_source(S, PE_FIRST_ROUND, '1);
    void'(send_rounds(S, cycle + 4, 4, 0));
    drain(1000, "rounds 425 to 428");
    allow_synchronization(S);

    kill_plane(OLD, PE_TIMEOUT, old_declared);
    wait_until(old_declared + OUT_OF_SERVICE_DELAY);
    u_fabric.set_service(S, without(OLD));
    check_plane_status(OLD, 1'b1, "plane 7 after its declaration", old_failed_seen);

    // (429, 0) to (429, 4) leave before plane 7's failover time and stay at
    // the traffic manager, and the limit falls to the places that they hold
    @(negedge clk_core);
    tm_return_percent = 0;
    t = cycle;
    for (int p = 0; p < P; p++)
      send_cell(S, t + p, FATE_GOOD, 0, plane, round);
    drain(1000, "(429, 0) to (429, 4)");
    set_credit_limit(u_tm.occupancy);
    poll_register(CREDIT_STATUS, 0, 32'h3FF, "no credit left");

    // (429, 5) and (429, 6) after plane 7's failover time; plane 5 falls
    // silent after (429, 5)
    while (failover_out[OLD] < 0 || cycle < failover_out[OLD] + 20)
      @(posedge clk_core);
    while (dut.u_slice_0.phase !== PLANE_BITS'(PE_PHASE))
      @(posedge clk_core);
    send_cell(S, cycle, FATE_GOOD, 0, plane, round);
    send_cell(S, cycle + 1, FATE_GOOD, 0, plane, round);
    point_seq = find_seq(S, R, P);
    while (cells[S][point_seq].on_link < 0 || cycle < cells[S][point_seq].on_link + 8)
      @(posedge clk_core);
    kill_plane(P, PE_TIMEOUT, declared);

    // Round 430 inside PLANE_TIMEOUT after the declaration, then the source
    // leaves plane 5
    wait_until(declared + PE_SEND_DELAY);
    void'(send_round(S, cycle, -1));
    lost_seq = find_seq(S, R + 1, P);
    wait_until(declared + PE_LEAVE_DELAY);
    u_fabric.set_service(S, without(OLD) & without(P));
    check_plane_status(P, 1'b1, "plane 5 after its declaration", failed_seen);

    // One credit, then all of them once the timer has run out
    while (failover_left[P] !== 17'(PE_CREDIT_LEAD))
      @(posedge clk_core);
    @(negedge clk_core);
    tm_return_percent = 100;
    @(negedge clk_core);
    tm_return_percent = 0;
    while (failover_out[P] < 0 || cycle < failover_out[P] + 8)
      @(posedge clk_core);
    @(negedge clk_core);
    tm_return_percent = 100;
    drain(2000, "rounds 429 and 430");

    for (int p = P; p < PLANES - 1; p++)
      expect_out(S, R, p, 0);
    for (int p = 0; p < P; p++)
      expect_out(S, R + 1, p, 0);
    expect_missing(S, R + 1, P);
    expect_out(S, R + 1, P + 1, 1);
    check_all_out(S);
    check_flags(S);
    check_losses_flagged(S);
    check_loss_count(S, 0);

    before_seq = find_seq(S, R, P - 1);
    pick_cycle = cells[S][point_seq].out ? cells[S][point_seq].out_cycle - OUT_DELAY : -1;
    reached = old_failed_seen && failed_seen && failed_rise[P] >= 0 && failover_out[OLD] >= 0
              && cells[S][before_seq].created < failover_out[OLD] && cells[S][point_seq].created > failover_out[OLD]
              && cells[S][lost_seq].fate == FATE_DEAD && cells[S][lost_seq].created >= failed_rise[P]
              && cells[S][lost_seq].created < failed_rise[P] + PE_TIMEOUT
              && pick_cycle + 1 == failover_out[P];
    reached_text = $sformatf("(429, 5) sent %0d cycles after plane 7's timer ran out, (430, 5) fate %0d sent %0d cycles after plane 5 failed, (429, 5) picked at %0d and plane 5's timer at zero from %0d",
                             cells[S][point_seq].created - failover_out[OLD], cells[S][lost_seq].fate,
                             cells[S][lost_seq].created - failed_rise[P], pick_cycle, failover_out[P]);
  endtask

  // ==========================================================================
  // Forward jump: a cell sent before a forward round jump arrives late
  // ==========================================================================

  int  jump_stop_round [SOURCE_SLOTS];
  int  jump_stop_plane [SOURCE_SLOTS];
  bit  jump_scripted;

  // The source waits at its stop position for its script
  function automatic bit jump_held(input int s);
    return u_fabric.next_round(s) == jump_stop_round[s] && u_fabric.next_plane(s) == jump_stop_plane[s];
  endfunction

  // Cells from the stop position one every FJ_BURST cycles, the rounds moved
  // ahead by 'jump' before the cell on 'jump_plane', and a few new cells one
  // every FJ_STEP cycles. Returns the sequence numbers of the first cell of
  // the script and of the first cell after the jump.
  //
  // The other sources pause from the stop to the last new cell, and the
  // script starts at a fixed merge phase, so that the links are empty and the
  // lagging cells arrive after the synchronization whatever the random
  // traffic before.
  task automatic jump_script(input int s, input int jump, input int jump_plane, output int script_seq,
                             output int jump_seq);
    int plane;
    int round;

    while (!jump_held(s))
      @(posedge clk_core);
    jump_scripted      = 1'b1;
    jump_stop_round[s] = -1;
    while (!u_fabric.idle())
      @(posedge clk_core);
    tick(FJ_QUIET);
    while (dut.u_slice_0.phase !== PLANE_BITS'(FJ_PHASE))
      @(posedge clk_core);
    script_seq = cells[s].size();
    do begin
      send_cell(s, cycle, FATE_GOOD, 0, plane, round);
      tick(FJ_BURST);
    end while (u_fabric.next_plane(s) != jump_plane);
    note($sformatf("source %0d jumps ahead by %0d rounds, from (%0d, %0d) to (%0d, %0d)", s, jump,
                   u_fabric.next_round(s), jump_plane, (u_fabric.next_round(s) + jump) % 1024, jump_plane));
    u_fabric.source_round[s] = (u_fabric.next_round(s) + jump) % 1024;
    jump_seq = cells[s].size();
    for (int k = 0; k < FJ_NEW_CELLS; k++) begin
      send_cell(s, cycle, FATE_GOOD, 0, plane, round);
      tick(FJ_STEP);
    end
    jump_scripted = 1'b0;
  endtask

  task automatic forward_jump();
    int     sources [4];
    int     first   [4];
    int     jumps   [2];
    int     script_seq [2];
    int     jump_seq [2];
    int     s;
    int     plane;
    int     round;
    int     first_new;
    int     late_old;
    int     in_hold;
    int     caught;
    longint stop;
    longint landed;
    longint arrival;
    string  text;

    sources = '{8, 27, 3, 40};
    first   = '{460, 44, 700, 150};
    jumps   = '{320, 509};
    jump_seq = '{-1, -1};

    start_up();
    apply_settings(TIMEOUT_DEFAULT, '1);
    plane_delay = '{40, 0, 20, 10, 28, 5, 0, 40};
    for (int j = 0; j < 4; j++) begin
      u_fabric.start_source(sources[j], first[j], '1);
      jump_stop_round[sources[j]] = -1;
    end
    jump_scripted = 1'b0;
    jump_stop_round[8]  = 467;
    jump_stop_plane[8]  = 5;
    jump_stop_round[27] = 51;
    jump_stop_plane[27] = 4;
    stop = cycle + FJ_LEAD + 2 * FJ_SPACING + FJ_TAIL;

    fork
      begin
        while (cycle < stop) begin
          @(posedge clk_core);
          if (int'($urandom_range(99)) < FJ_LOAD_PERCENT) begin
            s = sources[$urandom_range(3)];
            if (!jump_scripted && !jump_held(s))
              send_cell(s, cycle, FATE_GOOD, 0, plane, round);
          end
        end
      end
      begin
        wait_until(cycle + FJ_LEAD);
        jump_script(8, jumps[0], 1, script_seq[0], jump_seq[0]);
        wait_until(cycle + FJ_SPACING);
        plane_delay = '{20, 10, 28, 15, 5, 40, 40, 0};
        jump_script(27, jumps[1], 7, script_seq[1], jump_seq[1]);
      end
    join
    while (!u_fabric.idle())
      @(posedge clk_core);
    tick(FJ_SETTLE);

    caught = 0;
    text   = "";
    for (int j = 0; j < 4; j++)
      allow_synchronization(sources[j]);
    for (int j = 0; j < 2; j++) begin
      s = sources[j];
      if (jump_seq[j] < 0) begin
        fail($sformatf("source %0d never jumped", s));
        continue;
      end

      // The cells of the script sent before the jump may be dropped, and
      // may leave only ahead of the new sequence
      for (int i = script_seq[j]; i < jump_seq[j]; i++)
        cells[s][i].may_drop = 1'b1;

      // Cells of the new sequence ahead of the first one out may be dropped
      // by the synchronization, which flags that first one
      first_new = -1;
      for (int i = jump_seq[j]; i < cells[s].size(); i++)
        if (cells[s][i].out && (first_new < 0 || cells[s][i].out_cycle < cells[s][first_new].out_cycle))
          first_new = i;
      if (first_new < 0) begin
        fail($sformatf("source %0d: nothing delivered after the jump", s));
        continue;
      end
      if (first_new - jump_seq[j] >= PLANES)
        fail($sformatf("source %0d: %0d cells after the jump dropped before the first one out", s, first_new - jump_seq[j]));
      for (int i = jump_seq[j]; i < first_new; i++)
        cells[s][i].may_drop = 1'b1;
      cells[s][first_new].flag_ok = 1'b1;

      // The synchronization on the new sequence, and the old cells that
      // arrive after it
      landed = -1;
      foreach (sync_cycles[s][i])
        if (landed < 0 && sync_cycles[s][i] > cells[s][jump_seq[j]].created)
          landed = sync_cycles[s][i];
      late_old = 0;
      in_hold  = 0;
      for (int i = 0; i < jump_seq[j]; i++) begin
        arrival = cells[s][i].on_link + 8;
        if (landed < 0 || cells[s][i].on_link < 0 || arrival <= landed)
          continue;
        late_old++;
        cells[s][i].may_drop = 1'b1;

        // Shortest resync hold
        if (arrival <= landed + 64)
          in_hold++;
        text = {text, $sformatf(" (%0d, %0d) of source %0d arrived %0d cycles after the synchronization", cells[s][i].round,
                                cells[s][i].plane, s, arrival - landed)};
        if (cells[s][i].out && cells[s][i].out_cycle > cells[s][first_new].out_cycle)
          fail($sformatf("(%0d, %0d) sent before the jump of %0d rounds left at cycle %0d, after (%0d, %0d) of the new sequence",
                         cells[s][i].round, cells[s][i].plane, jumps[j], cells[s][i].out_cycle,
                         cells[s][first_new].round, cells[s][first_new].plane));
        else if (cells[s][i].out)
          fail($sformatf("(%0d, %0d) sent before the jump of %0d rounds was delivered, and it arrived after the synchronization on the new sequence",
                         cells[s][i].round, cells[s][i].plane, jumps[j]));
      end
      if (late_old == 0)
        text = {text, $sformatf(" no old cell of source %0d arrived after the synchronization", s)};
      if (in_hold != 0)
        caught++;
    end
    drain(4000, "every source");
    for (int j = 0; j < 4; j++) begin
      check_all_out(sources[j]);
      check_flags(sources[j]);
      check_loss_count(sources[j], 0);
    end

    reached = caught == 2;
    reached_text = $sformatf("old cells inside the resync hold after %0d of 2 jumps:%s", caught, text);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    bench_errors      = 0;
    tm_checking       = 1'b0;
    host_checking     = 1'b0;
    check_output      = 1'b0;
    tm_return_percent = 100;
    tm_limit          = CREDITS;
    rst_core_n        = 1'b0;
    rst_reg_n         = 1'b0;
    reached           = 1'b0;
    reached_text      = "";
    clear_delays();
`ifdef FAILOVER_SCENARIO_fault2
    scenario = "fault2";
`elsif FAILOVER_SCENARIO_fault3
    scenario = "fault3";
`elsif FAILOVER_SCENARIO_fault4
    scenario = "fault4";
`elsif FAILOVER_SCENARIO_fault5
    scenario = "fault5";
`elsif FAILOVER_SCENARIO_fault5b
    scenario = "fault5b";
`elsif FAILOVER_SCENARIO_fault6
    scenario = "fault6";
`elsif FAILOVER_SCENARIO_fault7
    scenario = "fault7";
`elsif FAILOVER_SCENARIO_open_round
    scenario = "open_round";
`elsif FAILOVER_SCENARIO_resume_gap
    scenario = "resume_gap";
`elsif FAILOVER_SCENARIO_resume_behind
    scenario = "resume_behind";
`elsif FAILOVER_SCENARIO_second_failure
    scenario = "second_failure";
`elsif FAILOVER_SCENARIO_reset_hidden_head
    scenario = "reset_hidden_head";
`elsif FAILOVER_SCENARIO_reset_gap
    scenario = "reset_gap";
`elsif FAILOVER_SCENARIO_owed_late_drop
    scenario = "owed_late_drop";
`elsif FAILOVER_SCENARIO_proof_timer_edge
    scenario = "proof_timer_edge";
`elsif FAILOVER_SCENARIO_forward_jump
    scenario = "forward_jump";
`else
    scenario = "fault1";
`endif
    void'($value$plusargs("scenario=%s", scenario));
    verbose = $test$plusargs("verbose");
    codec   = new(32'hC0DE_CE11);
    reset_scoreboard();
    u_fabric.reset_sources(32'hC0DE_CE11);
    $display("scenario %s", scenario);

    case (scenario)
      "fault1":  begin watchdog_cycles = 20000; fault1();          end
      "fault2":  begin watchdog_cycles = 20000; fault2();          end
      "fault3":  begin watchdog_cycles = 30000; fault3();          end
      "fault4":  begin watchdog_cycles = 30000; fault4();          end
      "fault5":  begin watchdog_cycles = 30000; round_jump();      end
      "fault5b": begin watchdog_cycles = 80000; two_jumps();       end
      "fault6":  begin watchdog_cycles = 40000; fault6();          end
      "fault7":  begin watchdog_cycles = 40000; fault7();          end
      "open_round":     begin watchdog_cycles = 20000; open_round();     end
      "resume_gap":     begin watchdog_cycles = 20000; resume_gap();     end
      "resume_behind":  begin watchdog_cycles = 20000; resume_behind();  end
      "second_failure": begin watchdog_cycles = 20000; second_failure(); end
      "reset_hidden_head": begin watchdog_cycles = 30000; reset_hidden_head(); end
      "reset_gap":         begin watchdog_cycles = 30000; reset_gap();         end
      "owed_late_drop":    begin watchdog_cycles = 20000; owed_late_drop();    end
      "proof_timer_edge":  begin watchdog_cycles = 20000; proof_timer_edge();  end
      "forward_jump":      begin watchdog_cycles = 20000; forward_jump();      end
      default: begin
        watchdog_cycles = 1000;
        fail($sformatf("unknown scenario %s", scenario));
      end
    endcase
    finish_run();
  end

  // ==========================================================================
  // Probe processes
  // ==========================================================================

  // Broadcasts are read at slice 0's pins
  always @(posedge clk_core) begin
    if (dut.u_slice_0.sync_valid === 1'b1 && dut.u_slice_0.sync_set === 1'b1
        && !$isunknown(dut.u_slice_0.sync_source))
      sync_cycles[int'(dut.u_slice_0.sync_source)].push_back(cycle);
  end

  // The timers are read inside the merge, to time a pick to the cycle in
  // which one runs out
`define FAILOVER_LEFT(n) \
  assign failover_left[n] = dut.u_merge.gen_failover[n].remaining;

  `FAILOVER_LEFT(0)
  `FAILOVER_LEFT(1)
  `FAILOVER_LEFT(2)
  `FAILOVER_LEFT(3)
  `FAILOVER_LEFT(4)
  `FAILOVER_LEFT(5)
  `FAILOVER_LEFT(6)
  `FAILOVER_LEFT(7)

`undef FAILOVER_LEFT

  initial
    for (int p = 0; p < PLANES; p++)
      failover_out[p] = -1;

  always @(posedge clk_core) begin
    for (int p = 0; p < PLANES; p++)
      if (failover_left[p] === 17'd1)
        failover_out[p] = cycle + 1;
  end

endmodule
