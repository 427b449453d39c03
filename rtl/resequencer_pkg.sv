// ============================================================================
// resequencer_pkg.sv  Sizes and codes shared by both levels
// ============================================================================

package resequencer_pkg;

  // Sizes
  localparam int SOURCES     = 48;
  localparam int SOURCE_BITS = 6;
  localparam int PLANES      = 8;
  localparam int PLANE_BITS  = 3;
  localparam int ROUND_BITS  = 10;
  localparam int CELL_BITS   = 512;
  localparam int BEAT_BITS   = 64;
  localparam int ADDR_BITS   = 8;
  localparam int DEPTH_BITS  = 9;

  // Round windows, as distances from the expected round
  localparam int ACCEPT_SPAN = 320;
  localparam int LATE_SPAN   = 64;

  // Cell types
  localparam logic [3:0] TYPE_DATA      = 4'd0;
  localparam logic [3:0] TYPE_KEEPALIVE = 4'd1;

  // Event kinds
  localparam logic [1:0] EVENT_SYNC_STORED  = 2'd0;
  localparam logic [1:0] EVENT_SYNC_DROPPED = 2'd1;
  localparam logic [1:0] EVENT_LATE         = 2'd2;
  localparam logic [1:0] EVENT_REJOIN       = 2'd3;

  // A proof report names a stored cell that need not be the head, and comes
  // as a stored request with the proof bit set
  localparam logic [1:0] EVENT_PROOF        = 2'd0;

  // Slot latency from pick to output register
  localparam int PICK_TO_OUTPUT = 5;

  // Register defaults
  localparam logic [PLANES-1:0] DEFAULT_PLANE_ENABLE  = 8'hFF;
  localparam logic [15:0]       DEFAULT_PLANE_TIMEOUT = 16'h0800;
  localparam logic [7:0]        DEFAULT_RESEQ_TIMEOUT = 8'h40;
  localparam logic [7:0]        DEFAULT_CREDIT_LIMIT  = 8'h20;

endpackage
