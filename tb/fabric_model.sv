// ============================================================================
// fabric_model.sv  Source striping and the eight plane links
// ============================================================================

module fabric_model
  import resequencer_pkg::*;
  import resequencer_cell_pkg::*;
(
  input  logic                                  clk_core,
  input  longint                                cycle,

  // Plane links
  output logic [PLANES-1:0]                     plane_valid,
  output logic [PLANES-1:0]                     plane_sop,
  output logic [PLANES*BEAT_BITS-1:0]           plane_data,

  // One report for each tracked cell, in the cycle that its first beat is sampled
  output logic [PLANES-1:0]                     tx_valid,
  output logic [PLANES-1:0][SOURCE_BITS-1:0]    tx_source,
  output logic [PLANES-1:0][31:0]               tx_seq,
  output logic [PLANES-1:0][2:0]                tx_fate
);

  timeunit 1ns;
  timeprecision 1ps;

  // Idle cycles before a live link sends a keepalive
  localparam int KEEPALIVE_GAP = 200;

  typedef struct {
    cell_t  content;
    int     source;
    int     seq;
    longint not_before;
    int     fate;
    int     beats;
    bit     sop;
    bit     tracked;
    bit     live;
  } link_entry_t;

  // ==========================================================================
  // Sources
  // ==========================================================================

  int                  source_round     [SOURCES];
  int                  source_plane     [SOURCES];
  int                  source_seq       [SOURCES];
  logic [PLANES-1:0]   source_service   [SOURCES];
  logic [PLANES-1:0]   source_next_mask [SOURCES];
  cell_codec           codec;

  // Loop bounds are variables, so that these functions stay small where they
  // are expanded in the bench
  int plane_count;
  int source_count;

  function automatic int first_plane(input logic [PLANES-1:0] mask);
    for (int plane = 0; plane < plane_count; plane++)
      if (mask[plane])
        return plane;
    return -1;
  endfunction

  function automatic void reset_sources(input logic [31:0] run_salt);
    codec        = new(run_salt);
    plane_count  = PLANES;
    source_count = SOURCES;
    for (int s = 0; s < source_count; s++) begin
      source_round[s]     = 0;
      source_plane[s]     = 0;
      source_seq[s]       = 0;
      source_service[s]   = '1;
      source_next_mask[s] = '1;
    end
  endfunction

  // The source must stand at a round boundary
  function automatic void start_source(input int s, input int round, input logic [PLANES-1:0] mask);
    source_round[s]     = round;
    source_service[s]   = mask;
    source_next_mask[s] = mask;
    source_plane[s]     = first_plane(mask);
  endfunction

  // Takes effect from the source's next round
  function automatic void set_service(input int s, input logic [PLANES-1:0] mask);
    source_next_mask[s] = mask;
    if (source_plane[s] == first_plane(source_service[s])) begin
      source_service[s] = mask;
      source_plane[s]   = first_plane(mask);
    end
  endfunction

  function automatic bit at_round_start(input int s);
    return source_plane[s] == first_plane(source_service[s]);
  endfunction

  function automatic int next_plane(input int s);
    return source_plane[s];
  endfunction

  function automatic int next_round(input int s);
    return source_round[s];
  endfunction

  // Builds the source's next cell in stripe order and advances the source
  function automatic void next_cell(input int s, output int plane, output int round,
                                    output int seq, output cell_t content);
    int p;
    plane   = source_plane[s];
    round   = source_round[s];
    seq     = source_seq[s];
    content = codec.data_cell(s, round, seq, plane);
    source_seq[s]++;
    p = plane + 1;
    while (p < plane_count && !source_service[s][p])
      p++;
    if (p >= plane_count) begin
      source_round[s]++;
      source_service[s] = source_next_mask[s];
      source_plane[s]   = first_plane(source_service[s]);
    end else begin
      source_plane[s] = p;
    end
  endfunction

  // ==========================================================================
  // Link queues and settings
  // ==========================================================================

  link_entry_t link_queue [PLANES][$];
  bit          link_dead  [PLANES];
  int          gap_percent;
  int          keepalive_serial;
  longint      last_good_end [PLANES];
  int          cells_sent;
  link_entry_t current       [PLANES];
  int          beat_index    [PLANES];
  int          silent_left   [PLANES];
  int          idle_cycles   [PLANES];

  function automatic void push(input int p, input cell_t content, input int source, input int seq,
                               input longint not_before, input int fate);
    link_entry_t entry;
    entry.content    = content;
    entry.source     = source;
    entry.seq        = seq;
    entry.not_before = not_before;
    entry.fate       = fate;
    entry.beats      = 8;
    entry.sop        = 1'b1;
    entry.tracked    = 1'b1;
    entry.live       = 1'b1;
    link_queue[p].push_back(entry);
  endfunction

  // Keepalives, invalid types, partial cells and stray beats
  function automatic void push_raw(input int p, input cell_t content, input int beats, input bit sop,
                                   input bit live, input longint not_before);
    link_entry_t entry;
    entry.content    = content;
    entry.source     = -1;
    entry.seq        = -1;
    entry.not_before = not_before;
    entry.fate       = FATE_GOOD;
    entry.beats      = beats;
    entry.sop        = sop;
    entry.tracked    = 1'b0;
    entry.live       = live;
    link_queue[p].push_back(entry);
  endfunction

  function automatic void set_dead(input int p, input bit dead);
    link_dead[p] = dead;
  endfunction

  function automatic void set_gaps(input int percent);
    gap_percent = percent;
  endfunction

  function automatic bit idle();
    for (int p = 0; p < plane_count; p++)
      if (link_queue[p].size() != 0 || beat_index[p] != 0 || silent_left[p] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Link drivers
  // ==========================================================================

  initial begin
    gap_percent      = 0;
    keepalive_serial = 0;
    cells_sent       = 0;
    for (int p = 0; p < PLANES; p++) begin
      link_dead[p]     = 1'b0;
      beat_index[p]    = 0;
      silent_left[p]   = 0;
      idle_cycles[p]   = 0;
      last_good_end[p] = 0;
    end
    plane_valid = '0;
    plane_sop   = '0;
    plane_data  = '0;
    tx_valid    = '0;
    tx_source   = '0;
    tx_seq      = '0;
    tx_fate     = '0;
  end

  always @(posedge clk_core) begin
    logic [PLANES-1:0]             valid_next;
    logic [PLANES-1:0]             sop_next;
    logic [PLANES*BEAT_BITS-1:0]   data_next;
    logic [PLANES-1:0]             report_valid;
    logic [PLANES-1:0][SOURCE_BITS-1:0] report_source;
    logic [PLANES-1:0][31:0]       report_seq;
    logic [PLANES-1:0][2:0]        report_fate;
    link_entry_t                   entry;
    int                            fate;
    int                            flip;

    valid_next    = '0;
    sop_next      = '0;
    report_valid  = '0;
    report_source = '0;
    report_seq    = '0;
    report_fate   = '0;
    for (int k = 0; k < PLANES*BEAT_BITS/32; k++)
      data_next[32*k +: 32] = $urandom;

    for (int p = 0; p < PLANES; p++) begin

      // Slot of a cell that never reaches the pins
      if (silent_left[p] != 0) begin
        silent_left[p]--;

      // Beats of the cell in progress, with idle cycles between them
      end else if (beat_index[p] != 0) begin
        if (gap_percent == 0 || int'($urandom_range(99)) >= gap_percent) begin
          valid_next[p] = 1'b1;
          data_next[BEAT_BITS*p +: BEAT_BITS] = beat(current[p].content, beat_index[p]);
          beat_index[p]++;
          if (beat_index[p] >= current[p].beats) begin
            beat_index[p] = 0;
            if (current[p].fate == FATE_GOOD && current[p].live)
              last_good_end[p] = cycle + 1;
          end
        end

      // Next queued cell
      end else if (link_queue[p].size() != 0 && link_queue[p][0].not_before <= cycle) begin
        entry = link_queue[p].pop_front();
        fate  = link_dead[p] ? FATE_DEAD : entry.fate;
        if (entry.tracked) begin
          report_valid[p]  = 1'b1;
          report_source[p] = SOURCE_BITS'(entry.source);
          report_seq[p]    = 32'(entry.seq);
          report_fate[p]   = 3'(fate);
          cells_sent++;
        end
        if (fate == FATE_DEAD || fate == FATE_LOST) begin
          silent_left[p] = entry.beats - 1;
        end else begin
          if (fate == FATE_CORRUPT) begin
            flip = $urandom_range(CELL_BITS - 1);
            entry.content[flip] = ~entry.content[flip];
          end
          current[p]     = entry;
          valid_next[p]  = 1'b1;
          sop_next[p]    = entry.sop;
          data_next[BEAT_BITS*p +: BEAT_BITS] = beat(entry.content, 0);
          beat_index[p]  = 1;
          if (entry.beats == 1)
            beat_index[p] = 0;
        end
        idle_cycles[p] = 0;

      // Keepalive on an idle live link
      end else if (!link_dead[p] && idle_cycles[p] >= KEEPALIVE_GAP) begin
        entry.content    = codec.keepalive_cell(keepalive_serial);
        entry.source     = -1;
        entry.seq        = -1;
        entry.not_before = cycle;
        entry.fate       = FATE_GOOD;
        entry.beats      = 8;
        entry.sop        = 1'b1;
        entry.tracked    = 1'b0;
        entry.live       = 1'b1;
        keepalive_serial++;
        current[p]     = entry;
        valid_next[p]  = 1'b1;
        sop_next[p]    = 1'b1;
        data_next[BEAT_BITS*p +: BEAT_BITS] = beat(entry.content, 0);
        beat_index[p]  = 1;
        idle_cycles[p] = 0;

      end else begin
        idle_cycles[p]++;
      end
    end

    plane_valid <= valid_next;
    plane_sop   <= sop_next;
    plane_data  <= data_next;
    tx_valid    <= report_valid;
    tx_source   <= report_source;
    tx_seq      <= report_seq;
    tx_fate     <= report_fate;
  end

endmodule
