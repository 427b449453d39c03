// ============================================================================
// read_crossing.sv  Core-domain register read handshake
// ============================================================================

module read_crossing (
  // Register side
  input  logic        clk_reg,
  input  logic        reg_reset_n,
  input  logic        start,
  input  logic [12:0] address,
  output logic        ready,
  output logic        done,
  output logic [31:0] data,

  // Core side
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        settings_applied,
  output logic        core_start,
  output logic [12:0] core_address,
  input  logic        core_valid,
  input  logic [31:0] core_data
);

  logic [12:0] launch_address;
  logic        loading;
  logic        request;
  logic        ack_seen;
  logic        request_seen;
  logic        busy;
  logic        ack;
  logic        capture;

  // ==========================================================================
  // Register side
  // ==========================================================================

  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .d   (ack),
    .q   (ack_seen)
  );

  assign ready = !loading && !request && !ack_seen;
  assign done  = request && ack_seen;

  // Address held for the core
  // Loaded only at the start of a read and never reset, because the core may
  // still sample it while the register side is in reset.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      launch_address <= address;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      loading <= 1'b0;
      request <= 1'b0;
    end else begin
      loading <= start;
      if (loading) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_seen)
  );

  // Reads wait until the core has applied its settings after a reset
  assign capture = request_seen && !busy && !ack && settings_applied;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      busy         <= 1'b0;
      ack          <= 1'b0;
      core_start   <= 1'b0;
      core_address <= '0;
    end else begin
      core_start <= capture;
      if (capture) begin
        busy         <= 1'b1;
        core_address <= launch_address;
      end else if (core_valid) begin
        busy <= 1'b0;
      end
      if (core_valid) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Read data held for the register side
  // Never reset, for the same reason as the address.
  always_ff @(posedge clk_core) begin
    if (core_valid) begin
      data <= core_data;
    end
  end

endmodule
