// ============================================================================
// core_registers.sv  Read select of the core-domain registers
// ============================================================================

module core_registers
  import resequencer_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Read request from the crossing
  input  logic                    start,
  input  logic [12:0]             address,
  output logic                    valid,
  output logic [31:0]             data,

  // Status
  input  logic [PLANES-1:0]       plane_failed,
  input  logic [PLANES-1:0]       applied_enable,
  input  logic                    settings_applied,
  input  logic [9:0]              credit_count,

  // Counters
  input  logic [PLANES-1:0][31:0] drop_count,
  output logic [SOURCE_BITS-1:0]  loss_source,
  input  logic [31:0]             loss_count,

  // Descriptors
  output logic [6:0]              desc_addr,
  input  logic [PLANES-1:0][31:0] desc_data
);

  logic [4:0]  stage;
  logic [31:0] descriptor;

  // A descriptor word returns two cycles after its address reaches the slice,
  // and every read takes six cycles. The address wires to the farthest slice
  // get two cycles, a multicycle path. The data wires get one, because the
  // record can change in the middle of a read and every bit of the captured
  // word must come from the same cycle.
  assign desc_addr   = address[6:0];
  assign loss_source = address[SOURCE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], start};
    end
  end

  // The multicycle path holds only while the address stays put during a read.
  // The check is armed by the first reset, because the synchronizer's plain
  // flip-flops can read deasserted for the first edges after power-up, and
  // the address history means nothing before then.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_armed <= 1'b1;
  end

  address_held_during_read: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !check_armed)
    (stage == '0) || (address == $past(address)));

  always_ff @(posedge clk) begin
    descriptor <= desc_data[address[9:7]];
  end

  // Select by region
  assign valid = stage[4];

  always_comb begin
    data = '0;
    if (address[12]) begin
      data = descriptor;
    end else if (address[8]) begin
      data = loss_count;
    end else if (address[4]) begin
      data = drop_count[address[2:0]];
    end else if (address[0]) begin
      data[9:0] = credit_count;
    end else begin
      data[PLANES-1:0]        = plane_failed;
      data[2*PLANES-1:PLANES] = applied_enable;
      data[16]                = settings_applied;
    end
  end

endmodule
