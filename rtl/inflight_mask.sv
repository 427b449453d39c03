// ============================================================================
// inflight_mask.sv  Reads and passes of each source still settling
// ============================================================================

module inflight_mask
  import resequencer_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  // Pick of this cycle
  input  logic [SOURCES-1:0]             grant,
  input  logic [SOURCES-1:0][PLANES-1:0] read_plane,
  input  logic [SOURCES-1:0][PLANES-1:0] passed_plane,

  // Pick of five cycles ago, at the end of the window
  input  logic [SOURCE_BITS-1:0]         expire_source,
  input  logic [PLANES-1:0]              expire_plane,

  output logic [SOURCES-1:0][PLANES-1:0] inflight
);

  // A bit is set with the pick and cleared when that slot leaves the last
  // stage of the window. A pair in flight is never ready, so it cannot be
  // picked again before it clears.
  // A failed or rejoining plane that the pick passes over is held the same
  // way. The advance moves its expected round on, so its head-ready bit at
  // the merge is stale for the same five cycles and could still show a cell
  // of the round just passed as ready. The read plane and the passed planes
  // of one pick never overlap, and a held plane can be neither picked nor
  // passed, so each bit is set by exactly one slot in the window.
  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
    logic [PLANES-1:0] expire;

    assign expire = expire_plane & {PLANES{expire_source == SOURCE_BITS'(source)}};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        inflight[source] <= '0;
      end else begin
        inflight[source] <= (inflight[source] & ~expire)
                            | ((read_plane[source] | passed_plane[source]) & {PLANES{grant[source]}});
      end
    end
  end

endmodule
