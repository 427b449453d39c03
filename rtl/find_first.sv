// ============================================================================
// find_first.sv  Lowest set bit of a vector, as a tree
// ============================================================================

module find_first #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  if (WIDTH == 2) begin : gen_leaf

    assign found = bits[0] | bits[1];
    assign index = !bits[0];

  end else begin : gen_node

    logic                  low_found;
    logic                  high_found;
    logic [INDEX_BITS-2:0] low_index;
    logic [INDEX_BITS-2:0] high_index;

    find_first #(.WIDTH(WIDTH / 2)) u_low (
      .bits  (bits[WIDTH/2-1:0]),
      .found (low_found),
      .index (low_index)
    );

    find_first #(.WIDTH(WIDTH / 2)) u_high (
      .bits  (bits[WIDTH-1:WIDTH/2]),
      .found (high_found),
      .index (high_index)
    );

    assign found = low_found | high_found;
    assign index = low_found ? {1'b0, low_index} : {1'b1, high_index};

  end

endmodule
