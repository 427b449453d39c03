// ============================================================================
// loss_counters.sv  Per-source count of cells sent with out_lost
// ============================================================================

module loss_counters
  import resequencer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // One increment a cycle at most
  input  logic                   increment,
  input  logic [SOURCE_BITS-1:0] source,

  // Register read
  input  logic [SOURCE_BITS-1:0] read_source,
  output logic [31:0]            read_value
);

  logic [31:0]            count [SOURCES];
  logic                   write_valid;
  logic [SOURCE_BITS-1:0] write_source;
  logic [31:0]            write_base;
  logic [31:0]            next;
  logic                   saturated;

  // Read stage
  // An increment of the same source in the stage ahead has not been written
  // yet, so its result is taken instead of the counter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid  <= 1'b0;
      write_source <= '0;
      write_base   <= '0;
    end else begin
      write_valid  <= increment;
      write_source <= source;
      if (write_valid && (write_source == source)) begin
        write_base <= next;
      end else begin
        write_base <= count[source];
      end
    end
  end

  // Incrementer and write stage
  assign saturated = &write_base;
  assign next      = saturated ? write_base : (write_base + 32'd1);

  for (genvar index = 0; index < SOURCES; index++) begin : gen_source
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = !reset_n || (write_valid && (int'(write_source) == index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= next;
      end
    end

    assign count[index] = value;
  end

  // Register read, one cycle
  always_ff @(posedge clk) begin
    read_value <= count[read_source];
  end

endmodule
