// ============================================================================
// resequencer_cell_pkg.sv  Cell format, CRC-32/MPEG-2 and payload fill
// ============================================================================

package resequencer_cell_pkg;

  import resequencer_pkg::*;

  typedef logic [CELL_BITS-1:0] cell_t;

  // Cell types on the link
  localparam logic [3:0] TYPE_INVALID = 4'd2;

  // Fate of a tracked cell on its link
  localparam int FATE_NONE    = 0;
  localparam int FATE_GOOD    = 1;
  localparam int FATE_CORRUPT = 2;
  localparam int FATE_LOST    = 3;
  localparam int FATE_DEAD    = 4;

  // Payload layout below the header
  localparam int SEQ_MSB   = 491;
  localparam int SEQ_LSB   = 460;
  localparam int PLANE_MSB = 459;
  localparam int PLANE_LSB = 457;
  localparam int FILL_MSB  = 456;

  // ==========================================================================
  // Cell builder
  // ==========================================================================

  // Kept in a class so that simulators call one copy instead of expanding
  // the CRC loop at every use
  class cell_codec;

    logic [31:0] salt;

    function new(input logic [31:0] run_salt);
      salt = run_salt;
    endfunction

    // Runs over the top 'count' bits, most significant bit first
    function logic [31:0] crc32_mpeg2(input cell_t bits, input int count);
      logic [31:0] crc;
      logic        feedback;
      crc = 32'hFFFF_FFFF;
      for (int i = CELL_BITS - 1; i >= CELL_BITS - count; i--) begin
        feedback = crc[31] ^ bits[i];
        crc = {crc[30:0], 1'b0};
        if (feedback)
          crc = crc ^ 32'h04C1_1DB7;
      end
      return crc;
    endfunction

    function cell_t seal(input cell_t content);
      cell_t sealed;
      sealed = content;
      sealed[31:0] = crc32_mpeg2(content, CELL_BITS - 32);
      return sealed;
    endfunction

    function logic [31:0] mix32(input logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7FEB_352D;
      x = x ^ (x >> 15);
      x = x * 32'h846C_A68B;
      x = x ^ (x >> 16);
      return x;
    endfunction

    function cell_t fill(input logic [31:0] stream, input int source, input int seq);
      cell_t       bits;
      logic [31:0] word;
      bits = '0;
      for (int k = 0; k < 14; k++) begin
        word = mix32(stream ^ mix32(32'(source) * 32'h0100_0193 + 32'(seq) * 32'h9E37_79B9 + 32'(k)));
        bits[FILL_MSB - 32*k -: 32] = word;
      end
      bits[31:0] = '0;
      return bits;
    endfunction

    function cell_t data_cell(input int source, input int round, input int seq, input int plane);
      cell_t content;
      content = fill(salt, source, seq);
      content[511:508] = TYPE_DATA;
      content[507:502] = SOURCE_BITS'(source);
      content[501:492] = ROUND_BITS'(round);
      content[SEQ_MSB:SEQ_LSB] = 32'(seq);
      content[PLANE_MSB:PLANE_LSB] = PLANE_BITS'(plane);
      return seal(content);
    endfunction

    function cell_t keepalive_cell(input int serial);
      cell_t content;
      content = fill(salt ^ 32'h5EED_0001, 0, serial);
      content[511:508] = TYPE_KEEPALIVE;
      content[507:492] = '0;
      return seal(content);
    endfunction

    function cell_t bad_type_cell(input int source, input int round, input int serial,
                                  input logic [3:0] kind = TYPE_INVALID);
      cell_t content;
      content = fill(salt ^ 32'h5EED_0002, source, serial);
      content[511:508] = kind;
      content[507:502] = SOURCE_BITS'(source);
      content[501:492] = ROUND_BITS'(round);
      return seal(content);
    endfunction

  endclass

  // ==========================================================================
  // Field access
  // ==========================================================================

  function automatic logic [3:0] cell_type(input cell_t content);
    return content[511:508];
  endfunction

  function automatic int cell_source(input cell_t content);
    return int'(content[507:502]);
  endfunction

  function automatic int cell_round(input cell_t content);
    return int'(content[501:492]);
  endfunction

  function automatic int cell_seq(input cell_t content);
    return int'(content[SEQ_MSB:SEQ_LSB]);
  endfunction

  function automatic logic [63:0] beat(input cell_t content, input int index);
    return content[CELL_BITS - 1 - 64*index -: 64];
  endfunction

endpackage
