// ============================================================================
// link_receiver.sv  Plane link beat assembly and CRC check
// ============================================================================

module link_receiver
  import resequencer_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 link_valid,
  input  logic                 link_sop,
  input  logic [BEAT_BITS-1:0] link_data,

  output logic                 cell_complete,
  output logic                 cell_good,
  output logic                 cell_is_data,
  output logic [CELL_BITS-1:0] cell_data
);

  localparam int          BEATS       = CELL_BITS / BEAT_BITS;
  localparam int          INDEX_BITS  = $clog2(BEATS);
  localparam int          CRC_BITS    = 32;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic                 beat_valid;
  logic                 beat_sop;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_sop   <= 1'b0;
      beat_data  <= '0;
    end else begin
      beat_valid <= link_valid;
      beat_sop   <= link_sop;
      beat_data  <= link_data;
    end
  end

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------

  logic                  in_cell;
  logic [INDEX_BITS-1:0] beat_index;
  logic                  start;
  logic                  follow;
  logic                  accept;
  logic                  last_beat;
  logic [INDEX_BITS-1:0] position;

  assign start     = beat_valid & beat_sop;
  assign follow    = beat_valid & !beat_sop & in_cell;
  assign accept    = start | follow;
  assign last_beat = follow & (beat_index == INDEX_BITS'(BEATS - 1));
  assign position  = start ? '0 : beat_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_cell    <= 1'b0;
      beat_index <= '0;
    end else if (start) begin
      in_cell    <= 1'b1;
      beat_index <= INDEX_BITS'(1);
    end else if (follow) begin
      in_cell    <= !last_beat;
      beat_index <= beat_index + INDEX_BITS'(1);
    end
  end

  // The cell is checked in the cycle after its last beat
  always_ff @(posedge clk) begin
    if (!reset_n)
      cell_complete <= 1'b0;
    else
      cell_complete <= last_beat;
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BEATS; b++) begin : gen_beat

    logic                 beat_clk;
    logic [BEAT_BITS-1:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n | (accept & (position == INDEX_BITS'(b)))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (!reset_n)
        beat <= '0;
      else
        beat <= beat_data;
    end

    assign cell_data[CELL_BITS-1-BEAT_BITS*b -: BEAT_BITS] = beat;

  end

  // --------------------------------------------------------------------------
  // CRC over each beat
  // --------------------------------------------------------------------------

  // The step is linear, so the state part and the data part are computed
  // apart and the start value folds to a constant. Run over the whole cell,
  // CRC field included, a good cell leaves zero.
  logic [CRC_BITS-1:0] crc;
  logic [CRC_BITS-1:0] crc_start;
  logic [CRC_BITS-1:0] crc_shifted;
  logic [CRC_BITS-1:0] crc_data_term;

  crc32_beat #(.DATA_BITS(BEAT_BITS)) u_crc_start (
    .crc_in  (CRC_INITIAL),
    .data    ('0),
    .crc_out (crc_start)
  );

  crc32_beat #(.DATA_BITS(BEAT_BITS)) u_crc_state (
    .crc_in  (crc),
    .data    ('0),
    .crc_out (crc_shifted)
  );

  crc32_beat #(.DATA_BITS(BEAT_BITS)) u_crc_data (
    .crc_in  ('0),
    .data    (beat_data),
    .crc_out (crc_data_term)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      crc <= CRC_INITIAL;
    else if (accept)
      crc <= (start ? crc_start : crc_shifted) ^ crc_data_term;
  end

  // --------------------------------------------------------------------------
  // Cell check
  // --------------------------------------------------------------------------

  logic [3:0] cell_type;

  assign cell_type    = cell_data[CELL_BITS-1 -: 4];
  assign cell_is_data = cell_type == TYPE_DATA;
  assign cell_good    = (crc == '0) & (cell_is_data | (cell_type == TYPE_KEEPALIVE));

endmodule
