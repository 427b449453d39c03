// ============================================================================
// latency_tb.sv  Grant-to-output latency of every plane
// ============================================================================

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import resequencer_pkg::*;

  localparam logic [15:0] PLANE_STATUS  = 16'h0008;
  localparam int          LATENCY_LIMIT = 7;
  localparam int          ROUNDS        = 12;
  localparam int          SENDERS       = 4;
  localparam int          CELLS         = ROUNDS * SENDERS;
  localparam int          QUIET_CYCLES  = 300;
  localparam int          WATCHDOG      = 20000;

  // Sources spread over the source range, and a small skew on each plane
  localparam int SENDER_SOURCE [SENDERS] = '{0, 13, 30, SOURCES - 1};
  localparam int PLANE_SKEW    [PLANES]  = '{0, 3, 1, 6, 2, 5, 7, 4};

  // Plane number in the payload, below the header
  localparam int PLANE_MSB = 491;
  localparam int PLANE_LSB = 489;

  // ==========================================================================
  // Design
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

  resequencer dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'b0),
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

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  int cycle;
  int errors;

  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5;
      clk_core = ~clk_core;
    end
  end

  // clk_reg starts 0.37 ns late, so its edges never meet those of clk_core
  initial begin
    clk_reg = 1'b0;
    #0.37;
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    cycle  = 0;
    errors = 0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    if (cycle >= WATCHDOG) begin
      $fatal(1, "latency: watchdog at cycle %0d", cycle);
    end
  end

  // ==========================================================================
  // Cells
  // ==========================================================================

  function automatic logic [31:0] crc32_mpeg2(input logic [CELL_BITS-1:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = CELL_BITS - 1; i >= 32; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [CELL_BITS-1:0] data_cell(input int source, input int round, input int plane);
    logic [CELL_BITS-1:0] bits;
    bits = '0;
    for (int word = 0; word < 14; word++) begin
      bits[32*word + 63 -: 32] = 32'h9E37_79B9 * 32'(source * 4096 + round * 16 + plane) + 32'(word);
    end
    bits[511:508]             = TYPE_DATA;
    bits[507:502]             = SOURCE_BITS'(source);
    bits[501:492]             = ROUND_BITS'(round);
    bits[PLANE_MSB:PLANE_LSB] = PLANE_BITS'(plane);
    bits[31:0]                = crc32_mpeg2(bits);
    return bits;
  endfunction

  // Every plane carries, round by round, one cell of each sender
  logic [CELL_BITS-1:0] link_cell [PLANES][CELLS];

  initial begin
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int index = 0; index < CELLS; index++) begin
        link_cell[plane][index] = data_cell(SENDER_SOURCE[index % SENDERS], index / SENDERS, plane);
      end
    end
  end

  // ==========================================================================
  // Plane links
  // ==========================================================================

  logic traffic_on;
  int   traffic_start;
  int   link_beat [PLANES];

  initial begin
    traffic_on = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      link_beat[plane] = 0;
    end
  end

  // One beat a cycle on each plane, cells back to back
  always @(negedge clk_core) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      if (traffic_on && (cycle >= traffic_start + PLANE_SKEW[plane]) && (link_beat[plane] < 8 * CELLS)) begin
        plane_valid[plane]                   <= 1'b1;
        plane_sop[plane]                     <= (link_beat[plane] % 8 == 0);
        plane_data[plane*BEAT_BITS +: BEAT_BITS] <=
          link_cell[plane][link_beat[plane] / 8][CELL_BITS - 1 - BEAT_BITS * (link_beat[plane] % 8) -: BEAT_BITS];
        link_beat[plane] = link_beat[plane] + 1;
      end else begin
        plane_valid[plane]                       <= 1'b0;
        plane_sop[plane]                         <= 1'b0;
        plane_data[plane*BEAT_BITS +: BEAT_BITS] <= '0;
      end
    end
  end

  // The traffic manager frees every cell at once
  always @(negedge clk_core) begin
    credit_return <= (out_valid === 1'b1);
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    waited    = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > 100) begin
        $fatal(1, "latency: no reg_ack for address 0x%04h", address);
      end
    end while (reg_ack !== 1'b1);
    value   = reg_rdata;
    reg_req = 1'b0;
    @(negedge clk_reg);
  endtask

  // ==========================================================================
  // Pick and output times
  // ==========================================================================

  // The merge registers each pick at edge 0 and drives it straight to the
  // slices' request pins. The pins are read rather than the merge's own
  // registers because they keep their names in the routed netlist.
  logic [PLANES-1:0]                  pin_request;
  logic [PLANES-1:0][SOURCE_BITS-1:0] pin_source;
  logic [PLANES-1:0][ROUND_BITS-1:0]  pin_round;
  logic                               pin_advance;

`define SLICE_REQUEST(n) \
  assign pin_request[n] = dut.u_slice_``n``.req_valid; \
  assign pin_source[n]  = dut.u_slice_``n``.req_source; \
  assign pin_round[n]   = dut.u_slice_``n``.req_round;

  `SLICE_REQUEST(0)
  `SLICE_REQUEST(1)
  `SLICE_REQUEST(2)
  `SLICE_REQUEST(3)
  `SLICE_REQUEST(4)
  `SLICE_REQUEST(5)
  `SLICE_REQUEST(6)
  `SLICE_REQUEST(7)

`undef SLICE_REQUEST

  assign pin_advance = dut.u_slice_0.adv_valid;

  // A pick is known by source, round and plane, and so is the cell that it
  // reads, whose header and payload carry all three
  typedef logic [SOURCE_BITS+ROUND_BITS+PLANE_BITS-1:0] slot_key_t;

  int pick_cycle [slot_key_t];
  int picks;
  int forced_picks;
  int cells_out;
  int last_activity;
  int latency_min [PLANES];
  int latency_max [PLANES];
  int measured    [PLANES];

  initial begin
    picks         = 0;
    forced_picks  = 0;
    cells_out     = 0;
    last_activity = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      latency_min[plane] = 1 << 30;
      latency_max[plane] = -1;
      measured[plane]    = 0;
    end
  end

  function automatic int plane_of(input logic [PLANES-1:0] onehot);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (onehot[plane]) begin
        return plane;
      end
    end
    return -1;
  endfunction

`ifdef LATENCY_MERGE_PROBE
  // On the RTL the pins must show the merge's slot register of the same
  // cycle, so that no stage can hide between the pick and the pins
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 &&
        ({pin_advance, pin_request} !== {dut.u_merge.slot_valid_pipe[0], dut.u_merge.slot_plane_pipe[0]} ||
         (pin_request !== '0 && pin_source[plane_of(pin_request)] !== dut.u_merge.slot_source_pipe[0]))) begin
      $display("latency: cycle %0d slice pins (pick %b, planes %b) differ from the merge's slot register (%b, %b)",
               cycle, pin_advance, pin_request, dut.u_merge.slot_valid_pipe[0], dut.u_merge.slot_plane_pipe[0]);
      errors++;
    end
  end
`endif

  // Every pick advances its source on all slices; one that reads a plane
  // also raises that slice's request (none for a forced slot)
  always @(negedge clk_core) begin
    slot_key_t key;
    int        plane;
    int        latency;

    if (traffic_on && $isunknown({pin_advance, pin_request, out_valid})) begin
      $display("latency: cycle %0d unknown pick or output (adv_valid %b, req_valid %b, out_valid %b)",
               cycle, pin_advance, pin_request, out_valid);
      errors++;
    end

    if (pin_advance !== 1'b1 && pin_request !== '0 && !$isunknown(pin_request)) begin
      $display("latency: cycle %0d request on planes %b without a pick", cycle, pin_request);
      errors++;
    end

    if (pin_advance === 1'b1) begin
      last_activity = cycle;
      if (pin_request === '0) begin
        forced_picks++;
      end else if ($isunknown(pin_request) || $countones(pin_request) != 1) begin
        $display("latency: pick at cycle %0d reads planes %b", cycle, pin_request);
        errors++;
      end else begin
        plane = plane_of(pin_request);
        key   = {pin_source[plane], pin_round[plane], PLANE_BITS'(plane)};
        if (pick_cycle.exists(key)) begin
          $display("latency: second pick of source %0d round %0d plane %0d at cycle %0d",
                   key[PLANE_BITS+ROUND_BITS +: SOURCE_BITS], key[PLANE_BITS +: ROUND_BITS],
                   key[PLANE_BITS-1:0], cycle);
          errors++;
        end
        pick_cycle[key] = cycle;
        picks++;
      end
    end

    if (out_valid === 1'b1) begin
      last_activity = cycle;
      cells_out++;
      key   = {out_data[507:502], out_data[501:492], out_data[PLANE_MSB:PLANE_LSB]};
      plane = int'(out_data[PLANE_MSB:PLANE_LSB]);
      if (out_source !== out_data[507:502]) begin
        $display("latency: cycle %0d out_source %0d with a cell of source %0d", cycle, out_source, out_data[507:502]);
        errors++;
      end
      if (!pick_cycle.exists(key)) begin
        $display("latency: cycle %0d cell of source %0d round %0d plane %0d without a pick",
                 cycle, out_data[507:502], out_data[501:492], plane);
        errors++;
      end else begin
        latency = cycle - pick_cycle[key];
        pick_cycle.delete(key);
        measured[plane]++;
        if (latency < latency_min[plane]) begin
          latency_min[plane] = latency;
        end
        if (latency > latency_max[plane]) begin
          latency_max[plane] = latency;
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] status;
  int          common;

  initial begin
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    plane_valid = '0;
    plane_sop   = '0;
    plane_data  = '0;

    // Both resets together, then the defaults as the register domain sends them
    repeat (6) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    status = '0;
    while (!status[16]) begin
      read_register(PLANE_STATUS, status);
    end
    $display("latency: settings applied at cycle %0d, PLANE_STATUS 0x%08h", cycle, status);

    @(negedge clk_core);
    traffic_start = cycle + 1;
    traffic_on    = 1'b1;

    // Until every link has sent its cells and the pipeline has gone quiet
    wait (link_beat.sum() == PLANES * 8 * CELLS);
    last_activity = cycle;
    while (cycle - last_activity < QUIET_CYCLES) begin
      @(negedge clk_core);
    end

    $display("latency: %0d picks with a read, %0d forced, %0d cells out, %0d cells sent",
             picks, forced_picks, cells_out, PLANES * CELLS);

    foreach (pick_cycle[key]) begin
      $display("latency: pick of source %0d round %0d plane %0d at cycle %0d left no cell",
               key[PLANE_BITS+ROUND_BITS +: SOURCE_BITS], key[PLANE_BITS +: ROUND_BITS],
               key[PLANE_BITS-1:0], pick_cycle[key]);
      errors++;
    end

    common = -1;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (measured[plane] == 0) begin
        $display("plane %0d no pick measured", plane);
        errors++;
      end else if (latency_min[plane] != latency_max[plane]) begin
        $display("plane %0d latency %0d to %0d cycles over %0d picks", plane, latency_min[plane],
                 latency_max[plane], measured[plane]);
        errors++;
      end else begin
        $display("plane %0d latency %0d cycles", plane, latency_min[plane]);
        $display("latency: plane %0d measured on %0d picks", plane, measured[plane]);
        if (latency_min[plane] > LATENCY_LIMIT) begin
          $display("latency: plane %0d above the limit of %0d cycles", plane, LATENCY_LIMIT);
          errors++;
        end
        if (common < 0) begin
          common = latency_min[plane];
        end else if (latency_min[plane] != common) begin
          $display("latency: plane %0d differs from the first plane measured (%0d cycles)", plane, common);
          errors++;
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "latency: FAIL, %0d errors", errors);
    end
    $display("latency: every plane %0d cycles", common);
    $finish;
  end

endmodule
