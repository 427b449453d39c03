// ============================================================================
// settings_crossing.sv  Settings bundle handshake into the core
// ============================================================================

module settings_crossing
  import resequencer_pkg::*;
(
  // Register side
  input  logic              clk_reg,
  input  logic              reg_reset_n,
  input  logic [PLANES-1:0] plane_enable,
  input  logic [15:0]       plane_timeout,
  input  logic [7:0]        reseq_timeout,
  input  logic [7:0]        credit_limit,
  input  logic              settings_written,

  // Core side
  input  logic              clk_core,
  input  logic              core_reset_n,
  output logic              apply,
  output logic [PLANES-1:0] bundle_enable,
  output logic [7:0]        bundle_reseq_timeout,
  output logic [7:0]        bundle_credit_limit,
  output logic [PLANES-1:0] applied_enable,
  output logic [15:0]       applied_plane_timeout,
  output logic [7:0]        applied_reseq_timeout,
  output logic              settings_applied
);

  // ==========================================================================
  // Register side
  // ==========================================================================

  logic [15:0]       bundle_plane_timeout;
  logic              loading;
  logic              request;
  logic              ack_seen;
  logic              applied_seen;
  logic              pending;
  logic              start;
  logic              request_seen;
  logic              ack;

  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_2ff u_applied_sync (
    .clk (clk_reg),
    .d   (settings_applied),
    .q   (applied_seen)
  );

  // Send after a write, after our own reset, and whenever the core has no
  // settings applied (a core reset too short to be seen here clears them)
  assign start = (pending || !applied_seen) && !loading && !request && !ack_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      pending <= 1'b1;
    end else if (settings_written) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Bundle held for the core
  // Loaded only at the start of a transfer and never reset, so the core cannot
  // sample it while it changes, whichever side is in reset.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      bundle_enable        <= plane_enable;
      bundle_plane_timeout <= plane_timeout;
      bundle_reseq_timeout <= reseq_timeout;
      bundle_credit_limit  <= credit_limit;
    end
  end

  // Request one cycle after the bundle is loaded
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

  assign apply = request_seen && !ack && core_reset_n;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      applied_enable        <= '0;
      applied_plane_timeout <= '0;
      applied_reseq_timeout <= '0;
      settings_applied      <= 1'b0;
    end else if (apply) begin
      applied_enable        <= bundle_enable;
      applied_plane_timeout <= bundle_plane_timeout;
      applied_reseq_timeout <= bundle_reseq_timeout;
      settings_applied      <= 1'b1;
    end
  end

endmodule
