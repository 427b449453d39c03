// ============================================================================
// scan_shift_slice_tb.sv  Scan shift of the plane slice netlist
// ============================================================================

module scan_shift_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  plane_slice dut (
    .clk_core    (clk),
    .rst_core_n  (rst_n),
    .plane_id    (3'd0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .link_valid  (1'b0),
    .link_sop    (1'b0),
    .link_data   (64'b0),
    .cfg_timeout (16'b0),
    .phase       (3'd0),
    .req_valid   (1'b0),
    .req_source  (6'd0),
    .req_round   (10'd0),
    .adv_valid   (1'b0),
    .adv_source  (6'd0),
    .adv_plane   (3'd0),
    .adv_round   (10'd0),
    .sync_valid  (1'b0),
    .sync_set    (1'b0),
    .sync_source (6'd0),
    .sync_plane  (3'd0),
    .sync_round  (10'd0),
    .desc_addr   (7'd0),
    .desc_data   (),
    .head_ready  (),
    .rd_valid    (),
    .rd_gap      (),
    .rd_data     (),
    .evt_valid   (),
    .evt_kind    (),
    .evt_source  (),
    .evt_round   (),
    .evt_proof   (),
    .link_failed (),
    .drop        ()
  );

  scan_shift_check #(
    .LEVEL  ("plane_slice"),
    .CHAINS (CHAINS)
  ) check (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
