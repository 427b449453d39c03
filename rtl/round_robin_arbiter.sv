// ============================================================================
// round_robin_arbiter.sv  Round-robin arbiter in two levels of groups
// ============================================================================

module round_robin_arbiter #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8,
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP
) (
  input  logic [WIDTH-1:0]  request,
  input  logic [WIDTH-1:0]  last_grant,
  output logic [WIDTH-1:0]  grant,
  output logic [WIDTH-1:0]  local_grant,
  output logic [GROUPS-1:0] group_grant
);

  localparam int PADDED = GROUPS * GROUP;

  // Inclusive prefix OR from bit 0 upwards, in log2 levels
  function automatic logic [PADDED-1:0] prefix_or(input logic [PADDED-1:0] value);
    logic [PADDED-1:0] result;
    result = value;
    for (int span = 1; span < PADDED; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // Lowest set bit of a group, and of the group flags
  function automatic logic [GROUP-1:0] first_member(input logic [GROUP-1:0] value);
    logic [GROUP-1:0] below;
    below = value;
    for (int span = 1; span < GROUP; span = span * 2) begin
      below = below | (below << span);
    end
    return value & ~(below << 1);
  endfunction

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] below;
    below = value;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      below = below | (below << span);
    end
    return value & ~(below << 1);
  endfunction

  logic [PADDED-1:0] padded_request;
  logic [PADDED-1:0] after_last;
  logic [PADDED-1:0] masked;
  logic [PADDED-1:0] padded_local;
  logic [GROUPS-1:0] masked_found;
  logic [GROUPS-1:0] request_found;

  // Priority starts just above the last grant and wraps to bit 0. The first
  // masked request, else the first request, is the first group's own first
  // request of the same kind, so each group settles its member while the
  // groups are compared.
  assign padded_request = PADDED'(request);
  assign after_last     = prefix_or(PADDED'(last_grant)) << 1;
  assign masked         = padded_request & after_last;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [GROUP-1:0] group_masked;
    logic [GROUP-1:0] group_request;

    assign group_masked         = masked[group*GROUP +: GROUP];
    assign group_request        = padded_request[group*GROUP +: GROUP];
    assign masked_found[group]  = |group_masked;
    assign request_found[group] = |group_request;

    assign padded_local[group*GROUP +: GROUP] = masked_found[group] ? first_member(group_masked)
                                                                    : first_member(group_request);
  end

  assign group_grant = (|masked_found) ? first_group(masked_found) : first_group(request_found);
  assign local_grant = padded_local[WIDTH-1:0];

  for (genvar member = 0; member < WIDTH; member++) begin : gen_grant
    assign grant[member] = local_grant[member] && group_grant[member / GROUP];
  end

endmodule
