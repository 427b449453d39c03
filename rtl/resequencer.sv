// ============================================================================
// resequencer.sv  Resequencer top with merge and eight plane slices
// ============================================================================

module resequencer
  import resequencer_pkg::*;
(
  // Clocks, resets and scan
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        clk_reg,
  input  logic                        rst_reg_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [11:0]                 scan_in,
  output logic [11:0]                 scan_out,

  // Plane links
  input  logic [PLANES-1:0]           plane_valid,
  input  logic [PLANES-1:0]           plane_sop,
  input  logic [PLANES*BEAT_BITS-1:0] plane_data,

  // Cell output and credit return
  output logic                        out_valid,
  output logic [CELL_BITS-1:0]        out_data,
  output logic [SOURCE_BITS-1:0]      out_source,
  output logic                        out_lost,
  input  logic                        credit_return,

  // Register port
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_retime_n;
  logic core_reset_n;
  logic reg_reset_n;
  logic register_side_alive;

  reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .async_reset_n (rst_core_n),
    .retime_n      (core_retime_n),
    .reset_n       (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk           (clk_reg),
    .async_reset_n (rst_reg_n),
    .retime_n      (),
    .reset_n       (reg_reset_n)
  );

  // Register status, for the credit restart when both domains reset
  sync_2ff u_register_alive_sync (
    .clk (clk_core),
    .d   (reg_reset_n),
    .q   (register_side_alive)
  );

  // ==========================================================================
  // Register port and crossings
  // ==========================================================================

  logic [PLANES-1:0] plane_enable;
  logic [15:0]       plane_timeout;
  logic [7:0]        reseq_timeout;
  logic [7:0]        credit_limit;
  logic              settings_written;
  logic              core_read_ready;
  logic              core_read_start;
  logic              core_read_done;
  logic [31:0]       core_read_data;

  register_port u_register_port (
    .clk              (clk_reg),
    .reset_n          (reg_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .plane_enable     (plane_enable),
    .plane_timeout    (plane_timeout),
    .reseq_timeout    (reseq_timeout),
    .credit_limit     (credit_limit),
    .settings_written (settings_written),
    .core_read_ready  (core_read_ready),
    .core_read_start  (core_read_start),
    .core_read_done   (core_read_done),
    .core_read_data   (core_read_data)
  );

  logic              apply;
  logic [PLANES-1:0] bundle_enable;
  logic [7:0]        bundle_reseq_timeout;
  logic [7:0]        bundle_credit_limit;
  logic [PLANES-1:0] applied_enable;
  logic [15:0]       applied_plane_timeout;
  logic [7:0]        applied_reseq_timeout;
  logic              settings_applied;

  settings_crossing u_settings_crossing (
    .clk_reg               (clk_reg),
    .reg_reset_n           (reg_reset_n),
    .plane_enable          (plane_enable),
    .plane_timeout         (plane_timeout),
    .reseq_timeout         (reseq_timeout),
    .credit_limit          (credit_limit),
    .settings_written      (settings_written),
    .clk_core              (clk_core),
    .core_reset_n          (core_reset_n),
    .apply                 (apply),
    .bundle_enable         (bundle_enable),
    .bundle_reseq_timeout  (bundle_reseq_timeout),
    .bundle_credit_limit   (bundle_credit_limit),
    .applied_enable        (applied_enable),
    .applied_plane_timeout (applied_plane_timeout),
    .applied_reseq_timeout (applied_reseq_timeout),
    .settings_applied      (settings_applied)
  );

  logic        status_start;
  logic [12:0] status_address;
  logic        status_valid;
  logic [31:0] status_data;

  read_crossing u_read_crossing (
    .clk_reg          (clk_reg),
    .reg_reset_n      (reg_reset_n),
    .start            (core_read_start),
    .address          (reg_addr[12:0]),
    .ready            (core_read_ready),
    .done             (core_read_done),
    .data             (core_read_data),
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .settings_applied (settings_applied),
    .core_start       (status_start),
    .core_address     (status_address),
    .core_valid       (status_valid),
    .core_data        (status_data)
  );

  // ==========================================================================
  // Slice connections
  // ==========================================================================

  logic [PLANE_BITS-1:0]              phase;
  logic [PLANES-1:0]                  req_valid;
  logic [SOURCE_BITS-1:0]             req_source;
  logic [ROUND_BITS-1:0]              req_round;
  logic                               adv_valid;
  logic [SOURCE_BITS-1:0]             adv_source;
  logic [PLANE_BITS-1:0]              adv_plane;
  logic [ROUND_BITS-1:0]              adv_round;
  logic                               sync_valid;
  logic                               sync_set;
  logic [SOURCE_BITS-1:0]             sync_source;
  logic [PLANE_BITS-1:0]              sync_plane;
  logic [ROUND_BITS-1:0]              sync_round;
  logic [6:0]                         desc_addr;

  logic [PLANES-1:0][31:0]            desc_data;
  logic [PLANES-1:0][SOURCES-1:0]     head_ready;
  logic [PLANES-1:0]                  rd_valid;
  logic [PLANES-1:0][CELL_BITS-1:0]   rd_data;
  logic [PLANES-1:0]                  evt_valid;
  logic [PLANES-1:0][1:0]             evt_kind;
  logic [PLANES-1:0][SOURCE_BITS-1:0] evt_source;
  logic [PLANES-1:0][ROUND_BITS-1:0]  evt_round;
  logic [PLANES-1:0]                  evt_proof;
  logic [PLANES-1:0]                  link_failed;
  logic [PLANES-1:0]                  drop;

  // Chains 4 to 11 run through chain k of every slice in plane order
  logic [PLANES:0][7:0]               slice_scan;

  assign slice_scan[0]  = scan_in[11:4];
  assign scan_out[11:4] = slice_scan[PLANES];

  // The top's own chains are stitched after placement
  assign scan_out[3:0] = '0;

  // ==========================================================================
  // Merge, crossbar and output
  // ==========================================================================

  logic                   credit_ok;
  logic [9:0]             credit_count;
  logic                   pick;
  logic [4:0]             slots_in_flight;
  logic [PLANES-1:0]      crossbar_grant;
  logic                   slot_valid;
  logic                   slot_loss;
  logic                   slot_rejoin;
  logic                   slot_marked;
  logic [SOURCE_BITS-1:0] slot_source;
  logic                   slot_refund;
  logic                   slot_delivered;
  logic [PLANES-1:0]      plane_failed;
  logic                   cell_present;
  logic [CELL_BITS-1:0]   cell_data;

  merge u_merge (
    .clk                  (clk_core),
    .reset_n              (core_reset_n),
    .register_side_alive  (register_side_alive),
    .scan_en              (scan_en),
    .bundle_enable        (bundle_enable),
    .bundle_reseq_timeout (bundle_reseq_timeout),
    .plane_timeout        (applied_plane_timeout),
    .reseq_timeout        (applied_reseq_timeout),
    .apply                (apply),
    .credit_ok            (credit_ok),
    .head_ready           (head_ready),
    .link_failed          (link_failed),
    .evt_valid            (evt_valid),
    .evt_kind             (evt_kind),
    .evt_source           (evt_source),
    .evt_round            (evt_round),
    .evt_proof            (evt_proof),
    .phase                (phase),
    .req_valid            (req_valid),
    .req_source           (req_source),
    .req_round            (req_round),
    .adv_valid            (adv_valid),
    .adv_source           (adv_source),
    .adv_plane            (adv_plane),
    .adv_round            (adv_round),
    .sync_valid           (sync_valid),
    .sync_set             (sync_set),
    .sync_source          (sync_source),
    .sync_plane           (sync_plane),
    .sync_round           (sync_round),
    .pick                 (pick),
    .slots_in_flight      (slots_in_flight),
    .crossbar_grant       (crossbar_grant),
    .slot_valid           (slot_valid),
    .slot_loss            (slot_loss),
    .slot_rejoin          (slot_rejoin),
    .slot_marked          (slot_marked),
    .slot_source          (slot_source),
    .slot_delivered       (slot_delivered),
    .plane_failed         (plane_failed)
  );

  credit_counter u_credit_counter (
    .clk                 (clk_core),
    .core_reset_n        (core_reset_n),
    .register_side_alive (register_side_alive),
    .credit_return       (credit_return),
    .pick                (pick),
    .slot_refund         (slot_refund),
    .slots_in_flight     (slots_in_flight),
    .apply               (apply),
    .new_limit           (bundle_credit_limit),
    .credit_ok           (credit_ok),
    .count               (credit_count)
  );

  read_crossbar u_read_crossbar (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .grant        (crossbar_grant),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .cell_present (cell_present),
    .cell_data    (cell_data)
  );

  output_stage u_output_stage (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .slot_valid       (slot_valid),
    .slot_loss        (slot_loss),
    .slot_rejoin      (slot_rejoin),
    .slot_marked      (slot_marked),
    .slot_source      (slot_source),
    .cell_present     (cell_present),
    .cell_data        (cell_data),
    .slot_refund      (slot_refund),
    .slot_delivered   (slot_delivered),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_source       (out_source),
    .out_lost         (out_lost)
  );

  // ==========================================================================
  // Counters and core-domain registers
  // ==========================================================================

  logic [SOURCE_BITS-1:0]  loss_source;
  logic [31:0]             loss_count;
  logic [PLANES-1:0][31:0] drop_count;

  loss_counters u_loss_counters (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .increment   (out_lost),
    .source      (out_source),
    .read_source (loss_source),
    .read_value  (loss_count)
  );

  drop_counters u_drop_counters (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .scan_en (scan_en),
    .drop    (drop),
    .count   (drop_count)
  );

  core_registers u_core_registers (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .start            (status_start),
    .address          (status_address),
    .valid            (status_valid),
    .data             (status_data),
    .plane_failed     (plane_failed),
    .applied_enable   (applied_enable),
    .settings_applied (settings_applied),
    .credit_count     (credit_count),
    .drop_count       (drop_count),
    .loss_source      (loss_source),
    .loss_count       (loss_count),
    .desc_addr        (desc_addr),
    .desc_data        (desc_data)
  );

  // ==========================================================================
  // Slice reset and settings
  // ==========================================================================

  // The slices stand up to 400 um from the reset synchronizer and the
  // applied settings, which is more than a cycle of wire. Each slice gets its
  // own registered copy, which the placer can put half-way.
  // The reset copy is taken from the synchronizer's stage before the last,
  // so it equals core_reset_n in every cycle and a slice still enters and
  // leaves reset one cycle after the merge.
  // PLANE_TIMEOUT is not given a multicycle path instead, because the
  // liveness compare would then see a mix of old and new bits for a cycle
  // after each apply. The copy only delays a new value by one cycle.
  logic [PLANES-1:0]       slice_reset_n;
  logic [PLANES-1:0][15:0] slice_timeout;

  always_ff @(posedge clk_core) begin
    slice_reset_n <= {PLANES{core_retime_n}};
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      slice_timeout <= '0;
    end else begin
      slice_timeout <= {PLANES{applied_plane_timeout}};
    end
  end

  // ==========================================================================
  // Plane slices
  // ==========================================================================

  plane_slice u_slice_0 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[0]),
    .plane_id    (PLANE_BITS'(0)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[0]),
    .scan_out    (slice_scan[1]),
    .link_valid  (plane_valid[0]),
    .link_sop    (plane_sop[0]),
    .link_data   (plane_data[0*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[0]),
    .phase       (phase),
    .req_valid   (req_valid[0]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[0]),
    .head_ready  (head_ready[0]),
    .rd_valid    (rd_valid[0]),
    .rd_gap      (),
    .rd_data     (rd_data[0]),
    .evt_valid   (evt_valid[0]),
    .evt_kind    (evt_kind[0]),
    .evt_source  (evt_source[0]),
    .evt_round   (evt_round[0]),
    .evt_proof   (evt_proof[0]),
    .link_failed (link_failed[0]),
    .drop        (drop[0])
  );

  plane_slice u_slice_1 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[1]),
    .plane_id    (PLANE_BITS'(1)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[1]),
    .scan_out    (slice_scan[2]),
    .link_valid  (plane_valid[1]),
    .link_sop    (plane_sop[1]),
    .link_data   (plane_data[1*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[1]),
    .phase       (phase),
    .req_valid   (req_valid[1]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[1]),
    .head_ready  (head_ready[1]),
    .rd_valid    (rd_valid[1]),
    .rd_gap      (),
    .rd_data     (rd_data[1]),
    .evt_valid   (evt_valid[1]),
    .evt_kind    (evt_kind[1]),
    .evt_source  (evt_source[1]),
    .evt_round   (evt_round[1]),
    .evt_proof   (evt_proof[1]),
    .link_failed (link_failed[1]),
    .drop        (drop[1])
  );

  plane_slice u_slice_2 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[2]),
    .plane_id    (PLANE_BITS'(2)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[2]),
    .scan_out    (slice_scan[3]),
    .link_valid  (plane_valid[2]),
    .link_sop    (plane_sop[2]),
    .link_data   (plane_data[2*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[2]),
    .phase       (phase),
    .req_valid   (req_valid[2]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[2]),
    .head_ready  (head_ready[2]),
    .rd_valid    (rd_valid[2]),
    .rd_gap      (),
    .rd_data     (rd_data[2]),
    .evt_valid   (evt_valid[2]),
    .evt_kind    (evt_kind[2]),
    .evt_source  (evt_source[2]),
    .evt_round   (evt_round[2]),
    .evt_proof   (evt_proof[2]),
    .link_failed (link_failed[2]),
    .drop        (drop[2])
  );

  plane_slice u_slice_3 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[3]),
    .plane_id    (PLANE_BITS'(3)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[3]),
    .scan_out    (slice_scan[4]),
    .link_valid  (plane_valid[3]),
    .link_sop    (plane_sop[3]),
    .link_data   (plane_data[3*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[3]),
    .phase       (phase),
    .req_valid   (req_valid[3]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[3]),
    .head_ready  (head_ready[3]),
    .rd_valid    (rd_valid[3]),
    .rd_gap      (),
    .rd_data     (rd_data[3]),
    .evt_valid   (evt_valid[3]),
    .evt_kind    (evt_kind[3]),
    .evt_source  (evt_source[3]),
    .evt_round   (evt_round[3]),
    .evt_proof   (evt_proof[3]),
    .link_failed (link_failed[3]),
    .drop        (drop[3])
  );

  plane_slice u_slice_4 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[4]),
    .plane_id    (PLANE_BITS'(4)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[4]),
    .scan_out    (slice_scan[5]),
    .link_valid  (plane_valid[4]),
    .link_sop    (plane_sop[4]),
    .link_data   (plane_data[4*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[4]),
    .phase       (phase),
    .req_valid   (req_valid[4]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[4]),
    .head_ready  (head_ready[4]),
    .rd_valid    (rd_valid[4]),
    .rd_gap      (),
    .rd_data     (rd_data[4]),
    .evt_valid   (evt_valid[4]),
    .evt_kind    (evt_kind[4]),
    .evt_source  (evt_source[4]),
    .evt_round   (evt_round[4]),
    .evt_proof   (evt_proof[4]),
    .link_failed (link_failed[4]),
    .drop        (drop[4])
  );

  plane_slice u_slice_5 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[5]),
    .plane_id    (PLANE_BITS'(5)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[5]),
    .scan_out    (slice_scan[6]),
    .link_valid  (plane_valid[5]),
    .link_sop    (plane_sop[5]),
    .link_data   (plane_data[5*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[5]),
    .phase       (phase),
    .req_valid   (req_valid[5]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[5]),
    .head_ready  (head_ready[5]),
    .rd_valid    (rd_valid[5]),
    .rd_gap      (),
    .rd_data     (rd_data[5]),
    .evt_valid   (evt_valid[5]),
    .evt_kind    (evt_kind[5]),
    .evt_source  (evt_source[5]),
    .evt_round   (evt_round[5]),
    .evt_proof   (evt_proof[5]),
    .link_failed (link_failed[5]),
    .drop        (drop[5])
  );

  plane_slice u_slice_6 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[6]),
    .plane_id    (PLANE_BITS'(6)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[6]),
    .scan_out    (slice_scan[7]),
    .link_valid  (plane_valid[6]),
    .link_sop    (plane_sop[6]),
    .link_data   (plane_data[6*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[6]),
    .phase       (phase),
    .req_valid   (req_valid[6]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[6]),
    .head_ready  (head_ready[6]),
    .rd_valid    (rd_valid[6]),
    .rd_gap      (),
    .rd_data     (rd_data[6]),
    .evt_valid   (evt_valid[6]),
    .evt_kind    (evt_kind[6]),
    .evt_source  (evt_source[6]),
    .evt_round   (evt_round[6]),
    .evt_proof   (evt_proof[6]),
    .link_failed (link_failed[6]),
    .drop        (drop[6])
  );

  plane_slice u_slice_7 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_reset_n[7]),
    .plane_id    (PLANE_BITS'(7)),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (slice_scan[7]),
    .scan_out    (slice_scan[8]),
    .link_valid  (plane_valid[7]),
    .link_sop    (plane_sop[7]),
    .link_data   (plane_data[7*BEAT_BITS +: BEAT_BITS]),
    .cfg_timeout (slice_timeout[7]),
    .phase       (phase),
    .req_valid   (req_valid[7]),
    .req_source  (req_source),
    .req_round   (req_round),
    .adv_valid   (adv_valid),
    .adv_source  (adv_source),
    .adv_plane   (adv_plane),
    .adv_round   (adv_round),
    .sync_valid  (sync_valid),
    .sync_set    (sync_set),
    .sync_source (sync_source),
    .sync_plane  (sync_plane),
    .sync_round  (sync_round),
    .desc_addr   (desc_addr),
    .desc_data   (desc_data[7]),
    .head_ready  (head_ready[7]),
    .rd_valid    (rd_valid[7]),
    .rd_gap      (),
    .rd_data     (rd_data[7]),
    .evt_valid   (evt_valid[7]),
    .evt_kind    (evt_kind[7]),
    .evt_source  (evt_source[7]),
    .evt_round   (evt_round[7]),
    .evt_proof   (evt_proof[7]),
    .link_failed (link_failed[7]),
    .drop        (drop[7])
  );

endmodule
