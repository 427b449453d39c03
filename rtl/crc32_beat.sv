// ============================================================================
// crc32_beat.sv  CRC-32/MPEG-2 step over one beat
// ============================================================================

module crc32_beat #(
  parameter int DATA_BITS = 64
) (
  input  logic [31:0]          crc_in,
  input  logic [DATA_BITS-1:0] data,
  output logic [31:0]          crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  typedef logic [31:0] crc_t;
  typedef logic [31:0][31:0] state_rows_t;
  typedef logic [31:0][DATA_BITS-1:0] data_rows_t;

  // Bit-serial step, most significant data bit first
  function automatic crc_t serial_step(crc_t crc_value, logic [DATA_BITS-1:0] data_value);
    crc_t result;
    result = crc_value;
    for (int i = DATA_BITS - 1; i >= 0; i--)
      result = {result[30:0], 1'b0} ^ (POLYNOMIAL & {32{result[31] ^ data_value[i]}});
    return result;
  endfunction

  // The step is linear, so output bit j is the parity of the inputs that set
  // bit j when stepped alone. Parity of a fixed set builds as a balanced tree.
  function automatic state_rows_t state_rows();
    state_rows_t rows;
    crc_t column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = serial_step(crc_t'(1) << i, '0);
      for (int j = 0; j < 32; j++)
        rows[j][i] = column[j];
    end
    return rows;
  endfunction

  function automatic data_rows_t data_rows();
    data_rows_t rows;
    crc_t column;
    rows = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = serial_step('0, DATA_BITS'(1) << i);
      for (int j = 0; j < 32; j++)
        rows[j][i] = column[j];
    end
    return rows;
  endfunction

  localparam state_rows_t STATE_ROWS = state_rows();
  localparam data_rows_t  DATA_ROWS  = data_rows();

  for (genvar j = 0; j < 32; j++) begin : gen_bit
    assign crc_out[j] = ^(crc_in & STATE_ROWS[j]) ^ ^(data & DATA_ROWS[j]);
  end

endmodule
